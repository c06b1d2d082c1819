# ECO 1: ERROR PORTS REPORT UNAVAILABLE
# The tile's frozen RTL of release 1.1 stays in rtl/tile. The change is a patch on a copy of rtl/ and tb/, and the
# copy is refreshed only where its content changes, so that the stages that read it rerun only then. The benches
# in tb/ already hold the patch's bench changes and those of later releases, so only its RTL part is applied.
ECO1_PATCH := eco/eco1.patch
ECO1_SOURCE := build/eco1/src

.PHONY: eco1-source

eco1-source:
	rm -rf $(ECO1_SOURCE).new
	mkdir -p $(ECO1_SOURCE).new $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE).new/
	awk '/^diff --git / {keep = $$3 ~ /^a\/rtl\//} keep' $(ECO1_PATCH) | patch -p1 -s -d $(ECO1_SOURCE).new
	rsync -rc --delete $(ECO1_SOURCE).new/ $(ECO1_SOURCE)/
	rm -rf $(ECO1_SOURCE).new

# PATCHED RTL
ECO1_TILE_RTL := $(addprefix $(ECO1_SOURCE)/,rtl/lib/cru_pkg.sv $(filter-out rtl/lib/cru_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv)))
ECO1_TOP_RTL := $(addprefix $(ECO1_SOURCE)/,rtl/lib/cru_pkg.sv $(filter-out rtl/lib/cru_pkg.sv,$(sort $(wildcard rtl/lib/*.sv))) \
  rtl/tile/cru_tile.sv $(sort $(wildcard rtl/top/*.sv)))

# SYNTHESIS OF THE PATCHED TILE
# Sign-off proves the ECO's netlist against this netlist, and the equivalence proof takes its stages as hints.
ECO1_TILE_SYNTH := build/eco1/tile-synth

.PHONY: eco1-tile-synth eco1-tile-layout eco1-tile

eco1-tile-synth: eco1-source
	$(MAKE) TILE_BUILD=$(ECO1_TILE_SYNTH) TILE_RTL="$(ECO1_TILE_RTL)" tile-synth

# TILE ECO
# The script works on the released tile's final database. Its result takes the place of the routed stage in a
# build folder of its own, from which the release's final, GDS and hand-off recipes run unchanged.
ECO1_TILE := build/eco1/tile
ECO1_GATE := AND4x1_ASAP7_75t_R
ECO1_THREADS := 4
ECO1_STAMP = $(PYTHON) $(FLOW_COMMON_DIR)/stamp.py --times $(ECO1_TILE)/runtimes.txt

eco1-tile-layout: tile-final
	mkdir -p $(ECO1_TILE)/reports $(ECO1_TILE)/logs
	FLOW_BUILD=$(ECO1_TILE) FLOW_THREADS=$(ECO1_THREADS) ECO_START=$(TILE_BUILD)/$(TILE_TOP).odb ECO_GATE=$(ECO1_GATE) \
	FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" \
	$(ECO1_STAMP) $(ECO1_TILE)/8_route.stamp --log $(ECO1_TILE)/logs/8_route.log \
	  --inputs $(TILE_BUILD)/$(TILE_TOP).odb eco/tile.tcl $(TILE_SDC_FILES) $(TILE_COMMON_TCL) $(PNR_HOOKS) \
	    $(TILE_KIT_FILES) $(TILE_FAST_LIBS) $(ASAP7_RCX) \
	  --settings $(TILE_LATE_VARIABLES) ECO_START ECO_GATE \
	  --outputs $(ECO1_TILE)/8_route.odb $(ECO1_TILE)/8_route.def \
	  -- $(call pnr_late,$(ECO1_TILE)/logs/8_route.json,eco/tile.tcl)
	cat $(ECO1_TILE)/reports/eco_changes.txt

# TILE AFTER THE ECO
# The release's recipes run on the ECO's build folder. Everything before the routed stage is the ECO's own,
# so make is told not to remake it.
ECO1_TOP := build/eco1/top
ECO1_CHECK = $(CHECK_BUILD)/eco1
ECO1_VARS = TILE_BUILD=$(ECO1_TILE) TOP_BUILD=$(ECO1_TOP) TOP_TILE_HANDOFF=$(ECO1_TILE)/handoff \
  TOP_TILE_GDS=$(ECO1_TILE)/cru_tile.gds CHECK_BUILD=$(ECO1_CHECK) TILE_RTL="$(ECO1_TILE_RTL)" \
  TOP_RTL="$(ECO1_TOP_RTL)" TOP_SIGNOFF_POWER=build/signoff/cru_top_eco1/power/instances.tsv \
  TOP_TILE_REPORT=build/signoff/cru_tile_eco1/report.json
ECO1_DONE := -o tile-route -o tile-place-global -o top-eco -o top-place

eco1-tile: eco1-tile-layout eco1-tile-synth
	rm -rf $(ECO1_TILE)/reports/synth
	cp -r $(ECO1_TILE_SYNTH)/reports/synth $(ECO1_TILE)/reports/synth
	$(MAKE) $(ECO1_VARS) $(ECO1_DONE) tile-handoff tile-equiv-final

# TOP AFTER THE ECO
# The top keeps the release's routed database, and only its final timing, GDS and views are made again with
# the ECO tile's views and GDS. The placed DEF, the floorplan's geometry and the bumps come along for the own
# checks.
ECO1_TOP_START := $(addprefix $(TOP_BUILD)/,7_eco_view.odb 7_eco_view.def 7_eco_view.v 5_place_detail.def \
  geometry.tcl power_sources.toml)

.PHONY: eco1-top-start eco1-top

eco1-top-start: top-final
	mkdir -p $(ECO1_TOP)/reports $(ECO1_TOP)/logs
	rsync -c $(ECO1_TOP_START) $(ECO1_TOP)/
	rsync -rc --delete $(TOP_BUILD)/bumps/ $(ECO1_TOP)/bumps/

eco1-top: eco1-top-start eco1-tile
	$(MAKE) $(ECO1_VARS) $(ECO1_DONE) top-handoff
	cmp $(TOP_BUILD)/$(TOP_DESIGN).def $(ECO1_TOP)/$(TOP_DESIGN).def \
	  || { echo "eco1-top: the ECO top's DEF differs from the released one"; exit 1; }

# SIGN-OFF OF THE ECO
# Each ECO level is judged whole against its frozen start, the tile first. The own checks then run on the ECO's
# build: flat timing, IR with VDD_SW off and the IR budget, the floorplan and scan targets (the tile's on its
# final DEF, since the ECO has no placement stage), the scan shift simulation and the four-state reset check of
# the patched RTL. They run whatever the sign-off's verdict.
ECO1_SIGNOFF := build/signoff

.PHONY: eco1-signoff eco1-signoff-tile eco1-signoff-top eco1-own eco1-ir-budget eco1-handoff

eco1-signoff-tile: eco1-tile | $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_tile_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF)/cru_tile_eco1

eco1-signoff-top: eco1-signoff-tile eco1-top top-sources | $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_top_eco1.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF)/cru_top_eco1

eco1-own:
	status=0; \
	  $(MAKE) $(ECO1_VARS) $(ECO1_DONE) -k TILE_PLACED_DEF=$(ECO1_TILE)/$(TILE_TOP).def \
	    floorplan floorplan-top top-flat-timing top-ir-switched-off scan-sim || status=1; \
	  $(MAKE) -k eco1-ir-budget eco1-xprop || status=1; \
	  exit $$status

eco1-ir-budget:
	mkdir -p $(ECO1_CHECK)
	$(PYTHON) scripts/ir_budget.py --tile $(ECO1_SIGNOFF)/cru_tile_eco1/report.json \
	  --top $(ECO1_SIGNOFF)/cru_top_eco1/report.json --switched-off $(ECO1_TOP)/reports/ir_switched_off.txt \
	  | tee $(ECO1_CHECK)/ir_budget.txt

eco1-signoff:
	status=0; $(MAKE) -j 2 eco1-signoff-top || status=1; \
	  $(MAKE) eco1-own || status=1; \
	  exit $$status

# HAND-OFF OF THE ECO
eco1-handoff: eco1-top
	$(MAKE) $(ECO1_VARS) $(ECO1_DONE) handoff-views

# FUNCTION ON THE PATCHED COPY
.PHONY: eco1-function eco1-function-tile eco1-function-top eco1-xprop

eco1-function: eco1-function-tile eco1-function-top

eco1-function-tile: eco1-source
	mkdir -p $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_tile_eco1.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/cru_tile_eco1-function

eco1-function-top: eco1-source
	mkdir -p $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_top_eco1.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/cru_top_eco1-function

# FOUR-STATE RESET CHECK ON THE PATCHED COPY
# The file lists of tests/xprop are pointed at the patched RTL, and the copy of the tile with the ring node's
# state left out of reset must still fail.
ECO1_XPROP = $(CHECK_BUILD)/eco1-xprop
ECO1_XPROP_CASE = $(ECO1_XPROP)/ring_node_no_reset

eco1-xprop: eco1-source
	mkdir -p $(ECO1_XPROP_CASE)
	sed 's#^rtl/#$(ECO1_SOURCE)/rtl/#' tests/xprop/cru_tile_xprop.f > $(ECO1_XPROP)/cru_tile_xprop.f
	sed 's#^rtl/#$(ECO1_SOURCE)/rtl/#' tests/xprop/cru_top_xprop.f > $(ECO1_XPROP)/cru_top_xprop.f
	! grep -q '^rtl/' $(ECO1_XPROP)/cru_tile_xprop.f $(ECO1_XPROP)/cru_top_xprop.f
	$(call sim_four_state,$(ECO1_XPROP)/cru_tile_xprop.f,cru_tile_xprop_tb) > $(ECO1_XPROP)/cru_tile.log 2>&1
	grep -qx 'XPROP PASS' $(ECO1_XPROP)/cru_tile.log
	$(call sim_four_state,$(ECO1_XPROP)/cru_top_xprop.f,cru_top_xprop_tb) > $(ECO1_XPROP)/cru_top.log 2>&1
	grep -qx 'XPROP PASS' $(ECO1_XPROP)/cru_top.log
	sed '0,/state <= IDLE;/s//state <= state;/' $(ECO1_SOURCE)/rtl/tile/ring_node.sv > $(ECO1_XPROP_CASE)/ring_node.sv
	! cmp -s $(ECO1_SOURCE)/rtl/tile/ring_node.sv $(ECO1_XPROP_CASE)/ring_node.sv
	sed 's#^$(ECO1_SOURCE)/rtl/tile/ring_node.sv$$#$(ECO1_XPROP_CASE)/ring_node.sv#' $(ECO1_XPROP)/cru_tile_xprop.f \
	  > $(ECO1_XPROP_CASE)/files.f
	status=0; $(call sim_four_state,$(ECO1_XPROP_CASE)/files.f,cru_tile_xprop_tb) > $(ECO1_XPROP_CASE)/cru_tile.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^XPROP unknown ring_out_valid' $(ECO1_XPROP_CASE)/cru_tile.log
	@echo "eco1-xprop: cru_tile and cru_top of the patched copy passed, the case without a reset failed as it must"
