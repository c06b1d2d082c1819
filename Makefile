SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk
include flow/tile/tile.mk
include flow/top/top.mk
include eco/eco1.mk
include eco/spare.mk

PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CHECK_BUILD ?= build/check

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test early floorplan floorplan-top floorplan-cases model signoff signoff-tile signoff-top top-sources clean
.PHONY: xprop scan-sim readme-picture ir-budget ir-maps ir-pictures

# The top's mutants are the longest job, so make starts them first. The delivered tile is ECO 1's patched copy,
# so the benches and mutants run on that copy.
test: spare-function-top xprop tile-place-global tile-equiv-place early floorplan floorplan-cases ir-cases \
  view-corners spare-function-tile eco1-xprop spare-tile spare-cases spare-scan-case

$(CHECK_BUILD):
	mkdir -p $@

# FOUR-STATE RESET CHECK
# Each level runs from registers at X through reset and must show no control output unknown afterwards.
# The case copies the tile with the ring node's state left out of reset, which must fail.
XPROP_BUILD := $(CHECK_BUILD)/xprop
XPROP_CASE := $(XPROP_BUILD)/ring_node_no_reset

xprop: | $(CHECK_BUILD)
	mkdir -p $(XPROP_CASE)
	$(call sim_four_state,tests/xprop/cru_tile_xprop.f,cru_tile_xprop_tb) > $(XPROP_BUILD)/cru_tile.log 2>&1
	grep -qx 'XPROP PASS' $(XPROP_BUILD)/cru_tile.log
	$(call sim_four_state,tests/xprop/cru_top_xprop.f,cru_top_xprop_tb) > $(XPROP_BUILD)/cru_top.log 2>&1
	grep -qx 'XPROP PASS' $(XPROP_BUILD)/cru_top.log
	sed '0,/state <= IDLE;/s//state <= state;/' rtl/tile/ring_node.sv > $(XPROP_CASE)/ring_node.sv
	! cmp -s rtl/tile/ring_node.sv $(XPROP_CASE)/ring_node.sv
	sed 's#^rtl/tile/ring_node.sv$$#$(XPROP_CASE)/ring_node.sv#' tests/xprop/cru_tile_xprop.f > $(XPROP_CASE)/files.f
	status=0; $(call sim_four_state,$(XPROP_CASE)/files.f,cru_tile_xprop_tb) > $(XPROP_CASE)/cru_tile.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^XPROP unknown ring_out_valid' $(XPROP_CASE)/cru_tile.log
	@echo "xprop: cru_tile and cru_top passed, the case without a reset failed as it must"

# SCAN SHIFT ON THE FINAL NETLISTS
# The chains are traced from scan_out back to scan_in. Each must stay in one clock domain, and the chains of a
# domain must together hold every scan flop of it.
# The lengths and polarities then set the shift simulation, which flushes 0011 and a walking one through
# every chain with the kit's cell models. The top runs with the tile's final netlist in its instances. A copy of
# the tile's netlist with the first scan input tied low must then fail the trace.
SCAN_BUILD := $(CHECK_BUILD)/scan
SCAN_TILE_NETLIST := $(TILE_BUILD)/$(TILE_TOP).v
SCAN_TOP_NETLIST := $(TOP_BUILD)/$(TOP_DESIGN).v
SCAN_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7_DIR)/verilog/stdcell/empty.v
SCAN_CHAINS := $(PYTHON) tests/scan/scan_chains.py
SCAN_SPARES ?=
SCAN_TRACE_SPARES = $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)')

scan-sim: | $(CHECK_BUILD)
	mkdir -p $(SCAN_BUILD)
	$(SCAN_CHAINS) models --netlist $(SCAN_TILE_NETLIST) --models $(SCAN_MODELS) --output $(SCAN_BUILD)/cru_tile_cells.v
	$(SCAN_CHAINS) trace --netlist $(SCAN_TILE_NETLIST) --models $(SCAN_MODELS) --top $(TILE_TOP) \
	  --plusargs $(SCAN_BUILD)/cru_tile.args $(SCAN_TRACE_SPARES) | tee $(SCAN_BUILD)/cru_tile_chains.txt
	$(call sim_gates,$(SCAN_BUILD)/cru_tile_cells.v,rtl/lib/cru_pkg.sv $(SCAN_TILE_NETLIST) tests/scan/cru_tile_scan_tb.sv,\
	  cru_tile_scan_tb,tests/scan,$(SCAN_BUILD)/cru_tile.args) > $(SCAN_BUILD)/cru_tile_shift.log 2>&1
	grep -qx 'SHIFT PASS' $(SCAN_BUILD)/cru_tile_shift.log
	$(SCAN_CHAINS) models --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) --models $(SCAN_MODELS) \
	  --output $(SCAN_BUILD)/cru_top_cells.v
	$(SCAN_CHAINS) trace --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) --models $(SCAN_MODELS) \
	  --top $(TOP_DESIGN) --plusargs $(SCAN_BUILD)/cru_top.args $(SCAN_TRACE_SPARES) | tee $(SCAN_BUILD)/cru_top_chains.txt
	$(call sim_gates,$(SCAN_BUILD)/cru_top_cells.v,rtl/lib/cru_pkg.sv $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	  tests/scan/cru_top_scan_tb.sv,cru_top_scan_tb,tests/scan,$(SCAN_BUILD)/cru_top.args) > $(SCAN_BUILD)/cru_top_shift.log 2>&1
	grep -qx 'SHIFT PASS' $(SCAN_BUILD)/cru_top_shift.log
	@grep -h '^SHIFT chain' $(SCAN_BUILD)/cru_tile_shift.log $(SCAN_BUILD)/cru_top_shift.log
	awk '/\.SI\(/ && !cut { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 } { print }' $(SCAN_TILE_NETLIST) \
	  > $(SCAN_BUILD)/cru_tile_cut.v
	status=0; $(SCAN_CHAINS) trace --netlist $(SCAN_BUILD)/cru_tile_cut.v --models $(SCAN_MODELS) --top $(TILE_TOP) \
	  --plusargs $(SCAN_BUILD)/cru_tile_cut.args $(SCAN_TRACE_SPARES) > $(SCAN_BUILD)/cru_tile_cut.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL cru_tile: chain .*: broken after' $(SCAN_BUILD)/cru_tile_cut.txt
	@echo "scan-sim: every chain of cru_tile and cru_top shifted as traced, and the tile with a cut chain failed as it must"

# CONSTRAINTS BEFORE ROUTING
# The tile is judged on its globally placed DEF and the top, which CI does not place, on its netlist with
# the routed tile's timing views, so that paths into and out of the tiles are judged too.
TILE_PLACED_DEF := $(TILE_BUILD)/4_place_global.def

early: tile-place-global tile-handoff top-synth | $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_tile.toml --early $(TILE_PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(CHECK_BUILD)/cru_tile-early
	$(SIGNOFF) run signoff/cru_top.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_JOBS) \
	  --out $(CHECK_BUILD)/cru_top-early

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py
TILE_MAX_LAYER := $(shell awk '$$1 == "set" && $$2 == "flow(max_layer)" { print $$3 }' $(TILE_FLOW_DIR)/settings.tcl)

TILE_TARGETS := --aspect 1.5 --utilization 0.52 --vt-share _SL=0.28 --top-layer M6 \
  --side 'west=req_*,cred_*,tx_*,ack_*,link_*' --side 'north=*' --port-order west \
  --scan-chains 3 --scan-clock 0=core_clk --scan-clock 1=core_clk --scan-clock 2=ring_clk --unscanned '*sync_stage*' \
  --scan-limit 2000 --scan-group core=0,1

floorplan: tile-place-global | $(CHECK_BUILD)
	$(FLOORPLAN_CHECK) --def $(TILE_PLACED_DEF) --lef $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) \
	  $(TILE_TARGETS) --ports 8 --flow utilization=$(TILE_UTILIZATION) --flow aspect=$(TILE_ASPECT) \
	  --flow top_layer=$(TILE_MAX_LAYER) \
	  | tee $(CHECK_BUILD)/floorplan_cru_tile.txt

# The top's pins on the notch edges stop 80 nm short of them, because the router keeps that space to the
# notch, so pins within 0.1 um of a side count as on it. CI does not place the top, so its check runs with
# the sign-off.
TOP_MAX_LAYER := $(shell awk '$$1 == "set" && $$2 == "flow(max_layer)" { print $$3 }' $(TOP_FLOW_DIR)/settings.tcl)
TOP_TARGETS := --notch 0.45,0.50 --max-channel 12 --switched u_tile4,u_tile5,u_tile6,u_tile7 \
  --clamped u_tile4,u_tile5,u_tile6,u_tile7 \
  --orient 'u_tile6=MY' --orient 'u_tile7=MY' --orient 'u_tile*=R0' --top-layer M7 --edge-slack 0.1 \
  --side 'west+south=req_*,cred_*,tx_*,ack_*,link_*' --side 'notch_west+notch_south=dec_*' \
  --side 'north+notch_west+notch_south=core_clk,ring_clk,core_rst_n,ring_rst_n' --side 'north=ring_*,pwr_*,scan_*' \
  --port-order west+south --ports 64 \
  --scan-chains 18 $(foreach chain,0 1 2 3 4 5 6 7 9 10 11 12 13 14 15 16,--scan-clock $(chain)=core_clk) \
  --scan-clock 8=ring_clk --scan-clock 17=ring_clk --unscanned '*sync_stage*' --scan-through 'u_iso_scan_*' \
  --scan-blocks 0=u_tile0 --scan-blocks 1=u_tile0 --scan-blocks 2=u_tile1 --scan-blocks 3=u_tile1 \
  --scan-blocks 4=u_tile2 --scan-blocks 5=u_tile2 --scan-blocks 6=u_tile3 --scan-blocks 7=u_tile3 \
  --scan-blocks 9=u_tile4 --scan-blocks 10=u_tile4 --scan-blocks 11=u_tile5 --scan-blocks 12=u_tile5 \
  --scan-blocks 13=u_tile6 --scan-blocks 14=u_tile6 --scan-blocks 15=u_tile7 --scan-blocks 16=u_tile7 \
  --scan-blocks 8=u_tile0,u_tile1,u_tile2,u_tile3 --scan-blocks 17=u_tile4,u_tile5,u_tile6,u_tile7 \
  $(foreach chain,9 10 11 12 13 14 15 16 17,--scan-flopless $(chain)) \
  --scan-limit 2000 --scan-group always_on_core=0-7 --scan-group switched_core=9-16 \
  --block-def $(TILE_BUILD)/$(TILE_TOP).def

floorplan-top: top-place | $(CHECK_BUILD)
	$(FLOORPLAN_CHECK) --def $(TOP_BUILD)/5_place_detail.def --lef $(ASAP7_TECH_LEF) $(TOP_LAYOUT_LEFS) \
	  $(TOP_TARGETS) --flow top_layer=$(TOP_MAX_LAYER) --flow channel=$(TOP_CHANNEL) --flow notch='$(TOP_NOTCH)' \
	  | tee $(CHECK_BUILD)/floorplan_cru_top.txt

# The small cases hold two ports. The second has one port-link pin moved to the north edge, which must fail
# that item alone, and exit code 1 is a failed target where 2 would be a check that could not run. The third
# has two flops on core chain 0 and one on chain 1, which must fail the chain balance alone, and again the
# chain limit when that limit is set to one flop.
FLOORPLAN_CASE_LEFS := $(ASAP7_TECH_LEF) $(call asap7_cell_lefs,R)

floorplan-cases: | $(CHECK_BUILD)
	$(FLOORPLAN_CHECK) --def tests/cases/floorplan_tile_good.def --lef $(FLOORPLAN_CASE_LEFS) \
	  $(TILE_TARGETS) --ports 2 > $(CHECK_BUILD)/floorplan_tile_good.txt
	status=0; $(FLOORPLAN_CHECK) --def tests/cases/floorplan_tile_pin_north.def --lef $(FLOORPLAN_CASE_LEFS) \
	  $(TILE_TARGETS) --ports 2 > $(CHECK_BUILD)/floorplan_tile_pin_north.txt || status=$$?; \
	  test $$status -eq 1
	grep -qx 'FAIL pin_sides: req_valid\[1\] on the north edge, not west' $(CHECK_BUILD)/floorplan_tile_pin_north.txt
	test $$(grep -c '^FAIL' $(CHECK_BUILD)/floorplan_tile_pin_north.txt) -eq 1
	status=0; $(FLOORPLAN_CHECK) --def tests/cases/floorplan_tile_chain_uneven.def --lef $(FLOORPLAN_CASE_LEFS) \
	  $(TILE_TARGETS) --ports 2 > $(CHECK_BUILD)/floorplan_tile_chain_uneven.txt || status=$$?; \
	  test $$status -eq 1
	grep -qx 'FAIL scan/group_core: chains 0,1 hold 1 to 2 flops, over 10% apart' $(CHECK_BUILD)/floorplan_tile_chain_uneven.txt
	test $$(grep -c '^FAIL' $(CHECK_BUILD)/floorplan_tile_chain_uneven.txt) -eq 1
	status=0; $(FLOORPLAN_CHECK) --def tests/cases/floorplan_tile_chain_uneven.def --lef $(FLOORPLAN_CASE_LEFS) \
	  $(TILE_TARGETS) --ports 2 --scan-limit 1 > $(CHECK_BUILD)/floorplan_tile_chain_long.txt || status=$$?; \
	  test $$status -eq 1
	grep -qx 'FAIL scan/length: chain 0 holds 2 flops, chain 2 holds 2 flops' $(CHECK_BUILD)/floorplan_tile_chain_long.txt
	@echo "floorplan_cases: 4 passed, 0 failed"

# IR SCRIPT CASES
# A voltage file cut short in its last line, or a load factor of zero, must stop the map with exit code 1 and
# draw nothing, and a switched-off report without its verdict line must leave the budget undecided with exit
# code 2. The whole file's worst drop of 1.5 mV must be drawn as 1.88 mV at 1.25 times full load.
IR_CASE := $(CHECK_BUILD)/ir_cases
IR_CASE_HEADER := Instance,Terminal,Layer,X location,Y location,Voltage
IR_CASE_DROP = {"name": "drop/$(1)", "status": "pass", "text": "$(2) % (at most $(3)), 1.00 mV at u_a (1.0, 1.0)"}

.PHONY: ir-cases

ir-cases: | $(CHECK_BUILD)
	rm -rf $(IR_CASE) && mkdir -p $(IR_CASE)
	printf '$(IR_CASE_HEADER)\nu_a,VDD,M1,1.0,1.0,0.629000\nu_b,VDD,M1,2.0,2.0,0.628500\n' > $(IR_CASE)/whole.voltage.csv
	$(PYTHON) scripts/ir_map.py $(IR_CASE)/whole.voltage.csv --supply 0.63 --die 4 4 --level case --load-factor 1.25 \
	  -o $(IR_CASE)/whole.png > $(IR_CASE)/whole.log
	grep -q 'worst 1.88 mV (0.298%) at u_b' $(IR_CASE)/whole.log
	head -c -4 $(IR_CASE)/whole.voltage.csv > $(IR_CASE)/cut.voltage.csv
	status=0; $(PYTHON) scripts/ir_map.py $(IR_CASE)/cut.voltage.csv --supply 0.63 --die 4 4 --level case \
	  -o $(IR_CASE)/cut.png 2> $(IR_CASE)/cut.log || status=$$?; test $$status -eq 1
	grep -q 'cut short' $(IR_CASE)/cut.log
	test ! -e $(IR_CASE)/cut.png
	status=0; $(PYTHON) scripts/ir_map.py $(IR_CASE)/whole.voltage.csv --supply 0.63 --die 4 4 --level case \
	  --load-factor 0 -o $(IR_CASE)/no_load.png 2> $(IR_CASE)/no_load.log || status=$$?; test $$status -eq 1
	grep -q 'not a positive number' $(IR_CASE)/no_load.log
	test ! -e $(IR_CASE)/no_load.png
	echo '{"checks": {"ir": {"items": [$(call IR_CASE_DROP,VDD,0.3,0.6), $(call IR_CASE_DROP,VSS,0.3,0.6)]}}}' \
	  > $(IR_CASE)/tile.json
	echo '{"checks": {"ir": {"items": [$(call IR_CASE_DROP,VDD,1.2,1.8), $(call IR_CASE_DROP,VDD_SW,1.2,1.8), $(call IR_CASE_DROP,VSS,1.2,1.8)]}}}' \
	  > $(IR_CASE)/top.json
	printf 'ir_drop_mv 7.56\nir_drop_pct 1.200\nlimit_pct 1.8\nPASS VDD with VDD_SW off\n' > $(IR_CASE)/whole_switched_off.txt
	$(PYTHON) scripts/ir_budget.py --tile $(IR_CASE)/tile.json --top $(IR_CASE)/top.json \
	  --switched-off $(IR_CASE)/whole_switched_off.txt > $(IR_CASE)/whole_budget.txt
	head -n 2 $(IR_CASE)/whole_switched_off.txt > $(IR_CASE)/cut_switched_off.txt
	status=0; $(PYTHON) scripts/ir_budget.py --tile $(IR_CASE)/tile.json --top $(IR_CASE)/top.json \
	  --switched-off $(IR_CASE)/cut_switched_off.txt > $(IR_CASE)/cut_budget.txt || status=$$?; test $$status -eq 2
	grep -qx 'IR BUDGET CANNOT JUDGE' $(IR_CASE)/cut_budget.txt
	@echo "ir_cases: the whole inputs passed, the cut voltage file, zero load and cut switched-off report failed as they must"

# HAND-OFF
# make handoff writes and checks the views of the delivered design (eco/spare.mk), eco1-handoff
# those of release 1.2, and handoff-views those of whatever build folders it is given, release 1.1's by default.
# Every view of both levels comes from the final databases into each level's hand-off folder. Each level's
# abstract is read back against its DEF, and every timing view must read in the timer with an arc at every
# port but those held by case analysis in the views' constraints (scan_en, and scan_mode at the top). Each
# level's three views must be faster at each faster corner on every output and clock tree path, since a view
# written with several corners loaded gets the slow delays at the fast corner and hides hold misses above
# it. The capture-mask list names the capture registers of every timing exception of every mode for ATPG.
HANDOFF_BUILD := $(CHECK_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
ABSTRACT_CHECK = $(OPENROAD) -python -no_splash -exit scripts/check_abstract.py
VIEW_CHECK = $(TOP_STA) -no_init -no_splash -exit scripts/check_timing_view.tcl
CORNER_CHECK = $(PYTHON) scripts/check_view_corners.py
TILE_UNTIMED := scan_en
TOP_UNTIMED := scan_en scan_mode
TOP_SUPPLIES := VDD,VDD_SW,VSS
TOP_SUPPLY_LAYERS := M8,M9
TOP_ABSTRACT_CHECK = $(ABSTRACT_CHECK) --def $(TOP_BUILD)/$(TOP_DESIGN).def --lef $(ASAP7_TECH_LEF) $(TOP_LAYOUT_LEFS) \
  --top-layer $(TOP_MAX_LAYER) --supply $(TOP_SUPPLIES) --supply-layers $(TOP_SUPPLY_LAYERS)
CAPTURE_MASK = $(PYTHON) scripts/capture_mask.py --top-netlist $(TOP_BUILD)/$(TOP_DESIGN).v \
  --tile-netlist $(TOP_TILE_NETLIST) --libs $(call asap7_libs,SS,$(TOP_LAYOUT_VT)) --tile-sdc $(TOP_TILE_CROSSINGS) \
  --sources $(TOP_SDC_DIRS) $(TILE_SDC_DIR) --sta $(TOP_STA)
CAPTURE_MASK_LIST := $(TOP_HANDOFF)/capture_mask.txt

.PHONY: handoff handoff-views handoff-cases view-corners

handoff: spare-handoff

handoff-views: tile-handoff top-handoff | $(CHECK_BUILD)
	mkdir -p $(HANDOFF_BUILD)
	$(ABSTRACT_CHECK) --def $(TILE_BUILD)/$(TILE_TOP).def --lef $(ASAP7_TECH_LEF) $(TILE_LAYOUT_LEFS) \
	  --abstract $(TILE_HANDOFF)/$(TILE_TOP).lef --top-layer $(TILE_MAX_LAYER) --supply VDD,VSS --supply-layers M6 \
	  | tee $(HANDOFF_BUILD)/abstract_cru_tile.txt
	$(TOP_ABSTRACT_CHECK) --abstract $(TOP_HANDOFF)/$(TOP_DESIGN).lef | tee $(HANDOFF_BUILD)/abstract_cru_top.txt
	($(foreach corner,$(HANDOFF_CORNERS),\
	  VIEW_LIBERTY=$(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib VIEW_CELL=$(TILE_TOP) VIEW_UNTIMED="$(TILE_UNTIMED)" \
	    VIEW_LEF=$(TILE_HANDOFF)/$(TILE_TOP).lef $(VIEW_CHECK) &&\
	  VIEW_LIBERTY=$(TOP_HANDOFF)/$(TOP_DESIGN)_$(corner).lib VIEW_CELL=$(TOP_DESIGN) VIEW_UNTIMED="$(TOP_UNTIMED)" \
	    VIEW_LEF=$(TOP_HANDOFF)/$(TOP_DESIGN).lef $(VIEW_CHECK) &&) true) | tee $(HANDOFF_BUILD)/timing_views.txt
	($(CORNER_CHECK) --cell $(TILE_TOP) --views $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib) &&\
	  $(CORNER_CHECK) --cell $(TOP_DESIGN) --views $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/$(TOP_DESIGN)_$(corner).lib)) \
	  | tee $(HANDOFF_BUILD)/view_corners.txt
	$(CAPTURE_MASK) $(foreach mode,$(TOP_MODES),--mode $(mode)=$(TOP_SDC_DIRS)/$(mode).sdc) \
	  --work $(HANDOFF_BUILD)/capture_mask --output $(CAPTURE_MASK_LIST) | tee $(HANDOFF_BUILD)/capture_mask.txt
	@echo "handoff: views of $(TILE_TOP) in $(TILE_HANDOFF), of $(TOP_DESIGN) in $(TOP_HANDOFF)"

# Each check must fail on a good view with one deliberate edit: the abstract without one pin or with an
# obstruction inside the notch, a timing view whose output lost its arcs, a fast view that carries the slow
# corner's delays, and a mode whose two exceptions match no register and no path
# (tests/cases/capture_mask_unmatched.sdc). Exit code 1 is a failed check.
HANDOFF_CASE := $(HANDOFF_BUILD)/cases

handoff-cases: handoff-views view-corners
	rm -rf $(HANDOFF_CASE) && mkdir -p $(HANDOFF_CASE)
	sed '/^  PIN ack_nak\[0\]$$/,/^  END ack_nak\[0\]$$/d' $(TOP_HANDOFF)/$(TOP_DESIGN).lef > $(HANDOFF_CASE)/pin_dropped.lef
	status=0; $(TOP_ABSTRACT_CHECK) --abstract $(HANDOFF_CASE)/pin_dropped.lef > $(HANDOFF_CASE)/pin_dropped.txt \
	  || status=$$?; test $$status -eq 1
	grep -qx 'FAIL signal_pins: ack_nak\[0\] missing' $(HANDOFF_CASE)/pin_dropped.txt
	sed '0,/^    LAYER M3 ;$$/s//&\n     RECT  200 300 210 310 ;/' $(TOP_HANDOFF)/$(TOP_DESIGN).lef > $(HANDOFF_CASE)/notch_blocked.lef
	status=0; $(TOP_ABSTRACT_CHECK) --abstract $(HANDOFF_CASE)/notch_blocked.lef > $(HANDOFF_CASE)/notch_blocked.txt \
	  || status=$$?; test $$status -eq 1
	grep -q '^FAIL obstructions: M3 is blocked inside the notch' $(HANDOFF_CASE)/notch_blocked.txt
	sed '/^    pin("dec_valid\[3\]") {$$/,/^    }$$/s/^      timing() {$$/      timing_cut() {/' \
	  $(TOP_HANDOFF)/$(TOP_DESIGN)_SS.lib > $(HANDOFF_CASE)/arc_cut.lib
	! cmp -s $(TOP_HANDOFF)/$(TOP_DESIGN)_SS.lib $(HANDOFF_CASE)/arc_cut.lib
	status=0; VIEW_LIBERTY=$(HANDOFF_CASE)/arc_cut.lib VIEW_CELL=$(TOP_DESIGN) VIEW_UNTIMED="$(TOP_UNTIMED)" \
	  $(VIEW_CHECK) > $(HANDOFF_CASE)/arc_cut.txt || status=$$?; test $$status -eq 1
	grep -qx 'FAIL arc_cut.lib: dec_valid\[3\] (output) has no arc' $(HANDOFF_CASE)/arc_cut.txt
	status=0; $(CAPTURE_MASK) --mode func=tests/cases/capture_mask_unmatched.sdc --work $(HANDOFF_CASE)/capture_mask \
	  --output $(HANDOFF_CASE)/capture_mask.txt > $(HANDOFF_CASE)/capture_mask_unmatched.txt || status=$$?; \
	  test $$status -eq 1
	grep -q '^FAIL tests/cases/capture_mask_unmatched.sdc:5 set_max_delay -from matches nothing' \
	  $(HANDOFF_CASE)/capture_mask_unmatched.txt
	grep -q '^FAIL tests/cases/capture_mask_unmatched.sdc:6 set_false_path matches no path' \
	  $(HANDOFF_CASE)/capture_mask_unmatched.txt
	test ! -e $(HANDOFF_CASE)/capture_mask.txt
	@echo "handoff_cases: the dropped pin, the blocked notch, the cut arcs, the slow delays in the fast view and the unmatched exceptions failed as they must"

# VIEW CORNERS
# The tile is routed in CI too, so the corner order of its views runs there, with the tile's SS view given
# as its FF view, which must fail.
VIEW_CORNERS := $(CHECK_BUILD)/view_corners

view-corners: tile-handoff | $(CHECK_BUILD)
	rm -rf $(VIEW_CORNERS) && mkdir -p $(VIEW_CORNERS)
	$(CORNER_CHECK) --cell $(TILE_TOP) --views $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/$(TILE_TOP)_$(corner).lib)
	cp $(TILE_HANDOFF)/$(TILE_TOP)_SS.lib $(VIEW_CORNERS)/slow_as_fast.lib
	status=0; $(CORNER_CHECK) --cell $(TILE_TOP) --views $(TILE_HANDOFF)/$(TILE_TOP)_SS.lib $(TILE_HANDOFF)/$(TILE_TOP)_TT.lib \
	  $(VIEW_CORNERS)/slow_as_fast.lib > $(VIEW_CORNERS)/slow_as_fast.txt || status=$$?; test $$status -eq 1
	grep -q '^FAIL cru_tile corners: cong_out\[0\] clock to output, fastest: FF [0-9.]* ps is not below TT' \
	  $(VIEW_CORNERS)/slow_as_fast.txt
	@echo "view_corners: the tile's views are in corner order, and its SS view as the FF view failed as it must"

# MODELS
model:
	$(MAKE) -C model

# SIGN-OFF
# Each level is rebuilt from the RTL and judged whole. The tile's run must pass before the top's. The power
# sources that the top's configuration includes are written by the top's floorplan, and the committed copy
# must equal them. The own scripts that read the top's run (IR with VDD_SW off, the IR budget and maps)
# follow it, and run whatever its verdict.
signoff-tile: tile-handoff tile-equiv-final floorplan | $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/cru_tile

top-sources: top-floorplan
	cmp $(TOP_BUILD)/power_sources.toml signoff/cru_top.sources.toml \
	  || { echo "top-sources: signoff/cru_top.sources.toml differs from the floorplan's bumps"; exit 1; }

signoff-top: signoff-tile top-gds top-sources floorplan-top | $(CHECK_BUILD)
	$(SIGNOFF) run signoff/cru_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/cru_top

# The delivered tile is release 1.1's with ECO 1 (eco/eco1.mk) and the spare cells (eco/spare.mk), and the
# delivered top is laid out from the RTL in rtl/top and then takes its spare cells. make signoff builds both and
# signs off the spare levels.
signoff: spare-signoff

# IR BUDGET AND MAPS
# The drops of both levels add, so the tile's and the top's drop of each rail, and VDD's with VDD_SW off, are
# summed and held at 1.25 times full load to the specification's 3%. The maps are drawn from the sign-off runs
# and the switched-off solve into build/signoff/maps, and ir-pictures copies them to doc/.
# Every solve runs at full load, and each map shows its drops times IR_LOAD, because a static solve is linear
# in the sink currents. Each map names its run (IR_RUN_TOP, IR_RUN_TILE).
IR_MAPS := build/signoff/maps
IR_RUNS := build/signoff
IR_LOAD := 1.25
IR_RUN_TOP ?= top sign-off run
IR_RUN_TILE ?= tile sign-off run
IR_MAP = $(PYTHON) scripts/ir_map.py --load-factor $(IR_LOAD) --supply $(TOP_SUPPLY_VOLTS)
IR_TOP_MAP = $(IR_MAP) --def $(TOP_BUILD)/$(TOP_DESIGN).def --lef $(TOP_TILE_LEF) --bumps $(TOP_BUILD)/bumps/bumps.csv
IR_TILE_MAP = $(IR_MAP) --def $(TILE_BUILD)/$(TILE_TOP).def --run "$(IR_RUN_TILE)"
IR_PICTURES := ir_top_vdd.png ir_top_vdd_sw.png ir_top_vss.png ir_top_vdd_sw_off.png ir_tile_vdd.png ir_tile_vss.png

ir-budget: | $(CHECK_BUILD)
	$(PYTHON) scripts/ir_budget.py --tile $(IR_RUNS)/cru_tile/report.json --top $(IR_RUNS)/cru_top/report.json \
	  --switched-off $(TOP_BUILD)/reports/ir_switched_off.txt | tee $(CHECK_BUILD)/ir_budget.txt

ir-maps:
	mkdir -p $(IR_MAPS)
	$(IR_TOP_MAP) $(IR_RUNS)/cru_top/ir/VDD.voltage.csv --run "$(IR_RUN_TOP)" -o $(IR_MAPS)/ir_top_vdd.png
	$(IR_TOP_MAP) $(IR_RUNS)/cru_top/ir/VDD_SW.voltage.csv --run "$(IR_RUN_TOP)" -o $(IR_MAPS)/ir_top_vdd_sw.png
	$(IR_TOP_MAP) $(IR_RUNS)/cru_top/ir/VSS.voltage.csv --run "$(IR_RUN_TOP)" -o $(IR_MAPS)/ir_top_vss.png
	$(IR_TOP_MAP) $(TOP_BUILD)/reports/ir_switched_off_VDD.csv --net VDD --condition "VDD_SW off" \
	  --run "$(IR_RUN_TOP), own solve with VDD_SW off" -o $(IR_MAPS)/ir_top_vdd_sw_off.png
	$(IR_TILE_MAP) $(IR_RUNS)/cru_tile/ir/VDD.voltage.csv -o $(IR_MAPS)/ir_tile_vdd.png
	$(IR_TILE_MAP) $(IR_RUNS)/cru_tile/ir/VSS.voltage.csv -o $(IR_MAPS)/ir_tile_vss.png

ir-pictures: ir-maps
	cp $(addprefix $(IR_MAPS)/,$(IR_PICTURES)) doc/

# README PICTURE
# The small pictures of the routed top and tile in doc/ are drawn from their DEFs at 0.8 and 0.2 um a pixel.
readme-picture: top-final tile-route
	FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(TOP_LAYOUT_LEFS)" FLOW_PICTURE_DEF=$(TOP_BUILD)/8_final.def \
	  FLOW_PICTURE=doc/cru_top.png FLOW_PICTURE_GRID=0 FLOW_PICTURE_RESOLUTION=0.8 \
	  $(PICTURE) $(FLOW_COMMON_DIR)/picture.tcl
	FLOW_TECH_LEF=$(ASAP7_TECH_LEF) FLOW_CELL_LEFS="$(TILE_LAYOUT_LEFS)" FLOW_PICTURE_DEF=$(TILE_BUILD)/8_route.def \
	  FLOW_PICTURE=doc/cru_tile.png FLOW_PICTURE_GRID=0 FLOW_PICTURE_RESOLUTION=0.2 \
	  $(PICTURE) $(FLOW_COMMON_DIR)/picture.tcl

clean: tile-clean top-clean
	rm -rf $(CHECK_BUILD)
