Runs
====

One row for each run that decided something. Timing is the flow's own
report at the slow corner with ideal clocks before the clock tree, so hold
is before any repair, up to corridor-2; from first-pass on the figures are
sign-off's, on extracted parasitics at each corner. Area is the placed
standard-cell utilization of the core, macros included.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 12 8 8 16

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Util.
     - Record
   * - synth-size
     - synthesis
     -
     -
     -
     -
     -
     -
     - Synthesis size and the rate-table size
   * - place-1
     - global route (trial)
     - 0.23 (clk)
     -
     -
     - 575
     - not run
     - 54.7%
     - Trial placement
   * - place-2
     - detailed placement, global route
     - 0.23 (clk), -1.30 (dl_fclk)
     - -22.25
     - -0.66
     - 1,809
     - not run
     - 54.7%
     - Trial placement
   * - place-3
     - detailed placement (128 entries)
     - -2.71 (clk), -1.46 (dl_fclk)
     - -44.58
     -
     - not run
     - not run
     -
     - Trial placement
   * - corridor-1
     - clock tree
     - +0.063 (func, slow)
     - 0
     - -2.105 (slow), -1.058 (fast)
     - 20,803
     - not run
     - 55.0%
     - Corridor floorplan, scan stitching and clock tree
   * - corridor-2
     - global route (standalone)
     -
     -
     -
     - 0
     - not run
     - 55.0%
     - Corridor floorplan, scan stitching and clock tree

   * - first-pass
     - sealed and filled GDS, full sign-off (sign-off timing)
     - -10.333 (func, slow)
     - -3,388 (1,501 endpoints)
     - -0.260 (slow), -0.166 (fast)
     - 0
     - 0 router; kit deck: see record
     - 55.0% placed
     - First full pass
   * - second-pass-route
     - routed database of make signoff from a clean checkout (sign-off timing, before the ECO)
     - -5.417 (func, slow)
     - -656 (609 endpoints)
     - -0.202 (slow), -0.248 (fast)
     - 0
     - 0 router
     - 57.8% placed
     - First full pass
   * - third-pass
     - detailed routing, second antenna round, stopped there (make gds from a clean clone of 9e22368)
     - -1.19 (flow estimate after the tree)
     -
     - +0.10 (flow estimate after the tree)
     - 18
     - 0 router before the antenna rounds
     - 55.4% at global placement
     - Third pass: macro-row crossings, the data select tree and the supply stacks
   * - logic
     - sign-off lock, design, bench, coverage and mutants on the sources (1c6c3b6)
     -
     -
     -
     -
     -
     -
     - Third pass: macro-row crossings, the data select tree and the supply stacks
   * - bench-merge
     - sign-off lock, design, bench, coverage and mutants on the sources, memory bench in the design's bench (cd455a1)
     -
     -
     -
     -
     -
     -
     - Fourth pass: antenna repair at global route
   * - fourth-pass-a
     - sealed and filled GDS, full sign-off, routed without the antenna round and with no ECO (abb9935 to e8b9cff)
     - -4.941 (func, slow)
     - -438.1 (581 endpoints)
     - -0.731 (slow), -0.566 (fast)
     - 18
     - 0 router; kit deck 3 rules
     - 60.3% routed
     - Fourth pass: antenna repair at global route
   * - fourth-pass-b
     - sealed and filled GDS, full sign-off, routed with one antenna round and no ECO (abb9935 to e8b9cff)
     - -4.896 (func, slow)
     - -426.3 (576 endpoints)
     - -0.668 (slow), -0.526 (fast)
     - 18
     - 0 router; kit deck 3 rules
     - 60.3% routed
     - Fourth pass: antenna repair at global route
   * - fourth-pass-grid
     - DRC and LVS of fourth-pass-b's GDS with the fill counted from the origin (e8b9cff and 6cdc455's fill script)
     -
     -
     -
     -
     - kit deck 3 rules
     -
     - Fourth pass: antenna repair at global route
   * - fifth-pass
     - ``make signoff`` from a clean checkout to a sealed and filled GDS, full sign-off and own checks; ECO failed (0ce5b8a)
     - -4.207 (func, slow)
     - -382.3 (547 endpoints)
     - -0.670 (slow), -0.528 (fast)
     - 18
     - 0 router; kit deck 2 rules
     - 57.5% placed, 60.3% routed
     - Fifth pass: make signoff from a clean checkout
   * - eco-2
     - ECO with its own extraction on fourth-pass-b's routed database; reroute stopped at the 10th iteration (4,007 markers)
     - -1.007 (flow's view)
     -
     - +0.120 (flow's view)
     -
     - 4,007 router
     -
     - Fifth pass: make signoff from a clean checkout
   * - eco-3
     - eco-2 with crossing and clock nets kept from repair; reroute stopped at the 9th iteration (1,687 markers)
     - -1.244 (flow's view)
     -
     - +0.120 (flow's view)
     -
     - 1,687 router
     -
     - Fifth pass: make signoff from a clean checkout
   * - eco-7
     - ``flow/eco.tcl`` as committed on fourth-pass-b's routed database; reroute stopped after 12 iterations (1,588 markers)
     - -1.244 (flow's view)
     -
     - +0.120 (flow's view)
     -
     - 1,588 router
     -
     - Fifth pass: make signoff from a clean checkout
   * - cand-a
     - global route of the data-flow floorplan, 256x32 column above the receive corner (a3f19d2 with the earlier grid)
     - +0.040 (func, slow, after the tree)
     -
     - +0.371 (slow)
     - 0
     - not run
     - 56.8%
     - Floorplan candidates
   * - cand-b
     - global route of the data-flow floorplan, 256x32 column at the south edge
     - -0.699 (func, slow, after the tree; an east output)
     - -7.358
     - +0.295 (slow)
     - 0
     - not run
     - 56.8%
     - Floorplan candidates
   * - sixth-pass
     - ``make signoff`` from a clean checkout (b729b84); the ECO's electrical repair worsened the database
     - -0.847 (recovery, func, slow); setup +0.219
     - -5.21 (8 recovery endpoints)
     - +0.058 (fast)
     - 0
     - 0 router; kit deck 4 fill rules
     - 56.8% placed, 59.6% routed
     - Sixth pass: the floorplan that follows the data flow
   * - seventh-pass
     - ``make signoff`` from a clean checkout (977a45c), ECO on timing only; sign-off again at 780b1e0
     - -0.062 (shift, slow); func -0.0015
     - -0.362 (7 endpoints)
     - +0.058 (fast)
     - 0
     - 0 router; kit deck 4 fill rules
     - 56.8% placed, 59.6% routed
     - Seventh pass: the ECO repairs timing only
   * - cand-c
     - global route with the Metal5 straps over the SRAMs at 20 um (9305717)
     -
     -
     -
     - 0
     - not run
     - 56.8%
     - Seventh pass: the ECO repairs timing only
   * - eighth-pass
     - ``make signoff`` from a clean checkout (567e03b): collar registers kept, corner capacitance, rails off the ring
     - setup +1.002 (shift, slow); 31 slew pins at slow
     - 0
     - +0.073 (fast)
     - 0
     - 0 router; kit deck 4 fill rules
     - 57.1% placed
     - Eighth pass: every timing class met
   * - ninth-pass
     - ``make signoff`` from a clean checkout (7d3e8e7): ECO slew sizing, 6 um Metal5 straps over the SRAMs
     - setup +0.865 (shift, slow); 0 slew pins
     - 0
     - +0.071 (fast)
     - 0
     - 0 router; kit deck clean with the fill step (db3397b), 16 fill windows without it
     - 57.1% placed, 59.9% routed
     - Ninth pass: SIGNOFF PASS
   * - trial-1.1
     - sealed and filled GDS with spares, die revision and decap, full sign-off (working checkout)
     - +0.711 (func, slow)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 57.7% placed, 60.5% routed
     - Release 1.1
   * - trial-1.1b
     - ECO (abandoned): leaf buffers after the tree for every far sink
     - -0.462 before the ECO, +0.099 after (flow)
     -
     -
     - 0
     - not run
     - 57.7%
     - Release 1.1
   * - trial-1.1c
     - trial-1.1's routed database through the ECO with clock leaf buffers, fill kept off the critical nets
     - +0.736 (flow, after the ECO)
     -
     - +0.066 (flow)
     - 0
     - not run
     - 57.7%
     - Release 1.1
   * - trial-1.1d
     - the same with all slow clock pins buffered and SRAM input margin; full sign-off and release run
     - +0.711 (func, slow; +0.736 shift)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 57.7% placed
     - Release 1.1
   * - clean-1.1
     - ``make signoff`` from a clean checkout (3af5484): trial-1.1d's layout rebuilt, recording and release sign-off
     - +0.711 (func, slow; +0.736 shift)
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 57.7% placed, 60.6% routed
     - Release 1.1
   * - bench-overrun
     - sign-off lock, design, bench, coverage, mutants and gatesim with ``stall``'s block buffer overrun line (on trial-1.1d's netlists, which equal clean-1.1's)
     -
     -
     -
     -
     -
     -
     - Release 1.1 (README)
   * - antenna-layers-1.1
     - the kit's antenna deck read per layer (``make antenna-layers``) on clean-1.1's GDS
     -
     -
     -
     -
     - 2 gates over Ant.b at Metal3
     -
     - Release 1.1
   * - trial-1.2a
     - clean-1.1's routed database through the ECO with SRAM gate areas and antenna rounds at 90% of the kit's ratios, GDS, sign-off without record (scratch clone)
     - +0.711 (func, slow)
     - 0
     - +0.050 (fast)
     - 0
     - 0; antenna per layer 0 markers
     - 60.6% routed
     - Release 1.1
   * - eco-bench
     - sign-off lock, design and bench on the copy patched to 0x11, and on a copy with the RTL left at 0x10
     -
     -
     -
     -
     -
     -
     - ECO bench
   * - digest-1.1
     - per-layer digest of clean-1.1's GDS, repeated, after a rewrite and with one Metal5 shape moved
     -
     -
     -
     -
     - 62 layers; the moved shape fails
     -
     - GDS digest
   * - trial-1.2
     - release 1.2's metal change, GDS, views and ECO sign-off on a copy of clean-1.1's base; antenna per layer, digest and masks
     - +0.711 (func, slow)
     - 0
     - +0.050 (fast)
     - 0
     - 0; antenna per layer 0 markers
     - 60.6% routed
     - Release 1.2
   * - revision-pairs
     - die revision pair check on clean-1.1's database at 0x10 and 0x11, and on trial-1.2's at 0x11
     -
     -
     -
     -
     -
     -
     - Release 1.2
   * - clean-1.2
     - ``make signoff`` in a clean clone (9d1c249, completed at fe256e9 after the fill step's corner table was put back): base rebuilt and proved by digest, release 1.2's metal change, recording ECO sign-off and project checks
     - +0.711 (func, slow; +0.736 shift)
     - 0
     - +0.050 (fast)
     - 0
     - 0; antenna per layer 0 markers
     - 60.6% routed
     - Release 1.2
   * - release-1.2-clean
     - ``signoff run --release`` on the ECO configuration in a clean clone of 64c0d5b on clean-1.2's build
     - +0.711
     - 0
     - +0.050
     -
     - 0
     -
     - Release 1.2
   * - clean-1.2b
     - ``make signoff NUM_CORES=8`` once, uninterrupted, from a clean checkout of 64c0d5b with the lock beside it (3 h 18 min, shared machine; logs not in the repository)
     - +0.711 (func, slow; +0.736 shift)
     - 0
     - +0.050 (fast)
     - 0
     - 0; antenna per layer 0 markers
     - 60.6% routed
     - Release 1.2
   * - rehearsal-1.2
     - a spare inverter mapped onto ``rx_ctl`` 139.6 um away, on release 1.2's change, scratch sign-off and per-layer antenna (not released)
     - +0.711
     - 0
     - +0.050
     -
     - 0; antenna per layer 0 markers
     -
     - Spare rehearsal
   * - clean-1.2c
     - ``make signoff NUM_CORES=6`` in a clean clone of a6e9c04 (release 1.2 with its records), 20:55 to 23:29 UTC; the source of release 1.2's power breakdown and clock tree baselines
     - +0.711
     - 0
     - +0.050
     - 0
     - 0; antenna per layer 0 markers
     - 60.6% routed
     - Release 1.2, Release 2.0
   * - trial-2.0a
     - ``make signoff`` at 34f2662 (the clock gates), stopped after the clock tree step: 54 gates drove more than eight leaves over their flip-flops' spread
     - +0.23 (tree step)
     -
     - +0.08
     -
     - not run
     -
     - Release 2.0
   * - trial-2.0b
     - ``make signoff`` at c2482ec (each gate driving one buffer), stopped in detailed routing once CI's floorplan check had failed on the upper bank channel (48.8% against 48.6%)
     - +0.121 (global route)
     -
     -
     - 0
     - not run
     -
     - Release 2.0
   * - trial-2.0c
     - ``make signoff`` at 93b8d4d (channel blockage at 38%), stopped during its GDS step once the ECO stage had failed on a diode for a kept dl_clk net (its placed and routed stages carried on into trial-2.0d)
     - +0.962 (routed, slow)
     -
     - +0.057 (fast)
     - 0
     - 27 antenna nets left by the failed ECO
     -
     - Release 2.0
   * - trial-2.0d
     - trial-2.0c's routed database through 6479b94's ECO stage, GDS, dry run, views, recording sign-off and project checks (``make signoff NUM_CORES=8``)
     - +0.707 (slow)
     - 0
     - +0.045 (fast)
     - 0
     - clean; 2 antenna nets
     -
     - Release 2.0
   * - cts-2.0e
     - the tree step alone, rerun on trial-2.0c's placed database with variants of ``flow/build_trees.tcl``, clock arrivals from placement estimates at slow (scripts not in the repository)
     - 2.172 to 2.624 ns, skew 0.452 (SRAM tree on its own buffer)
     -
     -
     -
     - not run
     -
     - Release 2.0
   * - cts-2.0f
     - as cts-2.0e, with upper groups halved to at most 0.20 pF
     - 2.208 to 2.558 ns, skew 0.350
     -
     -
     -
     - not run
     -
     - Release 2.0
   * - clean-2.0a
     - ``make signoff NUM_CORES=6`` from a clean clone of c722659 (load-bounded upper tree levels, SRAM tree on its own buffer, five antenna rounds)
     - +0.600 (slow)
     - 0
     - +0.051 (fast)
     - 0
     - clean; 0 antenna nets
     - die 2,472 um
     - Release 2.0
   * - clean-2.0b
     - ``make signoff NUM_CORES=6`` from a clean clone of 913b9b7 (outline fixed at 2,468 um), stopped in its global route step: a repair buffer beyond the legalizer's reach above the keep-out (DPL-0036)
     -
     -
     -
     -
     - not run
     - 57.7% placed
     - Release 2.0
   * - clean-2.0c
     - ``make signoff NUM_CORES=6`` from a clean clone of a8d6602, stopped in detailed routing after its tree step's estimate (2.204 to 2.845 ns): gate buffers set apart from their gates, the root overloaded
     - +0.44 (tree step)
     -
     - +0.11 (tree step)
     - 0
     - not run
     -
     - Release 2.0
   * - clean-2.0d
     - ``make signoff NUM_CORES=8`` from a clean clone of b009cfd; its ECO stage stopped on an overlap after legalization (DPL-0033) and the routed database went on unrepaired
     - 2.117 to 2.477 ns (tree step estimate)
     -
     -
     - 0
     - not run
     -
     - Release 2.0
   * - eco-2.0d
     - the ECO stage alone, with FIRM resized cells free in its legalization, on clean-2.0d's routed database; past the placement check when recorded
     - +0.830 (before repair)
     -
     - +0.057 (before repair)
     -
     - not recorded
     -
     - Release 2.0
   * - cts-2.0g
     - as cts-2.0e on clean-2.0a's placement, with a gate driving one buffer for each eight span-bounded leaves; not taken
     - latest 2.928 ns, gate output slew 0.59 ns
     -
     -
     -
     - not run
     -
     - Release 2.0
   * - cts-2.0h
     - as cts-2.0e on clean-2.0c's placement, gate buffers put back beside their gates and the top level unsplit (b009cfd)
     - 2.117 to 2.477 ns, skew 0.360
     -
     -
     -
     - not run
     -
     - Release 2.0
   * - clean-2.0e
     - ``make signoff NUM_CORES=8`` of 5b910ca (descriptor slots, LOOP step, receive word enable), the ECO stage rerun with a 7,200 s limit; sign-off FAIL: 27 passed, clocks (5 pins at 170.37 ps typ), electrical (one SRAM output 67.84 fF) and rebuilt failed
     - +0.324
     -
     - +0.057
     - 0
     - 0
     -
     - Release 2.0
   * - ci8
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of ecceb71: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - ci9
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of 7fd6d6a: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - eco-2.0f
     - the ECO stage of 702c128 on clean-2.0e's routed database: SRAM outputs buffered, cells within 40 um of a change freed in legalization; 166 cells moved over 20 um, congested incremental route, stopped in its first antenna round (DRT-0352)
     -
     -
     -
     - congested
     - not run
     -
     - Release 2.0
   * - eco-2.0g
     - the ECO stage of a478ace on clean-2.0e's routed database: 23 cells freed beside the two SRAM output buffers and two resized registers, 35 moved over 20 um, 260 nets rerouted; congested incremental route cleared by the detailed route, stopped in its first antenna round (DRT-0352)
     -
     -
     -
     - congested
     - 0 before the antenna round
     -
     - Release 2.0
   * - eco-2.0h
     - the ECO stage of c74039e (antenna rounds with -allow_congestion) on clean-2.0e's routed database, then ``make signoff NUM_CORES=8``; sign-off FAIL: 25 passed, grid (two SRAM output buffers off the supply nets), ir (no figure), electrical (A_WEN 0.92 ns at slow), rebuilt open; clock slew and SRAM output load mended
     - +0.193
     -
     - +0.054
     - congested, cleared
     - 0
     - 61.2%
     - Release 2.0
   * - eco-2.0i
     - the ECO stage of ba607f1 on clean-2.0e's routed database, then ``make signoff NUM_CORES=8``; sign-off FAIL: 26 passed, clocks (seven pins at 179.89 ps at typical behind a leaf net stretched 595 um to the leaf buffer of a moved register), grid and electrical only on pending rows that no longer fail, rebuilt open; IR drop 0.191%
     - +0.325
     -
     - +0.057
     - congested, cleared
     - 0
     - 61.2%
     - Release 2.0
   * - eco-2.0j
     - the clock leaf stage of 6def068 on eco-2.0i's ECO database, then ``make signoff NUM_CORES=8``; sign-off OPEN: 29 passed, only rebuilt open (release 1.2's views committed); worst clock pin 131.47 ps, IR drop 0.191%, DRC and LVS clean; release 2.0's layout
     - +0.325
     -
     - +0.057
     - congested, cleared
     - 0
     - 61.2%
     - Release 2.0
   * - ci10
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of 1eb7908: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - ci11
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of 3fcd910: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - release-2.0
     - ``signoff run --release`` in a clean clone of d8310d9 on eco-2.0j's build: SIGNOFF PASS, 31 passed
     - +0.325
     -
     - +0.057
     -
     - 0
     - 61.2%
     - Release 2.0
   * - ci12
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of d8310d9: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - ci13
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of fd28ba1: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
   * - ci14
     - ``.ci/run`` with CI=true and an empty HOME on a clean clone of 4270326: 10 passed, 0 failed
     -
     -
     -
     -
     -
     -
     - Release 2.0
