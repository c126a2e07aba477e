# Adaptive beamformer and moment processor

This block forms four adaptive (Capon) beams for each face of a four-face
weather radar and returns lag-0 power and lag-1 autocorrelation for every
beam. Snapshots of 16 pulses by 8 channels arrive gate by gate from the DRAM
corner turn. Each face lane estimates the covariance and applies the weights,
and a shared solver in the top loads, factors and solves the covariance in
16-bit block floating point. The target is IHP SG13G2 at 137.5 MHz, closed at
long-life grade.

The design has two levels: `abf_lane`, hardened once and placed four times,
and `abf_top` with the solver, the snapshot input, the moment output and the
register port.

**Status: not signed off.** The figures below come from the runs named in
each row, at the commit given there. See "Closed and open" for what is
missing.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock | 137.5 MHz (7.272 ns) at 1.08 V, 125 C | not yet timed after routing | |
| throughput | at most 1,024 core cycles a gate and face | 1,520 (`FIGURE cycles_per_gate`) | bench, test=workload |
| testbench | every run passes | 11 of 12 (workload fails) | `signoff run --only bench` |

## Closed and open

Closed: nothing is signed off yet.

Open:
- The solver takes about 780 cycles for one face against 512, so the block
  runs at 1,520 cycles a gate instead of 1,024.

## Building and testing

The project needs the installed tools only: OpenROAD-flow-scripts
(`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Yosys, Verilator, Icarus,
KLayout and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, early sign-off of both levels, the lane through global placement, and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS and the full sign-off run, with the project's own checks |
| `make -C model cases` | regenerates the test vectors in `tests/cases/` |
| `tests/run_bench.sh` | the testbench in Verilator outside sign-off, also at `SOLVER_MACS` = 1 |

`build/` is a link to a folder outside the checkout (for example under
`/var/cache`); a clean run makes an empty one.

The specification is in `doc/` (start with `doc/spec.rst`), and run records are
in `runs/`.
