# SPARE CELLS
# The spare levels take ECO 1's patched copy of the sources, whose benches are those in tb/.
.PHONY: spare-source

spare-source: eco1-source

# FUNCTION ON THE PATCHED BENCHES
.PHONY: spare-function spare-function-tile spare-function-top

spare-function: spare-function-tile spare-function-top

spare-function-tile: spare-source
	mkdir -p $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_tile_spare.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/cru_tile_spare-function

spare-function-top: spare-source
	mkdir -p $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_top_spare.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/cru_top_spare-function

# TILE SPARES
# The script works on ECO 1's final tile database. Its result takes the place of the routed stage in a build
# folder of its own, from which the release's final, GDS and hand-off recipes run unchanged.
SPARE_TILE := build/spare/tile
SPARE_THREADS := 4
SPARE_PLANNER := eco/spare_plan.py
SPARE_TILE_PLAN := --pitch 22 --snap 0.5 --radius 20 --margin 1
SPARE_STAMP = $(PYTHON) $(FLOW_COMMON_DIR)/stamp.py --times $(SPARE_TILE)/runtimes.txt

.PHONY: spare-tile-layout spare-tile

spare-tile-layout: eco1-tile
	mkdir -p $(SPARE_TILE)/reports $(SPARE_TILE)/logs
	FLOW_BUILD=$(SPARE_TILE) FLOW_THREADS=$(SPARE_THREADS) SPARE_START=$(ECO1_TILE)/$(TILE_TOP).odb SPARE_LEVEL=tile \
	SPARE_STAGE=8_route SPARE_PYTHON=$(PYTHON) SPARE_PLANNER=$(SPARE_PLANNER) SPARE_PLAN_ARGS="$(SPARE_TILE_PLAN)" \
	FLOW_FAST_LIBS="$(TILE_FAST_LIBS)" \
	$(SPARE_STAMP) $(SPARE_TILE)/8_route.stamp --log $(SPARE_TILE)/logs/8_route.log \
	  --inputs $(ECO1_TILE)/$(TILE_TOP).odb eco/spare.tcl $(SPARE_PLANNER) $(TILE_SDC_FILES) $(TILE_COMMON_TCL) \
	    $(PNR_HOOKS) $(TILE_KIT_FILES) $(TILE_FAST_LIBS) $(ASAP7_RCX) \
	  --settings $(TILE_LATE_VARIABLES) SPARE_START SPARE_LEVEL SPARE_STAGE SPARE_PLAN_ARGS \
	  --outputs $(SPARE_TILE)/8_route.odb $(SPARE_TILE)/8_route.def \
	  -- $(call pnr_late,$(SPARE_TILE)/logs/8_route.json,eco/spare.tcl)
	grep '^spare' $(SPARE_TILE)/logs/8_route.log

# FAILING CASES OF THE SPARE CHECKS
# Each bad copy is cut at run time from a good spare DEF by dropping the groups whose instance names match a
# regular expression, with the section counts corrected. The group removed whole is the one that the good run
# names as alone reaching the most cells, because an inner group's cells can still lie within reach of its
# neighbours. Keeping the first two groups alone takes the share under its floor, and one input of the first
# group is moved onto the second group's low tie net. Exit code 1 is a failed target, and 2 a check that could
# not run (no spares left at all).
SPARE_TILE_DEF ?= build/spare/tile/cru_tile.def
SPARE_TARGETS := --spares --spare-distance 20 --spare-share 0.01,0.03
SPARE_CASE = $(CHECK_BUILD)/spare_cases
SPARE_CASE_CHECK = $(FLOORPLAN_CHECK) --lef $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) $(SPARE_TARGETS) --def
SPARE_REPORT = $(PYTHON) scripts/spare_report.py
spare_drop = awk -v names="$(1)" 'FNR == 1 {pass++} /^(COMPONENTS|NETS|SPECIALNETS) [0-9]+ ;$$/ {section = $$1} \
  $$0 ~ "^ *- " names {skip = 1; if (pass == 1) dropped[section]++} \
  pass == 2 && !skip {if (/^(COMPONENTS|NETS|SPECIALNETS) [0-9]+ ;$$/) $$2 -= dropped[$$1]; \
    gsub("\\( " names "[^ ]* [^ ]* \\) *", ""); print} \
  skip && /; *$$/ {skip = 0}' $(2) $(2)

.PHONY: spare-cases

spare-cases: spare-tile | $(CHECK_BUILD)
	rm -rf $(SPARE_CASE) && mkdir -p $(SPARE_CASE)
	$(SPARE_CASE_CHECK) $(SPARE_TILE_DEF) > $(SPARE_CASE)/good.txt
	$(SPARE_REPORT) $(SPARE_TILE_DEF) --lef $(TILE_LAYOUT_LEFS) -o $(SPARE_CASE)/good_spares.txt
	awk '$$1 == "group" && $$2 == "cells" {groups = 1; next} groups {print $$1}' $(SPARE_CASE)/good_spares.txt \
	  > $(SPARE_CASE)/groups.txt
	test $$(wc -l < $(SPARE_CASE)/groups.txt) -ge 2
	sed -n 's/^PASS spare\/distance: .*, group \([0-9]*\) alone reaches [0-9]* cells$$/\1/p' $(SPARE_CASE)/good.txt \
	  > $(SPARE_CASE)/alone.txt
	test -s $(SPARE_CASE)/alone.txt || { echo "spare-cases: every cell is within reach of two groups"; exit 1; }
	$(call spare_drop,spare_g$$(cat $(SPARE_CASE)/alone.txt)_,$(SPARE_TILE_DEF)) > $(SPARE_CASE)/group_removed.def
	status=0; $(SPARE_CASE_CHECK) $(SPARE_CASE)/group_removed.def > $(SPARE_CASE)/group_removed.txt || status=$$?; \
	  test $$status -eq 1
	grep -qx 'FAIL spare/distance: [0-9]* of [0-9]* logic cells lie over 20 um from a complete group on their supply, the worst .* (VDD) lies [0-9.]* um from the centre of group [0-9]*' \
	  $(SPARE_CASE)/group_removed.txt
	test $$(grep -c '^FAIL' $(SPARE_CASE)/group_removed.txt) -eq 1
	first=$$(sed -n 1p $(SPARE_CASE)/groups.txt); second=$$(sed -n 2p $(SPARE_CASE)/groups.txt); \
	  $(call spare_drop,spare_g($$(grep -vx -e $$first -e $$second $(SPARE_CASE)/groups.txt | paste -sd '|'))_,$(SPARE_TILE_DEF)) \
	    > $(SPARE_CASE)/two_groups.def
	status=0; $(SPARE_CASE_CHECK) $(SPARE_CASE)/two_groups.def > $(SPARE_CASE)/two_groups.txt || status=$$?; \
	  test $$status -eq 1
	grep -qx 'FAIL spare/count: 26 spare and tie cells are 0.[0-9]*% of [0-9]* own placed instances, not 1% to 3%' \
	  $(SPARE_CASE)/two_groups.txt
	grep -q '^PASS spare/groups' $(SPARE_CASE)/two_groups.txt
	first=$$(sed -n 1p $(SPARE_CASE)/groups.txt); second=$$(sed -n 2p $(SPARE_CASE)/groups.txt); \
	  sed -e "s/( spare_g$${first}_nand2_1 A ) *//" \
	    -e "s/^\( *- spare_g$${second}_tie_low \)/\1( spare_g$${first}_nand2_1 A ) /" $(SPARE_TILE_DEF) \
	    > $(SPARE_CASE)/input_moved.def; \
	  grep -q "^ *- spare_g$${second}_tie_low ( spare_g$${first}_nand2_1 A ) " $(SPARE_CASE)/input_moved.def; \
	  status=0; $(SPARE_CASE_CHECK) $(SPARE_CASE)/input_moved.def > $(SPARE_CASE)/input_moved.txt || status=$$?; \
	  test $$status -eq 1; \
	  grep -qx "FAIL spare/groups: spare_g$${first}_nand2_1/A is on spare_g$${second}_tie_low, not a tie net of group $$first" \
	    $(SPARE_CASE)/input_moved.txt
	test $$(grep -c '^FAIL' $(SPARE_CASE)/input_moved.txt) -eq 1
	$(call spare_drop,spare_g[0-9]+_,$(SPARE_TILE_DEF)) > $(SPARE_CASE)/no_spares.def
	status=0; $(SPARE_CASE_CHECK) $(SPARE_CASE)/no_spares.def > $(SPARE_CASE)/no_spares.txt || status=$$?; \
	  test $$status -eq 2
	grep -qx 'ERROR cannot run: the DEF holds no spare cells (spare_g<N>_\*)' $(SPARE_CASE)/no_spares.txt
	status=0; $(SPARE_REPORT) $(SPARE_CASE)/no_spares.def --lef $(TILE_LAYOUT_LEFS) -o $(SPARE_CASE)/no_spares_spares.txt \
	  2> $(SPARE_CASE)/no_spares_report.txt || status=$$?; test $$status -eq 1
	grep -q 'the DEF holds no spare cells' $(SPARE_CASE)/no_spares_report.txt
	@echo "spare-cases: the good DEF passed, and the four bad copies failed as they must"

# TILE AFTER THE SPARES
# The release's recipes run on the spare build folder. Everything before the routed stage is the spare step's own,
# so make is told not to remake it. The netlist is proved against ECO 1's patched RTL, which the delivered tile keeps.
SPARE_TOP := build/spare/top
SPARE_CHECK = $(CHECK_BUILD)/spare
SPARE_VARS = TILE_BUILD=$(SPARE_TILE) TOP_BUILD=$(SPARE_TOP) TOP_TILE_HANDOFF=$(SPARE_TILE)/handoff \
  TOP_TILE_GDS=$(SPARE_TILE)/cru_tile.gds CHECK_BUILD=$(SPARE_CHECK) TILE_RTL="$(ECO1_TILE_RTL)" \
  TOP_RTL="$(ECO1_TOP_RTL)" TOP_SIGNOFF_POWER=build/signoff/cru_top_spare/power/instances.tsv \
  TOP_TILE_REPORT=build/signoff/cru_tile_spare/report.json
SPARE_DONE := -o tile-route -o tile-place-global -o top-eco -o top-place

spare-tile: spare-tile-layout eco1-tile-synth
	rm -rf $(SPARE_TILE)/reports/synth
	cp -r $(ECO1_TILE_SYNTH)/reports/synth $(SPARE_TILE)/reports/synth
	$(MAKE) $(SPARE_VARS) $(SPARE_DONE) tile-handoff tile-equiv-final

# TOP SPARES
# The top starts from its routed database, laid out from the RTL in rtl/top, and takes the spare tile's views. The
# placed DEF, the floorplan's geometry and the bumps come along for the own checks. The groups follow the top's
# logic within the share's upper bound (spare_plan.py), outside the tiles' halos, the column gap's clock region,
# the switched rectangle and the clamps.
SPARE_TOP_PLAN := --radius 20 --margin 1 --step 3
SPARE_TOP_START := $(addprefix $(ECO1_TOP)/,7_eco_view.odb 5_place_detail.def geometry.tcl power_sources.toml)

.PHONY: spare-top-start spare-top-layout spare-top

spare-top-start: eco1-top
	mkdir -p $(SPARE_TOP)/reports $(SPARE_TOP)/logs $(SPARE_TOP)/start
	rsync -c $(SPARE_TOP_START) $(SPARE_TOP)/start/
	rsync -c $(addprefix $(SPARE_TOP)/start/,5_place_detail.def geometry.tcl power_sources.toml) $(SPARE_TOP)/
	rsync -rc --delete $(ECO1_TOP)/bumps/ $(SPARE_TOP)/bumps/

# Run with SPARE_VARS, so that the top's settings name the spare build.
spare-top-layout:
	$(TOP_ENV) FLOW_RCX=$(TOP_RCX) SPARE_START=$(TOP_BUILD)/start/7_eco_view.odb SPARE_LEVEL=top \
	SPARE_STAGE=7_eco_view \
	SPARE_PYTHON=$(PYTHON) SPARE_PLANNER=$(SPARE_PLANNER) SPARE_PLAN_ARGS="$(SPARE_TOP_PLAN)" \
	$(TOP_STAMP) $(TOP_BUILD)/7_eco_view.stamp --log $(TOP_BUILD)/logs/7_eco_view.log \
	  --inputs $(TOP_BUILD)/start/7_eco_view.odb $(TOP_BUILD)/geometry.tcl eco/spare.tcl $(SPARE_PLANNER) \
	    $(wildcard $(TOP_SDC_DIRS)/*.sdc) $(TOP_TCL) $(PNR_HOOKS) $(TOP_KIT_FILES) \
	  --settings $(TOP_VARIABLES) FLOW_RCX SPARE_START SPARE_LEVEL SPARE_STAGE SPARE_PLAN_ARGS \
	  --outputs $(TOP_BUILD)/7_eco_view.odb $(TOP_BUILD)/7_eco_view.def $(TOP_BUILD)/7_eco_view.v \
	  -- $(call top_pnr_late,$(TOP_BUILD)/logs/7_eco_view.json,eco/spare.tcl)
	grep '^spare' $(TOP_BUILD)/logs/7_eco_view.log

spare-top: spare-top-start spare-tile
	$(MAKE) $(SPARE_VARS) $(SPARE_DONE) spare-top-layout
	$(MAKE) $(SPARE_VARS) $(SPARE_DONE) top-handoff

# SIGN-OFF OF THE SPARE LEVELS
# Each level is judged whole against its frozen start, the tile first. The own checks then run on the spare build:
# flat timing, IR with VDD_SW off and the IR budget, the floorplan and scan targets with the spare items on both
# levels' final DEFs, the scan shift simulation with the spare flops held off the chains, and the four-state reset
# check of the RTL, which is ECO 1's. They run whatever the sign-off's verdict.
SPARE_SIGNOFF := build/signoff
SPARE_FLOP_NAMES := spare_g[0-9]+_flop_[0-9]+

.PHONY: spare-signoff spare-signoff-tile spare-signoff-top spare-own spare-floorplan-tile spare-floorplan-top \
  spare-ir-budget spare-scan-case spare-handoff

spare-signoff-tile: spare-source spare-tile | $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_tile_spare.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF)/cru_tile_spare

spare-signoff-top: spare-source spare-signoff-tile spare-top | $(CHECK_BUILD)
	cmp $(SPARE_TOP)/power_sources.toml signoff/cru_top.sources.toml \
	  || { echo "spare-signoff-top: signoff/cru_top.sources.toml differs from the floorplan's bumps"; exit 1; }
	$(SIGNOFF) run signoff/cru_top_spare.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF)/cru_top_spare

# Run with SPARE_VARS.
spare-floorplan-tile:
	mkdir -p $(CHECK_BUILD)
	$(FLOORPLAN_CHECK) --def $(TILE_BUILD)/$(TILE_TOP).def --lef $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) \
	  $(TILE_TARGETS) --ports 8 --flow utilization=$(TILE_UTILIZATION) --flow aspect=$(TILE_ASPECT) \
	  --flow top_layer=$(TILE_MAX_LAYER) $(SPARE_TARGETS) | tee $(CHECK_BUILD)/floorplan_cru_tile.txt

spare-floorplan-top:
	mkdir -p $(CHECK_BUILD)
	$(FLOORPLAN_CHECK) --def $(TOP_BUILD)/$(TOP_DESIGN).def --lef $(ASAP7_TECH_LEF) $(TOP_LAYOUT_LEFS) \
	  $(TOP_TARGETS) --flow top_layer=$(TOP_MAX_LAYER) --flow channel=$(TOP_CHANNEL) --flow notch='$(TOP_NOTCH)' \
	  $(SPARE_TARGETS) | tee $(CHECK_BUILD)/floorplan_cru_top.txt

spare-ir-budget:
	mkdir -p $(SPARE_CHECK)
	$(PYTHON) scripts/ir_budget.py --tile $(SPARE_SIGNOFF)/cru_tile_spare/report.json \
	  --top $(SPARE_SIGNOFF)/cru_top_spare/report.json --switched-off $(SPARE_TOP)/reports/ir_switched_off.txt \
	  | tee $(SPARE_CHECK)/ir_budget.txt

# A copy of the tile's netlist whose first spare flop shifts with scan_en must fail the trace.
SPARE_SCAN_CASE = $(SPARE_CHECK)/scan_case

spare-scan-case: spare-tile
	mkdir -p $(SPARE_SCAN_CASE)
	sed '0,/\.SE(spare_g[0-9]*_tie_low)/s//.SE(scan_en)/' $(SPARE_TILE)/$(TILE_TOP).v > $(SPARE_SCAN_CASE)/spare_shifts.v
	! cmp -s $(SPARE_TILE)/$(TILE_TOP).v $(SPARE_SCAN_CASE)/spare_shifts.v
	status=0; $(SCAN_CHAINS) trace --netlist $(SPARE_SCAN_CASE)/spare_shifts.v --models $(SCAN_MODELS) --top $(TILE_TOP) \
	  --spares '$(SPARE_FLOP_NAMES)' > $(SPARE_SCAN_CASE)/spare_shifts.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL cru_tile: spare flop spare_g[0-9]*_flop_1: SE is not tied low' $(SPARE_SCAN_CASE)/spare_shifts.txt
	@echo "spare-scan-case: the tile with a spare flop on scan_en failed the trace as it must"

spare-own:
	status=0; \
	  $(MAKE) $(SPARE_VARS) $(SPARE_DONE) -k SCAN_SPARES='$(SPARE_FLOP_NAMES)' \
	    spare-floorplan-tile spare-floorplan-top top-flat-timing top-ir-switched-off scan-sim || status=1; \
	  $(MAKE) -k spare-ir-budget spare-scan-case eco1-xprop || status=1; \
	  exit $$status

spare-signoff:
	status=0; $(MAKE) -j 2 spare-signoff-top || status=1; \
	  $(MAKE) spare-own || status=1; \
	  exit $$status

# HAND-OFF OF THE SPARE LEVELS
# The views as for every release, and beside them each level's list of spare and tie cells.
spare-handoff: spare-top
	$(MAKE) $(SPARE_VARS) $(SPARE_DONE) handoff-views
	$(SPARE_REPORT) $(SPARE_TILE)/$(TILE_TOP).def --lef $(TILE_LAYOUT_LEFS) -o $(SPARE_TILE)/handoff/$(TILE_TOP)_spares.txt
	$(SPARE_REPORT) $(SPARE_TOP)/$(TOP_DESIGN).def --lef $(call asap7_cell_lefs,$(TOP_LAYOUT_VT)) \
	  -o $(SPARE_TOP)/handoff/$(TOP_DESIGN)_spares.txt
	tail -n 3 $(SPARE_TILE)/handoff/$(TILE_TOP)_spares.txt $(SPARE_TOP)/handoff/$(TOP_DESIGN)_spares.txt

# IR MAPS OF THE SPARE LEVELS
# Drawn from the spare levels' sign-off runs and the switched-off solve on the spare build, then copied to doc/.
SPARE_IR_RUN_TOP := release 1.4 top sign-off run (cru_top_spare)
SPARE_IR_RUN_TILE := release 1.4 tile sign-off run (cru_tile_spare)

.PHONY: spare-ir-maps spare-ir-pictures

# Run with SPARE_VARS.
spare-ir-maps:
	mkdir -p $(IR_MAPS)
	$(IR_TOP_MAP) $(SPARE_SIGNOFF)/cru_top_spare/ir/VDD.voltage.csv --run "$(SPARE_IR_RUN_TOP)" -o $(IR_MAPS)/ir_top_vdd.png
	$(IR_TOP_MAP) $(SPARE_SIGNOFF)/cru_top_spare/ir/VDD_SW.voltage.csv --run "$(SPARE_IR_RUN_TOP)" \
	  -o $(IR_MAPS)/ir_top_vdd_sw.png
	$(IR_TOP_MAP) $(SPARE_SIGNOFF)/cru_top_spare/ir/VSS.voltage.csv --run "$(SPARE_IR_RUN_TOP)" -o $(IR_MAPS)/ir_top_vss.png
	$(IR_TOP_MAP) $(TOP_BUILD)/reports/ir_switched_off_VDD.csv --net VDD --condition "VDD_SW off" \
	  --run "$(SPARE_IR_RUN_TOP), own solve with VDD_SW off" -o $(IR_MAPS)/ir_top_vdd_sw_off.png
	$(IR_MAP) --def $(TILE_BUILD)/$(TILE_TOP).def --run "$(SPARE_IR_RUN_TILE)" \
	  $(SPARE_SIGNOFF)/cru_tile_spare/ir/VDD.voltage.csv -o $(IR_MAPS)/ir_tile_vdd.png
	$(IR_MAP) --def $(TILE_BUILD)/$(TILE_TOP).def --run "$(SPARE_IR_RUN_TILE)" \
	  $(SPARE_SIGNOFF)/cru_tile_spare/ir/VSS.voltage.csv -o $(IR_MAPS)/ir_tile_vss.png

spare-ir-pictures:
	$(MAKE) $(SPARE_VARS) $(SPARE_DONE) IR_MAPS=$(SPARE_CHECK)/maps spare-ir-maps
	cp $(addprefix $(SPARE_CHECK)/maps/,$(IR_PICTURES)) doc/
