# PLACE AND ROUTE

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/kochia_spl.v
PNR_SDC ?= constraints/kochia_spl.sdc
PNR_LIBS ?= build/lib/libs.tcl
PYTHON_EXE ?= python3

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PNR_DIR PNR_NETLIST PNR_SDC PNR_LIBS
# The flow mode times functional paths with scan_en free, so that shift paths get hold repair too
export KOCHIA_MODE := flow

# FLOORPLAN SETTINGS
# The core is sized for the cell area at scan size, within the specification's die limit of 28,600 um2
export CORE_UTILIZATION := 0.55
export CORE_ASPECT_RATIO := 1.6
export MACRO_HALO := 2.0
export BANK_CHANNEL := 9.0
export RING_CHANNEL := 8.0
# Share of the height outside the bank row that goes to the north band. 0.47 gave equal cell density at R10's cell
# areas after the tree; R14 measured 0.574 north against 0.523 south at 0.47. At 0.49 (R15) the tree stage added
# 3,524 hold cells against 3,858 with setup -11.6 against -19.8 ps, and global route after it took 13 extra
# iterations against 15, for 1,036,145 um against 1,053,965 um.
export NORTH_BAND := 0.49

# PLACEMENT SETTINGS
export PLACE_DENSITY := 0.62
export SCAN_CHAIN_LIMIT := 1500
export SYNC_FIRST_STAGE := _sync\.meta_reg$$
export SCAN_ENABLE_TILE := 20

# ROUTING SETTINGS
# The router's last pass (flow/route.tcl), empty for its own search-and-repair to the end. A value given on
# make's command line is not in the content stamps: remove 4_route.odb when changing it.
ROUTE_END_ITER ?=
export ROUTE_END_ITER

# ECO SETTINGS
# Setup repair tries each endpoint at most this many times, so that the stage ends
export ECO_SETUP_PASSES := 20
# Only for flow/eco_reroute.tcl, which is not in the chain (run R09): the router's threads and last pass
export ECO_THREADS := 14
export ECO_ROUTE_END_ITER := 2
# The ECO with new cells (flow/eco_cells.tcl) repairs setup and hold on the routed database, but its router's
# first pass then counts about 1.4 million violations at 30% of the die and does not end in a session (R09, R24),
# so it is off unless ECO_CELLS=1 is given; with it off, the stage passes the swapped database on unchanged and
# says so. Like ROUTE_END_ITER the value is not part of the content stamps: remove build/pnr/4_eco_cells.odb when
# changing it.
ECO_CELLS ?= 0

OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -python -exit

# CONTENT STAMPS
# A stage reruns when the content of a script or input changes, not when only its time stamp does.
PNR_STAMP = $(PNR_DIR)/stamps/$(1).md5

$(PNR_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new && (cmp -s $@.new $@ && rm $@.new || mv $@.new $@)

FORCE:

PNR_COMMON := $(call PNR_STAMP,flow/common.tcl) $(call PNR_STAMP,flow/pnr.mk) $(call PNR_STAMP,$(PNR_SDC)) \
	$(call PNR_STAMP,$(PNR_LIBS))

# FLOORPLAN
$(PNR_DIR)/1_1_init.odb: $(PNR_COMMON) $(call PNR_STAMP,flow/floorplan.tcl) $(call PNR_STAMP,$(PNR_NETLIST))
	@mkdir -p $(PNR_DIR)/logs
	$(OPENROAD) -log $(PNR_DIR)/logs/1_1_init.log flow/floorplan.tcl

$(PNR_DIR)/1_2_macros.odb: $(PNR_DIR)/1_1_init.odb $(call PNR_STAMP,flow/floorplan.py)
	$(OPENROAD_PYTHON) flow/floorplan.py $< $@ > $(PNR_DIR)/logs/1_2_macros.log 2>&1; status=$$?; cat $(PNR_DIR)/logs/1_2_macros.log; exit $$status

$(PNR_DIR)/1_3_pdn.odb: $(PNR_DIR)/1_2_macros.odb $(call PNR_STAMP,flow/pdn.tcl)
	$(OPENROAD) -log $(PNR_DIR)/logs/1_3_pdn.log flow/pdn.tcl

$(PNR_DIR)/1_4_pins.odb: $(PNR_DIR)/1_3_pdn.odb $(call PNR_STAMP,flow/pins.py)
	$(OPENROAD_PYTHON) flow/pins.py $< $@ > $(PNR_DIR)/logs/1_4_pins.log 2>&1; status=$$?; cat $(PNR_DIR)/logs/1_4_pins.log; exit $$status

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_4_pins.odb $(call PNR_STAMP,flow/scan_swap.py)
	$(OPENROAD_PYTHON) flow/scan_swap.py $< $@ > $(PNR_DIR)/logs/1_5_scan_swap.log 2>&1; status=$$?; cat $(PNR_DIR)/logs/1_5_scan_swap.log; exit $$status

# PLACEMENT
$(PNR_DIR)/2_1_global.odb: $(PNR_DIR)/1_floorplan.odb $(call PNR_STAMP,flow/place.tcl)
	PLACE_STEP=global $(OPENROAD) -log $(PNR_DIR)/logs/2_1_global.log flow/place.tcl

$(PNR_DIR)/2_2_scan.odb: $(PNR_DIR)/2_1_global.odb $(call PNR_STAMP,flow/scan_stitch.py)
	$(OPENROAD_PYTHON) flow/scan_stitch.py $< $@ $(PNR_DIR)/scan_chains.txt > $(PNR_DIR)/logs/2_2_scan.log 2>&1; status=$$?; cat $(PNR_DIR)/logs/2_2_scan.log; exit $$status

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_2_scan.odb $(call PNR_STAMP,flow/place.tcl) $(call PNR_STAMP,flow/layout_image.py) \
		$(call PNR_STAMP,flow/congestion_image.py)
	PLACE_STEP=repair $(OPENROAD) -log $(PNR_DIR)/logs/2_3_place.log flow/place.tcl
	$(PYTHON_EXE) flow/layout_image.py $(PNR_DIR)/2_place.def $(PNR_DIR)/reports/2_place.png
	$(PYTHON_EXE) flow/congestion_image.py $(PNR_DIR)/2_place.guide $(PNR_DIR)/2_place.def \
	  $(PNR_DIR)/reports/2_place_congestion.png

# CLOCK TREE, ROUTING AND FINAL VIEWS
$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb $(call PNR_STAMP,flow/cts.tcl)
	$(OPENROAD) -log $(PNR_DIR)/logs/3_cts.log flow/cts.tcl

$(PNR_DIR)/4_1_groute.odb: $(PNR_DIR)/3_cts.odb $(call PNR_STAMP,flow/groute.tcl) \
		$(call PNR_STAMP,flow/congestion_image.py)
	$(OPENROAD) -log $(PNR_DIR)/logs/4_1_groute.log flow/groute.tcl
	$(PYTHON_EXE) flow/congestion_image.py $(PNR_DIR)/4_route.guide $(PNR_DIR)/2_place.def \
	  $(PNR_DIR)/reports/4_groute_congestion.png

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/4_1_groute.odb $(call PNR_STAMP,flow/route.tcl)
	$(OPENROAD) -log $(PNR_DIR)/logs/4_route.log flow/route.tcl

$(PNR_DIR)/4_eco_swaps.txt: $(PNR_DIR)/4_route.odb $(call PNR_STAMP,flow/eco.tcl)
	$(OPENROAD) -log $(PNR_DIR)/logs/4_eco.log flow/eco.tcl

$(PNR_DIR)/4_eco.odb: $(PNR_DIR)/4_eco_swaps.txt $(call PNR_STAMP,flow/eco_apply.py)
	$(OPENROAD_PYTHON) flow/eco_apply.py $(PNR_DIR)/4_route.odb $< $@ > $(PNR_DIR)/logs/4_eco_apply.log 2>&1; \
	  status=$$?; cat $(PNR_DIR)/logs/4_eco_apply.log; exit $$status

$(PNR_DIR)/4_eco_cells.odb: $(PNR_DIR)/4_eco.odb $(call PNR_STAMP,flow/eco_cells.tcl) $(call PNR_STAMP,flow/eco_cells.sh)
	@if [ "$(ECO_CELLS)" = 1 ]; then \
	  flow/eco_cells.sh $(PNR_DIR) $(OPENROAD); \
	else \
	  echo "eco_cells: off (ECO_CELLS=$(ECO_CELLS)); $@ is the threshold-swapped database unchanged" \
	    | tee $(PNR_DIR)/logs/4_eco_cells.log; \
	  cp $< $@; \
	fi

$(PNR_DIR)/5_final.odb: $(PNR_DIR)/4_eco_cells.odb $(call PNR_STAMP,flow/final.tcl)
	$(OPENROAD) -log $(PNR_DIR)/logs/5_final.log flow/final.tcl

$(PNR_DIR)/5_final.gds: $(PNR_DIR)/5_final.odb $(call PNR_STAMP,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py $(PNR_DIR)/5_final.def $@

$(PNR_DIR)/reports/5_final.png: $(PNR_DIR)/5_final.odb $(call PNR_STAMP,flow/layout_image.py)
	$(PYTHON_EXE) flow/layout_image.py $(PNR_DIR)/5_final.def $@

# CLOCK TREE PICTURE
# Tree nets and register arrivals at SS, from placement parasitics
$(PNR_DIR)/reports/3_cts_clock.png: $(PNR_DIR)/3_cts.odb $(call PNR_STAMP,flow/clock_tree_dump.tcl) \
		$(call PNR_STAMP,flow/clock_image.py)
	CLOCK_DATABASE=$< CLOCK_DUMP=$(PNR_DIR)/reports/3_cts.clock CLOCK_NAME=clk \
	  $(OPENROAD) -log $(PNR_DIR)/logs/3_cts_clock.log flow/clock_tree_dump.tcl
	$(PYTHON_EXE) flow/clock_image.py $(PNR_DIR)/reports/3_cts.clock $@

# BUMPS
$(PNR_DIR)/power_sources.toml: $(PNR_DIR)/1_floorplan.odb $(call PNR_STAMP,flow/bumps.py)
	$(OPENROAD_PYTHON) flow/bumps.py $< $@ > $(PNR_DIR)/logs/bumps.log 2>&1; status=$$?; cat $(PNR_DIR)/logs/bumps.log; exit $$status

# CHECKS
# CI places and stitches the scan chains, then holds the database to the floorplan and scan targets.
.PHONY: pnr-floorplan pnr-place pnr-ci pnr-check-floorplan pnr-check-cases pnr-final pnr-clock-image
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/power_sources.toml
pnr-place: $(PNR_DIR)/2_place.odb
pnr-final: $(PNR_DIR)/5_final.gds $(PNR_DIR)/reports/5_final.png
pnr-clock-image: $(PNR_DIR)/reports/3_cts_clock.png
pnr-ci: pnr-check-cases pnr-check-floorplan

pnr-check-floorplan: $(PNR_DIR)/2_2_scan.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $< > $(PNR_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	cat $(PNR_DIR)/logs/check_floorplan.log; exit $$status

# The check must pass the trimmed good floorplan and fail each case with one fault
FLOORPLAN_CASES := tests/cases/floorplan

pnr-check-cases:
	@mkdir -p $(PNR_DIR)/logs
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CASES)/good.def --checks macros,pins | grep -q "^check_floorplan: PASS"
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CASES)/odd_bank_mirrored.def --checks macros \
	  > $(PNR_DIR)/logs/case_odd_bank.log 2>&1
	grep -q "^FAIL macros: bank 1 .* is MY, wants R0" $(PNR_DIR)/logs/case_odd_bank.log
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CASES)/pin_wrong_side.def --checks pins \
	  > $(PNR_DIR)/logs/case_pin_side.log 2>&1
	grep -q "^FAIL pins: 1 ports off their side hdr_tdata\[0\] on east" $(PNR_DIR)/logs/case_pin_side.log
