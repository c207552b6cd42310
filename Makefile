# ==============================================================================
# Makefile : Malawi-BF build from RTL to sign-off
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN       := malawi_bf
THREADS      ?= 4
COMPLEX_MACS ?= 2
OUTLINE      ?= tall
PDK_ROOT     ?= /opt/pdk
export THREADS COMPLEX_MACS OUTLINE PDK_ROOT

BUILD        := build
TECH_DIR     := $(BUILD)/tech
DESIGN_DIR   := $(BUILD)/$(DESIGN)
SIGNOFF_CFG  := signoff/$(DESIGN).toml

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS        := yosys -q

.PHONY: all tech synth early ci signoff clean FORCE

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(call stamp,FILE,INPUTS,SETTINGS)
# A stage depends on its stamp and not on its inputs, because every checkout
# gives the sources new times. FILE is touched only when its content changes.
stamp = mkdir -p $(dir $(1)) && { md5sum $(2); echo '$(3)'; } > $(1).new && \
        if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

KIT_DIR      := $(PDK_ROOT)/sky130A
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TECH_SOURCES := flow/tech/make_tech.tcl flow/tech/rc_calibration.tcl \
                $(KIT_DIR)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                $(KIT_DIR)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                $(KIT_DIR)/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                $(foreach rc,min nom max,$(KIT_DIR)/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
                $(foreach sram,$(SRAMS),$(KIT_DIR)/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib) \
                $(foreach sram,$(SRAMS),$(KIT_DIR)/libs.ref/sky130_sram_macros/lef/$(sram).lef)
TECH_DONE    := $(TECH_DIR)/tech.done

$(TECH_DIR)/inputs.md5: FORCE
	@$(call stamp,$@,$(TECH_SOURCES),)

$(TECH_DONE): $(TECH_DIR)/inputs.md5
	tclsh flow/tech/make_tech.tcl $(TECH_DIR) | tee $(TECH_DIR)/make_tech.log
	touch $@

tech: $(TECH_DONE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     := $(DESIGN_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES      = $(shell if test -f design.json; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

$(SYNTH_DIR)/inputs.md5: FORCE $(TECH_DONE)
	@$(call stamp,$@,$(RTL_FILES) flow/synth/synth.tcl flow/synth/cell_table.py flow/$(DESIGN)/setup.tcl $(TECH_DIR)/dont_use.tcl $(TECH_DIR)/clock_cells.tcl $(TECH_DIR)/lib/*.lib,COMPLEX_MACS=$(COMPLEX_MACS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" $(YOSYS) -l $(SYNTH_DIR)/synth.log -c flow/synth/synth.tcl

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

include flow/pnr.mk
include flow/backend.mk
include flow/checks.mk
include flow/owncheck.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_DIR           := $(BUILD)/ci
CI_PLACE_ODB     := $(DESIGN_DIR)/global_place.odb

# Core shares
# The bench part keeps half of the cores, because the mutant analysis that sets
# aside survivor 17 has 20 s of CPU and fails on a crowded machine. The flow
# part and then the write bus probe share a quarter beside it.
CI_THREADS       ?= $(shell nproc)
CI_FLOW_THREADS  ?= $(shell echo $$(( ($(CI_THREADS) + 3) / 4 )))
CI_BENCH_THREADS ?= $(shell echo $$(( $(CI_THREADS) > 1 ? $(CI_THREADS) / 2 : 1 )))

.PHONY: ci-bench ci-flow ci-write-bus ci-flow-probe

# Constraints and taps of the placed block in every mode
early: $(CHECK_ODB)
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --early $(CHECK_ODB) --out $(CI_DIR)/early

# The bench part runs beside the flow part and the write bus probe, which run
# one after the other. Every check runs to the end, and the target fails if
# any of them failed.
ci: $(TECH_DONE)
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 -O ci-bench ci-flow-probe || status=1; \
	exit $$status

ci-flow-probe:
	status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory ci-write-bus || status=1; \
	exit $$status

ci-bench:
	signoff run $(SIGNOFF_CFG) -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci-flow:
	$(MAKE) --no-print-directory THREADS=$(CI_FLOW_THREADS) CHECK_ODB=$(CI_PLACE_ODB) early check-floorplan

ci-write-bus:
	$(MAKE) --no-print-directory THREADS=$(CI_FLOW_THREADS) write-bus

# Global placement and legalization only
$(DESIGN_DIR)/global_place.md5: FORCE $(FLOORPLAN_ODB)
	@$(call stamp,$@,$(FLOORPLAN_ODB) $(PNR_COMMON) flow/lib/global_place.tcl,)

$(CI_PLACE_ODB): $(DESIGN_DIR)/global_place.md5
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/lib/global_place.tcl 2>&1 | tee $(LOG_DIR)/global_place.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Full build, sign-off and own checks
# Both run to the end, and the target fails if either failed.
signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(TECH_DIR) $(DESIGN_DIR) $(CI_DIR)
