Third pass: macro-row crossings, the data select tree and the supply stacks
===========================================================================

The second pass's routed database (run record "First full pass", section
"Second pass") showed three causes behind most of its misses. This pass is
the flow with their fixes, run by ``make signoff`` from a clean clone.

Causes found on the second pass
-------------------------------

Routed lengths. The macros block Metal1 to Metal4, and Metal5 runs
horizontally, so a net with pins on both sides of a macro row can only
cross it in the column gap, the east corridor or the ring space. Placement
estimated such nets as straight wires over the macros. The worst setup
path of the second pass was a two-pin net from an ``o21ai_1`` at y
1,497 um to a repair buffer at y 1,807 um across the upper bank row: 310
um apart, routed 2,484 um (Metal2 632, Metal3 812, Metal4 446, Metal5 594
um), 0.49 pF and 8.2 ns of slew. The placement had 571 nets across the
upper bank row and 296 across the lower one. Repair at global route,
tried on a copy of the second pass's clock-tree database, was no way out:
``repair_design`` reroutes every net it buffers with the maze router,
reached 19,000 of 48,579 nets and then showed no progress for over 20
minutes, when it was stopped.

The data select. The tree builder takes the delayed select of the
downlink muxes for a clock net, because ``dl_clk`` reaches the muxes
through it. It put the root of its 15 buffers in the bank channel, at
(1,344, 1,520) um, while the select's driver stands at (816, 1,939) and
its 17 muxes in the north and east rows, so the select crossed the upper
bank row twice. Its root gate drove 659 fF at 6.2 ns of slew, and the
outputs missed setup by 5.25 ns at slow.

Supply current. At 1.25 times the workload's current the via stacks from
the rails to the TopMetal1 straps carried up to 2.97 times their bound,
all in the bank channel, under 16x buffers of the clock tree and of the
select's tree. Sign-off's IR check on the same GDS read 0.555% on VDD, so
the grid's straps were not the problem.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Where
   * - A buffer at the far mouth of the passage for each crossing that
       detours more than 150 um; passages are the gaps between macros and
       the ring space, closed where a mouth lies in the keep-out, each
       filled to half its vertical tracks on Metal2 and Metal4
     - ``flow/crossings.tcl``, sourced at the end of ``flow/resize.tcl``
   * - The tree builder's select tree replaced by four leaf groups on the
       north rows, two on the east rows, a north trunk buffer and an east
       chain down the column gap and along the bank channel
     - ``flow/select_tree.tcl``, from ``flow/post_cts.tcl``
   * - 8x buffers below the clock tree's root (16x throughout before)
     - ``CTS_ARGS`` in ``flow/config.mk``
   * - TopMetal1 straps at 60 um (90 um before)
     - ``flow/pdn.tcl``
   * - Hold margin 0.12 ns at the tree's repair (0.03 ns before)
     - ``HOLD_SLACK_MARGIN``
   * - Global route keeps its routes under overflow, in the flow's
       incremental calls too, with 15 iterations for the first route and
       3 for later ones; no antenna repair at global route
     - ``GLOBAL_ROUTE_ARGS`` and ``MAX_REPAIR_ANTENNAS_ITER_GRT`` in
       ``flow/config.mk``, ``flow/pre_route.tcl``
   * - Pad straps split into straps of at most 30 um, their TopVia2 kept
       1.06 um clear of pdngen's cuts; Activ fill 1.5 um clear of the seal
       ring's front-end layers, and GatPoly fill on every Activ fill square
     - ``flow/pad_straps.tcl``, ``flow/gds_fill.py``

Flow figures
------------

From the logs of the clean clone's ``make gds NUM_CORES=12`` (run
third-pass, commit 9e22368):

* Placement: 1,235 placer buffers on the reset nets replaced by 1,074 gain
  buffers, 5,005 gain buffers elsewhere removed; 988 crossing buffers at
  the passages of the four macro rows; 55.4% utilization at global
  placement. Synthesis to detailed placement took 16 minutes.
* Clock tree: the select tree's 15 tree builder cells replaced by 11
  buffers for the 17 muxes in 6 groups; 507 hold buffers at the tree's
  repair; the flow's estimate after it -1.19 ns setup (channel 1's
  allocation table read into its entry rate, over long wires through a
  crossing buffer) and +0.10 ns hold, both corners in one session.
* Global route (11 minutes, 15 overflow iterations): 18 gcells over
  capacity (Metal2 6, Metal3 5, Metal4 7), all at the keep-out's south-east
  corner between x 2,152 and 2,275 um and y 1,771 and 1,793 um, where the
  east corridor's nets turn into the ring space and the gcells that the
  keep-out and the core ring cut leave 0 to 14 tracks. Usage Metal2 25.3%,
  Metal3 33.3%, Metal4 9.8%, Metal5 15.2%; 6.61 m of wire.
* Detailed route: 35,610 violations after the first iteration, 18,475,
  16,654, 666, 95, then 0 after the 34th iteration (88 minutes on 12
  threads), so the global route's overflow left no marker. The antenna
  check then found 458 violations; their 790 diodes and the legalization
  around them took the router back to 31,100 violations, and it needed
  33 iterations and 2 hours 17 minutes to reach 0 again. A second round
  found 53 violations and inserted 103 diodes.

Where the pass stands
---------------------

This record was written while the detailed router was in its second
antenna round: 5,555 violations after its first iteration, then 1,082,
942, 665, 503, 411, 339 and 330, at about five minutes an iteration. The
run was stopped in that round's 17th iteration, at 45 violations, and
wrote no routed database; the fourth pass (run record "Fourth pass")
took its clock-tree database on. The
stages after it (the ECO, the GDS with seal ring and fill, sign-off and
the project's own checks) have not run on this pass, so this pass has no
sign-off timing, DRC, LVS, IR or current-density figures yet, and
``signoff/pending`` still carries the second pass's. The global route's
overflow check (``scripts/check_overflow.py``) fails on its 18 gcells.

Layout-independent sign-off on the same sources with the memory bench
(run logic, commit 1c6c3b6, ``signoff run --only
lock,design,bench,coverage,mutants --record``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Second pass
     - Run logic
   * - bench
     - 12 runs pass
     - 12 runs and the memory bench's 2 pass
   * - coverage
     - 99.25% lines, 96.09% branches
     - 99.4% lines, 96.3% branches (own bench alone 99.3%, 96.1%)
   * - mutants, all
     - 23 of 30 (pending)
     - 26 of 30, pass (own bench alone 23 of 30)
   * - mutants, control
     - 16 of 20
     - 16 of 20

It wrote ``runs/signoff.csv`` with the one figure that these checks give
(``bench_rx_msps`` 100).

Next
----

The antenna rounds now cost more than the first route: 88 minutes to a
clean route, then over three hours for two rounds of diodes, because
each round's legalization moves cells (210 in the first round) and the
router starts again from tens of thousands of markers. The next pass
should place the diodes before detailed routing, where the global
route's guides show the long Metal2 and Metal4 runs through the macro
passages, and leave the post-route loop one round at most. The overflow
at the keep-out's corner needs the gcells there freed, for example by
ending the east ring passage's crossing buffers below the corner.
