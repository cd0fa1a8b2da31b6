Memory BIST on the final netlist
================================

Sign-off's gate-level simulation runs the top-level bench on the final
netlist of run ninth-pass (``layout/final.v``, the routed database's
netlist, flattened by Yosys and built with Verilator from the kit's
functional cell models, without delays). Two of its tests exercise the
memory BIST: ``bist``, and ``lines``, which ends with further BIST
sequences. The bench's SRAM fault models (``tb/sram_fault.sv``) put one
fault into a chosen SRAM before a BIST sequence, and the bench expects
``bist_done`` with ``bist_fail`` set and the status packet's cause 4. A
sequence with no fault must end with ``bist_fail`` clear.

Every run passed, from three random seeds and from all-ones initial
state, and each found all six faults it was given. Together the two tests
inject a fault into each of the ten SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Test
     - Faults
     - Result (each of seed1, seed2, seed3, ones)
   * - ``test=bist,faults=0_5``
     - SRAMs 0 to 5, two bits bridged
     - 6 of 6 detected, fault-free BIST clean, BENCH PASS
   * - ``test=lines,faults=6_12``
     - SRAMs 6 to 9 bridged, SRAM 3 stuck high, SRAM 8 stuck low
     - 6 of 6 detected, fault-free BIST clean, BENCH PASS

Lines of ``gatesim/final/run.test=bist,faults=0_5.seed1.log``::

    [159486.6 ns] bist: bist_done with bist_fail 0
    [269790.5 ns] bist: bist_done with bist_fail 1, SRAM 0, bits 6 and 7 of word 23 bridged
    [356062.1 ns] bist: bist_done with bist_fail 1, SRAM 1, bits 16 and 17 of word 97 bridged
    [442333.6 ns] bist: bist_done with bist_fail 1, SRAM 2, bits 26 and 27 of word 171 bridged
    [528605.2 ns] bist: bist_done with bist_fail 1, SRAM 3, bits 4 and 5 of word 245 bridged
    [614876.7 ns] bist: bist_done with bist_fail 1, SRAM 4, bits 14 and 15 of word 63 bridged
    [701148.3 ns] bist: bist_done with bist_fail 1, SRAM 5, bits 24 and 25 of word 137 bridged
    BENCH PASS

and of ``run.test=lines,faults=6_12.seed1.log``::

    [113971.7 ns] lines: bist_done with bist_fail 1, SRAM 6, bits 2 and 3 of word 211 bridged
    [200243.3 ns] lines: bist_done with bist_fail 1, SRAM 7, bits 12 and 13 of word 29 bridged
    [286514.8 ns] lines: bist_done with bist_fail 1, SRAM 8, bits 22 and 23 of word 103 bridged
    [372786.4 ns] lines: bist_done with bist_fail 1, SRAM 9, bits 0 and 1 of word 177 bridged
    [459057.9 ns] lines: bist_done with bist_fail 1, SRAM 3, bit 17 of word 200 stuck high
    [545329.5 ns] lines: bist_done with bist_fail 1, SRAM 8, bit 30 of word 6 stuck low
    [631601.0 ns] lines: bist_done with bist_fail 0, no fault
    BENCH PASS

Sign-off's items::

    final/test=bist,faults=0_5 | passes from seed1, seed2, seed3, ones
    final/test=lines,faults=6_12 | passes from seed1, seed2, seed3, ones

The simulation has no timing, so it shows the BIST's function on the
final netlist; the BIST paths' timing is sign-off's static timing in the
mbist mode, met at every corner in the same run.
