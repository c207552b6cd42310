# ==============================================================================
# owncheck.mk : Project checks beside sign-off, with their self-tests
# ==============================================================================

.PHONY: own-checks rc-correlation rc-correlation-selftest rc-calibration stage-margins \
        stage-margins-figures stage-margins-selftest clock-report clock-report-selftest reset-clear-skew \
        sram-buffers sram-buffers-selftest own-checks-selftest

OWN_RUN        := DESIGN=$(DESIGN) $(OPENROAD)
OWN_LOG_DIR    := $(DESIGN_DIR)/logs
OWN_REPORT_DIR := $(DESIGN_DIR)/reports
OWN_TEST_DIR   := $(BUILD)/checks/owncheck
OWN_CASES      := tests/cases/owncheck
OWN_FINAL_DIR  := $(DESIGN_DIR)/final
PENDING        ?= signoff/pending

# ------------------------------------------------------------------------------
# All project checks on the final layout and netlist
# ------------------------------------------------------------------------------

OWN_CHECKS ?= rc-correlation stage-margins clock-report sram-buffers xcheck scan-sim write-bus \
              unit-benches

# Pending keys
OWN_KEY.rc-correlation := rc_correlation
OWN_KEY.stage-margins  := stage_margins
OWN_KEY.clock-report   := clock_tree
OWN_KEY.sram-buffers   := sram_buffers
OWN_KEY.xcheck         := xcheck
OWN_KEY.scan-sim       := scan_sim
OWN_KEY.write-bus      := write_bus
OWN_KEY.unit-benches   := unit_benches

# Final netlist in place of the RTL
own-checks: export XCHECK_NETLIST   := $(OWN_FINAL_DIR)/$(DESIGN).v
own-checks: export WRITE_BUS_SOURCE := $(OWN_FINAL_DIR)/$(DESIGN).v

# Every check runs even after one has failed. A failed check that the
# pending list names under its key is open, as in sign-off, and the target
# fails only for the others.
own-checks:
	MAKE="$(MAKE)" scripts/own_checks.sh $(PENDING) $(foreach check,$(OWN_CHECKS),$(check)=$(OWN_KEY.$(check)))

# Stand-in checks that only the self-test includes
ifdef OWN_STAND_INS
include $(OWN_STAND_INS)
endif

# A failed check must fail the target unless the pending list names it, a
# row for a passed check must only give a note, and a pending list that
# can't be read must fail. The unreadable list is a directory, because root
# reads any file.
OWN_CHECKS_BAD  := $(OWN_TEST_DIR)/own_checks
OWN_CHECKS_TEST := $(MAKE) --no-print-directory own-checks OWN_STAND_INS=$(OWN_CASES)/stand_in_checks.mk

own-checks-selftest:
	rm -rf $(OWN_CHECKS_BAD) && mkdir -p $(OWN_CHECKS_BAD)/unreadable.pending

	if $(OWN_CHECKS_TEST) OWN_CHECKS="selftest-fail selftest-pass" PENDING=$(OWN_CHECKS_BAD)/missing.pending \
	    > $(OWN_CHECKS_BAD)/failed.log 2>&1; then \
	    cat $(OWN_CHECKS_BAD)/failed.log; echo "own-checks-selftest: the failed check without a row passed"; exit 1; \
	fi
	grep '^own-checks:' $(OWN_CHECKS_BAD)/failed.log | tail -1 | grep -qx 'own-checks: failed: selftest-fail' || \
	    { cat $(OWN_CHECKS_BAD)/failed.log; echo "own-checks-selftest: failed check not named"; exit 1; }
	@grep '^own-checks:' $(OWN_CHECKS_BAD)/failed.log
	@echo "own-checks-selftest: failed check without a row fails as expected"

	echo "selftest_fail    3 stand-in misses (test row)" > $(OWN_CHECKS_BAD)/open.pending
	$(OWN_CHECKS_TEST) OWN_CHECKS="selftest-fail selftest-pass" PENDING=$(OWN_CHECKS_BAD)/open.pending \
	    > $(OWN_CHECKS_BAD)/open.log 2>&1 || \
	    { cat $(OWN_CHECKS_BAD)/open.log; echo "own-checks-selftest: the listed failed check failed"; exit 1; }
	grep -qx 'own-checks: OPEN selftest-fail (selftest_fail): 3 stand-in misses (test row)' $(OWN_CHECKS_BAD)/open.log && \
	    grep '^own-checks:' $(OWN_CHECKS_BAD)/open.log | tail -1 | grep -qx 'own-checks: open: selftest-fail' || \
	    { cat $(OWN_CHECKS_BAD)/open.log; echo "own-checks-selftest: listed check not open"; exit 1; }
	@grep '^own-checks:' $(OWN_CHECKS_BAD)/open.log
	@echo "own-checks-selftest: listed failed check is open as expected"

	echo "selftest_pass    stand-in row (test row)" > $(OWN_CHECKS_BAD)/note.pending
	$(OWN_CHECKS_TEST) OWN_CHECKS=selftest-pass PENDING=$(OWN_CHECKS_BAD)/note.pending \
	    > $(OWN_CHECKS_BAD)/note.log 2>&1 || \
	    { cat $(OWN_CHECKS_BAD)/note.log; echo "own-checks-selftest: the row for a passed check failed"; exit 1; }
	grep -qx 'own-checks: note: selftest-pass (selftest_pass) listed in pending but passed; the row can be removed' \
	    $(OWN_CHECKS_BAD)/note.log && grep '^own-checks:' $(OWN_CHECKS_BAD)/note.log | tail -1 | grep -qx 'own-checks: pass' || \
	    { cat $(OWN_CHECKS_BAD)/note.log; echo "own-checks-selftest: no note for the passed check"; exit 1; }
	@grep '^own-checks:' $(OWN_CHECKS_BAD)/note.log
	@echo "own-checks-selftest: row for a passed check gives a note as expected"

	if $(OWN_CHECKS_TEST) OWN_CHECKS=selftest-pass PENDING=$(OWN_CHECKS_BAD)/unreadable.pending \
	    > $(OWN_CHECKS_BAD)/unreadable.log 2>&1; then \
	    cat $(OWN_CHECKS_BAD)/unreadable.log; echo "own-checks-selftest: the unreadable pending list passed"; exit 1; \
	fi
	grep -q '^own-checks: .* cannot be read' $(OWN_CHECKS_BAD)/unreadable.log || \
	    { cat $(OWN_CHECKS_BAD)/unreadable.log; echo "own-checks-selftest: unreadable pending list not named"; exit 1; }
	@grep '^own-checks:' $(OWN_CHECKS_BAD)/unreadable.log
	@echo "own-checks-selftest: unreadable pending list fails as expected"

# ------------------------------------------------------------------------------
# RC correlation
# ------------------------------------------------------------------------------

rc-correlation:
	mkdir -p $(OWN_LOG_DIR)
	$(OWN_RUN) scripts/rc_correlation.tcl > $(OWN_LOG_DIR)/rc_correlation.log 2>&1 || \
	    { cat $(OWN_REPORT_DIR)/correlation/rc.rpt 2>/dev/null || tail -20 $(OWN_LOG_DIR)/rc_correlation.log; \
	      grep '^FAIL' $(OWN_LOG_DIR)/rc_correlation.log; exit 1; }
	cat $(OWN_REPORT_DIR)/correlation/rc.rpt

# Extracted capacitance raised by 30% must fail
RC_BAD := $(OWN_TEST_DIR)/rc_correlation

rc-correlation-selftest:
	rm -rf $(RC_BAD) && mkdir -p $(RC_BAD)
	for spef in $(OWN_FINAL_DIR)/$(DESIGN)_ss_*.spef $(OWN_FINAL_DIR)/$(DESIGN)_ff_*.spef; do \
	    tclsh $(OWN_CASES)/scale_spef.tcl $$spef $(RC_BAD)/$$(basename $$spef) 1.3 || exit 1; \
	done
	if SPEF_DIR=$(RC_BAD) REPORT_DIR=$(RC_BAD) $(OWN_RUN) scripts/rc_correlation.tcl \
	    > $(RC_BAD)/run.log 2>&1; then \
	    echo "rc-correlation-selftest: the scaled SPEF passed"; exit 1; \
	fi
	grep -q '^FAIL  rc_correlation: fewer than' $(RC_BAD)/run.log || \
	    { tail -20 $(RC_BAD)/run.log; echo "rc-correlation-selftest: no correlation miss reported"; exit 1; }
	@grep -E '^  (global-route|placement) estimate|^FAIL' $(RC_BAD)/run.log
	@echo "rc-correlation-selftest: scaled SPEF fails as expected"

# ------------------------------------------------------------------------------
# RC calibration
# ------------------------------------------------------------------------------

# Fits the estimates' capacitance to the final database's extraction and
# writes the calibration that the technology set-up applies. CALIBRATION_RUN
# names the run, which the calibration cites.
rc-calibration:
	mkdir -p $(OWN_LOG_DIR)
	CALIBRATION_RUN=$(CALIBRATION_RUN) $(OWN_RUN) scripts/rc_calibration.tcl > $(OWN_LOG_DIR)/rc_calibration.log 2>&1 || \
	    { tail -20 $(OWN_LOG_DIR)/rc_calibration.log; grep '^FAIL' $(OWN_LOG_DIR)/rc_calibration.log; exit 1; }
	sed -n '1,/^$$/p' flow/tech/rc_calibration.tcl

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------

MARGIN_DIR    := $(OWN_REPORT_DIR)/margins
MARGIN_STAGES := place cts global_route detail_route signoff

# One session for each stage database
stage-margins-figures:
	mkdir -p $(OWN_LOG_DIR)
	for stage in $(MARGIN_STAGES); do \
	    STAGE=$$stage $(OWN_RUN) scripts/stage_margins.tcl > $(OWN_LOG_DIR)/stage_margins_$$stage.log 2>&1 || \
	        { tail -20 $(OWN_LOG_DIR)/stage_margins_$$stage.log; exit 1; }; \
	    grep '^stage_margins:' $(OWN_LOG_DIR)/stage_margins_$$stage.log; \
	done

stage-margins: stage-margins-figures
	$(OWN_RUN) scripts/stage_margins.tcl 2>&1 | tee $(OWN_LOG_DIR)/stage_margins.log

# Negative margins in picoseconds must fail on every stage, and a figure
# older than its database must fail
MARGIN_BAD := $(OWN_TEST_DIR)/stage_margins

stage-margins-selftest: stage-margins-figures
	rm -rf $(MARGIN_BAD) && mkdir -p $(MARGIN_BAD)
	cp $(MARGIN_DIR)/*.wns $(MARGIN_BAD)/
	if MARGINS=$(OWN_CASES)/margins.tcl REPORT_DIR=$(MARGIN_BAD) $(OWN_RUN) scripts/stage_margins.tcl \
	    > $(MARGIN_BAD)/run.log 2>&1; then \
	    echo "stage-margins-selftest: the bad margins passed"; exit 1; \
	fi
	for stage in place cts global_route detail_route; do \
	    grep -q "^$$stage .* FAIL$$" $(MARGIN_BAD)/run.log || \
	        { cat $(MARGIN_BAD)/run.log; echo "stage-margins-selftest: $$stage not failed"; exit 1; }; \
	done
	@grep -E 'FAIL' $(MARGIN_BAD)/run.log
	@echo "stage-margins-selftest: bad margins fail as expected"
	mkdir -p $(MARGIN_BAD)/stale
	cp $(MARGIN_DIR)/*.wns $(MARGIN_BAD)/stale/
	touch -d @0 $(MARGIN_BAD)/stale/cts.wns
	if REPORT_DIR=$(MARGIN_BAD)/stale $(OWN_RUN) scripts/stage_margins.tcl > $(MARGIN_BAD)/stale/run.log 2>&1; then \
	    echo "stage-margins-selftest: the stale figure passed"; exit 1; \
	fi
	grep -q '^FAIL  stage_margins: .*cts.wns is older than' $(MARGIN_BAD)/stale/run.log || \
	    { cat $(MARGIN_BAD)/stale/run.log; echo "stage-margins-selftest: stale figure not named"; exit 1; }
	@grep '^FAIL' $(MARGIN_BAD)/stale/run.log
	@echo "stage-margins-selftest: stale figure fails as expected"

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# One session for each corner and mode. The log is shown without the tool's
# messages.
clock-report:
	mkdir -p $(OWN_LOG_DIR)
	failed=0; \
	for corner in slow typical fast; do \
	    for mode in func shift; do \
	        CORNER=$$corner MODE=$$mode $(OWN_RUN) scripts/clock_report.tcl \
	            > $(OWN_LOG_DIR)/clock_report_$${mode}_$$corner.log 2>&1 || failed=1; \
	        grep -vE '^(\[(INFO|WARNING) |$$)' $(OWN_LOG_DIR)/clock_report_$${mode}_$$corner.log || \
	            tail -20 $(OWN_LOG_DIR)/clock_report_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$failed

# Reset clears
# Arrivals of each reset port at the servo interface through both of its
# synchronizers, at the slow and fast corners, as figures for the run record
reset-clear-skew:
	mkdir -p $(OWN_LOG_DIR)
	failed=0; \
	for corner in slow fast; do \
	    CORNER=$$corner $(OWN_RUN) scripts/reset_clear_skew.tcl \
	        > $(OWN_LOG_DIR)/reset_clear_skew_$$corner.log 2>&1 || failed=1; \
	    grep -vE '^(\[(INFO|WARNING) |$$)' $(OWN_LOG_DIR)/reset_clear_skew_$$corner.log || \
	        tail -20 $(OWN_LOG_DIR)/reset_clear_skew_$$corner.log; \
	done; \
	exit $$failed

# An SRAM clock pin left open must fail, and so must a leaf buffer at the
# weakest size, whose clock pins are then over the slew limit, and a leaf
# buffer made a delay cell, whose registers are then over the skew limit
CLOCK_BAD := $(OWN_TEST_DIR)/clock_report

clock-report-selftest:
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)/open $(CLOCK_BAD)/slew $(CLOCK_BAD)/skew
	if CORNER=slow MODE=func CLOCK_EDIT=$(OWN_CASES)/sram_clock_open.tcl REPORT_DIR=$(CLOCK_BAD)/open \
	    $(OWN_RUN) scripts/clock_report.tcl > $(CLOCK_BAD)/open/run.log 2>&1; then \
	    echo "clock-report-selftest: the open SRAM clock pin passed"; exit 1; \
	fi
	grep -q '^FAIL  no clock at .*/clk0' $(CLOCK_BAD)/open/run.log || \
	    { tail -20 $(CLOCK_BAD)/open/run.log; echo "clock-report-selftest: open pin not named"; exit 1; }
	@grep '^FAIL' $(CLOCK_BAD)/open/run.log
	@echo "clock-report-selftest: open SRAM clock pin fails as expected"
	if CORNER=slow MODE=func CLOCK_EDIT=$(OWN_CASES)/clock_slew_over.tcl REPORT_DIR=$(CLOCK_BAD)/slew \
	    $(OWN_RUN) scripts/clock_report.tcl > $(CLOCK_BAD)/slew/run.log 2>&1; then \
	    echo "clock-report-selftest: the weak leaf buffer passed"; exit 1; \
	fi
	grep -q '^FAIL  clock slew .* over the limit' $(CLOCK_BAD)/slew/run.log || \
	    { tail -20 $(CLOCK_BAD)/slew/run.log; echo "clock-report-selftest: slew over the limit not named"; exit 1; }
	@grep -m 6 -E '^clock edit|^FAIL' $(CLOCK_BAD)/slew/run.log
	@echo "clock-report-selftest: clock slew over the limit fails as expected"
	if CORNER=slow MODE=func CLOCK_EDIT=$(OWN_CASES)/clock_skew_over.tcl REPORT_DIR=$(CLOCK_BAD)/skew \
	    $(OWN_RUN) scripts/clock_report.tcl > $(CLOCK_BAD)/skew/run.log 2>&1; then \
	    echo "clock-report-selftest: the delay cell in a leaf passed"; exit 1; \
	fi
	grep -q '^FAIL  clock core_clk skew .* over the limit' $(CLOCK_BAD)/skew/run.log || \
	    { tail -20 $(CLOCK_BAD)/skew/run.log; echo "clock-report-selftest: skew over the limit not named"; exit 1; }
	@grep -m 6 -E '^clock edit|^FAIL' $(CLOCK_BAD)/skew/run.log
	@echo "clock-report-selftest: clock skew over the limit fails as expected"

# ------------------------------------------------------------------------------
# SRAM output buffers
# ------------------------------------------------------------------------------

# Every SRAM data output drives one buffer at its pin, on the placed and on
# the final layout
sram-buffers:
	mkdir -p $(OWN_LOG_DIR)
	failed=0; \
	for database in $(DESIGN_DIR)/place.odb $(OWN_FINAL_DIR)/$(DESIGN).odb; do \
	    name=$$(basename $$database .odb); \
	    CHECK_DATABASE=$$database $(OWN_RUN) scripts/check_sram_buffers.tcl \
	        > $(OWN_LOG_DIR)/sram_buffers_$$name.log 2>&1 || failed=1; \
	    grep -E '^(FAIL|SRAM outputs|check_sram_buffers)' $(OWN_LOG_DIR)/sram_buffers_$$name.log | head -20; \
	done; \
	exit $$failed

# A buffer moved 200 um from its SRAM pin must fail
SRAM_BUFFER_BAD := $(OWN_TEST_DIR)/sram_buffers

sram-buffers-selftest:
	rm -rf $(SRAM_BUFFER_BAD) && mkdir -p $(SRAM_BUFFER_BAD)
	if CHECK_EDIT=$(OWN_CASES)/sram_buffer_moved.tcl $(OWN_RUN) scripts/check_sram_buffers.tcl \
	    > $(SRAM_BUFFER_BAD)/run.log 2>&1; then \
	    echo "sram-buffers-selftest: the moved buffer passed"; exit 1; \
	fi
	grep -q '^FAIL  u_weight_sum.u_macro/dout1\[12\] buffer .* stands' $(SRAM_BUFFER_BAD)/run.log || \
	    { tail -20 $(SRAM_BUFFER_BAD)/run.log; echo "sram-buffers-selftest: moved buffer not named"; exit 1; }
	@grep -E '^sram buffer edit|^FAIL' $(SRAM_BUFFER_BAD)/run.log
	@echo "sram-buffers-selftest: moved SRAM output buffer fails as expected"
