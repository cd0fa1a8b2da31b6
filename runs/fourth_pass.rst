Fourth pass: antenna repair at global route
==========================================

The third pass (run record "Third pass") reached a clean detailed route in
88 minutes and then spent over three hours in the router's antenna rounds,
so it never reached a GDS. This pass takes the third pass's clock-tree
database (same sources and placement, commit 9e22368) through global
routing again with the antenna repair moved ahead of the detailed route,
and on to a GDS and the full sign-off.

Cause
-----

After the detailed route the flow found 458 antenna violations. Each
diode that repair then inserts needs a legal site beside the gate, and
the legalization around 790 diodes moved 210 cells, so the router started
again from 31,100 violations and took 2 hours 20 minutes to get back to
none. A second round found 53 more violations. The violations are long
Metal2 to Metal4 runs, most of them through the macro passages, and the
global route already shows them.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Where
   * - Antenna repair at global route, one round, counting a net from 80%
       of the kit's ratio on; its reroutes keep their routes under
       overflow
     - ``MAX_REPAIR_ANTENNAS_ITER_GRT`` in ``flow/config.mk``, the
       ``repair_antennas`` wrapper in ``flow/pre_route.tcl``
   * - At most one antenna round after the detailed route (five before)
     - ``MAX_REPAIR_ANTENNAS_ITER_DRT``
   * - Sign-off DRC with the kit's main rules, as a release runs it for a
       design of over 10,000 cells
     - ``[decks]`` in ``signoff/fdbaq_chip.toml``
   * - The memory bench's fault and table-write sequences, and a new check
       of the word right behind a core pipeline reset, run inside the
       design's own bench
     - ``tb/fdbaq_tb.sv``, ``tb/sram_fault.sv``, ``design.json``
   * - The select tree's nets take an ``_out`` suffix: a net of the same
       name as its buffer made the written netlist unreadable to Yosys
     - ``flow/select_tree.tcl``
   * - Fill sizes rounded to database units, and the fill squares counted
       from the origin (after this pass's GDS, see DRC below)
     - ``flow/gds_fill.py``

How it was run
--------------

Runs fourth-pass-a and fourth-pass-b: a clean clone at commit abb9935, whose build folder was
a copy of the third pass's up to the clock-tree database, ``make route
NUM_CORES=12`` with ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` given on the
command line, so that the routed database was written before the
antenna round. A copy of that build folder then took the flow's one
round (``repair_antennas`` and ``detailed_route`` with the flow's
arguments, 8 threads) and the fill cells. On both, the select tree's
eleven nets were renamed as the corrected ``flow/select_tree.tcl`` now
names them (a first sign-off run found the clash), and ``make signoff
NUM_CORES=7`` made the GDS and ran the full sign-off and the project's
own checks. The ECO stage was not run on either: the second pass's ECO
did not converge in its hour (run record "First full pass"), and no
change to it has been made since, so the routed database went to the GDS
unrepaired with the ECO marker in place. Run fourth-pass-a is the
database without the antenna round, fourth-pass-b the one with it.

Flow figures
------------

* Global route (13 minutes): the same 18 gcells over capacity as in the
  third pass (Metal2 6, Metal3 5, Metal4 7), at the keep-out's south-east
  corner. Antenna repair then found 482 violations, inserted 294 jumpers
  on 250 nets, which left 241, and 388 diodes; 91 nets stayed within 20%
  of their limit by the global route's estimate.
* Detailed route: 36,360 violations after the first iteration, 18,774,
  17,576, 581, 80, then 24 at the 8th and 10 at the 17th, and 0 after the
  32nd iteration (1 hour 57 minutes on 12 threads). The last markers were
  shorts to VDD and VSS on Metal2 and Metal4 at x 2,178 to 2,194 um, y
  1,772 to 1,777 um, the corner where the global route overflowed.
* Antenna check after it: 149 nets (172 pins), against 458 nets in the
  third pass.
* Antenna round (fourth-pass-b): 295 diodes, 63 cells moved, then 6,971
  violations, 447, 354, 55, 2 from the 7th iteration, and 0 after the
  23rd (44 minutes on 8 threads); 12 nets (13 pins) still over their
  ratio after it.

Sign-off
--------

Run fourth-pass-b, ``signoff run signoff/fdbaq_chip.toml --out
build/signoff/full -j 7 --record`` from ``make signoff`` at commit
e8b9cff (47 minutes): 22 checks passed, among them bench, gatesim (the
twelve runs on the synthesized and the final netlist, the memory BIST
with its fault sequences included), equiv, crossings, coverage, mutants,
grid, ir, power, parasitics, corners, constrained, exceptions, sdc and
lvs (24 of 24 items). The verdict was SIGNOFF FAIL: antenna and the
shift-mode recovery had no pending row yet, and the record row had
nothing left to cover. Those rows have since been added and removed;
the run was not repeated.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - second-pass-route
     - fourth-pass-a
     - fourth-pass-b
   * - setup, func at slow (ns, endpoints)
     - -5.417, 609
     - -4.941, 581
     - -4.896, 576
   * - hold at slow and fast (ns)
     - -0.202, -0.248
     - -0.731, -0.566
     - -0.668, -0.526
   * - output setup at slow (ns)
     - -5.250
     - -0.020 (5 of 19)
     - -0.020 (5 of 19)
   * - recovery, shift at slow (ns)
     - met
     - -0.822
     - -0.924
   * - pins over slew and capacitance at slow
     - 353, 98
     - 360, 92
     - 372, 88
   * - clock pin slew at typical (ps)
     - 411.96
     - 721.89 (15 pins)
     - 716.13 (14 pins)
   * - antenna nets
     - not run
     - 149
     - 12
   * - IR drop VDD, VSS
     - 0.555%, 0.486%
     - 0.42%, 0.36%
     - 0.42% (5.03 mV), 0.36% (4.35 mV)
   * - LVS
     - not run
     - 24 of 24
     - 24 of 24
   * - DRC rules broken (main rules)
     - not run
     - 3
     - 3

Run fourth-pass-a is the same sign-off, from ``make signoff`` in the
other clone, on the database without the antenna round and after the
same rename. It ended with the same verdict and the same failed and open
checks; its own checks were stopped at the timing reports, so that the
cores went to the runs below.

The worst setup path starts at channel 1's allocation-table index and
ends at its entry rate. A placer ``buf_1`` drives 383 fF at 2.4 ns of
slew, and the path runs out through five wire buffers and a crossing
buffer and back. The worst hold path, from ``u_ctrl.blk_line[8]`` to
channel 1's block buffer, has a capture clock 1.74 ns later than its
launch clock: its branch of the core tree passes two nets of 553 fF and
453 fF (``clkbuf_2_3_1_core_clk_regs`` and
``clkbuf_8_193_0_core_clk_regs``) whose routed wires detour round the
macro rows, so the hold repair at the tree, from placement parasitics,
fell short by 0.67 ns. The recovery miss is the reset tree's branch to
channel 1's rate table: two crossing buffers, ``sg13g2_buf_2``, drive
477 fF and 280 fF and take 1.79 and 1.59 ns.

DRC (the kit's main rules): front-end, wells and antenna-free, with three
rules broken, ``M2Fil.h`` in 7 windows and ``M3Fil.h`` in 1 (Metal2 and
Metal3 under 25% in 800 um windows beside the banks), and 233,824
``gatpoly_filler_Offgrid`` markers, four at the corners of each GatPoly
fill square. The first pass's AFil.c1, GFil.g, Slt.c and TV2 markers are
gone. The 883
Pad.fR markers where a bond pad meets its I/O cell are noted by sign-off
and not counted.

A first guess took the fill's origin for the cause: the squares were
counted from the corner of the free area, and the script was changed to
count them from the die's origin. Run fourth-pass-grid, that fill step
run again on the same metal-filled GDS and ``signoff run --only drc,lvs
-D results=<a folder with that GDS and the same database>`` (43
minutes), still found 238,084 markers, with LVS passing (24 of 24) and
the same fill coverage misses. Reading the GDS then showed the cause: a
GatPoly square ran from 2,529.651 to 2,533.749 um, since ``int(0.35 /
dbu)`` gave 349 database units. The script now rounds every size to
database units. Its fill step, run once more on the same metal-filled
GDS, drew 61,034 Activ and 59,521 GatPoly squares, and a short KLayout
reading of their vertices (not committed, and no part of sign-off) found
none off the 5 nm grid, where the same reading of fourth-pass-grid's GDS
found all 59,521 GatPoly squares off it. The kit's DRC has not been run
on the new fill.

Project's own checks
--------------------

From the same ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Step
     - Result
     - Figure
   * - eco
     - failed
     - the ECO stage was not run (marker left in place)
   * - overflow
     - failed
     - 18 gcells in the final global route
   * - floorplan-check
     - failed
     - utilization 60.3% of the core on the routed database (limits 48
       to 60%; 55.4% at global placement); every other item passed,
       chains, keep-out, pads, macros and layers among them
   * - scan-sim
     - passed
     - eight chains traced and shifted on the routed netlist, 0 bits
       wrong, no clear or preset active during shift
   * - fourstate
     - passed
     - no unknown output, with SRAMs known and unknown
   * - current-density
     - failed
     - worst 1.754 of the bound (VDD, 13 rail-to-strap via stacks at
       (837, 1,523) um; second pass 2.97), VSS 1.264, Metal1 cell pins
       1.146 and 1.103; straps, rings, pads and TopVia1/2 within it
   * - peak-power
     - passed
     - 143.52 mW with pads, 76.71 mW without; 63.9 mA a rail, 79.9 mA at
       1.25 times
   * - timing
     - passed
     - the flow's own timing at slow: -4.025 ns setup, -0.557 ns hold in
       func; port-register clock spread within 0.183 ns of the mean on
       ``rx_clk`` and 0.128 ns on ``dl_clk`` (0.092 and 0.048 ns at
       fast); the data muxes' select lags ``dl_fclk``'s by 2.759 to
       3.272 ns rising at slow (spread 0.513 ns) and from 1.162 ns at
       fast (spread 0.255 ns)

Layout picture of the GDS of fourth-pass-b (``runs/fourth_pass.png``,
drawn by ``scripts/layout_picture.py``):

.. image:: fourth_pass.png
   :width: 600

Next
----

The ECO on the routed database is the main open step, since setup, hold,
recovery, slew and capacitance are all repair work on known paths, and
the second pass's ECO did not converge. Hold needs the core tree's long
branch nets treated as the crossings are (a buffer at the passage), and
the crossing buffers need a size that follows their load. The 12
remaining antenna nets are reset nets at RESET_B pins. The global route's
overflow at the keep-out corner and the utilization over 60% on the
routed database are not yet diagnosed.

A ``make signoff NUM_CORES=8`` from a clean clone of commit 6cdc455,
which has every change above but the rounding in ``flow/gds_fill.py``,
was started after that commit. Its global route gave the same figures as this pass's (482
antenna violations, 241 after the jumpers, 388 diodes), and it was in
detailed routing at the time of this commit.
