# ==============================================================================
# pnr.mk : Floorplan, placement and floorplan check rules
# ==============================================================================

.PHONY: floorplan place check-floorplan

LOG_DIR       := $(DESIGN_DIR)/logs
FLOORPLAN_ODB := $(DESIGN_DIR)/floorplan.odb
PLACE_ODB     := $(DESIGN_DIR)/place.odb
PLACE_IMAGE   := $(DESIGN_DIR)/reports/place/place.png

PNR_COMMON    := flow/lib/common.tcl flow/$(DESIGN)/setup.tcl \
                 constraints/$(DESIGN)_func.sdc $(TECH_DIR)/dont_use.tcl \
                 $(TECH_DIR)/layer_rc.tcl $(TECH_DIR)/margins.tcl \
                 $(TECH_DIR)/lib/*.lib $(TECH_DIR)/lef/*.lef

PNR_RUN       := DESIGN=$(DESIGN) $(OPENROAD)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

$(DESIGN_DIR)/floorplan.md5: FORCE $(SYNTH_NETLIST)
	@$(call stamp,$@,$(SYNTH_NETLIST) $(PNR_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	    flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl,OUTLINE=$(OUTLINE))

$(FLOORPLAN_ODB): $(DESIGN_DIR)/floorplan.md5
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/lib/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

floorplan: $(FLOORPLAN_ODB)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(DESIGN_DIR)/place.md5: FORCE $(FLOORPLAN_ODB)
	@$(call stamp,$@,$(FLOORPLAN_ODB) $(PNR_COMMON) flow/lib/place.tcl,)

# The picture needs the GUI, which runs without a display on Qt's offscreen
# platform.
$(PLACE_ODB): $(DESIGN_DIR)/place.md5
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/lib/place.tcl 2>&1 | tee $(LOG_DIR)/place.log
	rm -f $(PLACE_IMAGE)
	DESIGN=$(DESIGN) IMAGE=$(PLACE_IMAGE) WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -no_settings -gui -db $@ flow/lib/picture.tcl \
	    > $(LOG_DIR)/place_image.log 2>&1
	test -s $(PLACE_IMAGE)

place: $(PLACE_ODB)

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The check must pass on the placed database and fail on the bad case, with
# the message that the case expects. CHECK_ODB names another database, such
# as the one that CI places.
BAD_FLOORPLAN := tests/cases/bad_floorplan
CHECK_ODB     ?= $(PLACE_ODB)

check-floorplan: $(CHECK_ODB)
	mkdir -p $(LOG_DIR)
	CHECK_DATABASE=$(CHECK_ODB) $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log
	if CHECK_DATABASE=$(CHECK_ODB) CHECK_EDIT=$(BAD_FLOORPLAN)/edit.tcl CHECK_SETTINGS=$(BAD_FLOORPLAN)/settings.tcl \
	    $(PNR_RUN) scripts/check_floorplan.tcl > $(LOG_DIR)/check_bad_floorplan.log 2>&1; then \
	    echo "check-floorplan: the bad case passed"; exit 1; \
	fi
	grep -v '^#' $(BAD_FLOORPLAN)/expected.txt | while read -r message; do \
	    grep -qF -- "$$message" $(LOG_DIR)/check_bad_floorplan.log || \
	        { echo "check-floorplan: missing on the bad case: $$message"; exit 1; }; \
	done
	@echo "check-floorplan: $(CHECK_ODB) passes, bad case fails as expected"
