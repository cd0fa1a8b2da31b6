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
