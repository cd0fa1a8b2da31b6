Fifth pass: make signoff from a clean checkout
==============================================

This pass is the first ``make signoff`` since the fourth pass's flow
changes that ran from a clean clone, with an empty build folder, through
every stage to a sealed and filled GDS, the full sign-off in every mode and
the project's own checks. The ECO stage failed inside it, and the ECO
experiments that followed on a copy of the fourth pass's routed database
are recorded below.

How it was run
--------------

Run fifth-pass: a clean clone of commit 0ce5b8a, its ``build`` a link to an
empty folder, ``make signoff NUM_CORES=10`` (21:45 to about 01:55, 4 hours
10 minutes). Nothing was restarted or copied in. The sign-off ran as
``signoff run signoff/fdbaq_chip.toml --out build/signoff/full -j 10
--record``, and its figures are in ``runs/signoff.csv``. The ECO and
floorplan-check changes that this pass led to came after it, and have not
yet run inside a full ``make signoff``.

Flow figures
------------

The stages up to the routed database reproduced the fourth pass's
figures, since the sources and the flow before the GDS are the same:

* Placement 11 minutes, the clock tree 2 minutes, global route 12
  minutes with the same 18 gcells over capacity at the keep-out's
  south-east corner. Antenna repair at global route found 482 violations
  and inserted 388 diodes.
* Detailed route: 36,360 violations after the first iteration, 18,774,
  17,576, 581, 80, and 0 at the end (1 hour 49 minutes on 10 threads).
  The one antenna round after it inserted 295 diodes and routed again to
  0 (2,091, 170, 38, 0). 17 nets were still over their ratio after it.
* Utilization 57.5% of the core on the placed database and 60.3% on the
  routed one.

The ECO stage stopped in its detailed route:

::

    eco before: setup -3.405 ns, hold -0.608 ns, slew 999 and capacitance 92 violations
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2271.84, 1483.44) end=(2274.24, 1488.48),
      layer Metal3 on net u_core.u_dl_tx.g_data_mux\[11\].u_mux.out
    Error: eco.tcl, 125 DRT-1010

It had inserted 391 buffers in 524 nets, resized 207 cells and inserted
511 hold buffers, and the router's first iteration counted 678,626
violations at 80% before the error. The routed database then went to the
GDS unrepaired, with the marker, as the flow provides.

ECO experiments
---------------

The failing net is a downlink mux output that the ECO had not changed. The
stage extracts parasitics in the same session before it routes, and
extraction puts every net's wire in order. The router cannot read back
some of the reordered pin accesses (off-grid SRAM pins, and this mux),
which is why the second pass's ECO had to strip every net on an SRAM pin.
Seven runs on a copy of the fourth pass's routed database (run
fourth-pass-b, after its antenna round), at 5 threads each (eco-6 and
eco-7 at 10):

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - ECO as run
     - Result
   * - eco-1
     - extraction in the same session, nets on SRAM pins keep their wires
     - the router stopped in its first iteration on DRT-1010, 55 wires,
       each at an SRAM pin
   * - eco-2
     - extraction in a session of its own (``flow/eco_extract.tcl``)
     - no DRT-1010. Repair inserted 420 buffers in 546 nets, resized 59
       and then 229 cells, and inserted 508 hold buffers, leaving -1.007
       ns setup (60 endpoints) and +0.120 ns hold in the flow's view;
       2,146 nets to route again. The router's violations went 24,412,
       7,265, 6,971, 4,482, 4,229, then 4,007 at the 10th iteration;
       stopped (a second run, for the router's reports, gave the same
       counts)
   * - eco-3
     - eco-2 with the crossing buffers, their nets and the clock nets kept
       from repair, and no pin swap (ODB-0372 stops repair on a kept net
       otherwise)
     - 298 buffers in 370 nets, 19 and 487 cells resized, 508 hold
       buffers; -1.244 ns setup (161 endpoints), +0.120 ns hold; 2,109
       nets to route again. Violations 17,531, 4,410, 4,121, 1,930,
       1,784, then 1,687 at the 9th iteration; stopped
   * - eco-4
     - eco-3 with Metal4 fully derated over the SRAM outlines in the
       incremental global route
     - the same counts as eco-3 after two iterations, so the derating
       had no effect; stopped, and not kept
   * - eco-5
     - eco-3 with hold repair only
     - 178 hold buffers (+0.120 ns in the flow's view), yet 2,742 nets to
       route again, a count not yet explained. Violations 11,954, then
       3,848; stopped
   * - eco-6
     - eco-3 with every placed cell locked through repair
     - the same repair figures and the same 2,109 nets as eco-3, so
       repair's own legalization had moved no neighbour; stopped, and not
       kept
   * - eco-7
     - ``flow/eco.tcl`` as committed (eco-3's changes), 10 threads
     - the same counts as eco-3 iteration for iteration, then 1,662,
       1,640 and 1,588 after 12 iterations (about half an hour of
       routing); after the 11th, 1,526 of 1,640 markers were on Metal4. Stopped as not
       converging

After eco-3's 7th iteration, 1,658 of the router's 1,737 markers lay inside
the SRAM outlines, 1,576 of them Metal4 shorts to the SRAMs' own upright
Metal4 supply pins. Sorted by the net on the other side of each short, 1,076
markers were on 36 nets that repair had buffered (new ``buf_1``), 527 on 19
nets of resized cells and 64 on 2 nets of hold buffers. The nets that
repair changes are long ones that cross the macro rows, and the
incremental route takes them over the SRAMs on Metal4, where the routed
nets already hold the tracks between the supply pins. Hold buffers stay
local.

eco-3's changes (extraction apart, SRAM nets kept, crossing and clock
nets kept, no pin swap, one antenna round and a routed-design check
before the database is written) are in ``flow/eco.tcl``. Its router does
not converge (eco-7), so the next ``make signoff`` is expected to reach
the ECO's one-hour limit and go on with the marker. The next attempt
should keep repair off the nets that cross the macro rows, or give the
rerouted nets Metal5 over the SRAMs.

Sign-off
--------

Run fifth-pass: SIGNOFF OPEN, every miss on the pending list. 22 checks
passed, among them lvs (24 of 24), gatesim (24 of 24, the memory BIST and
its fault sequences on the final netlist), equiv, crossings, ir, grid,
power, mutants, coverage and parasitics. The lock check does not apply in
a clone outside the project's folder.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - fourth-pass-b
     - fifth-pass
   * - setup, func and mbist at slow (ns, endpoints)
     - -4.896, 576
     - -4.207, 547 (-382.3 ns in all)
   * - hold at slow, typical and fast (ns)
     - -0.668, -0.596, -0.526
     - -0.670, -0.598, -0.528
   * - output setup at slow (ns)
     - -0.020 (5 of 19)
     - -0.050 (6 of 19)
   * - recovery, shift at slow (ns)
     - -0.924 (19 endpoints)
     - -0.691 (15 endpoints)
   * - pins over slew and capacitance at slow
     - 372, 88
     - 370, 88
   * - clock pin slew at typical (ps)
     - 716.13 (14 pins)
     - 713.5 (14 pins)
   * - antenna nets (largest ratio)
     - 12 (442.6)
     - 17 (717.4)
   * - DRC rules broken (main rules)
     - 3
     - 2: M2Fil.h in 6 windows, M3Fil.h in 1
   * - power (mW)
     - 143.52
     - 143.48

The fourth pass's gatpoly_filler_Offgrid markers are gone: the rounded fill
sizes pass the kit's DRC. The worst paths are those of the fourth pass:
channel 1's allocation-table index into its entry rate for setup,
``u_ctrl.blk_line[8]`` into channel 1's block buffer for hold, and
``rst_n`` into channel 1's rate table for recovery in shift.
``routing:top_layer`` failed again on the same 61 port nets.

Project's own checks
--------------------

* eco: failed, the marker above.
* overflow: failed, 18 gcells.
* floorplan-check: failed on the routed database's utilization (60.3%
  against 48 to 60%). That limit is the starting utilization's, so the
  check now judges utilization on the placed database and only reports it
  on the routed one. ``make signoff`` runs it on both. Run on this pass's
  databases after the change: 57.5% placed, 0 failed, and 0 failed on the
  final database. It fails when the limits are set to 48 to 55 (57.5%).
* scan-sim: passed, 8 chains, 0 bits wrong.
* fourstate: passed, no unknown control output, no unknown SRAM read.
* current-density: failed, worst 1.748 times the bound in 13 VDD
  rail-to-strap via stacks at (837.54, 1,523.34) um, 1.260 in VSS ones,
  and 1.146 and 1.103 in Metal1 at two cell pins.
* peak-power: 143.48 mW with pads, 76.67 mW without, 63.89 mA a rail and
  79.87 mA at 1.25 times.
* timing (``make timing`` on the final database, the flow's own
  extraction, one mode and corner a session): worst setup -3.405 ns and
  hold -0.558 ns at slow in func, hold -0.608 ns at fast. Port registers
  in func lie within 0.187 ns of their mean clock arrival for ``rx_clk``
  and 0.129 ns for ``dl_clk`` at slow (0.094 and 0.048 ns at fast), and
  within 0.582 ns in shift, where the scan ports' registers count. The
  select lag of the 17 output muxes is 2.772 to 3.652 ns at slow, 0.520
  ns apart from mux to mux, and at least 1.167 ns at fast, 0.260 ns
  apart.

The full run ended with 7 own steps passed and 4 failed (eco, overflow,
floorplan-check and current-density).
