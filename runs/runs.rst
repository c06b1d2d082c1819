Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainties, after repair at the stage named. Hold is the worst hold slack at the stage's own corners. Overflow is global routing's, DRC the router's violation count. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - sizing
     - 8b4721f
     - tile
     - synthesis, 3 to 6 candidates
     -
     -
     -
     -
     -
     - 3,226.0 at 6
     - ``tile-sizing.rst``
   * - tile place 1
     - 8b4721f
     - tile
     - detailed placement
     - -15.3
     - -142.1
     -
     -
     -
     - 3,672.0
     - ``tile-place.rst``
   * - tile place 2
     - 43776b0
     - tile
     - detailed placement
     - +40.1
     - 0.0
     -
     -
     -
     -
     - ``tile-place.rst``
   * - top place 1
     - ce2e23f
     - top
     - detailed placement
     - -893.5
     - -34,176
     - -9.0
     -
     -
     - 64,002.6 with tiles
     - ``top-place.rst``
   * - tile route
     - 286c132
     - tile
     - GDS and views
     - +12.6
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 3,920.3
     - ``tile-route.rst``
   * - tile sign-off
     - 992cb29
     - tile
     - SIGNOFF PASS
     - +14.8
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 3,920.3
     - ``tile-signoff.txt``
   * - top route
     - dc4c2ff
     - top
     - GDS, flat timing
     - -64.6
     - -1,333.4
     - -29.1 (FF)
     - 379 tracks
     - 0
     - 64,333 with tiles
     - ``top-route.rst``
   * - top route 2
     - a633ca3
     - top
     - GDS, whole sign-off run, flat timing
     - +6.7
     - 0
     - +0.7 (FF)
     - 333 tracks
     - 0
     - 66,079 with tiles
     - ``top-route-2.rst``
   * - clean sign-off
     - 655c096
     - both
     - GDS, whole sign-off of both levels, own scripts
     - +12.3
     - 0
     - +9.8 (FF)
     - 418 tracks
     - 0
     - 2,260 top cells, 63,773 tiles
     - ``top-signoff.rst``
   * - trial 1
     - 7658b8f
     - both
     - GDS, whole sign-off of both levels, flat timing
     - +7.3 (flow)
     - 0
     - +4.9 (FF, flow)
     - 251 tracks
     - 0
     - 3,823.3 tile
     - ``closure.rst``
   * - trial 2
     - b51d34e
     - top
     - GDS, flat timing in func
     - +9.0 (flow)
     - 0
     - +5.0 (FF, flow)
     - 153 tracks
     - 0
     -
     - ``closure.rst``
   * - trial 3
     - b51d34e
     - top
     - GDS
     - -6.9 (flow)
     - -18.4
     - +5.0 (FF, flow)
     - 153 tracks
     - 0
     -
     - ``closure.rst``
   * - closing run 1.0
     - 6ab4346
     - both
     - GDS, recorded whole sign-off of both levels, release runs, own scripts, hand-off views
     - +13.4 tile, +18.1 top
     - 0
     - +10.0 tile, +11.0 top (FF)
     - 0
     - 0
     - 3,823.3 tile
     - ``closure.rst``
   * - trial 4
     - ad86f94
     - top
     - ECO to GDS on the build of closing run 1.0, sign-off timing, flat timing in func
     - +32.9 (flow), +32.7 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0
     -
     - ``closure.rst``
   * - closing run, landing
     - 7068457
     - both
     - GDS, recorded whole sign-off of both levels, the tile's release run, own scripts
     - +13.4 tile, +32.7 top
     - 0
     - +10.0 tile, +6.7 top (FF)
     - 0
     - 0
     - 3,823.3 tile
     - ``closure.rst``
   * - release 1.1
     - e14218e
     - top
     - ECO to GDS on a copy of the closing build, recorded sign-off, release run, own scripts, hand-off views
     - +21.5 top
     - 0
     - +11.0 top (FF)
     - 0
     - 0
     -
     - ``closure.rst``
   * - clean run 1.1
     - e12f38b
     - both
     - GDS from a fresh clone, recorded whole sign-off of both levels, release runs, own scripts, hand-off views
     - +13.4 tile, +21.5 top
     - 0
     - +10.0 tile, +11.0 top (FF)
     - 0
     - 0
     - 3,823.3 tile
     - ``closure.rst``
   * - ECO 1, release 1.2
     - a5f4888
     - both
     - release 1.1 rebuilt from a fresh clone, the tile ECO to GDS, the top's final timing, GDS and views on the ECO tile, recorded whole sign-off of both ECO levels, release runs, own scripts, hand-off views
     - +13.6 tile, +21.5 top
     - 0
     - +10.0 tile, +11.0 top (FF)
     - not reported by the incremental route
     - 0
     - 3,824.1 tile
     - ``eco1.rst``
   * - Spare cells, release 1.3
     - 49d9ece
     - both
     - release 1.1 rebuilt from a fresh clone, ECO 1 and the spare step at both levels, the top's final timing, GDS and views on the spare tile, recorded whole sign-off of both spare levels, own scripts; release runs and hand-off views on the working build of the same scripts
     - +13.5 tile, +21.5 top
     - 0
     - +10.0 tile, +10.9 top (FF)
     - not reported by the incremental route
     - 0
     - 3,866.7 tile
     - ``spare.rst``
   * - first layout of release 1.4
     - 3ac53fd
     - top
     - the top laid out again from the corrected RTL, clean-checkout sign-off stopped after the top's IR: FAIL on IR drop and one port buffer, flat setup -29.8 ps
     - +4.7 top
     - 0
     - +10.3 top (FF)
     - 0
     - 0
     -
     - ``release-1.4.rst``
   * - ring clamps on a copy of the bypass register
     - 9cdc0ae
     - top
     - the top laid out again, clean-checkout sign-off stopped after the top's IR: FAIL on IR drop (1.858%), flat setup -10.9 ps
     - +21.3 top
     - 0
     - +6.9 top (FF)
     - 0
     - 0
     -
     - ``release-1.4.rst``
   * - Release 1.4
     - 36e3247
     - both
     - release 1.1's tile rebuilt from a fresh clone with ECO 1 and the spare step, the top laid out from its RTL with the west margin's M7 pair and the spare step, recorded whole sign-off of both spare levels, own scripts, release runs, hand-off views
     - +13.5 tile, +30.8 top
     - 0
     - +10.0 tile, +9.5 top (FF)
     - 0
     - 0
     - 3,866.7 tile
     - ``release-1.4.rst``
