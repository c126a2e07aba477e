CHECKS_WORK := $(BUILD)/own-checks
SCAN_LANE_STAGE ?= 3_place
SCAN_TOP_STAGE ?= 3_place
SCAN_LANE_DB := $(LANE_RESULTS)/$(SCAN_LANE_STAGE).odb
SCAN_TOP_DB := $(TOP_RESULTS)/$(SCAN_TOP_STAGE).odb
SCAN_FLUSH := $(PYTHON) scripts/scan_flush.py

.PHONY: four-state four-state-selftest
.PHONY: scan-flush-lane scan-flush-lane-selftest scan-flush-top scan-flush-top-selftest

# FOUR-STATE RESET
four-state:
	scripts/four_state_reset.sh --work $(CHECKS_WORK)/four-state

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
scan-flush-lane: $(SCAN_LANE_DB)
	$(SCAN_FLUSH) $(SCAN_LANE_DB) --work $(CHECKS_WORK)/scan-lane

# The top's netlist reads the lane's netlist for its four lanes
scan-flush-top: $(SCAN_TOP_DB) $(SCAN_LANE_DB)
	$(SCAN_FLUSH) $(SCAN_TOP_DB) $(SCAN_LANE_DB) --work $(CHECKS_WORK)/scan-top

# Each level must fail once with two scan inputs of a chain swapped, which
# leaves flops off the chain, and once with a clock gate's test enable tied
# low, which stops the flops behind it in shift.
define scan_selftest
	set -o pipefail; if $(SCAN_FLUSH) $(1) --work $(CHECKS_WORK)/$(2)-swap --break swap-scan-in \
	     | tee $(CHECKS_WORK)/$(2)-swap.log; then \
	  echo "$(2): the netlist with swapped scan inputs passed"; exit 1; \
	fi
	grep -q "flops are on no chain" $(CHECKS_WORK)/$(2)-swap.log
	set -o pipefail; if $(SCAN_FLUSH) $(1) --work $(CHECKS_WORK)/$(2)-gate --break gate-test-low \
	     | tee $(CHECKS_WORK)/$(2)-gate.log; then \
	  echo "$(2): the netlist with a closed clock gate passed"; exit 1; \
	fi
	grep -q "SCAN FLUSH FAIL: chain .* came out as" $(CHECKS_WORK)/$(2)-gate.log
	@echo "$(2): both broken netlists failed, as they must"
endef

scan-flush-lane-selftest: $(SCAN_LANE_DB)
	mkdir -p $(CHECKS_WORK)
	$(call scan_selftest,$(SCAN_LANE_DB),scan-lane-selftest)

scan-flush-top-selftest: $(SCAN_TOP_DB) $(SCAN_LANE_DB)
	mkdir -p $(CHECKS_WORK)
	$(call scan_selftest,$(SCAN_TOP_DB) $(SCAN_LANE_DB),scan-top-selftest)
