First full pass: routing, GDS and sign-off of the corridor floorplan
====================================================================

The corridor floorplan with the 100 um ring space (commit 82bc3fb) taken
from its clock-tree database through global and detailed routing, antenna
repair, fill cells, the flow's finish, seal ring, metal fill and Activ fill
to a GDS, and the full sign-off run on it in every mode at all three
corners. This pass is dirty on purpose: it shows the classes of violation
that closure has to remove. The second pass (below) is the flow with the
fixes that this pass called for, run from a clean checkout by
``make signoff``.

Run first-pass
--------------

How it was made:

* ``make route NUM_CORES=8`` on the clock-tree database of the corridor
  floorplan (route1): global route, detailed route, antenna repair and
  fill cells with ``flow/config.mk`` and ``flow/pre_route.tcl`` as in
  commit 82bc3fb.
* The flow's finish and GDS merge, then the seal ring, the marker step,
  the kit's metal fill and the Activ fill of ``flow/gds_fill.py``, as the
  ``gds`` target of ``flow/flow.mk`` runs them, in a scratch work folder.
  The flow's own IR analysis in the finish step was switched off for this
  pass (``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty), because it
  stops on the cut supply rail described below; sign-off's grid and IR
  checks judged the supply instead. No ECO was applied.
* ``signoff run signoff/fdbaq_chip.toml -D results=<that folder>`` with
  every check.

Layout picture of this GDS (``runs/first_pass.png``, drawn by
``scripts/layout_picture.py``: Metal2 red, Metal3 blue, Metal4 yellow,
Metal5 green, TopMetal1 orange, TopMetal2 lavender; the SRAMs' own metal
fills their outlines):

.. image:: first_pass.png
   :width: 600

Route (log of route1):

* Global route: 46,879 nets, overflow 0 after 10 extra iterations, 2:25.
  Final use: Metal2 22.4%, Metal3 29.0%, Metal4 8.0%, Metal5 11.2%.
* 2,791 diodes beside the SRAM pins and the gates that the SRAMs drive
  before routing (``flow/pre_route.tcl``); antenna repair after global
  routing found 338 violations, inserted 306 and then 9 diodes, 0 left.
* Detailed route: 23,759 violations after the first iteration (Metal2
  shorts 9,887, Metal2 spacing 4,432), 10,471, 10,031, 223, 19, then 0;
  41 minutes on 8 threads, 61 minutes with the two antenna repair rounds
  after it (each 0 at the end). 4.14 m of wire, 374,284 vias.

Sign-off (first-pass), classes of violation with their count and the
first diagnosis:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Check and item
     - Figure
     - First diagnosis, and what the second pass changed
   * - grid ``connected/VDD``, lvs ``opens``, ir (could not run)
     - 39 pins and shapes cut off VDD; VDD in 2 pieces
     - The row under the keep-out ends at the keep-out's edge, so its top
       rail straddles the keep-out's Metal1 obstruction and the grid
       generator trims it; 14 cells of the east corridor lose VDD. The
       rows now stop one row below the keep-out (``flow/rows.tcl``).
   * - slack ``setup``
     - -10.33 ns slow, -2.33 ns typical; 1,501 of 16,122 endpoints at slow
     - Long nets left as weak single drivers: the worst is the memory
       BIST compare path, where synthesis merged the ten collars' equal
       pattern registers, so one register in the first allocation map
       feeds the comparators of all ten SRAMs across the core through a
       ``nor3_1`` with 502 fF (9.5 ns slew). The flow repaired only up to
       the cells' own 2.5 ns slew limit from placement estimates. The
       flow now repairs against a 1 ns bound (``constraints/flow.sdc``),
       and an ECO stage repairs the routed database from extracted
       parasitics (``flow/eco.tcl``).
   * - slack ``recovery``
     - -0.84 ns (func), -1.80 ns (shift) at slow; 174 and 826 endpoints
     - The core reset was a chain of twelve buffers, each driving seven
       clear pins and the next buffer (9.25 ns from ``rst_n``). The reset
       nets are now buffered as trees by gain before placement repair
       (``flow/resize.tcl``): 3.5 ns to the last clear pin at placement.
   * - slack ``hold``
     - -0.26 ns slow, -0.17 ns fast; 187 to 250 endpoints
     - Scan links between registers of the two channels and inside the
       downlink FIFO, with tree skew after routing. Hold was repaired at
       the tree with 30 ps margin from placement parasitics only; the
       ECO stage repairs it again from the routed parasitics.
   * - slack ``output_setup``
     - -0.97 ns at slow, 17 of 19 downlink outputs
     - The data select's root gate (``nand2b_1``) drives 221 fF to the
       root of its tree at 2.05 ns slew. Its output hold at fast has only
       +0.065 ns, so speeding the select up trades one corner for the
       other: open.
   * - electrical ``slew`` and ``capacitance``
     - 1,107 pins over slew and 297 over capacitance at slow; SRAM outputs
       up to 608 fF against their 64 fF limit; SRAM enables 1.59 ns at
       fast against 0.38 ns
     - The same weak long nets, and the SRAM read data driving long
       wires with no buffer at the pin. Repaired by the 1 ns flow bound
       and by the ECO stage's ``repair_design``.
   * - clocks ``slew`` (typical)
     - 468.65 ps against 150 ps, 5 clock pins in the rate table of
       channel 0
     - One tree leaf of the rate-table clock gate; to be read in the
       second pass.
   * - crossings ``other/rst_n``
     - 1 item
     - The shift-mode entry also named the two link-reset acknowledge
       flops, which the earlier reset entry takes; the entry now names
       ``rst_n`` alone (seen to pass on this database).
   * - routing ``top_layer``
     - 61 nets "above Metal5"
     - The chip's ports are the kit's 70 um bond pads, drawn in
       TopMetal2, so each port net has its pin there. No signal is
       routed above Metal5 (floorplan check ``signal_wires``). A
       sign-off limit that a padded chip cannot meet: pending with a
       ``tool:`` reason.

Passed in this run: lock, design, size, bench, structure, antenna (with
the note that the pads' and bond pads' inputs carry no gate area),
coverage, placement, equiv, parasitics, corners, macros, gatesim (24 of
24: every bench run, memory BIST included, on the synthesized and the
routed netlist), constrained, exceptions, sdc, power, rtl. Router checker,
opens and shorts passed (``routing`` 5 of 6 items).

Timing report of the flow on this GDS's database (``make timing``, one
mode and one corner a session, extracted parasitics read back as SPEF):
worst setup -8.607 ns at slow, +1.266 ns at fast (func); hold -0.186 ns
slow, -0.191 ns fast. Port registers against their clock's mean arrival
(DR-11), func at slow: ``rx_clk`` 34 registers within 0.068 ns,
``dl_clk`` 34 within 0.103 ns; at fast within 0.035 and 0.039 ns. The
downlink data muxes' select lags the ``dl_fclk`` mux's select by at
least 3.378 ns at slow and 1.466 ns at fast, the 18 muxes within 0.360
and 0.259 ns of each other.

The project's own checks on the first pass's final database:

* Scan shift simulation (``tests/scan/run.sh`` on the routed database,
  192 s): all eight chains trace from their scan inputs to their outputs
  and shift a single one and a single zero through in as many cycles as
  they have flops (1,142, 1,141 x5, 587 and 104; the falling-edge chain
  103), 0 wrong bits; 7,538 scan flops all seen at both values; the 1,244
  clear and preset nets never active while shifting. SCAN PASS.
* Floorplan and scan check (``scripts/check_floorplan.py`` on the routed
  database, which it now reads as the final layout): 0 failed.
  Utilization without fill 58.9%, keep-out empty of cells, rows and
  Metal1 to Metal5 shapes, no signal wire above Metal5, bank channel at
  50.4% of its rows (at most 70%), the 18 output muxes within 110 um of
  their pads, all eight chains. Its first run on this database could not
  run (this OpenROAD's Python has no ``dbWire.getGeometry``) and counted
  fill as utilization; both were fixed, and the check fails on a copy of
  the placed database with a Metal3 wire in the keep-out and a TopMetal1
  signal wire (2 failed).
* Current density (``scripts/current_density.py``): could not run, since
  sign-off analysed VSS only (VDD was in two pieces) and there is no VDD
  current file. Listed as a miss of this pass.

Second pass: ``make signoff`` from a clean checkout
---------------------------------------------------

A clean clone of the repository, with an empty HOME, ran ``make signoff
NUM_CORES=8``, restarted with ``NUM_CORES=10`` from global routing on
(run second-pass). Three of its starts stopped on faults of
the flow that were then fixed and committed, and the clone was brought to
each fix with ``git pull`` and ``make signoff`` run again, so that make
went on from the last stage whose inputs had not changed:

* the resize hook's buffer removal before any parasitics estimate
  (EST-0104), at placement;
* gain buffering of every net, which doubled the nets over the upper bank
  row (663 to 1,244) and left 529 global-route overflow, after which the
  flow's own incremental route stops (GRT-0116); the gain trees are now
  kept on the reset nets only, and global routing derates every layer
  less (0.1 on Metal2 and Metal4, 0.2 on Metal3 and Metal5);
* ECO fixes found on copies of the first pass's routed database, pulled
  before the ECO stage: nets with changed pins, and nets on SRAM pins,
  lose their wires (DRT-1010), and an ECO that fails or runs over an
  hour leaves a marker and the routed database as it was.

Flow figures of the second pass (its logs):

* Placement: the timing-driven placer's 1,230 buffers on the reset nets
  replaced by 1,074 gain buffers; utilization 57.8% placed; floorplan and
  chain check 0 failed.
* Clock tree and its repair: 182 hold buffers; the flow's estimate after
  it +0.30 ns setup, 0.00 ns hold (both corners in one session).
* Global route: 0 overflow after 16 extra iterations (5:38); Metal2
  24.8%, Metal3 31.3%, Metal4 8.5%, Metal5 11.3% used.
* Detailed route: 34,397 violations after the first iteration, 16,962,
  16,374, 412, 74, then 0 after 58 minutes on 10 threads; 94 antenna
  violations after it, repaired with 222 diodes and a further route.
* ECO stage (``flow/eco.tcl``) on the routed database: before it, the
  flow's own timing read -4.326 ns setup and -0.291 ns hold, 975 pins over
  the 1 ns slew bound and 106 over capacitance; the worst setup path was
  an ``o21ai_1`` driving 497 fF (7.3 ns slew) into the crossbar's write
  data, and the reset recovery, the first pass's second class, had +2.245
  ns. Repair inserted 375 buffers in 514 nets and resized 23 cells for
  slew, capacitance and fanout, resized 245 cells for setup (-2.606 ns
  left in the flow's view) and inserted 208 hold buffers (+0.030 ns).
  3,367 nets then lost their wires for routing again. The incremental
  global route ended with congestion, and the detailed router's first
  iteration counted 411,749 violations at 70% and was not converging;
  the stage was stopped, and the routed database went on unrepaired with
  the ECO marker (make signoff fails its ``eco`` step on it). First
  diagnosis: the incremental route of 3,367 nets through a routed
  database is not what this router does well; the next ECO should be
  smaller (repair at global route, where the flow skips it now, and hold
  repair with routed margins before detailed routing), or route all nets
  again. Tried before on copies of the first pass's routed database: the
  router first rejected wires whose pins had changed and its own off-grid
  access to the SRAM pins (DRT-1010, fixed), then counted 125,115
  violations at 30% of its first iteration.

Sign-off of the second pass's routed database before the ECO (run
second-pass-route: ``signoff run -D results=<copy of the routed
database> --only slack,clocks,electrical,grid,power,ir,parasitics,placement,routing``),
against the first pass:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - first-pass
     - second-pass-route
     - Change
   * - setup, func at slow (ns, endpoints)
     - -10.333, 1,501
     - -5.417, 609
     - slew bound; worst path now a weak gate on a long net
   * - recovery (func, shift at slow)
     - -0.845, -1.797
     - met
     - reset trees
   * - setup, shift at slow
     - -1.797
     - +0.027
     - reset trees
   * - setup, func at typical
     - -2.326
     - -0.796 (the output window only)
     -
   * - output setup at slow
     - -0.967
     - -5.250
     - worse; to be read next
   * - hold at slow, fast
     - -0.260, -0.166
     - -0.202, -0.248
     - no routed hold repair yet
   * - slew, capacitance pins at slow
     - 1,107, 297
     - 353, 98
     - slew bound
   * - clock pins over 150 ps at typical
     - 5 (468.65 ps)
     - 5 (411.96 ps)
     -
   * - grid: VDD in one piece
     - no (39 pins cut off)
     - yes
     - rows stop below the keep-out
   * - power (mW)
     - 158.8
     - 160.5
     -
   * - utilization, wire, vias
     - 58.9%, 4.14 m, 374,284
     - 61.1%, 5.02 m, 409,582
     - reset trees and slew repair
   * - router violations
     - 0
     - 0
     -

In that run the grid's ``pins`` item failed and IR could not count the
current of 233 cells, because the copy was taken before the flow's finish
step, which connects the supply pins of fill cells and late antenna
diodes; they are not counted as misses of the flow. The clone's ``make signoff`` went on past the stopped ECO (its ``eco``
step FAILED on the marker) through the flow's finish, whose own IR
analysis now passes the connectivity check that stopped the first pass
(its static estimate, with the flow's own power and feed points, not
sign-off's: worst drop 27.0 mV on VDD, 2.25% of 1.2 V, and 20.5 mV on
VSS, against sign-off's 1.6% limit at the workload's power, so IR is
likely a miss of the grid),
to a sealed and filled GDS (Activ fill: 64,390 squares in 1.868 mm2), and
had started the full sign-off with ``--record``, which was cut off before
it wrote its report; its DRC, LVS and logic checks were not read.

On that GDS, sign-off's ``ir`` check alone (``signoff run --only ir``)
read 0.555% (6.66 mV) on VDD and 0.486% (5.83 mV) on VSS, fed at the
supply pads, against its 1.6% limit: the flow's own estimate above was
four times too high, and the grid meets the drop limit. The current
density check on that run's current files (``scripts/current_density.py``)
failed: the via stacks from the Metal1 rails to the TopMetal1 straps
carried up to 2.97 times the bound (30 uA a Via1 cut against 10.1 uA, 18
stacks over it on VDD, 20 on VSS at 1.92), all in the bank channel under
the 16x buffers of the clock tree and of the tree that the builder made
for the downlink data select, and Metal1 reached 1.21 (VDD) and 1.71 (VSS)
times the bound at the supply pins of 16x clock buffers. Straps, rings,
pad straps, macro pins and TopVia1 and TopVia2 stayed within it (worst
0.38). The third pass (run record "Third pass: macro-row crossings, the
data select tree and the supply stacks") follows from these figures and
from the routed lengths.

Layout picture of the second pass's GDS (``runs/second_pass.png``, same
script and colours):

.. image:: second_pass.png
   :width: 600

Peak power from the first pass's workload (``scripts/peak_power.py`` on
that run's report): 158.77 mW in all, 91.96 mW without the pads (114.95
mW at 1.25 times), 76.6 mA a rail at 1.2 V (95.8 mA at 1.25 times),
against the plan's 83 mA and 104 mA. PASS.
