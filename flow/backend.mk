# ==============================================================================
# backend.mk : Scan, clock tree, routing, ECO, final and view rules
# ==============================================================================

.PHONY: scan cts grt route eco final views

FLOW_HOME     ?= /opt/orfs/flow
KLAYOUT       := klayout
export FLOW_HOME

# The final stage takes the ECO's database unless ECO=0. The ECO's timing
# edits run only with ECO_EDITS=1.
ECO           ?= 1
ECO_EDITS     ?= 0
export ECO_EDITS

SCAN_ODB      := $(DESIGN_DIR)/scan.odb
CTS_ODB       := $(DESIGN_DIR)/cts.odb
GRT_ODB       := $(DESIGN_DIR)/grt.odb
ROUTE_ODB     := $(DESIGN_DIR)/route.odb
ECO_ODB       := $(DESIGN_DIR)/eco.odb
ECO_DIR       := $(DESIGN_DIR)/eco
FINAL_DIR     := $(DESIGN_DIR)/final
FINAL_ODB     := $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
FINAL_IMAGE   := $(FINAL_DIR)/$(DESIGN).png
VIEWS_DONE    := $(FINAL_DIR)/views.done

ifeq ($(ECO),1)
FINAL_INPUT   := $(ECO_ODB)
else
FINAL_INPUT   := $(ROUTE_ODB)
endif

BACKEND_COMMON := $(PNR_COMMON) flow/lib/clock_tree.tcl flow/$(DESIGN)/clock.tcl
VIEWS_RUN      := DESIGN=$(DESIGN) $(OPENROAD) flow/lib/views.tcl

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

$(DESIGN_DIR)/scan.md5: FORCE $(PLACE_ODB)
	@$(call stamp,$@,$(PLACE_ODB) $(PNR_COMMON) flow/lib/scan_stitch.tcl,)

$(SCAN_ODB): $(DESIGN_DIR)/scan.md5
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/lib/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/scan.log

scan: $(SCAN_ODB)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

$(DESIGN_DIR)/cts.md5: FORCE $(SCAN_ODB)
	@$(call stamp,$@,$(SCAN_ODB) $(BACKEND_COMMON) flow/lib/cts.tcl,)

$(CTS_ODB): $(DESIGN_DIR)/cts.md5
	mkdir -p $(LOG_DIR)
	$(PNR_RUN) flow/lib/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

cts: $(CTS_ODB)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

$(DESIGN_DIR)/grt.md5: FORCE $(CTS_ODB)
	@$(call stamp,$@,$(CTS_ODB) $(BACKEND_COMMON) flow/lib/route.tcl,)

# A region cut over a gcell edge that an SRAM has emptied wraps the edge's
# capacity round to about 65,534 tracks (GRT-0114, route.tcl), which voids
# the route, so such a warning stops the stage.
$(GRT_ODB): $(DESIGN_DIR)/grt.md5
	mkdir -p $(LOG_DIR)
	rm -f $(DESIGN_DIR)/reports/grt/gate.rpt
	STAGE=grt $(PNR_RUN) flow/lib/route.tcl 2>&1 | tee $(LOG_DIR)/grt.log
	STAGE=gate $(PNR_RUN) flow/lib/route.tcl 2>&1 | tee $(LOG_DIR)/gate.log
	if grep -H 'GRT-0114' $(LOG_DIR)/grt.log $(LOG_DIR)/gate.log; then \
	    echo "grt: a gcell edge's capacity wrapped round (GRT-0114), so the route is void"; exit 1; fi
	cat $(DESIGN_DIR)/reports/grt/gate.rpt

grt: $(GRT_ODB)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Detailed routing is meant to start from a global route without overflow
# and within 0.3 ns of setup closure. A route that misses the gate on
# overflow alone goes on while signoff/pending lists its overflow, so that
# the sign-off run still sees every class of violation. A setup miss always
# stops it.
$(DESIGN_DIR)/route.md5: FORCE $(GRT_ODB)
	@$(call stamp,$@,$(GRT_ODB) $(BACKEND_COMMON) flow/lib/route.tcl,)

$(ROUTE_ODB): $(DESIGN_DIR)/route.md5
	grep -qx 'status pass' $(DESIGN_DIR)/reports/grt/gate.rpt || \
	    { grep -qx 'setup_gate pass' $(DESIGN_DIR)/reports/grt/gate.rpt && \
	      grep -q '^global_route_overflow ' signoff/pending; } || \
	    { echo "route: global route stopped at its gate"; cat $(DESIGN_DIR)/reports/grt/gate.rpt; exit 1; }
	cat $(DESIGN_DIR)/reports/grt/gate.rpt
	mkdir -p $(LOG_DIR)
	STAGE=route $(PNR_RUN) flow/lib/route.tcl 2>&1 | tee $(LOG_DIR)/route.log

route: $(ROUTE_ODB)

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Each round reads the last routed database's parasitics, extracted one
# corner a session, and the rounds end when one makes no edit. The edited
# nets are routed in sessions of their own: an attempt that stops on pins
# without access point (DRT-1231) names them, one a thread, and the next
# attempt routes their nets again as well.
ECO_ATTEMPTS  := 3
ECO_ROUNDS    := 3

$(DESIGN_DIR)/eco.md5: FORCE $(ROUTE_ODB)
	@$(call stamp,$@,$(ROUTE_ODB) $(BACKEND_COMMON) flow/lib/views.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/eco_route.tcl,ECO_EDITS=$(ECO_EDITS))

$(ECO_ODB): $(DESIGN_DIR)/eco.md5
	mkdir -p $(LOG_DIR) $(ECO_DIR)
	rm -f $@ $(ECO_DIR)/round_*.odb $(ECO_DIR)/round.txt $(ECO_DIR)/electrical_previous.txt
	input=$(ROUTE_ODB); \
	for round in $$(seq $(ECO_ROUNDS)); do \
	    for corner in slow fast; do \
	        INPUT=$$input CORNER=$$corner VIEW_DIR=$(ECO_DIR) $(VIEWS_RUN) \
	            > $(LOG_DIR)/eco_spef_$${round}_$$corner.log 2>&1 || exit 1; \
	    done; \
	    ECO_INPUT=$$input ECO_ROUND=$$round ECO_LAST_ROUND=$(ECO_ROUNDS) $(PNR_RUN) flow/$(DESIGN)/eco.tcl \
	        > $(LOG_DIR)/eco_$$round.log 2>&1 || { tail -20 $(LOG_DIR)/eco_$$round.log; exit 1; }; \
	    rm -f $@ $(ECO_DIR)/blocked_pins.txt; \
	    for attempt in $$(seq $(ECO_ATTEMPTS)); do \
	        log=$(LOG_DIR)/eco_route_$${round}_$$attempt.log; \
	        if $(PNR_RUN) flow/$(DESIGN)/eco_route.tcl > $$log 2>&1; then \
	            break; \
	        fi; \
	        pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	        if [ -z "$$pins" ]; then tail -20 $$log; exit 1; fi; \
	        echo "eco: round $$round attempt $$attempt stopped on" $$pins; \
	        echo "$$pins" >> $(ECO_DIR)/blocked_pins.txt; \
	    done; \
	    test -s $@ || exit 1; \
	    cp $@ $(ECO_DIR)/round_$$round.odb; \
	    input=$(ECO_DIR)/round_$$round.odb; \
	    grep -qx edits $(ECO_DIR)/round.txt || break; \
	done
	cat $(DESIGN_DIR)/reports/eco/eco.rpt
	test -s $@

eco: $(ECO_ODB)

# ------------------------------------------------------------------------------
# Final database, GDS and picture
# ------------------------------------------------------------------------------

$(DESIGN_DIR)/final.md5: FORCE $(FINAL_INPUT)
	@$(call stamp,$@,$(FINAL_INPUT) $(PNR_COMMON) flow/lib/final.tcl,ECO=$(ECO))

$(FINAL_ODB): $(DESIGN_DIR)/final.md5
	mkdir -p $(LOG_DIR)
	INPUT=$(FINAL_INPUT) $(PNR_RUN) flow/lib/final.tcl 2>&1 | tee $(LOG_DIR)/final.log

# The stream merges the DEF with the kit's cell and SRAM layouts, the way the
# stock flow's def2stream.py does
$(FINAL_GDS): $(FINAL_ODB)
	rm -f $@
	$(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	    -rd in_files="$$(cat $(FINAL_DIR)/gds_files.txt)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(FINAL_DIR)/$(DESIGN).lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log
	! grep -q '^\[ERROR\]' $(LOG_DIR)/gds.log
	test -s $@

$(FINAL_IMAGE): $(FINAL_ODB)
	rm -f $@
	DESIGN=$(DESIGN) IMAGE=$@ WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -no_settings -gui -db $< flow/lib/picture.tcl \
	    > $(LOG_DIR)/final_image.log 2>&1
	test -s $@

final: $(FINAL_GDS) $(FINAL_IMAGE)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# One session a corner. The typical session also writes the abstract.
$(VIEWS_DONE): $(FINAL_ODB) flow/lib/views.tcl constraints/$(DESIGN)_func.sdc
	mkdir -p $(LOG_DIR)
	for corner in slow typical fast; do \
	    INPUT=$(FINAL_ODB) CORNER=$$corner VIEW_DIR=$(FINAL_DIR) TIMING_MODEL=1 \
	    ABSTRACT=$$([ $$corner = typical ] && echo 1 || echo 0) $(VIEWS_RUN) \
	        > $(LOG_DIR)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc $(FINAL_DIR)/
	test -s $(FINAL_DIR)/$(DESIGN).lef
	touch $@

views: $(VIEWS_DONE)
