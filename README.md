# Credit, retry and congestion unit

The unit keeps link credits and link-level retry state for the 64 ports of an HPC switch, turns them into a 3-bit congestion value per port, shares the 64 values across the die, and picks the cheapest output for every head flit. It is built in ASAP7 at 1.0 GHz as one hardened tile (`cru_tile`, eight ports) placed eight times inside a top (`cru_top`) that holds the congestion collect register, the decision register, the power sequencer of the switched supply, the isolation clamps and the master of the register ring. Tiles 4 to 7 run on VDD_SW, which the board turns off for the 32-port product.

<img src="doc/cru_top.png" alt="Routed top: eight tiles in the L-shaped die" width="195">

@@VERDICT@@

## Targets and results

Timing is at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% derates and extracted parasitics. Tile figures come from the tile's whole sign-off run and top figures from the top's, both from `make signoff` on a clean checkout (@@RUN@@).

| Target (the specification's) | Limit | Tile | Top | Source |
|---|---|---|---|---|
@@TABLE@@

## Closed and open

Closed:

- Specification, interface and review record (`doc/`), with the retry protocol model-checked in Murphi before the tracker's RTL, and a second review of the top's decision register, clock balance, port buffers and reset bounds (review rows 16 to 21).
- Full RTL with `CANDIDATES` = 6, chosen from the first synthesis (`runs/tile-sizing.rst`), and both self-checking benches: every run passes, every drawn mutant of both levels is caught, and line and branch coverage is 100% at both levels, which CI checks against the 90% bar.
- RTL freeze at commit 5f64efd (the top's decision register). Later RTL changes need a reason from a report, a review or a failing test.
- The tile, from RTL to GDS and hand-off views (LEF, Liberty at SS, TT and FF, each written in a session of its own, netlist, SPEF), with SIGNOFF PASS in all three modes.
@@CLOSED_TOP@@
- Own checks: the floorplan and scan target check (`scripts/check_floorplan.py`, which also holds every output of tiles 4 to 7 to reach its clamp with no repeater between), the four-state reset check (`make xprop`), the scan shift simulation of every chain (`make scan-sim`), flat timing across the hierarchy (`make top-flat-timing`), IR drop of VDD with VDD_SW off (`make top-ir-switched-off`), the IR budget of both levels at 1.25 times full load (`make ir-budget`) and the IR maps (`make ir-maps`, copies in `doc/ir_*.png`).

Open (listed in `signoff/pending`):

@@OPEN@@

Weaknesses found and left alone:

- A core reset landing within a few cycles after a ring access executes on the core side can rerun the access after the reset, so read data could change while the ring side samples it. Not fixed, not tested.
- A stale ring response held in tiles 0 to 3 across a forced bypass could collide with the next command's packet, since the ring has no backpressure. Not tested.
- The joint reset's minimum width (12 ns) and the spacing of single-domain resets (4 core cycles) are stated for the chip's reset controller but not exercised by a bench run (review row 19).
- The top bench takes about 70 s inside sign-off against the 40 s that sign-off's help asks for, because the simulator compiles the eight tile instances separately.
- Both latencies sit at their limits since the decision register (request 4 of 4, congestion 6 of 6).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`lib/` wrappers and package, `tile/`, `top/`) |
| `tb/` | reference model (`model/`) and the self-checking testbenches of both levels |
| `tests/` | own checks: four-state reset (`xprop/`), scan shift (`scan/`), floorplan check cases (`cases/`) |
| `model/` | Murphi models of the retry protocol (`make model`, outside CI; needs Debian's `rumur`) |
| `constraints/` | SDC by level and mode (`func`, `func_swoff`, `shift`) |
| `upf/` | power intent of both levels |
| `flow/` | layout scripts by stage (`common/`, `tile/`, `top/`), the top's clock balance and ECO included |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions and the tool of each step |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits, the top's power sources (written by the floorplan's bump script) and the pending list |
| `scripts/` | the floorplan and scan target check, the IR budget and the IR maps |
| `doc/` | specification, interface, design review, integration notes, layout pictures and IR maps |
| `runs/` | the runs table and the record of each run that decided something |

## Commands

`make test` is the test command that CI runs: sign-off's lock, design, bench, mutant and coverage checks at both levels, the four-state reset check, the tile flow through placement with its equivalence proof, the early constraint checks of both levels on the routed tile's views, and the floorplan check with its failing case. `make signoff` rebuilds both levels from a clean checkout to GDS, runs the whole sign-off of the tile and then of the top, and then the project's own scripts. `make model` runs the retry models.

The project needs the installed `signoff` command, which is its sign-off, and the tools listed in `tools/README.rst` (synthesis, layout, simulation and equivalence), with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform under `$FLOW_HOME`. Build outputs go to `build/`, which may be a link to a cache folder.
