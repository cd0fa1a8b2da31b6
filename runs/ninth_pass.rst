Ninth pass: SIGNOFF PASS
========================

This pass adds three changes to the eighth pass's flow: the ECO sizes up
the drivers of routed slew misses on the extracted load (f8e9103), the
Metal5 straps over the SRAMs are 6 um wide (9c766d7), and the corner
capacitance script no longer overwrites its caller's variables (f974038),
so the timing views are built.

How it was run
--------------

Run ninth-pass: a clean clone of commit 9c766d7, its ``build`` a link to
an empty folder, ``make signoff NUM_CORES=10`` (15:54 to 17:14). During
synthesis the clone was brought to 7d3e8e7, which changes only the
pending list. The sign-off inside ``make signoff`` ended SIGNOFF FAIL
with 27 checks passing: the rebuilt views differed from the committed
ones, since this database is the first with the 2,468 um die and the 6 um
straps, and the kit DRC's fill coverage was open. The views were then
committed from this run (5ffe04b), and the sign-off alone was run again
on the same database at that commit (``signoff run signoff/fdbaq_chip.toml
--out build/signoff/full2 -j 10 --record``, 17:15 to 17:50): SIGNOFF
OPEN, 28 checks passing, the rebuilt views 8 of 8 equal, and the fill
coverage the one open item.

The metal fill step of our own (0376ae9) changes only the GDS stage, so
that stage was redone on the same routed database at db3397b, whose
pending list is empty: ``make gds NUM_CORES=10`` (every earlier stage up
to date, nothing rebuilt), ``make views NUM_CORES=10`` and ``signoff run
signoff/fdbaq_chip.toml --out build/signoff/full3 -j 10 --record`` (17:54
to 18:30). That run ended **SIGNOFF PASS**, 29 checks passing, and
``runs/signoff.csv`` is its record. The fill step's own report::

    metal 10 fill: windows at 19.26 to 42.09 %, 10 below 30 %
    metal 10 fill: 0.211 mm2 added, windows at 30.00 to 43.36 %
    metal 30 fill: 0.140 mm2 added, windows at 30.00 to 53.88 %
    metal 50 fill: windows at 16.81 to 54.64 %, 7 below 30 %
    metal 50 fill: 0.193 mm2 added, windows at 30.00 to 54.64 %
    metal 67 fill: 0.091 mm2 added, windows at 30.00 to 57.91 %

and the sign-off's last lines::

    PASS  drc          3 of 3 items passed, 1136 s
    PASS  lvs          24 of 24 items passed, 1413 s
    SIGNOFF PASS fdbaq_chip: 29 passed; not applicable: lock, frozen, levels, faults, record

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Figures
   * - Synthesis to placement
     - 6 minutes; 7,726 flip-flops, 1,366 SRAM pin registers fixed
   * - Clock tree
     - 3 minutes; 311 hold buffers; flow's setup +0.95 ns, hold +0.08 ns
   * - Global route
     - 3 minutes; overflow 0 (Metal2 26.4%, Metal3 25.9%, Metal5 4.9%);
       no setup violation, 160 buffers and 162 hold buffers; antenna
       repair 103 jumpers and 139 diodes
   * - Detailed route
     - 22 minutes on 10 threads, to 0 markers
   * - ECO
     - 8 minutes: before setup +0.865 ns and hold +0.097 ns, 10 drivers
       sized up and 2 nets buffered for slew, 7 hold buffers, 50 nets
       routed again, after setup +0.865 ns and hold +0.121 ns, 0 antenna
       nets
   * - GDS, views and sign-off
     - GDS by 16:40 and views by 16:42, sign-off 16:42 to 17:07

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - eighth-pass
     - ninth-pass
   * - Setup, slow
     - +1.176 ns func, +1.002 ns shift
     - +1.087 ns func and mbist, +0.865 ns shift
   * - Output setup, slow
     - +0.185 ns
     - +0.596 ns (``dl_clk`` to ``dl_data[13]``)
   * - Hold, every mode and corner
     - +0.073 ns (output hold at fast)
     - +0.071 ns (output hold at fast), +0.121 ns inside the core
   * - Recovery and removal
     - met
     - met: recovery +4.508 ns func and +4.101 ns shift at slow, removal
       +0.186 ns at fast
   * - Slew and capacitance pins
     - 31 and 0 at slow
     - 0 and 0 at every corner
   * - Clock slew, typical
     - 144.9 ps
     - 125.4 ps, 0 of 7,726 pins over
   * - Antenna nets
     - 0
     - 0
   * - Kit DRC
     - 22 fill windows
     - 16 fill windows (M2Fil.h 7, M3Fil.h 4, M4Fil.h 4, M5Fil.h 1)
       with the kit's fill alone; clean with the fill step (db3397b)
   * - LVS
     - pass
     - pass, 24 of 24
   * - IR drop
     - VDD 0.255%, VSS 0.285%
     - VDD 0.245% (2.93 mV), VSS 0.271% (3.25 mV)
   * - Current density (project's check)
     - 1.588 (VSS Via4 under bank 0)
     - 0.858 (a VSS rail stack's Via1); SRAM Via4 arrays 0.723
   * - Select lag at fast (``make timing``)
     - 1.165 ns
     - 1.025 ns, 0.171 ns from mux to mux
   * - Power
     - 141.56 mW
     - 141.51 mW, 66.77 mW of it in the pads

Report excerpts::

    setup/shift/slow_1p08V_125C | 0.86471 ns (at least 0), rst_n to u_core.u_dl_fifo.mem[298]$_DFFE_PN0P_/D
    output_hold/func/fast_1p32V_m40C | 0.070723 ns (at least 0), u_core.u_dl_tx.rise_data[11]$_DFFE_PN0P_/Q to dl_data[11]
    slew/func/slow_1p08V_125C | 0 pins over
    slew/func/typ_1p20V_25C | 125.4 ps (at most 150), u_core.u_reset.u_rx_plain_sync.sync_rst_n$_DFF_PN0_/CLK; 0 of 7726 pins over
    worst ratio 0.858: VSS Via1, 8.68 of 10.1 uA a cut, 13 cuts of via1_2_5600_440_1_13_410_410, (1657.74, 2079.00) to (1662.66, 2079.00)
    Via4     2.81 x 6                    3744  0.723      27.7     0  7.31 of 10.1 uA a cut, 72 cuts of via4_5_2810_6000_12_6_480_480, (1963.80, 362.68) to (1966.19, 367.96)

The power-integrity record of this run is ``runs/power_integrity.txt``
with its drop map, and the memory BIST record is ``runs/bist.rst``.

Causes and fixes
----------------

* Slew. The ECO sized up 10 drivers (the SRAMs' BIST data fanout
  buffers and the downlink select gate) and buffered two nets whose
  drivers have no larger size; no pin is over its slew limit at any
  corner. The faster select gate moved the select lag at fast from 1.165
  to 1.025 ns and output setup at slow from +0.185 to +0.596 ns.
* Current density. With 72 cuts an array, the hot Via4 arrays at bank
  0's south edge carry 0.723 of the bound, as the placed database
  predicted; the worst place on the chip is now a VSS rail stack at
  0.858.
* Fill. The wider Metal5 straps took M5Fil.h from 7 windows to 1. The
  kit's filler places a 4 um square only in a clear 5 or 6 um pitch cell,
  which the routed rows rarely have, while 32% to 60% of their area was
  still free. The fill step of our own fills that space with 1 to 5 um
  rectangles up to 30% in every window, and the kit's deck passes.

Not run or not checked
----------------------

The lock check is N/A in the run's clone, which has no copy of the
specification's lock beside it; ``signoff lock`` in the working checkout
reports LOCK PASS. The kit's extra DRC rules are not run by sign-off for a
design of this size, and the kit's maximal deck's fill rules were run on
one 400 um window of the filled layout only, with no fill marker inside
it. Sign-off's extraction does not see GDS fill, so the fill's coupling
to signal wires 0.42 um away is not in the timing.
