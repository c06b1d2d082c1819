TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# LAYOUT
# $(call pnr,RECORD,SCRIPT): the run ends with 0 only if the checks that the
# save hook names pass, and RECORD keeps what was checked. --no-guess stops a
# stage at a constraint that matches nothing or an object that is dropped.
PNR_EXE ?= laypnr
PNR_HOOKS := $(wildcard $(TOOLS_DIR)/hooks/*.tcl)
pnr = $(PNR_EXE) -no_init -no_splash -exit --no-guess --run-record $(1) $(2)

# Stages from the clock tree on load the slow and fast corners in one
# session. Each cell links to the slow library, and the fast library's XOR
# and XNOR carry one more arc, an unconditional one, which is passed by
# (STA-1122); their conditional arcs, the same in both libraries, are timed
# at both corners. The run's closing checks name no corner and take the slow
# one (STA-1556), so the stage reports hold at each corner itself. The kit's
# technology LEF has no antenna rules, which check_antennas reports as an
# error (ANT-9700) while it finds nothing. The router holds no density rule,
# and names the LEF's rules on M5 and Pad (DRT-9890); density is judged on the
# GDS by the kit's deck.
pnr_late = $(PNR_EXE) -no_init -no_splash -exit --no-guess --allow STA-1122 --allow STA-1556 --allow ANT-9700 \
  --allow DRT-9890 --run-record $(1) $(2)

# The timing model leaves out exceptions with -to (LPN-0006). The tile's only
# ones are the crossings between its own registers, which no port arc meets.
# The top's are its own crossings too, and the bounds on the resets into the
# other clock's synchronizer and on pwr_sw_req. Its view then checks each
# reset against both clocks, setup and hold, which is tighter than the bound.
pnr_model = $(PNR_EXE) -no_init -no_splash -exit --no-guess --allow LPN-0006 --run-record $(1) $(2)

# A top stage allows two timing-model notes about its tiles: tied tile_id pins
# (STA-3792) and two tile inputs driven from one register (STA-3793). Both
# only leave the tile view's arcs pessimistic.
pnr_top = $(PNR_EXE) -no_init -no_splash -exit --no-guess --allow STA-3792 --allow STA-3793 --run-record $(1) $(2)

# PICTURES
PICTURE_EXE ?= openroad
PICTURE = env QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -no_splash -exit

# EQUIVALENCE
EQUIV = $(PYTHON) $(TOOLS_DIR)/equivalence.py

# LOG EXCERPTS
LOG_EXCERPT = $(PYTHON) $(TOOLS_DIR)/log_excerpt.py
