TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_COMMON_DIR := $(TILE_FLOW_DIR)/../common

ifndef TOOLS_DIR
include $(TILE_FLOW_DIR)/../../tools/tools.mk
endif
ifndef ASAP7_DIR
include $(FLOW_COMMON_DIR)/asap7.mk
endif

PYTHON ?= python3
# Synthesis and placement results depend on the thread count, so it is
# fixed, and every recorded run used it.
FLOW_THREADS ?= 8

TILE_TOP := cru_tile
TILE_BUILD ?= build/tile-flow
TILE_RTL ?= rtl/lib/cru_pkg.sv $(filter-out rtl/lib/cru_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) $(sort $(wildcard rtl/tile/*.sv))

# CONSTRAINTS
# Until the tile's own SDC exists the flow times against the clocks and
# derates alone.
TILE_SDC_DIR := constraints/cru_tile
SDC_SOURCE_DIR ?= /opt/signoff
TILE_SDC ?= $(firstword $(wildcard $(TILE_SDC_DIR)/func.sdc $(TILE_SDC_DIR)/cru_tile.sdc))
ifeq ($(TILE_SDC),)
TILE_SDC := $(TILE_BUILD)/clock_only.sdc
endif
TILE_SDC_FILES := $(sort $(TILE_SDC) $(wildcard $(TILE_SDC_DIR)/*.sdc))

# SYNTHESIS
TILE_SYNTH_VT := R L
TILE_SYNTH_LIBS := $(call asap7_libs,SS,$(TILE_SYNTH_VT))
TILE_SYNTH_LEFS := $(ASAP7_TECH_LEF) $(call asap7_cell_lefs,$(TILE_SYNTH_VT))

# LAYOUT
# SLVT is read for repair only, and its share is reported at every stage.
TILE_LAYOUT_VT := R L SL
TILE_LAYOUT_LIBS := $(call asap7_libs,SS,$(TILE_LAYOUT_VT))
TILE_LAYOUT_LEFS := $(call asap7_cell_lefs,$(TILE_LAYOUT_VT))

# FLOORPLAN
TILE_UTILIZATION := 0.52
TILE_ASPECT := 1.5
# The clock tree, hold buffers and repair took the routed cell area 13% above
# the scan-swapped netlist's (3,898 against 3,454 um2), so the outline is
# sized for that growth to land the routed utilization on 52%.
TILE_GROWTH := 0.13

STAMP = $(PYTHON) $(FLOW_COMMON_DIR)/stamp.py --times $(TILE_BUILD)/runtimes.txt
TILE_COMMON_TCL := $(wildcard $(FLOW_COMMON_DIR)/*.tcl) $(TILE_FLOW_DIR)/settings.tcl
TILE_KIT_FILES := $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) $(TILE_LAYOUT_LIBS) $(ASAP7_TRACKS) $(ASAP7_RC)

export FLOW_DESIGN := $(TILE_TOP)
export FLOW_BUILD := $(TILE_BUILD)
export FLOW_THREADS
export FLOW_SETTINGS := $(TILE_FLOW_DIR)/settings.tcl
export FLOW_COMMON := $(FLOW_COMMON_DIR)
export FLOW_SETTINGS_DIR := $(TILE_FLOW_DIR)
export FLOW_SDC := $(TILE_SDC)
export FLOW_TECH_LEF := $(ASAP7_TECH_LEF)
export FLOW_CELL_LEFS := $(TILE_LAYOUT_LEFS)
export FLOW_LIBS := $(TILE_LAYOUT_LIBS)
export FLOW_SITE := $(ASAP7_SITE)
export FLOW_TRACKS := $(ASAP7_TRACKS)
export FLOW_RC := $(ASAP7_RC)
export FLOW_RCX := $(ASAP7_RCX)
export FLOW_TAP := $(ASAP7_TAP)
export FLOW_DONT_USE := $(ASAP7_DONT_USE)
export FLOW_HOOKS := $(PNR_HOOKS)
FLOW_VARIABLES := FLOW_DESIGN FLOW_BUILD FLOW_THREADS FLOW_SDC FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_LIBS FLOW_SITE FLOW_TRACKS FLOW_RC FLOW_TAP FLOW_DONT_USE

.PHONY: tile-synth tile-floorplan tile-abstract tile-scan tile-place-global tile-place-detail tile-place tile-cts tile-route-global tile-route tile-final tile-gds tile-handoff tile-views tile-equiv-synth tile-equiv-place tile-equiv-final tile-pictures tile-log-excerpt tile-clean

$(TILE_BUILD)/clock_only.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name core_clk -period 1000 [get_ports core_clk]' \
	  'create_clock -name ring_clk -period 4000 [get_ports ring_clk]' \
	  'set_clock_groups -asynchronous -group core_clk -group ring_clk' \
	  'set_clock_uncertainty -setup 30 [get_clocks core_clk]' \
	  'set_clock_uncertainty -setup 120 [get_clocks ring_clk]' \
	  'set_clock_uncertainty -hold 8 [all_clocks]' \
	  'set_timing_derate -early -cell_delay -net_delay 0.95' \
	  'set_timing_derate -late -cell_delay -net_delay 1.05' > $@

# SYNTHESIS
tile-synth: $(TILE_SDC)
	mkdir -p $(TILE_BUILD)/reports
	SYNTH_TOP=$(TILE_TOP) SYNTH_FILES="$(TILE_RTL)" SYNTH_BLACKBOXES= \
	SYNTH_LIBS="$(TILE_SYNTH_LIBS)" SYNTH_LEFS="$(TILE_SYNTH_LEFS)" \
	SYNTH_SDC=$(TILE_SDC) SYNTH_SDC_DIR=$(SDC_SOURCE_DIR) SYNTH_DONT_USE="$(ASAP7_DONT_USE)" \
	SYNTH_TIE_HIGH="$(ASAP7_TIE_HIGH)" SYNTH_TIE_LOW="$(ASAP7_TIE_LOW)" \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_NETLIST=$(TILE_BUILD)/1_synth.v \
	SYNTH_REPORTS=$(TILE_BUILD)/reports/synth \
	$(STAMP) $(TILE_BUILD)/1_synth.stamp --log $(TILE_BUILD)/logs/1_synth.log \
	  --inputs $(TILE_RTL) $(TILE_SDC_FILES) $(SYNTH_SCRIPT) $(TILE_SYNTH_LIBS) $(TILE_SYNTH_LEFS) \
	  --settings SYNTH_TOP SYNTH_FILES SYNTH_BLACKBOXES SYNTH_LIBS SYNTH_LEFS SYNTH_SDC SYNTH_SDC_DIR \
	    SYNTH_DONT_USE SYNTH_TIE_HIGH SYNTH_TIE_LOW SYNTH_EFFORT \
	  --outputs $(TILE_BUILD)/1_synth.v -- $(SYNTH)
	$(PYTHON) $(FLOW_COMMON_DIR)/cells.py $(TILE_BUILD)/1_synth.v $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) \
	  > $(TILE_BUILD)/reports/1_synth_cells.txt
	cat $(TILE_BUILD)/reports/1_synth_cells.txt

# FLOORPLAN
tile-floorplan: tile-synth
	$(PYTHON) $(TILE_FLOW_DIR)/outline.py $(TILE_BUILD)/1_synth.v $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) \
	  --utilization $(TILE_UTILIZATION) --aspect $(TILE_ASPECT) --growth $(TILE_GROWTH) \
	  --tcl $(TILE_BUILD)/outline.tcl --record $(TILE_BUILD)/reports/outline.txt
	$(STAMP) $(TILE_BUILD)/2_floorplan.stamp --log $(TILE_BUILD)/logs/2_floorplan.log \
	  --inputs $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/outline.tcl $(TILE_SDC_FILES) $(TILE_COMMON_TCL) \
	    $(TILE_FLOW_DIR)/floorplan.tcl $(TILE_FLOW_DIR)/pins.tcl $(TILE_FLOW_DIR)/pdn.tcl $(PNR_HOOKS) $(TILE_KIT_FILES) \
	  --settings $(FLOW_VARIABLES) \
	  --outputs $(TILE_BUILD)/2_floorplan.odb $(TILE_BUILD)/2_floorplan.def $(TILE_BUILD)/$(TILE_TOP).lef \
	  -- $(call pnr,$(TILE_BUILD)/logs/2_floorplan.json,$(TILE_FLOW_DIR)/floorplan.tcl)

tile-abstract: tile-floorplan

# SCAN SWAP
tile-scan: tile-floorplan
	$(STAMP) $(TILE_BUILD)/3_scan.stamp --log $(TILE_BUILD)/logs/3_scan.log \
	  --inputs $(TILE_BUILD)/2_floorplan.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/scan_swap.tcl $(PNR_HOOKS) $(TILE_KIT_FILES) \
	  --settings $(FLOW_VARIABLES) \
	  --outputs $(TILE_BUILD)/3_scan.odb $(TILE_BUILD)/3_scan.def \
	  -- $(call pnr,$(TILE_BUILD)/logs/3_scan.json,$(TILE_FLOW_DIR)/scan_swap.tcl)

# PLACEMENT
tile-place-global: tile-scan
	$(STAMP) $(TILE_BUILD)/4_place_global.stamp --log $(TILE_BUILD)/logs/4_place_global.log \
	  --inputs $(TILE_BUILD)/3_scan.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/place_global.tcl $(PNR_HOOKS) $(TILE_KIT_FILES) \
	  --settings $(FLOW_VARIABLES) \
	  --outputs $(TILE_BUILD)/4_place_global.odb $(TILE_BUILD)/4_place_global.def \
	  -- $(call pnr,$(TILE_BUILD)/logs/4_place_global.json,$(TILE_FLOW_DIR)/place_global.tcl)

tile-place-detail: tile-place-global
	$(STAMP) $(TILE_BUILD)/5_place_detail.stamp --log $(TILE_BUILD)/logs/5_place_detail.log \
	  --inputs $(TILE_BUILD)/4_place_global.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/place_detail.tcl $(PNR_HOOKS) $(TILE_KIT_FILES) \
	  --settings $(FLOW_VARIABLES) \
	  --outputs $(TILE_BUILD)/5_place_detail.odb $(TILE_BUILD)/5_place_detail.def \
	  -- $(call pnr,$(TILE_BUILD)/logs/5_place_detail.json,$(TILE_FLOW_DIR)/place_detail.tcl)

tile-place: tile-place-detail

# CLOCK TREE
# From here on the fast corner is loaded beside the slow one for hold repair.
TILE_FAST_LIBS := $(call asap7_libs,FF,$(TILE_LAYOUT_VT))
TILE_LATE_VARIABLES := $(FLOW_VARIABLES) FLOW_FAST_LIBS FLOW_RCX FLOW_HANDOFF

tile-cts: tile-place-detail
	FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" \
	$(STAMP) $(TILE_BUILD)/6_cts.stamp --log $(TILE_BUILD)/logs/6_cts.log \
	  --inputs $(TILE_BUILD)/5_place_detail.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/cts.tcl $(PNR_HOOKS) \
	    $(TILE_KIT_FILES) $(TILE_FAST_LIBS) $(ASAP7_RCX) \
	  --settings $(TILE_LATE_VARIABLES) \
	  --outputs $(TILE_BUILD)/6_cts.odb $(TILE_BUILD)/6_cts.def \
	  -- $(call pnr_late,$(TILE_BUILD)/logs/6_cts.json,$(TILE_FLOW_DIR)/cts.tcl)

# ROUTING
tile-route-global: tile-cts
	FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" \
	$(STAMP) $(TILE_BUILD)/7_route_global.stamp --log $(TILE_BUILD)/logs/7_route_global.log \
	  --inputs $(TILE_BUILD)/6_cts.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/route_global.tcl $(PNR_HOOKS) \
	    $(TILE_KIT_FILES) $(TILE_FAST_LIBS) $(ASAP7_RCX) \
	  --settings $(TILE_LATE_VARIABLES) \
	  --outputs $(TILE_BUILD)/7_route_global.odb $(TILE_BUILD)/7_route_global.def \
	  -- $(call pnr_late,$(TILE_BUILD)/logs/7_route_global.json,$(TILE_FLOW_DIR)/route_global.tcl)

tile-route: tile-route-global
	FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" \
	$(STAMP) $(TILE_BUILD)/8_route.stamp --log $(TILE_BUILD)/logs/8_route.log \
	  --inputs $(TILE_BUILD)/7_route_global.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/route_detail.tcl $(PNR_HOOKS) \
	    $(TILE_KIT_FILES) $(TILE_FAST_LIBS) $(ASAP7_RCX) \
	  --settings $(TILE_LATE_VARIABLES) \
	  --outputs $(TILE_BUILD)/8_route.odb $(TILE_BUILD)/8_route.def \
	  -- $(call pnr_late,$(TILE_BUILD)/logs/8_route.json,$(TILE_FLOW_DIR)/route_detail.tcl)

# FINAL DATABASE
# cru_tile.odb, .def and .v are what sign-off and the hand-off views read.
# The routed abstract, netlist, Liberty views and SPEF go to the hand-off
# folder.
TILE_HANDOFF := $(TILE_BUILD)/handoff
export FLOW_HANDOFF := $(TILE_HANDOFF)

tile-final: tile-route
	FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" \
	$(STAMP) $(TILE_BUILD)/final.stamp --log $(TILE_BUILD)/logs/final.log \
	  --inputs $(TILE_BUILD)/8_route.odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/final.tcl $(PNR_HOOKS) \
	    $(TILE_KIT_FILES) $(TILE_FAST_LIBS) $(ASAP7_RCX) \
	  --settings $(TILE_LATE_VARIABLES) \
	  --outputs $(TILE_BUILD)/$(TILE_TOP).odb $(TILE_BUILD)/$(TILE_TOP).def $(TILE_BUILD)/$(TILE_TOP).v \
	    $(TILE_HANDOFF)/$(TILE_TOP).lef $(TILE_HANDOFF)/$(TILE_TOP).v \
	  -- $(call pnr_late,$(TILE_BUILD)/logs/final.json,$(TILE_FLOW_DIR)/final.tcl)
	cat $(TILE_BUILD)/reports/final_ports.txt

# GDS
TILE_CELL_GDS := $(call asap7_cell_gds,$(TILE_LAYOUT_VT))

tile-gds: tile-final
	$(STAMP) $(TILE_BUILD)/gds.stamp --log $(TILE_BUILD)/logs/gds.log \
	  --inputs $(TILE_BUILD)/$(TILE_TOP).def $(FLOW_COMMON_DIR)/gds.py $(ASAP7_LAYER_MAP) $(ASAP7_TECH_LEF) \
	    $(TILE_LAYOUT_LEFS) $(TILE_CELL_GDS) \
	  --outputs $(TILE_BUILD)/$(TILE_TOP).gds \
	  -- $(PYTHON) $(FLOW_COMMON_DIR)/gds.py --def $(TILE_BUILD)/$(TILE_TOP).def --tech $(ASAP7_LAYER_MAP) \
	    --lefs $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) --cells $(TILE_CELL_GDS) --top $(TILE_TOP) \
	    --out $(TILE_BUILD)/$(TILE_TOP).gds
	tail -1 $(TILE_BUILD)/logs/gds.log

# HAND-OFF VIEWS
# The routed tile's abstract and netlist come from the final stage. Each
# corner's parasitics and timing view are written in a session of their own
# with that corner alone loaded, from the SDC without port drivers. The timer
# then writes each mode's constraints as read on the final netlist, and the
# GDS, the UPF and the source constraints are copied beside the views.
# func_swoff reads the functional constraints at the tile.
TILE_HANDOFF_CORNERS := SS TT FF
TILE_MODES := func shift

tile-handoff: tile-final tile-gds
	$(foreach corner,$(TILE_HANDOFF_CORNERS),\
	  FLOW_CORNER=$(corner) FLOW_SDC=$(TILE_VIEW_SDC) FLOW_LIBS="$(call asap7_libs,$(corner),$(TILE_LAYOUT_VT))" \
	  $(STAMP) $(TILE_HANDOFF)/views_$(corner).stamp --log $(TILE_BUILD)/logs/handoff_$(corner).log \
	    --inputs $(TILE_BUILD)/$(TILE_TOP).odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/handoff.tcl \
	      $(PNR_HOOKS) $(call asap7_libs,$(corner),$(TILE_LAYOUT_VT)) $(ASAP7_RCX) \
	    --settings $(FLOW_VARIABLES) FLOW_CORNER FLOW_RCX FLOW_HANDOFF \
	    --outputs $(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib $(TILE_HANDOFF)/$(TILE_TOP)_$(corner).spef \
	    -- $(call pnr_model,$(TILE_BUILD)/logs/handoff_$(corner).json,$(TILE_FLOW_DIR)/handoff.tcl) &&) true
	$(foreach mode,$(TILE_MODES),\
	  FLOW_SDC=$(TILE_SDC_DIR)/$(mode).sdc FLOW_SPEF=$(TILE_HANDOFF)/$(TILE_TOP)_SS.spef \
	  FLOW_MODE_SDC=$(TILE_HANDOFF)/$(TILE_TOP)_$(mode).sdc \
	  $(STAMP) $(TILE_HANDOFF)/sdc_$(mode).stamp --log $(TILE_BUILD)/logs/handoff_sdc_$(mode).log \
	    --inputs $(TILE_BUILD)/$(TILE_TOP).odb $(TILE_HANDOFF)/$(TILE_TOP)_SS.spef $(TILE_SDC_FILES) $(TILE_COMMON_TCL) \
	      $(TILE_FLOW_DIR)/mode_sdc.tcl $(PNR_HOOKS) $(TILE_LAYOUT_LIBS) \
	    --settings $(FLOW_VARIABLES) FLOW_SPEF FLOW_MODE_SDC \
	    --outputs $(TILE_HANDOFF)/$(TILE_TOP)_$(mode).sdc \
	    -- $(call pnr,$(TILE_BUILD)/logs/handoff_sdc_$(mode).json,$(TILE_FLOW_DIR)/mode_sdc.tcl) &&) true
	mkdir -p $(TILE_HANDOFF)/constraints
	cp $(TILE_BUILD)/$(TILE_TOP).gds upf/$(TILE_TOP).upf $(TILE_HANDOFF)/
	cp $(TILE_SDC_DIR)/*.sdc $(TILE_HANDOFF)/constraints/
	ls -l $(TILE_HANDOFF)

# TIMING VIEWS
# One session a corner, from an SDC without port drivers. Until the tile is
# routed the views rest on placement parasitics and ideal clocks.
TILE_VIEW_SOURCE ?= 5_place_detail
TILE_VIEW_SDC := $(TILE_SDC_DIR)/views.sdc
TILE_VIEW_CORNERS := SS FF

tile-views: tile-place-detail
	$(foreach corner,$(TILE_VIEW_CORNERS),\
	  FLOW_CORNER=$(corner) FLOW_VIEW_SOURCE=$(TILE_VIEW_SOURCE) FLOW_SDC=$(TILE_VIEW_SDC) \
	  FLOW_LIBS="$(call asap7_libs,$(corner),$(TILE_LAYOUT_VT))" \
	  $(STAMP) $(TILE_BUILD)/views_$(corner).stamp --log $(TILE_BUILD)/logs/views_$(corner).log \
	    --inputs $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(TILE_FLOW_DIR)/views.tcl \
	      $(PNR_HOOKS) $(call asap7_libs,$(corner),$(TILE_LAYOUT_VT)) \
	    --settings $(FLOW_VARIABLES) FLOW_CORNER FLOW_VIEW_SOURCE \
	    --outputs $(TILE_BUILD)/$(TILE_TOP)_$(corner).lib \
	    -- $(call pnr_model,$(TILE_BUILD)/logs/views_$(corner).json,$(TILE_FLOW_DIR)/views.tcl) &&) true

# EQUIVALENCE
# The synthesized netlist is proved as it is. After the stitch the scan
# outputs leave the comparison and the shift enable is held low.
TILE_CLOCKS := core_clk ring_clk
TILE_EQUIV_PLACED ?= 4_place_global

tile-equiv-synth: tile-synth
	$(STAMP) $(TILE_BUILD)/equiv_synth.stamp --log $(TILE_BUILD)/logs/equiv_synth.log \
	  --inputs $(TILE_RTL) $(TILE_BUILD)/1_synth.v $(TILE_SYNTH_LIBS) $(TOOLS_DIR)/equivalence.py \
	  -- $(EQUIV) --top $(TILE_TOP) --sources $(TILE_RTL) --netlist $(TILE_BUILD)/1_synth.v \
	    --libs $(TILE_SYNTH_LIBS) --clocks $(TILE_CLOCKS) --hints $(TILE_BUILD)/reports/synth/stages \
	    --work $(TILE_BUILD)/equiv_synth

tile-equiv-place: tile-place-global
	$(STAMP) $(TILE_BUILD)/equiv_place.stamp --log $(TILE_BUILD)/logs/equiv_place.log \
	  --inputs $(TILE_RTL) $(TILE_BUILD)/$(TILE_EQUIV_PLACED).v $(TILE_LAYOUT_LIBS) $(TOOLS_DIR)/equivalence.py \
	  -- $(EQUIV) --top $(TILE_TOP) --sources $(TILE_RTL) --netlist $(TILE_BUILD)/$(TILE_EQUIV_PLACED).v \
	    --libs $(TILE_LAYOUT_LIBS) --clocks $(TILE_CLOCKS) --constants scan_en=0 --remove-ports scan_out \
	    --hints $(TILE_BUILD)/reports/synth/stages --work $(TILE_BUILD)/equiv_place

tile-equiv-final: tile-final
	$(STAMP) $(TILE_BUILD)/equiv_final.stamp --log $(TILE_BUILD)/logs/equiv_final.log \
	  --inputs $(TILE_RTL) $(TILE_BUILD)/$(TILE_TOP).v $(TILE_LAYOUT_LIBS) $(TOOLS_DIR)/equivalence.py \
	  -- $(EQUIV) --top $(TILE_TOP) --sources $(TILE_RTL) --netlist $(TILE_BUILD)/$(TILE_TOP).v \
	    --libs $(TILE_LAYOUT_LIBS) --clocks $(TILE_CLOCKS) --constants scan_en=0 --remove-ports scan_out \
	    --hints $(TILE_BUILD)/reports/synth/stages --work $(TILE_BUILD)/equiv_final

# PICTURES
TILE_PICTURE_STAGES := 2_floorplan 5_place_detail 8_route

tile-pictures: tile-route
	$(foreach stage,$(TILE_PICTURE_STAGES),\
	  FLOW_PICTURE_DEF=$(TILE_BUILD)/$(stage).def FLOW_PICTURE=$(TILE_BUILD)/pictures/$(TILE_TOP)_$(stage).png \
	  FLOW_PICTURE_GRID=$(if $(filter 2_floorplan,$(stage)),1,0) \
	  $(STAMP) $(TILE_BUILD)/pictures/picture_$(stage).stamp --log $(TILE_BUILD)/logs/picture_$(stage).log \
	    --inputs $(TILE_BUILD)/$(stage).def $(FLOW_COMMON_DIR)/picture.tcl \
	    --settings FLOW_PICTURE_DEF FLOW_PICTURE FLOW_PICTURE_GRID FLOW_TECH_LEF FLOW_CELL_LEFS \
	    --outputs $(TILE_BUILD)/pictures/$(TILE_TOP)_$(stage).png \
	    -- $(PICTURE) $(FLOW_COMMON_DIR)/picture.tcl &&) true

# LOG EXCERPT
tile-log-excerpt: tile-equiv-synth tile-equiv-place tile-equiv-final tile-handoff
	$(LOG_EXCERPT) $(TILE_BUILD) > $(TOOLS_DIR)/logs/$(TILE_TOP).txt

tile-clean:
	rm -rf $(TILE_BUILD)
