#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${ARITH_BUILD:-$root/build/arith}
rtl=${ARITH_RTL:-$root/rtl/top}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
status=0

for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL all units: $tool not found"
    exit 1
  fi
done

# The Newton unit's clock gate is the kit's cell, read where it is installed
if [ ! -f "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" ]; then
  echo "FAIL all units: no IHP SG13G2 cell models under PDK_ROOT"
  exit 1
fi

declare -A sources=(
  [abf_solver_multiplier]="$rtl/abf_solver_multiplier.sv"
  [abf_solver_mac]="$rtl/abf_solver_mac.sv"
  [abf_solver_newton]="-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    $root/rtl/common/abf_clock_gate.sv $rtl/abf_solver_multiplier.sv $rtl/abf_solver_newton.sv"
)

for unit in abf_solver_multiplier abf_solver_mac abf_solver_newton; do
  out=$build/$unit
  rm -rf "$out"
  mkdir -p "$out"

  # BUILD
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --top-module "${unit}_tb" -Mdir "$out" -o "${unit}_tb" \
      ${sources[$unit]} "$root/tests/unit/${unit}_tb.sv" > "$out/build.log" 2>&1; then
    echo "FAIL $unit: build error, see $out/build.log"
    status=1
    continue
  fi

  # RUN
  timeout 600 "$out/${unit}_tb" > "$out/run.log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    echo "FAIL $unit: testbench exit code $code, see $out/run.log"
    status=1
  elif grep -q "^UNIT PASS $unit\$" "$out/run.log"; then
    echo "PASS $unit"
  elif grep -q "^UNIT FAIL $unit\$" "$out/run.log"; then
    echo "FAIL $unit: $(grep -m 1 MISS "$out/run.log")"
    status=1
  else
    echo "FAIL $unit: no summary line in $out/run.log"
    status=1
  fi
done
exit $status
