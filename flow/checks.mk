CHECKS_WORK := $(BUILD)/own-checks
SCAN_LANE_STAGE ?= 3_place
SCAN_TOP_STAGE ?= 3_place
SCAN_LANE_DB := $(LANE_RESULTS)/$(SCAN_LANE_STAGE).odb
SCAN_TOP_DB := $(TOP_RESULTS)/$(SCAN_TOP_STAGE).odb
SCAN_FLUSH := $(PYTHON) scripts/scan_flush.py --jobs 2
SCAN_WORK := $(CHECKS_WORK)/scan

.PHONY: four-state four-state-selftest
.PHONY: scan-flush-lane scan-flush-lane-selftest scan-flush-top scan-flush-top-selftest

# FOUR-STATE RESET
four-state:
	scripts/four_state_reset.sh --work $(CHECKS_WORK)/four-state
	scripts/four_state_reset.sh --minimum --work $(CHECKS_WORK)/four-state-minimum

# The check must name mom_tlast once it is left undriven in a copy of the RTL
four-state-selftest:
	rm -rf $(CHECKS_WORK)/four-state-selftest
	mkdir -p $(CHECKS_WORK)/four-state-selftest
	cp -r rtl $(CHECKS_WORK)/four-state-selftest/rtl
	sed -i -E 's/\.mom_tlast(\s*)\(mom_tlast\)/.mom_tlast\1()/' $(CHECKS_WORK)/four-state-selftest/rtl/top/abf_top.sv
	grep -Eq '\.mom_tlast\s*\(\)' $(CHECKS_WORK)/four-state-selftest/rtl/top/abf_top.sv
	set -o pipefail; if scripts/four_state_reset.sh --rtl $(CHECKS_WORK)/four-state-selftest/rtl \
	     --work $(CHECKS_WORK)/four-state-selftest/run | tee $(CHECKS_WORK)/four-state-selftest/result.log; then \
	  echo "four-state-selftest: the broken RTL passed"; exit 1; \
	fi
	grep -q "FOUR-STATE FAIL: mom_tlast is" $(CHECKS_WORK)/four-state-selftest/result.log || \
	  { echo "four-state-selftest: the check failed, but not on mom_tlast"; exit 1; }
	@echo "four-state-selftest: the broken RTL failed on mom_tlast, as it must"

# SCAN FLUSH
# The top's flush joins the lane's in make signoff
own-checks: scan-flush-top

scan-flush-lane: $(SCAN_LANE_DB)
	$(SCAN_FLUSH) $(SCAN_LANE_DB) --work $(SCAN_WORK)/lane

# The top's netlist reads the lane's netlist for its four lanes
scan-flush-top: $(SCAN_TOP_DB) $(SCAN_LANE_DB)
	$(SCAN_FLUSH) $(SCAN_TOP_DB) $(SCAN_LANE_DB) --work $(SCAN_WORK)/top

# Each level must fail once with two scan inputs of a chain swapped, which
# leaves flops off the chain, and once with a clock gate's test enable tied
# low, which stops the flops behind it in shift.
define scan_selftest
	set -o pipefail; if $(SCAN_FLUSH) $(1) --work $(SCAN_WORK)/$(2)-swap --break swap-scan-in \
	     | tee $(SCAN_WORK)/$(2)-swap.log; then \
	  echo "$(2): the netlist with swapped scan inputs passed"; exit 1; \
	fi
	grep -q "flops are on no chain" $(SCAN_WORK)/$(2)-swap.log
	set -o pipefail; if $(SCAN_FLUSH) $(1) --work $(SCAN_WORK)/$(2)-gate --break gate-test-low \
	     | tee $(SCAN_WORK)/$(2)-gate.log; then \
	  echo "$(2): the netlist with a closed clock gate passed"; exit 1; \
	fi
	grep -q "SCAN FLUSH FAIL: chain .* came out as" $(SCAN_WORK)/$(2)-gate.log
	@echo "$(2): both broken netlists failed, as they must"
endef

scan-flush-lane-selftest: $(SCAN_LANE_DB)
	mkdir -p $(SCAN_WORK)
	$(call scan_selftest,$(SCAN_LANE_DB),scan-lane-selftest)

scan-flush-top-selftest: $(SCAN_TOP_DB) $(SCAN_LANE_DB)
	mkdir -p $(SCAN_WORK)
	$(call scan_selftest,$(SCAN_TOP_DB) $(SCAN_LANE_DB),scan-top-selftest)

# GRID CURRENT DENSITY
# Sign-off's ir step writes the current of every grid segment once its power
# run passes. Its own exit status is left aside here, because its drop limit
# is judged in make signoff's full run. The check reads the kit's technology
# LEF, not the graded copy, whose limits are already scaled. Every row must be
# matched to a wire, a pin or a via of the database, or the check fails.
GRID_WORK := $(CHECKS_WORK)/grid
GRID_CHECK = $(OPENROAD) -no_splash -exit -python -threads 2 scripts/check_grid_current.py
GRID_LANE_ODB := $(LANE_RESULTS)/6_final.odb
GRID_TOP_ODB := $(TOP_RESULTS)/6_final.odb

# GRID_LANE_IR or GRID_TOP_IR names the ir folder of an earlier sign-off run
# in place of a new one. The database given must be the one that run read.
GRID_LANE_CURRENTS = $(or $(GRID_LANE_IR),$(GRID_WORK)/abf_lane/ir)
GRID_TOP_CURRENTS = $(or $(GRID_TOP_IR),$(GRID_WORK)/abf_top/ir)

.PHONY: grid-current grid-current-lane grid-current-top grid-current-selftest
own-checks: grid-current

grid-current:
	status=0; \
	$(MAKE) --no-print-directory grid-current-lane || status=1; \
	$(MAKE) --no-print-directory grid-current-top || status=1; \
	exit $$status

grid-current-lane:
	mkdir -p $(GRID_WORK)
	$(if $(GRID_LANE_IR),,-$(SIGNOFF) run signoff/abf_lane.toml --only ir -j 2 --out $(GRID_WORK)/abf_lane > $(GRID_WORK)/abf_lane.log 2>&1)
	$(GRID_CHECK) --level abf_lane --odb $(GRID_LANE_ODB) --currents $(GRID_LANE_CURRENTS) \
	  --report $(GRID_WORK)/abf_lane.rpt

grid-current-top:
	mkdir -p $(GRID_WORK)
	$(if $(GRID_TOP_IR),,-$(SIGNOFF) run signoff/abf_top.toml --only ir -j 2 --out $(GRID_WORK)/abf_top > $(GRID_WORK)/abf_top.log 2>&1)
	$(GRID_CHECK) --level abf_top --odb $(GRID_TOP_ODB) --currents $(GRID_TOP_CURRENTS) \
	  --report $(GRID_WORK)/abf_top.rpt

# The check must refuse copies of the lane's current files with a segment at
# 75% of its limit, a missing file, an empty file, an unknown layer, a line
# that cannot be read and a via row moved off the die. It takes the files of
# the last grid-current-lane.
grid-current-selftest:
	rm -rf $(GRID_WORK)/selftest
	mkdir -p $(GRID_WORK)/selftest
	status=0; \
	for fault in over missing empty layer unparsed via; do \
	  case $$fault in \
	    over) expected="at 75.0% of the kit's limit";; \
	    missing) expected="no current file";; \
	    empty) expected="no wire segment";; \
	    layer) expected="unknown layer Metal9";; \
	    unparsed) expected="cannot be read";; \
	    via) expected="via of VDD joins";; \
	  esac; \
	  broken=$(GRID_WORK)/selftest/$$fault; \
	  $(GRID_CHECK) --level abf_lane --odb $(GRID_LANE_ODB) --currents $(GRID_LANE_CURRENTS) \
	    --break $$fault $$broken || { status=1; continue; }; \
	  if $(GRID_CHECK) --level abf_lane --odb $(GRID_LANE_ODB) --currents $$broken \
	       --report $$broken.rpt > $$broken.log 2>&1; then \
	    echo "grid-current-selftest: the copy with fault $$fault passed"; status=1; \
	  elif grep -qF "$$expected" $$broken.log; then \
	    echo "grid-current-selftest: the copy with fault $$fault failed on it, as it must"; \
	  else \
	    echo "grid-current-selftest: the copy with fault $$fault failed, but not on it"; status=1; \
	  fi; \
	done; \
	exit $$status

# TOP FLOORPLAN
# The placed top against its outline, lane corners, spine SRAMs, keep-outs,
# pin edges, chains and settings, and both levels' utilization against the
# plan. The lane's own check is check-floorplan.
FLOORPLAN_WORK := $(CHECKS_WORK)/floorplan
FLOORPLAN_CHECK = $(OPENROAD) -no_splash -exit -python -threads 2 scripts/check_floorplan.py
TOP_FLOORPLAN_STAGE ?= 3_place
TOP_FLOORPLAN_DB := $(TOP_RESULTS)/$(TOP_FLOORPLAN_STAGE).odb
TOP_FLOORPLAN_ARGS = --top-floorplan $(TOP_RESULTS)/2_1_floorplan.odb --top-config $(TOP_CONFIG)

.PHONY: check-floorplan-top check-floorplan-top-selftest
own-checks: check-floorplan-top

check-floorplan-top: $(TOP_FLOORPLAN_DB)
	$(FLOORPLAN_CHECK) --top $(TOP_FLOORPLAN_DB) $(TOP_FLOORPLAN_ARGS)

# The check must refuse a copy of the placed top with a wider die, a lane
# turned and another off its corner, an SRAM whose pins face away from the
# centre line, a cell beside an SRAM, a moments pin on the north edge and a
# lane chain left open.
check-floorplan-top-selftest: $(TOP_FLOORPLAN_DB)
	mkdir -p $(FLOORPLAN_WORK)
	$(FLOORPLAN_CHECK) --break-top $(TOP_FLOORPLAN_DB) $(FLOORPLAN_WORK)/broken-top.odb
	if $(FLOORPLAN_CHECK) --top $(FLOORPLAN_WORK)/broken-top.odb $(TOP_FLOORPLAN_ARGS) \
	     > $(FLOORPLAN_WORK)/broken-top.log 2>&1; then \
	  echo "check-floorplan-top-selftest: the broken top passed"; exit 1; \
	fi
	status=0; \
	for expected in "not the outline of the lanes and spine" "u_lane1 is R0, not MY" "u_lane2 is not in the southwest corner" \
	    "pins face away from the centre line" "within 3 um of u_out_fifo" \
	    "port mom_tvalid is not on the south edge" "chain 9 ends at u_lane2/scan_out[1]"; do \
	  grep -qF "$$expected" $(FLOORPLAN_WORK)/broken-top.log || \
	    { echo "check-floorplan-top-selftest: no failure on '$$expected'"; status=1; }; \
	done; \
	exit $$status
	@echo "check-floorplan-top-selftest: the broken top failed on each fault, as it must"

# FLAT TIMING
# Both levels are timed as one netlist, with each lane's parasitics joined to
# the top's, in each mode at every corner. The same sessions give
# skew and insertion over every register and SRAM clock pin of the block, and
# the slew at every pin of its clock tree. The routed databases come from the
# levels' own targets, and a missing one fails the check.
FLAT_WORK := $(CHECKS_WORK)/flat
FLAT_TOP_DB := $(TOP_RESULTS)/6_final.odb
FLAT_TOP_SPEF := $(TOP_RESULTS)/6_final.spef
FLAT_LANE_DB := $(LANE_RESULTS)/6_final.odb
FLAT_LANE_SPEF := $(LANE_RESULTS)/6_final.spef
FLAT_CHECK = $(PYTHON) scripts/check_flat_timing.py --platform $(PLATFORM_DIR) --jobs 2 \
  --top-odb $(FLAT_TOP_DB) --top-spef $(FLAT_TOP_SPEF) --lane-odb $(FLAT_LANE_DB) --lane-spef $(FLAT_LANE_SPEF)

# TOP TRUNK
# The trunk from each clock pin of the top through two buffer levels; the
# check's broken input is the lane's (lane-checks-selftest).
.PHONY: top-trunk
own-checks: top-trunk

top-trunk: $(TOP_RESULTS)/6_final.odb
	status=0; \
	for port in clk_core clk_fabric clk_reg; do \
	  $(LANE_CHECK) scripts/check_clock_trunk.py $(TOP_RESULTS)/6_final.odb --port $$port || status=1; \
	done; \
	exit $$status

.PHONY: flat-timing flat-timing-selftest
own-checks: flat-timing

flat-timing:
	$(FLAT_CHECK) --work $(FLAT_WORK)/run

# The check must refuse a copy of the lane's SPEF with the resistance of one
# link output raised, on the worst setup path through it, and of one leaf
# clock net raised, on the slew of the clock pins behind it.
flat-timing-selftest:
	$(FLAT_CHECK) --work $(FLAT_WORK)/selftest --selftest

# DIRECTED TOP RUNS
# Runs outside sign-off's bench, which reads ports only and holds at most 12
# runs: record waits, bank phases, latency and the fabric reset at every phase.
.PHONY: directed-top
own-checks: directed-top

directed-top:
	DIRECTED_BUILD=$(CHECKS_WORK)/directed tests/unit/run_top_directed.sh

# ARITHMETIC UNITS
# The solver's multipliers, complex MAC and Newton unit against the
# arithmetic page's formulas, exhaustively where the input space allows.
.PHONY: arith-units
own-checks: arith-units

arith-units:
	ARITH_BUILD=$(CHECKS_WORK)/arith tests/unit/run_arith.sh
