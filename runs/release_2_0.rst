Release 2.0
===========

Release 2.0 is base revision 2 (die revision 0x20). It does release 1.2's
work at the same 120 MHz, in the same outline and with the same pads, for
less core power. Every mask changes.

Power before the change
-----------------------

Sign-off's power table of release 1.2 (run clean-1.2c, ``make signoff
NUM_CORES=6`` of a6e9c04, ``runs/power_breakdown_1_2.txt``) puts 31.85 mW
of the core's 76.54 mW in the clock trees and 34.56 mW in the
flip-flops, 33.66 mW of it internal power spent at the clock pin whether
the data changes or not. 5,527 of the 7,856 flip-flops were
``sg13g2_sdfrbpq_2`` (median 5.14 uW against 4.27 uW at drive 1). The
``clk`` tree had 1,636 ``buf_8`` and 819 dummy loads on its flip-flop
branch (26.8 mW and 2.3 mW), and its insertion delay reached 3.654 ns with
0.884 ns of skew at the slow corner (``runs/clock_tree_1_2.txt``).

Changes
-------

Clock gates
  106 ``sg13g2_slgcp_1`` gates through the ``clock_gate`` wrapper in front
  of 4,408 of the 8,198 flip-flops of synthesis (run clean-2.0e), none
  serving more than 64; 98 gates and 3,970 of 7,758 before the descriptor
  slots. On the workload the gates remove 51.6% of the flip-flops' clocking,
  weighted by the share of cycles in which each is closed
  (``scripts/gate_enables.py``). The groups, enables and open shares are in
  the plan (Clock gates). Every gate is open during ``rst_n`` and one cycle
  after it, because a register behind a closed gate would miss its reset.
  The BIST sequencer, its synchronizer and the collars are not gated.

Clock trees
  ``clk`` and ``rx_clk`` get trees of the project's own
  (``flow/build_trees.tcl``, derived in the plan, Clock trees): leaves of
  at most eight sinks sized to their load, equal levels above them, no
  dummy load, the SRAM clock pins on a short tree of their own, and the
  trunk and upper levels on Metal4 and Metal5 at twice the spacing. A
  gate's flip-flops are spread a median of 490 um by their data paths, so
  each gate drives one buffer beside it, which drives at most eight
  leaves, and the gate stands two levels above the leaves.

Flip-flop drive
  The gain buffering of ``flow/resize.tcl`` sized 5,522 flip-flops to
  drive 2. They go back to drive 1 after it, and only the repairs that
  follow size a flip-flop up for its slew, load or launched path.

Antenna in the base
  The ECO stage gives the SRAM inputs their gate area and repairs antennas
  on ratios under the kit's, the change kept aside at release 1.2.

Die revision
  0x20 in the RTL, the reference model, the regenerated cases and the
  interface table. The locked bench passes at 0x20 and fails at 0x10 and
  0x11 (``make wrong-revision``).

Function
--------

The clock gates and the revision change no function. On the locked bench
all 17 runs pass, the ``bist`` run entering BIST seven times, and with a
probe that hashes every change of ``dl_valid``, ``dl_data``,
``bist_done`` and ``bist_fail`` the twelve cases gave the same hashes on
release 1.2's RTL (at revision 0x20) and on the gated RTL of 4669445,
from a zero start and from an all-ones start.

Three repairs of the RTL followed (e8a988f, 5b910ca), so release 2.0 is
not cycle for cycle release 1.2:

Dropped lines at full rate
  Lines of 129 to 137 samples sent back to back at 100 Msps lost whole
  lines, because the allocator took a closed block only after the
  quantizer had taken the one before, and the quantizer takes a descriptor
  only when its block is issued. Each short block was then followed by the
  allocator's 34 steps on the next full block, 134 + 34 = 168 cycles a
  line of 129 samples against 156 at 100 Msps. A one-entry descriptor slot
  (``rtl/desc_slot.sv``, four gates of up to 55 flip-flops each channel)
  now lets the allocator run ahead by one block.

A LOOP write torn across a rate choice
  The allocator took the set point one cycle before the gain and the
  enable, so a write in between gave a rate from neither value. All three
  fields are now taken in the same step.

The receive word register
  The control decoder loaded its word register from the receive FIFO in
  every cycle, so while the FIFO was empty it sampled the slot that
  ``rx_clk`` was writing. It now loads only when the FIFO is not empty, as
  a data enable, and the assertion ``word_loaded`` checks that the
  register changes only after a cycle with a word.

Each has a test that failed on the RTL before its repair (Verilator 5.046,
the locked bench built on scratch copies of the RTL with one repair taken
out, case files of ``tests/gen_cases.py`` at e8a988f):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Repair
     - Test
     - Without the repair
   * - descriptor slot
     - run ``lines``: 40 lines of 129 samples and five rounds of 130 to
       137 back to back at full rate, registers at reset, then an idle
       status request; lines accepted and ``lines_dropped`` are exact
     - ``status packet 1: lines accepted 82, expected 86``, and the
       lines' packets missing
   * - LOOP fields in one step
     - run ``tables``: a LOOP write from 6 receive cycles before to 24
       after a block's last sample, with the first block of each step held
       by DRAIN_RATE 0 so that the ledger is its exact length; rate range
       that of the old and the new value (1 to 4, then 0 to 2)
     - ``rate 4 outside 0 to 2`` on both channels in the second sweep
   * - word register enable
     - assertion ``word_loaded``, every run
     - ``Assertion failed in fdbaq_tb.dut.u_core.u_ctrl.word_loaded``
       at 1,335 ns of ``basic``

The first sweep (old 0x00F000, new 0x0087FF) did not meet the torn cycle
at the phases that its steps gave, so only the second sweep shows the
repair. With all three repairs the 17 runs pass (``make bench``), and so
do the four-state run and the million-cycle ledger run. In ``lines`` each
quantizer took a full block's descriptor 22 to 33 cycles after the short
block's, and the next one 133 or 134 cycles later, so every line took the
156 to 166 cycles of its input.

The mutant draw on this RTL (``make mutants`` at 817c27a) catches 26 of
30 and 18 of 20. The survivors are 3 (bit 9 of the mean magnitude stuck
at 0 in one of the 31 sigma comparators, whose error the edge encoding of
the comparators hides unless it adds an edge with other bits than the true
one; not analysed further), 16 (one data bit of the packer's FIFO entry, release 1.2's), 23
(channel 1's block buffer drop stuck at 0 where both channels' drops are
counted, which the bench never makes apart from channel 0's), 31 (the
block buffer's read-valid register without its reset, set again in the
first cycle that reads), and control mutants 97 and 99 (release 1.2's 96,
and 99 of the gated RTL). No better test was written for them in this
round. The survivor table of ``tb/README.rst`` is release 1.2's and,
since ``tb/`` is locked, it was not updated.

A new last section of ``bist`` sends a core pipeline reset and raises
``bist_en`` with a word 2 and 3 receive cycles later, so that BIST takes
hold one and two cycles into the reset, and the cause 1 packet must then
follow the cause 4 packet. It kills control mutant 97, whose cause 1
packet is built before BIST holds the downlink and leaves first
(``MISMATCH bist: status packet 4: cause 1, expected 4``).
``make mutants`` at ceaa9fd caught 26 of 30, with 2 more proved
equivalent, and 19 of 20. The other five survivors change nothing at the
pins, and scratch copies of the RTL with each of them passed all twelve
runs. Mutant 3 turns off ``above[1]`` only for a mean of 512 to 518,
whose sigma 27 already has bit 0 set, so none of the 2,048 inputs
changes the sigma. Mutant 16 needs four words in the packer FIFO, or
three and one arriving, but data words come at least three codes apart
and each waits at most three cycles for its bank, so the FIFO never
holds more than three. Mutant 23 needs channel 1's block buffer to drop
a sample alone, but both buffers take the same writes and neither
quantizer ever stalls on a code, so their drops agree in every cycle
(270 each in ``stall``). Mutant 31 removes the reset of a register that
copies one the reset clears, so it still clears at the first of the
reset's four or more edges, while its only reader is held. Mutant 99
also opens the allocator's gates in the idle step, where no gated
register loads.

Builds
------

Run trial-2.0a (``make signoff`` at 34f2662) was stopped after its clock
tree step: with each gate driving its leaves directly, 54 of the 98 gates
drove more than eight leaves (up to 19), and gated flip-flops were
clocked up to 1.3 ns after the others, since a gate's flip-flops lie a
median of 490 um apart. Each gate now drives one buffer beside it.

Run trial-2.0b (c2482ec) was stopped in detailed routing once CI had
failed the floorplan check on the same RTL: the upper bank channel was
placed at 48.8% against its 48.6% bound, which release 1.2 had met
exactly. The channels' partial blockage now admits 38% (93b8d4d), which
placed them at 44.2% and 46.9%.

Run trial-2.0c (93b8d4d) routed with no global-route overflow (Metal2
27.2%, Metal3 27.6%, Metal4 11.3%, Metal5 5.8%) and reached +0.962 ns of
setup at slow and +0.057 ns of hold at fast on the routed database's
extraction. Its ECO stage then stopped: a ``dl_clk`` net of the tree
builder's broke the lowered antenna ratios, and the diode could not join
it while clock nets were kept (ODB-0373). The routed database went on
unrepaired, and the run was stopped in its GDS step. The ECO stage now
releases the clock nets before its antenna rounds (6479b94). Sign-off's
power and clocks checks were run on trial-2.0c's final database, without
the ECO's repairs:

.. code-block:: text

   PASS  power        5 of 5 items passed
   FAIL  clocks       24 of 27 items passed
         fail slew/func/typ_1p20V_25C: 261.93 ps (at most 150), u_core.u_dl_tx.hold[26]$_DFFE_PN0P_/CLK; 13 of 7888 pins over
   figures: power_mw=109.44 core_power_mw=42.677 (clock_power_mw 10.92)

The power breakdown of that run (``make power-breakdown``, reconciled
with sign-off's figures to 0.000 mW):

.. list-table:: Core power at the workload, typical corner, mW
   :header-rows: 1
   :widths: 40 20 20

   * - Category
     - Release 1.2 (clean-1.2c)
     - Release 2.0 (trial-2.0c)
   * - clock trees
     - 31.843
     - 10.712
   * - clock gates
     - 0.004
     - 0.211
   * - flip-flops
     - 34.559
     - 21.373
   * - combinational logic
     - 2.511
     - 2.543
   * - hold and repair buffers
     - 3.629
     - 3.845
   * - SRAMs
     - 3.976
     - 3.976
   * - decap leakage
     - 0.017
     - 0.018
   * - core
     - 76.538
     - 42.677

The ``clk`` tree's flip-flop branch fell from 1,636 ``buf_8`` and 819
dummy loads (29.26 mW) to 29 ``buf_16``, 84 ``buf_8``, 454 ``buf_4`` and
150 ``buf_2`` (8.93 mW), and its gated branch with 82 gates takes
0.69 mW. 7,782 of 7,888 flip-flops are at drive 1 (106 at drive 2,
against 5,527). The flip-flops behind gates spend a median of 0.71 to
0.88 uW in the channels against 4.7 uW before.

The clock tree record of trial-2.0c (``make clock-report`` on that
sign-off run) and ``make clock-targets``:

.. code-block:: text

   flops                      7181    9 to 9       2.157     2.371     2.666     0.509     181.1
   flops, ungated             3739    9 to 9       2.218     2.415     2.666     0.448     117.4
   flops, gated               3442    9 to 9       2.157     2.323     2.519     0.363     181.1
   SRAM clock pins              20    5 to 5       1.431     1.475     1.501     0.071     101.0
   clock gates                  82    6 to 6       1.679     1.737     1.855     0.175     181.0
   FAIL insertion: clk reaches its 7181 flops in 2.157 to 2.666 ns at slow_1p08V_125C (at most 2.5)
   FAIL skew: clk skew 0.509 ns over its 7181 flops, gated ones included, at slow_1p08V_125C (at most 0.5)
   FAIL slew: worst clock pin slew 261.9 ps (dl_clk, flops) at typ_1p20V_25C (at most 150)
   PASS tree_power: the clock trees take 10.892 mW at typ_1p20V_25C on the workload activity (at most 18)

Gated and ungated flip-flops reach the same nine levels and overlap in
their arrivals. The SRAM clock pins are clocked 0.90 ns before the
flip-flops' mean at slow. The insertion delay is 0.17 ns over its target
and the skew 9 ps over, on the ungated branch that reaches the farthest
leaves, and the ``dl_clk`` slews are on flip-flops of the tree builder's
``dl_clk`` tree, which the ECO stage gives leaf buffers of their own.

Run trial-2.0d took trial-2.0c's placed and routed database into the ECO
stage of 6479b94 (the checkout at that commit, with trial-2.0c's results
up to the routed database copied in), then the GDS, digest, dry run,
views, the recording sign-off and the project's checks of ``make
signoff NUM_CORES=8``. The ECO stage ended with setup +0.959 ns and hold
+0.090 ns on its extraction after three antenna rounds (27, 5 and 2
nets). The dry run of the metal-change scripts passed on the 2.0
database. Sign-off, as printed::

  FAIL  rebuilt      3 of 8 items passed
  FAIL  antenna      0 of 1 items passed
        fail nets: 2 nets break an antenna rule: clktree_clk_l2_8_net on Metal4 at clktree_clk_leaf_38/A (ratio 212.53, at most 200.00), net17487 on Metal3 at u_core.u_chan0.u_alloc.u_map0.u_macro/A_ADDR[1] (ratio 224.72, at most 200.00)
  PASS  clocks       27 of 27 items passed
  PASS  slack        60 of 60 items passed
  PASS  goals        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          24 of 24 items passed
  figures: power_mw=109.52 setup_slack_ns=0.70653 hold_slack_ns=0.044849 core_power_mw=42.758
  SIGNOFF FAIL fdbaq_chip (not signed off): 28 passed; failed: antenna, rebuilt

``clock_power_mw`` is 10.99 and the clock slew 126.7 ps at typical: the
ECO stage's leaf buffers cleared the ``dl_clk`` slews of trial-2.0c.
``rebuilt`` fails because the committed views are still release 1.2's;
the 2.0 views come from the clean build of the release commit. The two
antenna nets are the ones the ECO stage's third round left; the next run
needs a fourth round or a diode placed by the tree script on long upper
tree nets. Of the project's checks, those up to ``fill-timing`` ran to
their end: ``clock-targets`` failed on insertion (2.154 to 2.663 ns at
slow, at most 2.5) and skew (0.509 ns, at most 0.5) and passed slew
(132.7 ps) and tree power (10.962 mW), and the others passed
(``fill-timing`` +0.968 ns setup and +0.045 ns hold with the fill). The
run ended with the session during ``antenna-layers``, whose result and
those of the checks after it are not recorded.

Third attempt on the clock targets
----------------------------------

Arrivals of trial-2.0d's final database at slow on sign-off's extraction,
traced from each flip-flop back to the pad, put 9 cells between the pad
and every flip-flop: two trunk buffers, a buffer that the tree step's
wire repair had added to the first trunk net (0.16 ns), the root and five
levels below it. The cells took 0.12 to 0.26 ns each and the wires 0.00
to 0.14 ns, so the delay is in the cells and grows with their load. The
latest flip-flops (the crossbar's bank 2 collar, 2.663 ns) sit behind the
upper drivers with the most wire: in run cts-2.0e's estimate the twelve
drivers of that level had loads of 0.049 to 0.413 pF, and their
``buf_16`` took 0.188 to 0.295 ns.

Run cts-2.0e reran the tree step alone on trial-2.0c's placed database
with variants of ``flow/build_trees.tcl`` and read the arrivals from the
placement estimates at slow (the scripts of this run are not in the
repository). On trial-2.0c's own tree step the same estimate gives 2.332
to 2.784 ns with 0.452 ns of skew over the flip-flops; its sign-off
figures were 0.12 ns lower at the top and 0.18 ns lower at the bottom.

.. list-table:: Tree step variants, clk flip-flops, placement estimates at slow
   :header-rows: 1
   :widths: 52 16 16 16

   * - Variant
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - trial-2.0c's tree
     - 2.332
     - 2.784
     - 0.452
   * - SRAM tree from a buffer of its own beside the pad, so that no
       repair buffer lands on the flops' trunk
     - 2.172
     - 2.624
     - 0.452
   * - and trunk repeaters 2,500 um apart (none): the repair put a buffer
       back
     - 2.174
     - 2.626
     - 0.452
   * - and gated leaves sized like the others (``buf_2``, ``buf_4``)
     - 2.199
     - 2.665
     - 0.465
   * - and upper groups halved until at most 0.20 pF (cts-2.0f)
     - 2.208
     - 2.558
     - 0.350
   * - and upper groups halved until at most 0.16 pF
     - 2.251
     - 2.600
     - 0.349

The first and fifth rows went into c722659, with the ECO stage's antenna
rounds raised from three to five.

Run clean-2.0a
--------------

``make signoff NUM_CORES=6`` (the layout at 8 threads, as the script
pins it) from a clean clone of c722659 with the lock beside it, started
at 03:22 UTC on 2026-12-24; the GDS was written at about 05:17 and the
sign-off step started at 05:24. Its logs are not in the repository.

- Tree step: ``clk`` has 604 leaves over its 3,739 ungated flip-flops,
  82 gates over 3,442, and eight cells from the pad to every ungated
  flip-flop (nine in trial-2.0d): the wire repair added no buffer to the
  flops' trunk. The load bound split the upper levels into 22, 22 and 3
  drivers, and the tree has 114 ``buf_16`` against 91.
- Global route: no overflow (Metal2 28.7%, Metal3 29.2%, Metal4 10.8%,
  Metal5 5.7%).
- ECO stage: setup +0.719 ns and hold +0.029 ns before, +0.723 ns and
  +0.118 ns after, on its extraction; antenna rounds on 38 nets, then 2,
  then none, and 0 nets at the kit's ratios. Seven flip-flops got a
  clock leaf buffer for their slew: six in the downlink FIFO, behind
  gates whose 32 or 33 flip-flops are spread widely, and one of
  ``dl_clk``.
- ``write-digest`` and ``eco-dry-run`` passed (``digest: PASS 62
  layers, none changed``), then the views.

Sign-off, as printed::

  FAIL  rebuilt      3 of 8 items passed
  FAIL  clocks       24 of 27 items passed
        fail slew/func/typ_1p20V_25C: 160.69 ps (at most 150), u_core.u_dl_tx.hold[42]$_DFFE_PN0P_/CLK; 1 of 7888 pins over
  PASS  antenna      1 of 1 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        60 of 60 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          24 of 24 items passed
  PASS  goals        4 of 4 items passed
  figures: ... die_area_um2=6.1108e+06 ... power_mw=110.19 ... setup_slack_ns=0.60003 hold_slack_ns=0.050814 ... core_power_mw=43.427
  SIGNOFF FAIL fdbaq_chip (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, levels, faults, record

``rebuilt`` fails because the committed views are release 1.2's, and
they differ in more than the timing: the LEF is 2,472 um square and
every pad of the pad map sits 4 um further out. The floorplan step had
sized the die from the cells at 53%, and the clock gates and their
enables took the cells from 739,633 to 748,099 um2, so the core grew from
1,758 to 1,762 um. Every 2.0 run since trial-2.0a had that die; the
requirement to keep release 1.1's outline and pads had not been checked
by any step. The outline is now fixed at 2,468 um (913b9b7, flow/config.mk
``FIXED_DIE_SIZE``), which puts the cells at 53.24% of the core. The
floorplan step stops when a fixed outline leaves an odd core (seen with
2,469 um, FLW-0961), when the cells fall outside ``CORE_UTIL_LIMITS``
(2,300 um, 65.1%, FLW-0962) or when the pads do not fit (2,300 um with
the limits widened, FLW-0963).

The clock slew miss is a ``dl_clk`` flip-flop at 0.2105 ns at slow, just
under the ECO stage's bound of 0.21 ns for a leaf buffer; clock pins read
0.70 to 0.77 of their slow slew at typical on sign-off's extraction, so
the bound is now 0.19 ns (b431020).

Project checks: every step passed except ``signoff`` (above) and
``clock-targets``:

.. code-block:: text

   FAIL insertion: clk reaches its 7181 flops in 2.041 to 2.575 ns at slow_1p08V_125C (at most 2.5)
   FAIL skew: clk skew 0.534 ns over its 7181 flops, gated ones included, at slow_1p08V_125C (at most 0.5)
   FAIL slew: worst clock pin slew 160.7 ps (dl_clk, flops) at typ_1p20V_25C (at most 150)
   PASS tree_power: the clock trees take 11.522 mW at typ_1p20V_25C on the workload activity (at most 18)

.. list-table:: Clock tree record, clean-2.0a, slow corner (ns)
   :header-rows: 1
   :widths: 34 10 10 12 12 12 10

   * - Clock and sinks
     - Sinks
     - Levels
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - ``clk``, all flip-flops
     - 7,181
     - 8 to 9
     - 2.041
     - 2.225
     - 2.575
     - 0.534
   * - ``clk``, ungated flip-flops
     - 3,739
     - 8
     - 2.041
     - 2.236
     - 2.481
     - 0.440
   * - ``clk``, gated flip-flops
     - 3,442
     - 8 to 9
     - 2.089
     - 2.213
     - 2.575
     - 0.486
   * - ``clk``, SRAM clock pins
     - 20
     - 5
     - 1.462
     - 1.496
     - 1.542
     - 0.080
   * - ``clk``, clock gates
     - 82
     - 5
     - 1.607
     - 1.642
     - 1.829
     - 0.222

The insertion delay fell by 0.09 ns and all flip-flops but the six behind
the ECO's leaf buffers arrive by 2.481 ns; those six set the maximum. The
skew rose by 25 ps, since the upper groups that the load bound split off
are light and fast: the earliest flip-flops (2.041 ns) hang on drivers
with one to four loads. This was the third attempt on the two targets
(the first tree in trial-2.0a, the gate's own buffer in trial-2.0c and
trial-2.0d, and this one), and both stay open in ``signoff/pending`` with
their best figures: insertion 2.575 ns (this run) and skew 0.509 ns
(trial-2.0d). What limits them: the flip-flops of a downlink FIFO entry
lie up to 1,090 um apart behind one gate, whose leaves then need a leaf
buffer for slew; and each level's delay is set by its load, so balancing
by equal levels leaves the spread of loads in the skew. A fourth variant
was tried at the tree step only (run cts-2.0g: leaves of gated flip-flops
within the leaf span, and a gate driving one buffer for each eight of
them): three ``buf_16`` inputs beside a ``sg13g2_slgcp_1`` gave 0.59 ns
of slew at its output in the estimate and a latest flip-flop at 2.93 ns,
and it was not taken.

Power at the workload (``make power-breakdown``, reconciled with
sign-off's figures to 0.000 mW): core 43.43 mW, of it clock trees
11.34 mW, gates 0.21 mW, flip-flops 21.33 mW, logic 2.55 mW, hold
buffers 0.39 mW, repair buffers 3.62 mW and SRAMs 3.98 mW; ``clk``'s
flip-flop branch 9.43 mW. The trees and gates take 0.56 mW more than in
trial-2.0d, for the 23 further ``buf_16``.

``antenna-layers`` found ``0 markers on 0 gate shapes`` and the timing
reports passed. The run ended at 06:47 UTC (3 h 25 min) with ``22
passed, 2 failed`` (``signoff`` and ``clock-targets``).

Runs clean-2.0b to clean-2.0d
-----------------------------

Run clean-2.0b, ``make signoff NUM_CORES=6`` from a clean clone of
913b9b7 (the fixed outline), started at 05:30 UTC. Its floorplan step
made the 2,468 um die with the cells at 53.24%, and ``check_floorplan.py``
on its placed database passed every item (utilization 57.7%, the bank
channels at 45.3% and 48.1% against 48.6%, spare reach 137 um, the
revision ties for 0x20). Its checkout was moved to b431020 (the ECO
stage's slew bound) before any later step read that file. The global
route step then stopped at 05:45: repair had put a long-wire buffer of a
scan link between two downlink hold flip-flops on the core's north edge
above the keep-out, 389 um from the nearest row below it, beyond the
legalizer's reach of 100 rows (DPL-0036). The same step, rerun on
clean-2.0b's tree-step database with a8d6602's legalization guard, moved
that one instance to the keep-out's west edge and went on.

Run clean-2.0c, ``make signoff NUM_CORES=6`` from a clean clone of
a8d6602, started at 06:35 UTC. Its global route step moved the one
buffer and ended with no overflow (18.3% of the tracks used). Its tree
step's estimate at slow put ``clk``'s flip-flops at 2.204 to 2.845 ns,
against 2.208 to 2.558 ns on clean-2.0a's placement. The latest were
behind a downlink FIFO gate whose buffer the legalization had set 220 um
away (the gate's output at 0.37 ns of slew), and the root drove the
eight drivers into which the load bound had split the top level (0.31 ns
of slew). The run was stopped in detailed routing at 07:11.

Run cts-2.0h reran the tree step on clean-2.0c's placed database with
each gate's buffer put back beside its gate after the legalization (eight
had been 20 um or more away) and the top level left unsplit: 2.117 to
2.477 ns, skew 0.360 ns, the worst flip-flop clock slew 0.130 ns at
slow. Both went into b009cfd.

Run clean-2.0d, ``make signoff NUM_CORES=8`` from a clean clone of
b009cfd, started at 07:12 UTC. Its tree step gave the same tree as
cts-2.0h (8 gate buffers moved back, 2.117 to 2.477 ns in the same
estimate), and its global route ended with no overflow (18.3% of the
tracks) after moving the one buffer off the keep-out. The detailed
route ended with 0 violations (1,819 s). The ECO stage began at setup
+0.830 ns and hold +0.057 ns on its extraction, gave seven flip-flops a
clock leaf buffer, inserted 35 hold buffers, and then stopped at 08:06
on its placement check (DPL-0033): after the legalization, which locks
every cell that repair left unchanged, the drive-2 flip-flop
``u_core.u_chan1.u_bbuf.ram_ren`` overlapped the hold buffer
``hold27766``. The stage wrote its failure marker and the routed database
went on unrepaired, so the run cannot be the release candidate; its
``eco-stage`` step will fail. The run was still going (GDS step) when
this record was written, and its later results are not recorded here.

The flip-flop had been FIRM (the SRAM register rows), so the
legalization could move neither it nor its locked neighbour. The ECO
stage now frees a new or resized FIRM cell for that legalization and
restores its status after it. Run eco-2.0d reran the ECO stage with that
change on clean-2.0d's routed database (``flow/eco_extract.tcl`` and
``flow/eco.tcl`` through the flow's ``run`` target in a work folder of
its own): it passed the placement check and went on to reroute its 170
nets at 08:12 UTC; its end is not recorded here.
The build folders of clean-2.0d and eco-2.0d were lost before their ends
were read, so neither result is recorded.

Run clean-2.0e
--------------

``make signoff NUM_CORES=8`` from a clean clone of 5b910ca, the RTL with
the descriptor slots, the LOOP step and the receive word enable (Function,
above), started at 17:33 UTC. Synthesis gave 8,198 flip-flops, 4,408 of
them behind 106 gates. The tree step built ``clk`` with 3,741 ungated
flip-flops on 603 leaves and 3,880 gated ones behind 90 gates, and
``rx_clk`` with 75 on 19 leaves and 528 behind 16 gates::

  clock tree clk: 3741 flops on 603 leaves, 3880 behind 90 gates, 20 SRAM pins, 4 levels and the root above the leaves, 2 trunk buffers, cells sg13g2_buf_4 612 sg13g2_buf_2 247 sg13g2_buf_8 488 sg13g2_buf_16 123

The global route ended with no overflow (19.33% of the tracks) and its
timing repair at +0.218 ns of setup. The detailed route ended with 0
violations after 17 iterations. The ECO stage began at 19:38 with setup
+0.797 ns and hold +0.074 ns on its extraction, gave 11 flip-flops a
clock leaf buffer, sized up 58 drivers and buffered 6 for slew, rerouted
223 nets with 0 violations, and then ran its antenna rounds on ratios
10% under the kit's (34 nets, then 5). Each round is a detailed route of
about 15 minutes at eight threads, and the stage's one-hour limit cut it
in the second round at 20:38, so the routed database went on unrepaired
and the GDS step began. The run was stopped there, the ECO stage's
outputs and the final database removed, and ``make signoff`` started
again in the same clone at 20:41 with ``ECO_TIMEOUT=7200``, which reran
the ECO stage from the same routed database (make found every earlier
stage up to date). The limit is 7,200 s in the flow from d07061e.

The rerun ECO stage ended at 22:38 after five antenna rounds (34, 5, 2, 1
and 1 nets on the margin ratios), with 0 nets over the kit's rules::

  eco after: setup 0.811 ns, hold 0.101 ns, slew 69 and capacitance 21 violations

GDS, digest, dry run of the metal-change scripts and views passed. The
recording sign-off (``signoff run ... -j 8 --record``, 23:00 to 23:31)
printed::

  figures: bench_rx_msps=100 synth_cells=50057 die_area_um2=6.091e+06 core_area_um2=3.0821e+06 cell_area_um2=9.9015e+05 wire_length_um=4.0339e+06 power_mw=110.47 period_ns=8.333 setup_slack_ns=0.32352 hold_slack_ns=0.056892 timed_endpoints=78125 exceptions=26 excepted_endpoints=18956 max_delays_ns=8.333 multicycles=7 core_power_mw=43.737
  SIGNOFF FAIL fdbaq_chip (not signed off): 27 passed; failed: clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record

Passed among the 27: bench (17 of 17), coverage, mutants, gatesim (24 of
24), equiv, crossings, slack (60 of 60, setup +0.324 ns, hold
+0.057 ns), antenna (0 nets), grid, IR drop (0.191% on VDD, 0.164% on
VSS), DRC (591 rules with density), LVS, routing and the goals (core
power 43.74 mW against 57, clock power 11.55 mW against 18, die
6.091 mm2, 100 Msps). The misses:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Item
   * - ``clocks``
     - ``slew/*/typ_1p20V_25C: 170.37 ps (at most 150),
       u_core.u_chan1.u_alloc.map0_men$_DFF_PN0_/CLK; 5 of 8328 pins
       over``, in every mode
   * - ``electrical``
     - ``capacitance/*/slow_1p08V_125C: 1 pins over; worst
       u_core.u_chan1.u_bbuf.u_ram.u_macro/A_DOUT[20] 67.84 fF (at most
       64)``, in every mode
   * - ``rebuilt``
     - the committed views are release 1.2's, and the three Liberty views
       differ from this run's (area 3,623,240 against 3,583,451 um2 and
       the pin timing); ``views/`` was not updated, since the layout does
       not pass

The three misses stand in ``signoff/pending`` with these figures. Of the
project checks, overflow, floorplan (placed and
final), decap (0.717 nF LOCKED in every database and the GDS), scan
shift simulation, four-state run, current density of the chip and of the
bank channels (channel 1's worst 0.320 of the bound) and peak power
(36.45 mA a rail, 45.56 mA at 1.25 times) passed; the power record,
breakdown, clock tree record and targets, fill timing, per-layer antenna
and timing reports had not ended when this record was written. Later in
the same run the power record, breakdown, clock tree record and fill
timing passed, and the clock targets failed::

  FAIL insertion: clk reaches its 7621 flops in 2.003 to 2.539 ns at slow_1p08V_125C (at most 2.5)
  FAIL skew: clk skew 0.536 ns over its 7621 flops, gated ones included, at slow_1p08V_125C (at most 0.5)
  FAIL slew: worst clock pin slew 170.4 ps (clk, flops) at typ_1p20V_25C (at most 150)
  PASS tree_power: the clock trees take 11.520 mW at typ_1p20V_25C on the workload activity (at most 18)

The latest ``clk`` flip-flops are behind the downlink FIFO's gate
``g_entry[1].g_part[1]`` (2.230 to 2.539 ns). With the fill extracted,
slow setup was +1.085 ns on the core's paths in func and +0.778 ns in
shift, and fast hold +0.101 ns. The per-layer antenna run and the timing
reports were stopped with the session and have no result.
``runs/clean_2_0e.png`` is its GDS. ``runs/signoff.csv`` keeps release
1.2's record, since the run is no release.

Both layout misses were traced afterwards on this run's databases. The
five slow clock pins are the eight flip-flops of one leaf net,
``clktree_clk_leaf_166_net`` (a ``sg13g2_buf_4``, 0.13 pF). One of them,
``map0_men``, is an SRAM register that placement fixed beside its pin at
(550, 1538). The ECO stage sized it up to ``sg13g2_sdfrbpq_2`` and, with
every other cell locked and the rows beside the SRAM full, legalization
put it at (778, 1191), 575 um away and 340 um from its leaf buffer. The
long leaf wire slowed all eight pins. The SRAM output
``u_chan1.u_bbuf`` ``A_DOUT[20]`` drives two registers within 100 um of
its pin and two antenna cells that the floorplan put beside them, at
(606, 1527) and (741, 1561), so its route is 290 um long. It had
67.5 fF at slow before the ECO stage as well as after, and the stage
repaired no macro output. Setup on its read path was +2.53 ns at slow.

Run eco-2.0f
------------

The ECO stage of 702c128 on a copy of clean-2.0e's routed database, in a
clone whose earlier stages make found up to date, started at 00:45 UTC.
The stage now buffers each SRAM output whose net reaches 90% of the
64 fF limit at slow, frees every cell within about 40 um of a new or
resized one in legalization, and gives a register that legalization
still moves over 150 um from its clock driver a leaf buffer of its own::

  eco: u_core.u_chan1.u_alloc.u_map0.u_macro/A_DOUT[25] at 66.53 fF at slow gets buffer eco_macro_buffer_0
  eco: u_core.u_chan1.u_bbuf.u_ram.u_macro/A_DOUT[20] at 67.51 fF at slow gets buffer eco_macro_buffer_1
  eco: legalizing with 44544 cells locked and 6941 near a changed cell free to shift
  eco: cells that were placed before moved up to 291.1 um, 166 of them over 20 um
  eco: 1011 nets to route again

``map0_men`` stayed in place and both buffers were placed within 60 um of
their pins, but the freed cells that the legalizer took last, mostly
antenna cells from the channel between ``u_map0`` and ``u_bbuf``, went up
to 291 um, some above the SRAM. The incremental global route ended with
congestion (``GRT-0115``, with the tree's rule dropped on five SRAM clock
nets). The detailed route cleared it (586 violations, then 0), but the
first antenna round's 94 diodes were routed again by the global router
without that allowance, and the detailed router refused its guides::

  [ERROR DRT-0352] Input route guides are congested.

The stage failed at 01:55 and the routed database went on unrepaired; the
run was stopped during sign-off. In a478ace only the logic cells in the
same or the next row and within 12 um of a macro output buffer or of a
resized register beside an SRAM are freed, antenna cells never, and the
leaf buffer for a register moved far stays as the fallback.

Run eco-2.0g
------------

The ECO stage of a478ace on the same copy, from 01:57 UTC. It buffered the
same two SRAM outputs and freed 23 cells beside its four anchors (the two
buffers and two resized SRAM registers)::

  eco: legalizing with 51462 cells locked and 23 beside 4 macro buffers and registers free to shift
  eco: cells that were placed before moved up to 270.8 um, 35 of them over 20 um
  eco: 260 nets to route again

No register ended over 150 um from its clock driver, so no leaf buffer
was added after legalization. The incremental global route again ended
congested (``GRT-0115``); the detailed route went from 1,211 violations to
0 in five iterations, and the first antenna round stopped as in eco-2.0f
with ``DRT-0352``. ``repair_antennas`` takes the same ``-allow_congestion``
as the incremental route before it from c74039e. The run was stopped in
its GDS step.

Run eco-2.0h
------------

The ECO stage of c74039e on the same copy, from 02:29 UTC, followed by
``make signoff NUM_CORES=8`` in the same clone, which found the ECO stage
up to date and went on from the GDS step. The stage's legalization and
route were as in eco-2.0g (260 nets), and its three antenna rounds (36, 3
and 5 nets on the margin ratios, 70, 18 and 9 diodes) ended with 0 nets
over the kit's rules at 03:40, 71 minutes after it began::

  eco after: setup 0.811 ns, hold 0.093 ns, slew 61 and capacitance 20 violations

The make process above the stage was stopped at 03:25 with the stage left
running, for fear that its two-hour limit would cut the later rounds; the
database was then copied on as the flow's recipe does. The stage ended
well within the limit, which is 10,800 s in the flow from 34aa898.

GDS, digest, dry run and views passed, and the recording sign-off
printed::

  figures: bench_rx_msps=100 synth_cells=50057 die_area_um2=6.091e+06 core_area_um2=3.0821e+06 cell_area_um2=9.9017e+05 wire_length_um=4.0356e+06 power_mw=110.46 period_ns=8.333 setup_slack_ns=0.19321 hold_slack_ns=0.054434 timed_endpoints=78128 exceptions=26 excepted_endpoints=18962 max_delays_ns=8.333 multicycles=7 core_power_mw=43.728
  SIGNOFF FAIL fdbaq_chip (not signed off): 25 passed; failed: grid, ir, clocks, electrical; open: rebuilt; not applicable: frozen, levels, faults, record

Both misses of clean-2.0e are gone: the worst clock pin reads 129.69 ps
at typical, and no pin is over its capacitance limit. The sign-off's
only complaint in ``clocks`` is the pending row that no longer fails, and
the new bench section of ``bist`` passed in the bench and at gate level
(gatesim 24 of 24). The new misses come from the stage's own changes:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Item and cause
   * - ``grid``
     - ``pins: 4 supply pins are on no net of their kind``, the two SRAM
       output buffers, which the stage kept from repair and which
       ``global_connect`` then skipped
   * - ``ir``
     - error: ``the current of eco_macro_buffer_1, eco_macro_buffer_0
       cannot be counted, since their supply pins are on no supply
       net``, so there is no drop figure for this layout
   * - ``electrical``
     - ``slew/*/slow_1p08V_125C: u_core.u_chan1.u_alloc.u_map0.u_macro/A_WEN
       0.9221 ns (at most 0.5952)``, 0.545 ns against 0.476 at typical.
       The register ``map_wen`` drives the pin and a ``sg13g2_buf_4``,
       ``place19599``, that legalization took from (570, 1538) to
       (769, 1557) when it freed the cells beside the resized
       ``map0_men``

Setup is +0.193 ns at slow on the downlink output ``dl_data[10]``
(+0.324 ns in clean-2.0e), +1.095 ns inside the core; hold +0.054 ns at
fast. Mutants caught 26 of 30 and 19 of 20. The project checks' floorplan
check of the final database failed on the same four supply pins, and the
current-density checks and the power record could not run without the
drop analysis; overflow, placed floorplan, decap, scan shift, four-state
run, peak power and power breakdown passed. The clock targets::

  FAIL insertion: clk reaches its 7621 flops in 2.002 to 2.530 ns at slow_1p08V_125C (at most 2.5)
  FAIL skew: clk skew 0.528 ns over its 7621 flops, gated ones included, at slow_1p08V_125C (at most 0.5)
  PASS slew: worst clock pin slew 129.7 ps (dl_clk, flops) at typ_1p20V_25C (at most 150)
  PASS tree_power: the clock trees take 11.508 mW at typ_1p20V_25C on the workload activity (at most 18)

With the GDS fill extracted, slow setup was +1.083 ns inside the core and
+0.192 ns on the outputs in func, fast hold +0.093 ns and output hold
+0.056 ns. The per-layer antenna run was stopped at 05:11 to free the
machine for eco-2.0i, and the timing reports were not run.
``runs/eco_2_0h.png`` is its GDS.

From ba607f1 the stage frees cells only beside the SRAM output buffers,
so that a resized SRAM register that lands far gets its leaf buffer
instead, and releases the buffers before ``global_connect``.

Run eco-2.0i
------------

The ECO stage of ba607f1 on another copy of clean-2.0e's routed
database. A first start at 04:34 was cut at the end of a session in its
antenna rounds; the stage was started again on the same copy at 06:36
UTC (``make eco NUM_CORES=8`` in a clone of cd6c158) and ended at 07:56,
80 minutes later, after four antenna rounds (66, 27, 5 and 1 diodes)::

  eco: legalizing with 51480 cells locked and 5 beside 2 macro output buffers free to shift
  eco: cells that were placed before moved up to 575.3 um, 20 of them over 20 um
  eco: u_core.u_chan1.u_alloc.map0_men$_DFF_PN0_ was moved over 150 um from its clock driver and gets a leaf buffer
  eco after: setup 0.811 ns, hold 0.101 ns, slew 75 and capacitance 20 violations

The two SRAM output buffers landed 130 and 190 um from their pins, at the
east end of the channel between u_chan1's map and block buffer SRAMs,
whose rows were full. ``make signoff NUM_CORES=8`` then went on from the
GDS step, and the recording sign-off printed::

  figures: bench_rx_msps=100 synth_cells=50057 die_area_um2=6.091e+06 core_area_um2=3.0821e+06 cell_area_um2=9.902e+05 wire_length_um=4.0343e+06 power_mw=110.48 period_ns=8.333 setup_slack_ns=0.32496 hold_slack_ns=0.057127 timed_endpoints=78125 exceptions=26 excepted_endpoints=18956 max_delays_ns=8.333 multicycles=7 core_power_mw=43.753
  SIGNOFF FAIL fdbaq_chip (not signed off): 26 passed; failed: grid, clocks, electrical; open: rebuilt; not applicable: frozen, levels, faults, record

Both of eco-2.0h's own misses are gone: ``grid`` and ``electrical``
failed only on their pending rows, which no longer fail, and the drop
analysis ran (0.191%, 2.30 mV). Setup +0.325 ns at slow, hold +0.057 ns
at fast, clock power 11.56 mW, core power 43.75 mW. The one real miss is
``clocks``: ``slew/*/typ_1p20V_25C: 179.89 ps (at most 150),
u_core.u_chan1.u_alloc.u_map0.u_collar.bist_ren$_DFF_PN0_/CLK; 7 of 8328
pins over``. The leaf buffer that the stage gave ``map0_men`` stands
beside the register's new place, at (795, 1191), and is fed from the
register's old leaf net, ``clktree_clk_leaf_166_net``, whose buf_4
driver stands at (536, 1527) beside the map SRAM with seven other
registers. That net now runs 595 um to the new buffer, and its seven
clock pins are the seven over the bound.

The SRAM input slews of the ECO database, read in a probe on its own
extraction at slow, were at most 0.589 ns (``A_MEN`` of the same SRAM,
driven by the moved ``map0_men``) against the SRAM views' 0.5952. The
probe read ``A_MEN`` at 0.565 ns and ``A_REN`` at 0.756 ns before the
stage, so the resizing of those registers was needed.

The project checks were stopped in the scan shift simulation to free the
machine; overflow, both floorplan checks and decap had passed.

A clock leaf stage after the ECO stage (``flow/eco_clock.tcl``, from
6def068) feeds such a buffer from the net one level up, here
``clktree_clk_l2_23_net``, the input of the leaf buffer that drove it, so
that the leaf keeps its length. Only those two nets are routed again.

Run eco-2.0j
------------

The clock leaf stage of 6def068 on eco-2.0i's ECO database, from 09:18
UTC, and the rest of ``make signoff NUM_CORES=8`` after it in the same
clone, brought to b7898be before the sign-off step (its changes after
6def068 were records and the pending list only)::

  eco clock: eco_clock_leaf_11, 595.1 um from clktree_clk_leaf_166, now fed from clktree_clk_l2_23_net
  eco clock: 2 nets to route again

The stage took 17 minutes, its detailed route five of them, and ended
with 0 router violations and 0 antenna violations, so no diode was added.
GDS, digest, dry run and views passed, and the recording sign-off
printed::

  figures: bench_rx_msps=100 synth_cells=50057 die_area_um2=6.091e+06 core_area_um2=3.0821e+06 cell_area_um2=9.902e+05 wire_length_um=4.0338e+06 power_mw=110.47 period_ns=8.333 setup_slack_ns=0.32511 hold_slack_ns=0.057127 timed_endpoints=78125 exceptions=26 excepted_endpoints=18956 max_delays_ns=8.333 multicycles=7 core_power_mw=43.737
  SIGNOFF OPEN fdbaq_chip (not signed off): 29 passed; open: rebuilt; not applicable: frozen, levels, faults, record

The worst clock pin reads 131.47 ps at typical (``u_core.u_dl_tx.hold[2]``,
0 of 8,328 over 150). No pin is over its slew, capacitance or fanout
limit, and the grid has every supply pin on its net. Setup is +0.325 ns at
slow (+0.811 ns in shift), hold +0.057 ns at fast, IR drop 0.191% on VDD
and 0.164% on VSS, antenna 0 nets, DRC (591 rules) and LVS clean,
gatesim 24 of 24, coverage 99.7% of lines and 96.9% of branches, mutants
26 of 30 and 19 of 20. Power at the workload is 110.47 mW, the core
43.74 mW against the goal of 57 and the clock trees 11.54 mW against 18.

``rebuilt`` was open only because ``views/`` held release 1.2's views:
the Liberty views differ, while the LEF, the three SDC files and the pad
map equal this run's. The release commit holds this run's views, its
digest (``signoff/release_2_0.digest``), its record (``runs/signoff.csv``)
and its layout picture (``runs/release_2_0.png``), and drops the
``rebuilt`` row from ``signoff/pending``.

The project checks of the same ``make signoff`` ran on after the release
commit was made. Overflow (0, Metal2 28.56% and Metal3 28.84% used), both
floorplan checks (59.0% placed; 65 spare clusters, every row point within
137 um; revision ties for 0x20), decap (0.717 nF LOCKED in every database
and the GDS), scan shift, four-state run, current density (0.568 of the
bound at worst, a VSS Via3; 0.235 and 0.320 in the bank channels), peak
power (110.47 mW, 36.45 mA a rail, 45.56 mA at 1.25 times), the power
record (``runs/power_integrity_2_0.txt``: 0.191% on VDD and 0.164% on VSS
at the workload, 0.239% and 0.205% at 1.25 times) and the power
breakdown (``runs/power_breakdown_2_0.txt``) passed. The clock targets::

  FAIL insertion: clk reaches its 7621 flops in 2.002 to 2.537 ns at slow_1p08V_125C (at most 2.5)
  FAIL skew: clk skew 0.535 ns over its 7621 flops, gated ones included, at slow_1p08V_125C (at most 0.5)
  PASS slew: worst clock pin slew 131.5 ps (dl_clk, flops) at typ_1p20V_25C (at most 150)
  PASS tree_power: the clock trees take 11.518 mW at typ_1p20V_25C on the workload activity (at most 18)

With the GDS fill extracted, slow setup in func was +1.086 ns inside the
core (+1.095 without it) and +0.324 ns on the outputs, +0.780 ns in shift;
fast hold +0.101 ns and output hold +0.058 ns; the select lag 2.365 ns at
slow and 0.976 ns at fast.

The per-layer antenna run (``make antenna-layers``, 8 threads, from
11:23 to about 12:20) printed ``antenna per layer: 0 markers on 0 gate
shapes`` and passed, and the timing reports (``make timing``) passed.
``make signoff`` ended ``24 passed, 1 failed`` with ``failed steps:
clock-targets``, the pending clock targets above.

Run release-2.0
---------------

``signoff run signoff/fdbaq_chip.toml --release --out build/signoff/release
-j 6`` in a clean clone of d8310d9 (the release commit: eco-2.0j's views,
digest, record and picture), with ``build`` linked to eco-2.0j's build,
from 10:57 to 11:56 UTC beside the project checks of eco-2.0j::

  PASS  rebuilt      8 of 8 items passed, 1 s
  PASS  lvs          24 of 24 items passed, 3273 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS fdbaq_chip: 31 passed; not applicable: frozen, levels, faults

Its figures equal eco-2.0j's. ``.ci/run`` with CI=true and an empty HOME
on a clean clone of d8310d9 gave 10 passed and 0 failed (run ci12).
