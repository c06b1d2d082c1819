TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_COMMON_DIR := $(TOP_FLOW_DIR)/../common

ifndef TOOLS_DIR
include $(TOP_FLOW_DIR)/../../tools/tools.mk
endif
ifndef ASAP7_DIR
include $(TOP_COMMON_DIR)/asap7.mk
endif

PYTHON ?= python3
# Synthesis and placement results depend on the thread count, so it is
# fixed, and every recorded run used it.
TOP_THREADS ?= 8

TOP_DESIGN := cru_top
TOP_BUILD ?= build/top-flow
TOP_RTL ?= rtl/lib/cru_pkg.sv $(filter-out rtl/lib/cru_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
  rtl/tile/cru_tile.sv $(sort $(wildcard rtl/top/*.sv))
TOP_BLACKBOXES := cru_tile

# TILE VIEWS
# The routed tile's hand-off: abstract, netlist, timing views and parasitics
# by corner, and its GDS.
TOP_TILE_HANDOFF ?= build/tile-flow/handoff
TOP_TILE_LEF ?= $(TOP_TILE_HANDOFF)/cru_tile.lef
TOP_TILE_LIBS ?= $(TOP_TILE_HANDOFF)/cru_tile_SS.lib
TOP_TILE_TARGET := $(if $(filter build/tile-flow/handoff,$(TOP_TILE_HANDOFF)),tile-handoff)

# CONSTRAINTS
TOP_SDC ?= constraints/cru_top/func.sdc
TOP_SDC_DIRS := constraints/cru_top
SDC_HELPER_DIR ?= /opt/signoff

# CELL CHOICE
# The kit's FF views of the RVT XOR, XNOR and half-adder cells carry a
# non-unate arc that their SS views lack, which the timer reports as an error
# whenever both corners are read. The top takes these cells in LVT only.
TOP_DONT_USE := $(ASAP7_DONT_USE) XOR2*_ASAP7_75t_R XNOR2*_ASAP7_75t_R HAxp5_ASAP7_75t_R

# SYNTHESIS
TOP_SYNTH_VT := R L
TOP_SYNTH_LIBS := $(call asap7_libs,SS,$(TOP_SYNTH_VT))
TOP_SYNTH_LEFS := $(ASAP7_TECH_LEF) $(call asap7_cell_lefs,$(TOP_SYNTH_VT))

# LAYOUT
TOP_LAYOUT_VT := R L SL
TOP_LAYOUT_LIBS := $(call asap7_libs,SS,$(TOP_LAYOUT_VT)) $(TOP_TILE_LIBS)
TOP_LAYOUT_LEFS := $(call asap7_cell_lefs,$(TOP_LAYOUT_VT)) $(TOP_TILE_LEF)

# FLOORPLAN
# Channels and margins (west, south, east, north) in um. The notch is a share
# of the die's width and height.
#
# East margin. The 1,488 port links of tiles 6 and 7 run down it on M3, M5
# and M7, which give 1/0.036 + 1/0.048 + 1/0.064 = 64.2 vertical tracks per
# um. The plan's 1,200 links on 35 um took 1,200 / (35 x 64.2) = 53% of them,
# and the same share would need 43.4 um. The links leave the south edge below
# the margin on every other track, so their pins need 2 x 1,488 / 64.2 =
# 46.4 um, and the pin span keeps 1 um clear at each end. That sets 49 um,
# where the links take 1,488 / (49 x 64.2) = 47% of the tracks.
#
# West margin. Every port that switches needs a buffer beside its pin, and
# column 0 brings 6 x 8 x 93 = 4,464 port links to the west edge, 10.2 per um
# of its 437 um. Their buffers (0.1 um2 each) and the hold buffers of the
# links into the tiles take about 600 um2, a quarter of a 5.5 um strip, but
# each link then drops twice to M1 and climbs back to its pin layer. With
# 5 um the buffers filled the margin and global routing overflowed there, so
# the margin is 12 um.
#
# Channels. Tile 3's north-edge signals all turn east in the channel above
# it, toward the top logic and the notch. At 10 um that channel's east end ran
# at 137% in global routing and kept 60 detailed-route violations. The
# channels are therefore 11.5 um, which the
# row grid and the tiles' snap to the tracks widen to at most 12 um, the
# specification's limit.
TOP_CHANNEL := 11.5
TOP_MARGINS := 12 5 49 10
TOP_NOTCH := 0.45 0.50
TOP_SOUTH_PIN_TRACKS := 2

TOP_STAMP = $(PYTHON) $(TOP_COMMON_DIR)/stamp.py --times $(TOP_BUILD)/runtimes.txt
TOP_TCL := $(wildcard $(TOP_COMMON_DIR)/*.tcl) $(TOP_FLOW_DIR)/settings.tcl
TOP_FLOORPLAN_TCL := $(addprefix $(TOP_FLOW_DIR)/,floorplan.tcl pins.tcl pdn.tcl bumps.tcl)
TOP_KIT_FILES := $(ASAP7_TECH_LEF) $(TOP_LAYOUT_LEFS) $(TOP_LAYOUT_LIBS) $(ASAP7_TRACKS) $(ASAP7_RC)

# Layout stages use the make include's command for a top (pnr_top) where it
# has one, since the tiles' timing models raise notes that a block never does.
# From the clock tree on, a top stage also needs the allowances that the make
# include gives late block stages (pnr_late), so those are added to the top's.
top_pnr = $(call $(if $(value pnr_top),pnr_top,pnr),$(1),$(2))
top_late_extra = $(filter-out $(call pnr,,),$(call pnr_late,,))
top_pnr_late = $(patsubst $(firstword $(call pnr,,)),$(firstword $(call pnr,,)) $(top_late_extra),$(call top_pnr,$(1),$(2)))

# The tile's make include exports its own FLOW_* values, so every top recipe
# sets them again on its command line.
TOP_ENV := FLOW_DESIGN=$(TOP_DESIGN) FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(TOP_THREADS) \
  FLOW_SETTINGS=$(TOP_FLOW_DIR)/settings.tcl FLOW_COMMON=$(TOP_COMMON_DIR) \
  FLOW_SETTINGS_DIR=$(TOP_FLOW_DIR) FLOW_SDC=$(TOP_SDC) FLOW_TECH_LEF=$(ASAP7_TECH_LEF) \
  FLOW_CELL_LEFS="$(TOP_LAYOUT_LEFS)" FLOW_LIBS="$(TOP_LAYOUT_LIBS)" FLOW_SITE=$(ASAP7_SITE) \
  FLOW_TRACKS=$(ASAP7_TRACKS) FLOW_RC=$(ASAP7_RC) FLOW_TAP=$(ASAP7_TAP) \
  FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_HOOKS="$(PNR_HOOKS)"
TOP_VARIABLES := FLOW_DESIGN FLOW_BUILD FLOW_THREADS FLOW_SDC FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_LIBS \
  FLOW_SITE FLOW_TRACKS FLOW_RC FLOW_TAP FLOW_DONT_USE

.PHONY: top-dirs top-synth top-floorplan top-floorplan-picture top-scan top-place-global top-place-detail top-place top-pictures top-clean

top-dirs:
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs $(TOP_BUILD)/pictures

# SYNTHESIS
top-synth: | top-dirs
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_LEFS="$(TOP_SYNTH_LEFS)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_TIE_HIGH="$(ASAP7_TIE_HIGH)" SYNTH_TIE_LOW="$(ASAP7_TIE_LOW)" \
	SYNTH_THREADS=$(TOP_THREADS) SYNTH_NETLIST=$(TOP_BUILD)/1_synth.v \
	SYNTH_REPORTS=$(TOP_BUILD)/reports/synth \
	$(TOP_STAMP) $(TOP_BUILD)/1_synth.stamp --log $(TOP_BUILD)/logs/1_synth.log \
	  --inputs $(TOP_RTL) $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(SYNTH_SCRIPT) $(TOP_SYNTH_LIBS) $(TOP_SYNTH_LEFS) \
	  --settings SYNTH_TOP SYNTH_FILES SYNTH_BLACKBOXES SYNTH_LIBS SYNTH_LEFS SYNTH_DONT_USE SYNTH_TIE_HIGH SYNTH_TIE_LOW \
	  --outputs $(TOP_BUILD)/1_synth.v -- $(SYNTH)
	$(PYTHON) $(TOP_COMMON_DIR)/cells.py $(TOP_BUILD)/1_synth.v $(ASAP7_TECH_LEF) \
	  $(call asap7_cell_lefs,$(TOP_LAYOUT_VT)) > $(TOP_BUILD)/reports/1_synth_cells.txt
	cat $(TOP_BUILD)/reports/1_synth_cells.txt

# FLOORPLAN
top-floorplan: top-synth $(TOP_TILE_TARGET)
	$(PYTHON) $(TOP_FLOW_DIR)/floorplan.py $(TOP_TILE_LEF) --channel $(TOP_CHANNEL) \
	  --margins $(TOP_MARGINS) --notch $(TOP_NOTCH) \
	  --south-pin-tracks $(TOP_SOUTH_PIN_TRACKS) \
	  --tcl $(TOP_BUILD)/geometry.tcl --record $(TOP_BUILD)/reports/floorplan.txt
	$(TOP_ENV) $(TOP_STAMP) $(TOP_BUILD)/2_floorplan.stamp --log $(TOP_BUILD)/logs/2_floorplan.log \
	  --inputs $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/geometry.tcl $(wildcard $(TOP_SDC_DIRS)/*.sdc) \
	    $(TOP_TCL) $(TOP_FLOORPLAN_TCL) $(PNR_HOOKS) $(TOP_KIT_FILES) \
	  --settings $(TOP_VARIABLES) \
	  --outputs $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.def $(TOP_BUILD)/power_sources.toml \
	  -- $(call top_pnr,$(TOP_BUILD)/logs/2_floorplan.json,$(TOP_FLOW_DIR)/floorplan.tcl)

# SCAN SWAP
top-scan: top-floorplan
	$(TOP_ENV) $(TOP_STAMP) $(TOP_BUILD)/3_scan.stamp --log $(TOP_BUILD)/logs/3_scan.log \
	  --inputs $(TOP_BUILD)/2_floorplan.odb $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) \
	    $(TOP_FLOW_DIR)/scan_swap.tcl $(PNR_HOOKS) $(TOP_KIT_FILES) \
	  --settings $(TOP_VARIABLES) \
	  --outputs $(TOP_BUILD)/3_scan.odb $(TOP_BUILD)/3_scan.def \
	  -- $(call top_pnr,$(TOP_BUILD)/logs/3_scan.json,$(TOP_FLOW_DIR)/scan_swap.tcl)

# PLACEMENT
# Stage names match the tile's, so the save hook runs the same checks.
top-place-global: top-scan
	$(TOP_ENV) $(TOP_STAMP) $(TOP_BUILD)/4_place_global.stamp --log $(TOP_BUILD)/logs/4_place_global.log \
	  --inputs $(TOP_BUILD)/3_scan.odb $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) \
	    $(TOP_FLOW_DIR)/place_global.tcl $(TOP_FLOW_DIR)/scan_stitch.tcl $(PNR_HOOKS) $(TOP_KIT_FILES) \
	  --settings $(TOP_VARIABLES) \
	  --outputs $(TOP_BUILD)/4_place_global.odb $(TOP_BUILD)/4_place_global.def \
	  -- $(call top_pnr,$(TOP_BUILD)/logs/4_place_global.json,$(TOP_FLOW_DIR)/place_global.tcl)

top-place-detail: top-place-global
	$(TOP_ENV) $(TOP_STAMP) $(TOP_BUILD)/5_place_detail.stamp --log $(TOP_BUILD)/logs/5_place_detail.log \
	  --inputs $(TOP_BUILD)/4_place_global.odb $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) \
	    $(TOP_FLOW_DIR)/place_detail.tcl $(PNR_HOOKS) $(TOP_KIT_FILES) \
	  --settings $(TOP_VARIABLES) \
	  --outputs $(TOP_BUILD)/5_place_detail.odb $(TOP_BUILD)/5_place_detail.def \
	  -- $(call top_pnr,$(TOP_BUILD)/logs/5_place_detail.json,$(TOP_FLOW_DIR)/place_detail.tcl)

top-place: top-place-detail

# PICTURES
# $(call top_picture,STAGE,GRID): GRID 1 draws the supply straps too.
top_picture = FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(TOP_LAYOUT_LEFS)" \
  FLOW_PICTURE_DEF=$(TOP_BUILD)/$(1).def FLOW_PICTURE=$(TOP_BUILD)/pictures/$(TOP_DESIGN)_$(1).png \
  FLOW_PICTURE_GRID=$(2) \
  $(TOP_STAMP) $(TOP_BUILD)/pictures/$(1).stamp --log $(TOP_BUILD)/logs/picture_$(1).log \
    --inputs $(TOP_BUILD)/$(1).def $(TOP_COMMON_DIR)/picture.tcl \
    --settings FLOW_PICTURE_DEF FLOW_PICTURE FLOW_PICTURE_GRID FLOW_TECH_LEF FLOW_CELL_LEFS \
    --outputs $(TOP_BUILD)/pictures/$(TOP_DESIGN)_$(1).png \
    -- $(PICTURE) $(TOP_COMMON_DIR)/picture.tcl

top-floorplan-picture: top-floorplan
	$(call top_picture,2_floorplan,1)

top-pictures: top-floorplan-picture top-place-detail
	$(call top_picture,5_place_detail,0)

top-route-pictures: top-final
	$(call top_picture,8_final,0)

top-clean:
	rm -rf $(TOP_BUILD)

# CORNERS
# From the clock tree on, a stage repairs at SS in one session and hold at FF
# in a second, each with one corner's Liberty files.
TOP_TILE_LIBS_FF ?= $(TOP_TILE_HANDOFF)/cru_tile_FF.lib
TOP_LIBS_FF := $(call asap7_libs,FF,$(TOP_LAYOUT_VT)) $(TOP_TILE_LIBS_FF)
TOP_RCX := $(ASAP7_RCX)
TOP_FAST_ENV := $(TOP_ENV) FLOW_LIBS="$(TOP_LIBS_FF)"

# The typical corner serves only the hand-off views.
TOP_TILE_LIBS_TT ?= $(TOP_TILE_HANDOFF)/cru_tile_TT.lib
TOP_LIBS_TT := $(call asap7_libs,TT,$(TOP_LAYOUT_VT)) $(TOP_TILE_LIBS_TT)
TOP_CORNER_LIBS_SS = $(TOP_LAYOUT_LIBS)
TOP_CORNER_LIBS_TT = $(TOP_LIBS_TT)
TOP_CORNER_LIBS_FF = $(TOP_LIBS_FF)

# $(call top_session,ENV,RECORD,INPUT,SCRIPT,OUTPUTS,LIBS)
top_session = $(1) FLOW_RCX=$(TOP_RCX) $(TOP_STAMP) $(TOP_BUILD)/$(2).stamp --log $(TOP_BUILD)/logs/$(2).log \
    --inputs $(TOP_BUILD)/$(3).odb $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) $(TOP_FLOW_DIR)/$(4) \
      $(PNR_HOOKS) $(TOP_KIT_FILES) $(6) \
    --settings $(TOP_VARIABLES) FLOW_RCX FLOW_CORNER \
    --outputs $(5) \
    -- $(call top_pnr_late,$(TOP_BUILD)/logs/$(2).json,$(TOP_FLOW_DIR)/$(4))

.PHONY: top-cts top-route top-final top-gds top-route-pictures

# CLOCK TREE
top-cts: top-place-detail
	$(call top_session,$(TOP_ENV),6_cts_slow,5_place_detail,cts.tcl,$(TOP_BUILD)/6_cts_slow.odb,$(TOP_FLOW_DIR)/balance.tcl)
	$(call top_session,$(TOP_FAST_ENV),6_cts,6_cts_slow,cts_fast.tcl,$(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/6_cts.def,$(TOP_LIBS_FF))

# ROUTING AND FILL
top-route: top-cts
	$(call top_session,$(TOP_ENV),7_route_slow,6_cts,route.tcl,$(TOP_BUILD)/7_route_slow.odb,$(TOP_FLOW_DIR)/slew_nets.tcl)
	$(call top_session,$(TOP_FAST_ENV),7_route,7_route_slow,route_fast.tcl,$(TOP_BUILD)/7_route.odb $(TOP_BUILD)/7_route.def,$(TOP_LIBS_FF))

# ECO
# Each routed stage's parasitics are extracted in an OpenROAD session, and
# the last misses are mended on them: setup at SS by sizing, then hold at FF
# by buffers, each with only the touched nets routed again. A last hold
# repair at FF reads the views' constraints, without port drivers, because
# the hand-off views are timed so and a port driven harder than the
# specification's driver reaches the tiles sooner.
.PHONY: top-eco

# $(call top_extract,ENV,STAGE,CORNER)
top_extract = $(1) FLOW_CORNER=$(3) FLOW_STAGE=$(2) FLOW_RCX=$(TOP_RCX) \
  $(TOP_STAMP) $(TOP_BUILD)/$(2)_extract_$(3).stamp --log $(TOP_BUILD)/logs/$(2)_extract_$(3).log \
    --inputs $(TOP_BUILD)/$(2).def $(TOP_TCL) $(TOP_FLOW_DIR)/extract.tcl $(TOP_KIT_FILES) $(TOP_LIBS_FF) $(TOP_RCX) \
    --settings $(TOP_VARIABLES) FLOW_RCX FLOW_CORNER FLOW_STAGE \
    --outputs $(TOP_BUILD)/$(2)_$(3).spef \
    -- $(TOP_OPENROAD) -no_init -no_splash -exit $(TOP_FLOW_DIR)/extract.tcl

top-eco: top-route
	$(call top_extract,$(TOP_ENV),7_route,SS)
	FLOW_CORNER=SS FLOW_ECO_FROM=7_route FLOW_ECO_TO=7_eco_slow \
	$(call top_session,$(TOP_ENV),7_eco_slow,7_route,eco.tcl,$(TOP_BUILD)/7_eco_slow.odb $(TOP_BUILD)/7_eco_slow.def,$(TOP_BUILD)/7_route_SS.spef $(TOP_FLOW_DIR)/balance.tcl)
	$(call top_extract,$(TOP_FAST_ENV),7_eco_slow,FF)
	FLOW_CORNER=FF FLOW_ECO_FROM=7_eco_slow FLOW_ECO_TO=7_eco \
	$(call top_session,$(TOP_FAST_ENV),7_eco,7_eco_slow,eco.tcl,$(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.def,$(TOP_BUILD)/7_eco_slow_FF.spef $(TOP_LIBS_FF) $(TOP_FLOW_DIR)/balance.tcl)
	$(call top_extract,$(TOP_FAST_ENV),7_eco,FF)
	FLOW_CORNER=FF FLOW_ECO_FROM=7_eco FLOW_ECO_TO=7_eco_view \
	$(call top_session,$(TOP_FAST_ENV) FLOW_SDC=$(TOP_VIEW_SDC),7_eco_view,7_eco,eco.tcl,$(TOP_BUILD)/7_eco_view.odb $(TOP_BUILD)/7_eco_view.def,$(TOP_BUILD)/7_eco_FF.spef $(TOP_LIBS_FF) $(TOP_FLOW_DIR)/balance.tcl)

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
# The final views are the last ECO stage's, saved under the design's name.
# Extraction and the timing of each corner follow in OpenROAD sessions of
# their own, from the DEF, since they save no stage.
TOP_FINAL := $(addprefix $(TOP_BUILD)/$(TOP_DESIGN).,odb def v)
TOP_FINAL_CORNERS := SS TT FF

top-final: top-eco
	$(TOP_STAMP) $(TOP_BUILD)/8_final.stamp --log $(TOP_BUILD)/logs/8_final.log \
	  --inputs $(addprefix $(TOP_BUILD)/7_eco_view.,odb def v) \
	  --outputs $(TOP_FINAL) $(addprefix $(TOP_BUILD)/8_final.,odb def v) \
	  -- sh -c 'for suffix in odb def v; do cp $(TOP_BUILD)/7_eco_view.$$suffix $(TOP_BUILD)/8_final.$$suffix && \
	    cp $(TOP_BUILD)/7_eco_view.$$suffix $(TOP_BUILD)/$(TOP_DESIGN).$$suffix || exit 1; done'
	$(foreach corner,$(TOP_FINAL_CORNERS),\
	  $(TOP_ENV) FLOW_LIBS="$(TOP_CORNER_LIBS_$(corner))" FLOW_CORNER=$(corner) FLOW_RCX=$(TOP_RCX) \
	  $(TOP_STAMP) $(TOP_BUILD)/8_final_$(corner).stamp --log $(TOP_BUILD)/logs/8_final_$(corner).log \
	    --inputs $(TOP_BUILD)/8_final.def $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) $(TOP_FLOW_DIR)/final.tcl \
	      $(TOP_KIT_FILES) $(TOP_CORNER_LIBS_$(corner)) $(TOP_RCX) \
	    --settings $(TOP_VARIABLES) FLOW_RCX FLOW_CORNER \
	    --outputs $(TOP_BUILD)/$(TOP_DESIGN)_$(corner).spef $(TOP_BUILD)/reports/8_final_$(corner)_paths.txt \
	    -- $(TOP_OPENROAD) -no_init -no_splash -exit $(TOP_FLOW_DIR)/final.tcl &&) true

# GDS
# The tile's GDS is merged as the layout of its macro, so the top's GDS can be
# streamed only once the tile's exists.
TOP_TILE_GDS ?= build/tile-flow/cru_tile.gds
TOP_CELL_GDS := $(call asap7_cell_gds,$(TOP_LAYOUT_VT))

top-gds: top-final
	$(TOP_STAMP) $(TOP_BUILD)/gds.stamp --log $(TOP_BUILD)/logs/gds.log \
	  --inputs $(TOP_BUILD)/$(TOP_DESIGN).def $(TOP_COMMON_DIR)/gds.py $(ASAP7_LAYER_MAP) $(ASAP7_TECH_LEF) \
	    $(TOP_LAYOUT_LEFS) $(TOP_CELL_GDS) $(TOP_TILE_GDS) \
	  --outputs $(TOP_BUILD)/$(TOP_DESIGN).gds \
	  -- $(PYTHON) $(TOP_COMMON_DIR)/gds.py --def $(TOP_BUILD)/$(TOP_DESIGN).def --tech $(ASAP7_LAYER_MAP) \
	    --lefs $(ASAP7_TECH_LEF) $(TOP_LAYOUT_LEFS) --cells $(TOP_CELL_GDS) $(TOP_TILE_GDS) --top $(TOP_DESIGN) \
	    --out $(TOP_BUILD)/$(TOP_DESIGN).gds
	tail -1 $(TOP_BUILD)/logs/gds.log

# HAND-OFF VIEWS
# The abstract blocks the L-shaped die up to the top signal layer and gives
# each supply its M8 and M9 straps as pins. Each corner's timing view is
# written in a session of its own with that corner alone loaded, from the
# routed design, its SPEF of that corner and the constraints without port
# drivers. The timer writes the constraints of each mode as read on the
# final netlist.
TOP_HANDOFF := $(TOP_BUILD)/handoff
TOP_VIEW_SDC := $(TOP_SDC_DIRS)/views.sdc
TOP_HANDOFF_CORNERS := SS TT FF

# A timing view leaves out the exceptions that name an end (-to), so a view
# session takes the block view's allowance on top of the top's own. The
# reset ports then get setup and hold checks against both clocks, which is
# tighter than their bounds, and the crossings between the top's registers
# meet no port arc.
top_model_extra = $(filter-out $(call pnr,,),$(call pnr_model,,))
top_pnr_model = $(patsubst $(firstword $(call pnr,,)),$(firstword $(call pnr,,)) $(top_model_extra),$(call top_pnr,$(1),$(2)))

.PHONY: top-handoff

top-handoff: top-gds
	mkdir -p $(TOP_HANDOFF)/constraints
	FLOW_HANDOFF=$(TOP_HANDOFF) $(TOP_ENV) \
	$(TOP_STAMP) $(TOP_HANDOFF)/abstract.stamp --log $(TOP_BUILD)/logs/handoff_abstract.log \
	  --inputs $(TOP_BUILD)/$(TOP_DESIGN).odb $(TOP_BUILD)/geometry.tcl $(TOP_TCL) $(TOP_FLOW_DIR)/abstract.tcl \
	    $(TOP_KIT_FILES) \
	  --settings $(TOP_VARIABLES) FLOW_HANDOFF \
	  --outputs $(TOP_HANDOFF)/$(TOP_DESIGN).lef \
	  -- $(call top_pnr,$(TOP_BUILD)/logs/handoff_abstract.json,$(TOP_FLOW_DIR)/abstract.tcl)
	$(foreach corner,$(TOP_HANDOFF_CORNERS),\
	  FLOW_HANDOFF=$(TOP_HANDOFF) $(TOP_ENV) FLOW_SDC=$(TOP_VIEW_SDC) FLOW_LIBS="$(TOP_CORNER_LIBS_$(corner))" \
	  FLOW_CORNER=$(corner) \
	  $(TOP_STAMP) $(TOP_HANDOFF)/views_$(corner).stamp --log $(TOP_BUILD)/logs/handoff_$(corner).log \
	    --inputs $(TOP_BUILD)/$(TOP_DESIGN).odb $(TOP_BUILD)/$(TOP_DESIGN)_$(corner).spef \
	      $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) $(TOP_FLOW_DIR)/handoff.tcl $(PNR_HOOKS) \
	      $(TOP_KIT_FILES) $(TOP_CORNER_LIBS_$(corner)) \
	    --settings $(TOP_VARIABLES) FLOW_CORNER FLOW_HANDOFF \
	    --outputs $(TOP_HANDOFF)/$(TOP_DESIGN)_$(corner).lib \
	    -- $(call top_pnr_model,$(TOP_BUILD)/logs/handoff_$(corner).json,$(TOP_FLOW_DIR)/handoff.tcl) &&) true
	$(foreach mode,$(TOP_MODES),\
	  $(TOP_ENV) FLOW_SDC=$(TOP_SDC_DIRS)/$(mode).sdc FLOW_SPEF=$(TOP_BUILD)/$(TOP_DESIGN)_SS.spef \
	  FLOW_MODE_SDC=$(TOP_HANDOFF)/$(TOP_DESIGN)_$(mode).sdc \
	  $(TOP_STAMP) $(TOP_HANDOFF)/sdc_$(mode).stamp --log $(TOP_BUILD)/logs/handoff_sdc_$(mode).log \
	    --inputs $(TOP_BUILD)/$(TOP_DESIGN).odb $(TOP_BUILD)/$(TOP_DESIGN)_SS.spef $(wildcard $(TOP_SDC_DIRS)/*.sdc) \
	      $(TOP_TCL) $(TOP_FLOW_DIR)/mode_sdc.tcl $(PNR_HOOKS) $(TOP_KIT_FILES) \
	    --settings $(TOP_VARIABLES) FLOW_SPEF FLOW_MODE_SDC \
	    --outputs $(TOP_HANDOFF)/$(TOP_DESIGN)_$(mode).sdc \
	    -- $(call top_pnr,$(TOP_BUILD)/logs/handoff_sdc_$(mode).json,$(TOP_FLOW_DIR)/mode_sdc.tcl) &&) true
	cp $(TOP_BUILD)/$(TOP_DESIGN).v $(addprefix $(TOP_BUILD)/$(TOP_DESIGN)_,$(addsuffix .spef,$(TOP_FINAL_CORNERS))) \
	  $(TOP_BUILD)/$(TOP_DESIGN).gds upf/$(TOP_DESIGN).upf $(TOP_HANDOFF)/
	cp $(TOP_SDC_DIRS)/*.sdc $(TOP_HANDOFF)/constraints/
	ls -l $(TOP_HANDOFF)

# FLAT TIMING
# Both levels' routed netlists and parasitics, every mode at SS and FF, in a
# session each of OpenSTA, which keeps the netlist's hierarchy, so that each
# tile copy takes the tile's SPEF by its instance path. The table fails on
# any negative slack or missing figure.
# Analyses that save no stage run in OpenROAD itself, because the layout
# command line ends a run without a saved stage as unchecked.
TOP_OPENROAD ?= openroad
TOP_STA ?= sta
TOP_MODES := func func_swoff shift
TOP_FLAT := $(TOP_BUILD)/flat
TOP_TILE_NETLIST ?= $(TOP_TILE_HANDOFF)/cru_tile.v
TOP_TILE_SPEF ?= $(TOP_TILE_HANDOFF)/cru_tile_$(1).spef
TOP_TILE_CROSSINGS ?= constraints/cru_tile/crossings.sdc

.PHONY: top-flat-timing

top-flat-timing: top-final
	mkdir -p $(TOP_FLAT)
	$(foreach corner,SS FF,$(foreach mode,$(TOP_MODES),\
	  FLOW_THREADS=$(TOP_THREADS) FLOW_TECH_LEF=$(ASAP7_TECH_LEF) \
	  FLOW_CELL_LEFS="$(call asap7_cell_lefs,$(TOP_LAYOUT_VT))" \
	  FLOW_LIBS="$(call asap7_libs,$(corner),$(TOP_LAYOUT_VT))" \
	  FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SDC=$(TOP_SDC_DIRS)/$(mode).sdc \
	  FLAT_TOP_NETLIST=$(TOP_BUILD)/$(TOP_DESIGN).v FLAT_TOP_SPEF=$(TOP_BUILD)/$(TOP_DESIGN)_$(corner).spef \
	  FLAT_TILE_NETLIST=$(TOP_TILE_NETLIST) FLAT_TILE_SPEF=$(call TOP_TILE_SPEF,$(corner)) \
	  FLAT_TILE_SDC=$(TOP_TILE_CROSSINGS) FLAT_REPORT=$(TOP_FLAT)/$(mode)_$(corner).txt \
	  $(TOP_STAMP) $(TOP_FLAT)/$(mode)_$(corner).stamp --log $(TOP_BUILD)/logs/flat_$(mode)_$(corner).log \
	    --inputs $(TOP_BUILD)/$(TOP_DESIGN).v $(TOP_BUILD)/$(TOP_DESIGN)_$(corner).spef $(TOP_TILE_NETLIST) \
	      $(call TOP_TILE_SPEF,$(corner)) $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TILE_CROSSINGS) \
	      $(TOP_FLOW_DIR)/flat_timing.tcl \
	    --settings FLOW_LIBS FLAT_MODE FLAT_CORNER \
	    --outputs $(TOP_FLAT)/$(mode)_$(corner).txt \
	    -- $(TOP_STA) -no_init -no_splash -threads $(TOP_THREADS) -exit $(TOP_FLOW_DIR)/flat_timing.tcl &&)) true
	tclsh $(TOP_FLOW_DIR)/flat_table.tcl "$(TOP_MODES)" "SS FF" $(TOP_FLAT)

# IR DROP OF VDD WITH VDD_SW OFF
# Instance powers come from the top's sign-off run (its full-load workload)
# and each tile's from the tile's own run.
TOP_SIGNOFF_POWER ?= build/signoff/cru_top/power/instances.tsv
TOP_TILE_REPORT ?= build/signoff/cru_tile/report.json
TOP_IR_LIMIT_PCT := 1.8
TOP_SUPPLY_VOLTS := 0.63

.PHONY: top-ir-switched-off

top-ir-switched-off: top-final
	FLOW_THREADS=$(TOP_THREADS) FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(TOP_LAYOUT_LEFS)" \
	FLOW_RC=$(ASAP7_RC) IR_DEF=$(TOP_BUILD)/$(TOP_DESIGN).def \
	IR_POWER=$(TOP_SIGNOFF_POWER) IR_TILE_REPORT=$(TOP_TILE_REPORT) IR_SOURCES=$(TOP_BUILD)/bumps/VDD.vsrc IR_VOLTS=$(TOP_SUPPLY_VOLTS) \
	IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) IR_SWITCHED_TILES="4 5 6 7" IR_PAD_VIA=VIA9Pad \
	IR_SWITCHED_GATES="u_core_clock_gate.u_icg u_ring_clock_gate.u_icg" IR_REPORT=$(TOP_BUILD)/reports/ir_switched_off.txt \
	$(TOP_STAMP) $(TOP_BUILD)/ir_switched_off.stamp --log $(TOP_BUILD)/logs/ir_switched_off.log \
	  --inputs $(TOP_BUILD)/$(TOP_DESIGN).def $(TOP_SIGNOFF_POWER) $(TOP_TILE_REPORT) $(TOP_BUILD)/bumps/VDD.vsrc \
	    $(TOP_FLOW_DIR)/ir_switched_off.tcl $(TOP_LAYOUT_LEFS) $(ASAP7_RC) \
	  --settings IR_LIMIT_PCT IR_VOLTS IR_SWITCHED_TILES IR_SWITCHED_GATES IR_PAD_VIA \
	  --outputs $(TOP_BUILD)/reports/ir_switched_off.txt \
	  -- $(TOP_OPENROAD) -no_init -no_splash -exit $(TOP_FLOW_DIR)/ir_switched_off.tcl
	cat $(TOP_BUILD)/reports/ir_switched_off.txt
