Sixth pass: the floorplan that follows the data flow
===================================================

This pass is the first ``make signoff`` on the revised floorplan (plan,
Floorplan), with repair after the clock tree and at global route, and
with the TopMetal1 pitch of 30 um. It found the ECO stage's electrical
repair making the routed database worse, which the seventh pass removed.

How it was run
--------------

Run sixth-pass: a clean clone of commit b729b84, its ``build`` a link to
an empty folder, ``make signoff NUM_CORES=10`` (03:57 to 06:31, 2 hours
34 minutes, of which sign-off took 37). Nothing was restarted or copied
in.

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - fifth-pass
     - sixth-pass
   * - Placement, clock tree, global route
     - 11, 2 and 12 minutes
     - 10, 2 and 8 minutes (repair at global route included)
   * - Global-route overflow
     - 18 gcells
     - 0 (Metal2 26.9%, Metal3 25.8%)
   * - Flow's setup after the tree, all corners
     - not taken
     - +0.24 ns (hold +0.11 ns, 375 hold buffers)
   * - Flow's setup after global-route repair
     - repair skipped
     - +0.006 ns (hold +0.121 ns, 163 buffers, 130 hold buffers)
   * - Detailed route
     - 36,360 markers after the first iteration, 1 hour 49 minutes
     - 32,712, then 550, 2 and 0; 44 minutes with the antenna round
   * - Antenna nets after the route's round
     - 17
     - 4
   * - ECO before, flow's view
     - setup -3.405 ns, hold -0.608 ns
     - setup +0.383 ns, hold +0.085 ns, 149 slew and 21 capacitance pins
   * - ECO after, flow's view
     - failed (DRT-1010)
     - setup -0.823 ns, hold +0.118 ns, 278 slew and 28 capacitance pins;
       routed to 0 markers in 20 minutes
   * - Placed utilization
     - 57.5%
     - 56.8%
   * - Die
     - 2,594 um, 6.73 mm2
     - 2,464 um, 6.07 mm2

The floorplan check passed on the placed and on the final database, with
the bank channels at 43.0% and 45.8% placed (bound 48.6%) and 51.9% and
56.7% routed (bound 70%), and 317 and 195 nets across the two bank groups
(bound 450).

The ECO's damage
----------------

The ECO's ``repair_design`` inserted 62 buffers, all but two of them
``sg13g2_buf_1``, on nets that then routed up to 3.4 mm::

    10    0.684    4.278    3.184    6.156 ^ fanout26833/X (sg13g2_buf_1)
                   4.303    0.281    6.436 ^ u_core.u_chan0.u_alloc.u_map0.u_collar.dout_q[7]$_DFF_PN0_/RESET_B
                                    -0.823   slack (VIOLATED)

The stage times its repairs from the SPEF of the routed database, in
which a net made by the repair has no parasitics, so the repair sized
each buffer for its pins alone. The split itself was asked for by the
fanout limit of 8, which the antenna diodes on two reset nets pushed
over. From commit 977a45c the ECO repairs timing only and leaves
electrical repair to the global route's stage.

Sign-off
--------

SIGNOFF FAIL: 23 checks pass, LVS 24/24, gate-level simulation 24/24 with
the memory BIST and the SRAM fault runs, equivalence, crossings, IR drop
(0.30%, 3.63 mV), routing (no top-layer bound now), and goals, the die
area among them (6,071,296 um2 against 6,200,000). The slack check failed
because two pending rows had nothing left under them: hold and output
setup are met in every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - fifth-pass
     - sixth-pass
   * - Setup, func and mbist, slow
     - -4.207 ns, 547 endpoints
     - +0.219 ns
   * - Setup, shift, slow
     - met
     - -0.033 ns, 6 endpoints (``rst_n`` to the downlink FIFO)
   * - Hold, every mode
     - -0.670, -0.598, -0.528 ns
     - met; +0.058 ns at fast
   * - Output setup
     - -0.050 ns, 6 of 19
     - +0.176 ns
   * - Recovery, slow
     - -0.691 ns in shift
     - -0.847 ns func, -1.680 ns shift, 8 endpoints behind ``fanout26833``
   * - Select lag, slow and fast
     - 2.772 to 3.652 ns, at least 1.167 ns
     - 2.833 ns (spread 0.107), 1.202 ns (spread 0.064)
   * - Slew and capacitance pins, slow
     - 370 and 88
     - 59 and 12, worst behind the ECO's buffers
   * - Clock slew, typical
     - 713.5 ps, 14 pins
     - 240.8 ps, 4 pins (channel 0's map 0 collar)
   * - Antenna nets
     - 17
     - 5
   * - DRC, kit deck
     - M2Fil.h 6, M3Fil.h 1 windows
     - M2Fil.h 7, M3Fil.h 5, M4Fil.h 4, M5Fil.h 5 windows
   * - Current density, worst
     - 1.748, VDD rail-to-strap stack
     - 1.571, a VSS Via4 array of bank 0's Metal5 straps (15.9 uA a
       cut against 10.1); the rail stacks are within bound

Own checks: 11 passed and 2 failed (sign-off and current density). Peak
power 139.96 mW with pads, 73.17 mW without, 60.98 mA a rail and 76.22 mA
at 1.25 times. The scan simulation shifted every chain of the final
database, and the four-state run passed.

What was not done
-----------------

The fill coverage rules fail in more windows than on the larger die:
the SRAMs fill more of each 800 um window, and the kit's filler does not
enter them. The Metal5 straps over the SRAMs are 3 um wide at a 40 um
pitch. The Via4 array under a strap carries a share of the macro's current
that grows with the pitch, so the pitch must be at most 40 / 1.571 =
25 um; no run has this yet.
