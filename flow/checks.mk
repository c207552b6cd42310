# ==============================================================================
# checks.mk : Reset, scan and write bus checks by simulation
# ==============================================================================

.PHONY: xcheck xcheck-selftest scan-sim scan-sim-selftest scan-test-netlist write-bus write-bus-selftest \
        unit-benches

PDK_ROOT       ?= /opt/pdk
THREADS        ?= 4
export PDK_ROOT THREADS

CHECKS_DIR     ?= build/checks
XCHECK_DIR     := $(CHECKS_DIR)/xcheck
SCAN_DIR       := $(CHECKS_DIR)/scan
WRITE_BUS_DIR  := $(CHECKS_DIR)/write_bus
UNIT_DIR       := $(abspath $(CHECKS_DIR))/unit

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# RTL in design.json order, or one netlist such as
# $(SYNTH_NETLIST) or the final one
XCHECK_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_NETLIST ?= $(XCHECK_RTL)
XCHECK_RUN      = $(XCHECK_DIR)/$(if $(word 2,$(XCHECK_NETLIST)),rtl,$(subst /,_,$(patsubst /%,%,$(basename $(XCHECK_NETLIST)))))

xcheck:
	tests/xcheck/run_xcheck.sh $(XCHECK_RUN) $(XCHECK_NETLIST)

# The copy of the RTL loses the reset of east_servo_level, which must fail
XCHECK_BAD     := $(XCHECK_DIR)/selftest

xcheck-selftest:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD)/rtl/
	sed -i "/^      east_servo_level *<= 16'd0;/d" $(XCHECK_BAD)/rtl/bf_servo_if.sv
	! cmp -s rtl/bf_servo_if.sv $(XCHECK_BAD)/rtl/bf_servo_if.sv
	if tests/xcheck/run_xcheck.sh $(XCHECK_BAD)/run $(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(XCHECK_RTL))) \
	    > $(XCHECK_BAD)/run.log 2>&1; then \
	    echo "xcheck-selftest: the RTL without a reset passed"; exit 1; \
	fi
	grep -q "XCHECK FAIL: east_servo_level" $(XCHECK_BAD)/run.log || \
	    { cat $(XCHECK_BAD)/run.log; echo "xcheck-selftest: east_servo_level not named"; exit 1; }
	@grep "XCHECK FAIL" $(XCHECK_BAD)/run.log
	@echo "xcheck-selftest: RTL without a reset fails as expected"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

NETLIST        ?= $(DESIGN_DIR)/final/$(DESIGN).v
SCAN_CHAINS    ?= $(DESIGN_DIR)/reports/scan_chains.txt
SCAN_RUN        = $(SCAN_DIR)/$(subst /,_,$(patsubst /%,%,$(basename $(NETLIST))))

scan-sim:
	tests/scan/run_scan_sim.sh $(SCAN_RUN) $(NETLIST) $(SCAN_CHAINS)

# A copy of the netlist with one scan input reconnected must fail
SCAN_BAD       := $(SCAN_DIR)/selftest

scan-sim-selftest:
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 tests/scan/break_chain.py $(NETLIST) $(SCAN_BAD)/$(DESIGN).v
	if tests/scan/run_scan_sim.sh $(SCAN_BAD)/run $(SCAN_BAD)/$(DESIGN).v $(SCAN_CHAINS) \
	    > $(SCAN_BAD)/run.log 2>&1; then \
	    echo "scan-sim-selftest: the broken chain passed"; exit 1; \
	fi
	grep -q "^SCAN FAIL: .*chain" $(SCAN_BAD)/run.log || \
	    { cat $(SCAN_BAD)/run.log; echo "scan-sim-selftest: no chain named"; exit 1; }
	@grep "^SCAN FAIL" $(SCAN_BAD)/run.log
	@echo "scan-sim-selftest: broken chain fails as expected"

# Chains cut in name order from the synthesized netlist, for use before the
# flow stitches its own: make scan-sim NETLIST=$(SCAN_TEST_NETLIST)
# SCAN_CHAINS=$(SCAN_TEST_CHAINS)
SCAN_TEST_NETLIST := $(SCAN_DIR)/test_netlist/$(DESIGN).v
SCAN_TEST_CHAINS  := $(SCAN_DIR)/test_netlist/scan_chains.txt

scan-test-netlist:
	mkdir -p $(dir $(SCAN_TEST_NETLIST))
	SOURCE_NETLIST=$(SYNTH_NETLIST) OUTPUT_NETLIST=$(SCAN_TEST_NETLIST) \
	    CHAINS_FILE=$(SCAN_TEST_CHAINS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    tests/scan/stitch_test_chains.tcl > $(dir $(SCAN_TEST_NETLIST))stitch.log 2>&1 || \
	    { tail -20 $(dir $(SCAN_TEST_NETLIST))stitch.log; exit 1; }
	cat $(SCAN_TEST_CHAINS)

# ------------------------------------------------------------------------------
# Shared write data buses
# ------------------------------------------------------------------------------

# RTL in design.json order, or one netlist
WRITE_BUS_SOURCE ?= $(XCHECK_RTL)
WRITE_BUS_RUN     = $(WRITE_BUS_DIR)/$(if $(word 2,$(WRITE_BUS_SOURCE)),rtl,$(subst /,_,$(patsubst /%,%,$(basename $(WRITE_BUS_SOURCE)))))

write-bus:
	tests/write_bus/run_write_bus.sh $(WRITE_BUS_RUN) $(WRITE_BUS_SOURCE)

# The copy of the RTL writes u_steer_1 together with u_weight_sum and
# u_weight_mmse together with u_chol_im, which must fail on both buses
WRITE_BUS_BAD  := $(WRITE_BUS_DIR)/selftest

write-bus-selftest:
	rm -rf $(WRITE_BUS_BAD) && mkdir -p $(WRITE_BUS_BAD)/rtl
	cp $(XCHECK_RTL) $(WRITE_BUS_BAD)/rtl/
	python3 tests/write_bus/double_writer.py rtl/$(DESIGN).sv $(WRITE_BUS_BAD)/rtl/$(DESIGN).sv
	if tests/write_bus/run_write_bus.sh $(WRITE_BUS_BAD)/run $(addprefix $(WRITE_BUS_BAD)/rtl/,$(notdir $(XCHECK_RTL))) \
	    > $(WRITE_BUS_BAD)/run.log 2>&1; then \
	    echo "write-bus-selftest: the second writer passed"; exit 1; \
	fi
	for bus in "weight controller" solver; do \
	    grep -q "$$bus write bus: [0-9]* port-0 writes in one cycle" $(WRITE_BUS_BAD)/run.log || \
	        { cat $(WRITE_BUS_BAD)/run.log; echo "write-bus-selftest: no second writer on the $$bus bus"; exit 1; }; \
	done
	@grep -m 1 "weight controller write bus" $(WRITE_BUS_BAD)/run.log
	@grep -m 1 "solver write bus" $(WRITE_BUS_BAD)/run.log
	@echo "write-bus-selftest: second writer fails as expected"

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

# Every bench runs even after one has failed
unit-benches:
	status=0; \
	BUILD=$(UNIT_DIR)/servo tests/unit/servo/run.sh || status=1; \
	BUILD=$(UNIT_DIR)/covweight tests/unit/covweight/run.sh || status=1; \
	BUILD=$(UNIT_DIR)/datapath tests/unit/datapath/run.sh || status=1; \
	SOLVER_BUILD=$(UNIT_DIR)/solver python3 tests/unit/solver/run.py || status=1; \
	if [ $$status -ne 0 ]; then echo "unit-benches: FAIL"; exit 1; fi; \
	echo "unit-benches: PASS"
