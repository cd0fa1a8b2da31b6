Seventh pass: the ECO repairs timing only
=========================================

This pass is the sixth pass's flow with the ECO stage's electrical repair
taken out (commit 977a45c). Every stage up to the routed database
reproduced the sixth pass's figures exactly, so the changes in sign-off
are the ECO's.

How it was run
--------------

Run seventh-pass: a clean clone of commit 977a45c, its ``build`` a link
to an empty folder, ``make signoff NUM_CORES=10`` (05:28 to about 08:05).
Two commits were pulled into the clone while it ran, and neither changes
the layout: a2230e5 (the pending list, before the sign-off step began)
and e8f2cd8 (the committed views and the rebuilt entries, after the
views were built). The sign-off inside ``make signoff`` ended SIGNOFF
FAIL, because the pending list of a2230e5 had dropped the setup row and
setup misses by 0.0015 ns in func. The pending row was restored
(780b1e0), and the sign-off alone was run again on the same database as
``signoff run signoff/fdbaq_chip.toml --out build/signoff/full2 -j 12
--record`` at 780b1e0, whose checkout also holds 9305717 (a grid change
that this database does not have). ``runs/signoff.csv`` is that run's.

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Figures
   * - Synthesis to placement
     - 12 minutes; 1,222 SRAM pin registers fixed, 56.8% utilization;
       bank channels 43.0% and 45.8% (bound 48.6%)
   * - Clock tree
     - 2 minutes; 375 hold buffers; flow's setup +0.24 ns, hold +0.11 ns
   * - Global route
     - 8 minutes; overflow 0 (Metal2 26.9%, Metal3 25.8%); repair 163
       buffers and 130 hold buffers to setup +0.006 ns and hold +0.121 ns;
       antenna repair 105 jumpers and 145 diodes
   * - Detailed route
     - 47 minutes on 10 threads: 32,712 markers, then 550, 2 and 0; one
       antenna round to 0 again, 4 nets left
   * - ECO
     - 16 minutes: before setup +0.383 ns and hold +0.085 ns in the
       flow's view, 10 hold buffers, 20 nets routed again to 0 markers,
       after setup +0.377 ns and hold +0.123 ns; 2 antenna nets
   * - GDS and views
     - 17 minutes and 3 minutes

Sign-off
--------

The second sign-off run (780b1e0) is the verdict of this pass: SIGNOFF
OPEN, 24 checks pass and antenna, DRC, slack, clocks and electrical are
open, each on the pending list. Its items are those of the first, with
the rebuilt check now run.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - sixth-pass
     - seventh-pass
   * - Setup, func and mbist, slow
     - +0.219 ns
     - -0.0015 ns, 4 of 16,122 endpoints (-0.005 ns in all): the map-0
       collar's odd_q to channel 0's block buffer A_BIST_DIN
   * - Setup, shift, slow
     - -0.033 ns, 6 endpoints
     - -0.062 ns, 7 of 16,175 (-0.362 ns): ``rst_n`` to the downlink FIFO
   * - Setup, typical and fast
     - met
     - met, +2.403 ns and +3.575 ns
   * - Hold, every mode and corner
     - met, +0.058 ns
     - met, +0.058 ns (output hold at fast), +0.123 ns inside the core
   * - Recovery and removal
     - -0.847 ns func, -1.680 ns shift
     - met: recovery +4.540 ns func and +3.534 ns shift at slow, removal
       +0.224 ns at fast
   * - Output setup, slow
     - +0.176 ns
     - +0.177 ns
   * - Slew and capacitance pins, slow
     - 59 and 12
     - 75 and 1: the four banks' ``A_BIST_EN`` at 3.13 ns against 1.0 ns,
       driven by one BIST register, and BIST data inputs just over 0.595
       ns; channel 1's map ``A_ADDR[1]`` at 0.617 ns against 0.38 ns at
       fast
   * - Clock slew, typical
     - 240.8 ps, 4 pins
     - 242.4 ps, 4 pins of channel 0's map-0 collar
   * - Antenna nets
     - 5
     - 2 (ratios 226.5 and 232.0 against 200)
   * - Kit DRC
     - fill coverage in 21 windows
     - the same 21 windows (M2Fil.h 7, M3Fil.h 5, M4Fil.h 4, M5Fil.h 5)
   * - IR drop
     - 0.30%
     - VDD 0.26% (3.13 mV), VSS 0.30% (3.63 mV)
   * - Power
     - 139.96 mW
     - 139.94 mW, 66.79 mW of it in the pads
   * - LVS, gatesim, equivalence, crossings, routing, goals
     - pass
     - pass (LVS 24/24, gatesim 24/24, die 6,071,296 um2)
   * - Rebuilt views
     - not listed
     - 8 of 8 equal (run at e8f2cd8 before the second sign-off)

The first sign-off's report excerpt::

    setup/func/slow_1p08V_125C | -0.001464 ns (at least 0), u_core.u_chan0.u_alloc.u_map0.u_collar.odd_q$_DFF_PN0_/Q
      to u_core.u_chan0.u_bbuf.u_ram.u_macro/A_BIST_DIN[7]; 4 of 16122 endpoints miss, by 0.004969 ns in all
    setup/shift/slow_1p08V_125C | -0.061842 ns (at least 0), rst_n to u_core.u_dl_fifo.mem[328]$_DFFE_PN0P_/D;
      7 of 16175 endpoints miss, by 0.362 ns in all
    drop/VDD | 0.26125 % (at most 1.6), 3.13 mV at clkbuf_8_9_0_core_clk_regs (815.477, 692.192)

Causes of what is open
----------------------

* The BIST broadcasts (enable, address and data of the collars) leave one
  register each and reach every SRAM. ``flow/sram_registers.tcl`` leaves
  a register shared by several macros to the placer, and the placer put
  channel 0's map-0 collar registers as far as the bank column. One such
  register drives the four banks' ``A_BIST_EN`` over 1.2 mm, and the
  same scattered collar gives the clock-slew and the func setup misses.
  Neither repair after the tree nor at global route has mended it.
* The shift setup miss runs from ``rst_n`` as data through the test-mode
  bypass into the downlink FIFO.
* The fill rules and the Via4 arrays under the SRAMs' Metal5 straps are
  as in the sixth pass (run records, Sixth pass): current density 1.571
  in 6 VSS Via4 arrays over bank 0. Two VSS Via1 arrays where the rails
  meet the ring at the west core edge carry 1.151 times the bound, 11.6
  uA a cut; the rail stacks under the TopMetal1 straps stay within it
  (0.519 at worst).

Not run or not checked
----------------------

The current density of the 20 um Metal5 grid (9305717) has not been
measured; that grid went only to global route (run cand-c).
