Eighth pass: every timing class met
===================================

This pass adds four changes to the seventh pass's flow: synthesis keeps
each memory BIST collar's registers (``flow/synth_keep.tcl``), every
estimate before routing and the ECO use sign-off's corner capacitance
(``flow/corner_rc.tcl``), the Metal1 rails end at the core edge instead
of the ring, and the ECO runs up to three antenna rounds. Repair margins
are 30% on slew and 20% on capacitance.

How it was run
--------------

Run eighth-pass: a clean clone of commit 567e03b, its ``build`` a link to
an empty folder, ``make signoff NUM_CORES=10`` (14:28 to 15:49; sign-off 15:12 to 15:34). A first
clone of e53a8fb stopped in the clock tree step, because placement repair
had put a buffer on the downlink data select and the select tree script
did not expect it (FLW-0932); 567e03b takes such buffers over. The run's
own view step stopped on a script fault (the corner variable, fixed in
f974038), so its sign-off found the committed views unequal to an
incomplete set; every other figure below is from that sign-off, ``signoff
run signoff/fdbaq_chip.toml --out build/signoff/full -j 10 --record``.

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Figures
   * - Synthesis to placement
     - 5 minutes; 7,726 flip-flops (7,538 in the seventh pass, the kept
       collar registers); 1,366 SRAM pin registers fixed beside 10 macros
   * - Clock tree
     - 1 minute; 311 hold buffers; the select tree took over 16 tree
       builder cells; flow's setup +0.95 ns, hold +0.08 ns
   * - Global route
     - 3.5 minutes; overflow 0 (Metal2 26.4%, Metal3 26.0%); no setup
       violation, 167 hold buffers; antenna repair 97 jumpers and 152
       diodes
   * - Detailed route
     - 21 minutes on 10 threads, to 0 markers
   * - ECO
     - 8 minutes: before setup +1.002 ns and hold +0.105 ns, 7 hold
       buffers, 14 nets routed again, one antenna round to 0 nets, after
       setup +1.002 ns and hold +0.121 ns
   * - GDS
     - 7 minutes (report, merge, seal ring and the kit's metal fill 3
       minutes, Activ fill 1); sign-off 22 minutes

Sign-off
--------

SIGNOFF FAIL: 23 checks pass. Slack, clocks and antenna fail only on
their pending rows, which had nothing left to list; the rebuilt views
fail as said above; DRC and electrical are open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - seventh-pass
     - eighth-pass
   * - Setup, func and mbist, slow
     - -0.0015 ns, 4 endpoints
     - +1.176 ns
   * - Setup, shift, slow
     - -0.062 ns, 7 endpoints
     - +1.002 ns (``rst_n`` to the downlink FIFO)
   * - Output setup, slow
     - +0.177 ns
     - +0.185 ns (``dl_clk`` to ``dl_data[6]``)
   * - Hold, every mode and corner
     - +0.058 ns (output hold at fast)
     - +0.073 ns (output hold at fast), +0.121 ns inside the core
   * - Recovery and removal
     - met
     - met: recovery +4.667 ns func and +4.206 ns shift at slow, removal
       +0.182 ns at fast
   * - Slew and capacitance pins, slow
     - 75 and 1
     - 31 and 0: SRAM BIST data inputs behind ``buf_1`` fanout buffers
       (up to 0.726 ns against 0.595), the downlink select gate at 1.469
       ns against 1.0, and one packer register's net at 1.038 ns
   * - Clock slew, typical
     - 242.4 ps, 4 pins
     - 144.9 ps, 0 pins over
   * - Antenna nets
     - 2
     - 0
   * - Kit DRC
     - 21 fill windows
     - 22 fill windows (M2Fil.h 7, M3Fil.h 4, M4Fil.h 4, M5Fil.h 7)
   * - LVS
     - pass
     - pass, 237,212 instances and 48,917 nets
   * - IR drop
     - VDD 0.26%, VSS 0.30%
     - VDD 0.255% (3.06 mV), VSS 0.285% (3.42 mV)
   * - Current density (project's check)
     - 1.571 (VSS Via4), 1.151 (VSS Via1 at the ring)
     - 1.588 (VSS Via4), Via1 0.882
   * - Power
     - 139.94 mW
     - 141.56 mW

Report excerpts::

    setup/func/slow_1p08V_125C | 1.176 ns (at least 0), u_core.u_ctrl.smp_valid$_DFF_PN0_/Q to u_core.u_chan0.u_bbuf.line_ready$_DFF_PN1_/D
    output_hold/func/fast_1p32V_m40C | 0.072882 ns (at least 0), u_core.u_dl_tx.rise_data[11]$_DFFE_PN0P_/Q to dl_data[11]
    slew/func/typ_1p20V_25C | 144.87 ps (at most 150), u_core.u_reset.u_dl_ack_far.q$_DFF_PN0_/CLK; 0 of 7726 pins over
    slew/func/slow_1p08V_125C | 31 pins over; worst u_core.u_xbar.u_bank1.u_macro/A_BIST_DIN[28] 0.726 ns (at most 0.5952)
    worst ratio 1.588: VSS Via4, 16.1 of 10.1 uA a cut, 36 cuts of via4_5_2810_3000_6_6_480_480, (1963.80, 364.12) to (1966.19, 366.52)

Causes and fixes
----------------

* Timing. With the collars' registers kept, each SRAM's BIST inputs come
  from its own collar, and the shared register that drove every bank's
  ``A_BIST_EN`` is gone. With the corner capacitance in every estimate,
  the flow's figures before the ECO (+1.002 ns) equal sign-off's at slow
  in shift. Setup, hold, recovery, removal and clock slew are met in
  every mode and corner.
* Slew. The ECO repairs timing only, and the nets left over the limit at
  slow were sized at global route on estimates: ``buf_1`` fanout buffers
  on the SRAMs' BIST data inputs, and the downlink select's
  ``nand2b_1`` gate driving a 1 mm route to the north trunk, which the
  tree step marks as a clock net and repair leaves alone. The ECO now
  sizes up the driver of every pin over its slew limit on the extracted
  load (f8e9103). On this pass's routed database that removed all 31
  core pins (10 drivers sized up, 1 register's net buffered), with setup
  +1.001 ns and hold +0.121 ns after; the select's lag at fast was 1.165
  ns before the change, so a faster gate leaves it positive.
* Current density. The hot VSS Via4 arrays lie on the bottom Metal5
  strap over bank 0, where the TopMetal1 strap from the south VSS pad
  lands: 1.02 mA passes the TopVia1 stack there, and the arrays beside
  it carry 0.46 mA each. Halving the Metal5 pitch (9305717) did not
  change them, so the pitch does not set their share. A 6 um strap gives
  each array 72 cuts in place of 36; with the same power on the placed
  database the worst Via4 fell from 1.592 to below 0.748 (9c766d7).
* Fill. The kit's metal filler leaves 22 windows under 25% (17.1% to
  24.9% in the seventh pass's windows); the metal fill is still the
  kit's alone.

Not run or not checked
----------------------

The views of this database were not built, so the rebuilt check did not
compare them. The ECO's slew sizing and the 6 um Metal5 straps were
judged on this pass's databases only (the routed one and the placed
one), not yet in a full run.
