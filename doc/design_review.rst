Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it. A second review of the
plan added five cases, and the plans of releases 1.1 and 1.2 were reviewed
in turn. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs
are named by their ``+test`` argument; flow checks by their make target.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A downlink reset cleared only the ``dl_clk`` half of a full FIFO; the
       ``clk`` side then missed the full condition and overwrote unread
       words, and a one-cycle request was missed by a slow far clock.
     - high
     - Each link reset owns its whole FIFO, is a level held until the far
       domain acknowledges, asserts on both halves, and each half is
       released by its own synchronizer.
     - bench ``dl_reset`` (FIFO empty, mid-packet at three phases, full
       with ``dl_clk`` stopped), ``rx_reset``
   * - DR-2
     - A 16-entry FIFO of packet lengths overflowed after about 22 us with
       ``dl_clk`` stopped and misframed every later packet.
     - high
     - No length FIFO: the header, written last into the block's first
       word, carries the length, and the reader reads it first.
     - bench ``stall``; Murphi models (``make model``)
   * - DR-3
     - A ledger drained at the programmed rate drifted from the real queue
       when ``dl_clk`` was slow, and padding and status went uncounted.
     - high
     - The ledger counts queue words, header and padding included, is the
       committed occupancy plus outstanding charges, and falls only by the
       words the reader takes.
     - bench ``stall`` (ledger equals committed occupancy at idle, in a
       status packet) and every run's status checks; ``make ledger-long``
       (a million cycles, ``dl_clk`` 1% slow, a status request each line)
   * - DR-4
     - The bank block and the south region's macros did not fit the core.
     - high
     - Receive registers clustered at the south-west corner, bank block
       1,668 um wide, the six 256x32 in two rows of three.
     - ``make floorplan-check``, ``make early``
   * - DR-5
     - Line ends were never flushed, short blocks were normalized by 128,
       and the map-bank swap was out of step with the pipeline.
     - medium
     - Line length in the LINE_START, short blocks normalized by their
       count, the pipeline steps out after the last sample, and each block
       carries its own bank select.
     - bench ``lines``, ``basic``
   * - DR-6
     - The SRAM access rule around ``A_BIST_EN`` was broken on entry and
       exit of BIST, and map banks were read before they were written.
     - medium
     - ``bist_en`` synchronized and holding the pipeline and downlink in
       reset, ``A_BIST_EN`` from a register with the enables low around its
       change, per-bank valid counts.
     - bench ``bist``; assertion ``bist_switch_quiet`` in ``mbist_collar``;
       ``make fourstate`` (no unknown control output or SRAM read)
   * - DR-7
     - Reset synchronizers on scan chains cleared their domain during
       shift.
     - medium
     - In ``test_mode`` every asynchronous clear follows ``rst_n`` through a
       mux, and soft resets are gated off.
     - ``make scan-sim`` (0011 and walking patterns through all eight
       chains, no clear active during shift)
   * - DR-8
     - SRAM inputs failed hold by about 1 ns at the slow corner.
     - medium
     - Bit masks tied high, about 2,200 delay cells budgeted, timing from
       the kit's SRAM library.
     - hold after the clock tree in the run record "Corridor floorplan,
       scan stitching and clock tree" (-2.1 ns at the slow corner before
       repair); after routing the worst hold paths that sign-off reports
       end on scan links, not SRAM inputs (record "First full pass": -0.26
       ns at slow); the SRAM inputs' own slacks were not listed
   * - DR-9
     - The bank channel was over-full.
     - medium
     - Only bank registers, hold cells, slot and pointer logic and collars
       sit in the channel.
     - ``make floorplan-check`` (bank-channel density after placement)
   * - DR-10
     - Via cuts, not straps, set the grid; the cut current unit was unstated.
     - medium
     - Cut unit stated, TopMetal1 pitch and width derived from the via stack
       current in the densest region.
     - ``make current-density`` on sign-off's per-segment currents (seen
       to fail on a grid with doubled TopMetal1 pitch)
   * - DR-11
     - Downlink output muxes by the east-wrapped pads sat on another clock
       branch, with unbudgeted skew.
     - low
     - Output muxes in the nearest rows, identical mux cells for data and
       ``dl_fclk``, skew reported and bounded.
     - ``make timing`` on the final database: port registers within
       0.103 ns of their clock's mean arrival, and the data muxes' select
       0.36 ns apart at slow and 0.26 ns at fast, at least 3.38 ns and
       1.47 ns after the ``dl_fclk`` mux's (record "First full pass");
       the output window itself is open there

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A 257-sample line followed at once by two 1-sample lines opened
       blocks faster than the input-period pipeline could read them, and
       block 4 overwrote block 0 in the buffer.
     - high
     - The quantizer runs from a queue of closed blocks over a ring, not
       from input periods; a line without room is dropped whole and
       counted.
     - bench ``short``
   * - R2-2
     - A downlink reset in mid-packet cleared the reader's remaining
       length, and the reader took payload as a header.
     - high
     - The packet's end pointer is kept outside the downlink reset; the
       read pointer moves to it and the ledger falls by the skipped words.
     - bench ``dl_reset`` (resets swept across a packet's header and its
       reads in flight)
   * - R2-3
     - Dropped blocks left their charges in the ledger, which then forced
       the lowest rate for good.
     - high
     - A drop removes the block's whole charge in the same cycle as the
       rewind.
     - bench ``stall`` (ledger equals committed occupancy at idle after
       drops)
   * - R2-4
     - Pacing words inside whole packets left half the downlink idle.
     - medium
     - A packet starts when its channel's token count is positive and goes
       at link speed; the count may go negative, capped at 64 words.
     - bench ``pacing``
   * - R2-5
     - A core pipeline reset truncated a packet, and the formatter lost
       framing.
     - medium
     - The reader keeps the remaining length through the reset and sends
       zero words to complete the packet, counted in ``packets_aborted``.
     - bench ``core_reset``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PM-1
     - A downlink reset after the header's bank read but before its length
       arrived skipped with a stale length, and the reader then took a
       payload word as a header.
     - high
     - The read pointer moves when a word reaches the reader; a packet
       whose header has not arrived is sent whole after the reset.
     - bench ``dl_reset`` (header sweep); ``make model``
   * - PM-2
     - A reset left bank reads in flight, whose data then reached an idle
       reader.
     - high
     - Both resets cancel reads in flight.
     - bench ``dl_reset``, ``core_reset`` (reads-in-flight sweeps)
   * - PM-3
     - A downlink reset soon after a core reset moved the read pointer to a
       stale packet end, past the commit pointer.
     - high
     - The skip applies only inside a packet whose header has arrived.
     - bench ``core_reset`` (downlink resets 12, 24 and 48 cycles after a
       core reset)
   * - PM-4
     - A drop that rewound to the commit pointer, while a header was still
       queued, let the next block overwrite a committed packet.
     - high
     - A drop rewinds to its own block start.
     - bench ``stall`` (drops behind a queued header)
   * - PM-5
     - Bursts of short blocks filled the packer's FIFO, since each header
       waits for its slot.
     - medium
     - A full FIFO holds the quantizer; the ring absorbs the pause.
     - bench ``short`` (``make model`` checks the drop rule, not the hold)


Review of the revised floorplan
-------------------------------

After the first full passes the floorplan was revised so that no macro row
separates logic that talks across it, and the revised plan was reviewed
again by reading, against the area, current and timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - Bank channels of 180 um with 40 um halos keep 100 um of rows for a
       pair's registers, write muxes and hold cells, about 53% of the rows
       before the clock tree and repair. The fifth pass's hottest via
       stack already carried 1.748 times its bound at a 60 um TopMetal1
       pitch, and 1.7 times the density makes that about three times.
     - high
     - The pairs stand back to back and the column is flush with the south
       core edge, which leaves 230 um channels. TopMetal1 straps stand
       30 um apart, from the hottest stack's current, and a partial
       blockage admits other logic to 40% of a channel during global
       placement. Clock buffers are not yet kept out of the channel rows.
     - floorplan check ``bank_channel_*_density``, 45.2% and 47.9%
       placed against 48.6%, 53.5% and 58.7% in the final database
       against 70% (run ninth-pass), 46.3% and 48.6% placed and 55.0% and
       58.9% final in release 1.1 (run trial-1.1d); ``make
       current-density-channels``, the channels' rail stacks at 1.25
       times the workload, 0.259 of the bound at worst in channel 0 (a VSS Via3 array) and 0.779 in channel 1 (a VSS Via1 array), against 0.931 in the whole chip (run trial-1.1d). Clock buffers stay allowed
       in the channel rows, and the finding is closed on these figures
   * - FR-2
     - Nothing kept the SRAM read-data, write-data and address registers
       at their pins. A read-data register at the channel's west mouth
       drives about 140 fF, over twice the pin's 64 fF limit, and the
       read path's 0.9 ns of margin is gone (643 fF in the fifth pass).
     - high
     - Before global placement ``flow/sram_registers.tcl`` finds every
       register on an SRAM data, address or control pin and fixes it in
       the rows nearest that pin, at half the rows' width, so that the
       hold cells fit beside them. Registers shared by several macros
       (the BIST broadcasts) are left to the placer.
     - floorplan check ``sram_output_wires``, 129.0 um routed against
       340 um, and no SRAM pin over its slew or capacitance limit at
       sign-off (run ninth-pass), the BIST inputs after the ECO's driver
       sizing
   * - FR-3
     - The east data pads sit about 1.9 mm of route from the forwarded
       clock's mux. The fifth pass measured a select lag of 2.772 to
       3.652 ns at slow, 0.52 ns from mux to mux, and output setup -0.050 ns
       on 6 of 19 outputs, where the fast corner needs only about 0.7 ns.
     - medium
     - The east group gets its own select delay line and gate, copied from
       the common ones in ``flow/select_tree.tcl`` and fed from the
       ``dl_clk`` leaf of its own rising-edge output registers, so that
       its lag differs from the north group's by tree skew only.
     - ``make timing`` select lag of every output mux, 2.537 ns at slow
       and 1.025 ns at fast, 0.374 and 0.171 ns from mux to mux, and
       sign-off's output setup, +0.596 ns (run ninth-pass)

Review of the release 1.1 plan
------------------------------

The additions of release 1.1 (spare cells, the die revision and on-die
decoupling, Spare cells and Decoupling in the plan) were reviewed by
reading, for what they would break in the signed-off design or fail to do.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - The kit's decap cells are CORE SPACER cells placed with status
       PLACED. The ECO stage runs ``remove_fillers``, which deletes every
       unlocked spacer, and its ``filler_placement`` puts back fill cells
       only, so the signed-off database and GDS would hold no decap, and
       a later metal-only change that runs the same stage would remove
       base-layer cells.
     - high
     - ``flow/decap.tcl`` inserts the decap after the global route and
       its repairs, before the detailed route, and sets it LOCKED, which
       filler removal keeps. Every gap keeps three sites at each end, and
       gaps beside the SRAM pin registers stay empty, for the ECO's hold
       buffers, sized drivers and diodes.
     - ``make decap-check``: 19,733 ``sg13g2_decap_8`` and 3,904
       ``sg13g2_decap_4``, 0.770 nF, all LOCKED, alike on the database
       where they went in, the routed and the final database and in the
       GDS (run trial-1.1d); the check failed on release 1.0's final
       database and GDS, which hold none
   * - RB-2
     - The floorplan check requires every flip-flop to be a scan
       flip-flop on a chain, and the scan shift simulation traces every
       chain to a port in shift mode. About 100 plain or tied-clock spare
       flip-flops fail both, and a tied-clock scan flip-flop stops the
       chain stitcher. A later fix would also have to join a clock leaf
       that already has the eight sinks that the kit's fanout limit
       allows.
     - medium
     - The spare flip-flops are scan flip-flops clocked from ``clk``
       before the tree is built, cleared by the core reset and stitched
       into the ``clk`` chains, with no dont_touch (``flow/spares.tcl``).
     - floorplan and scan check on the placed and the final database, 7,856
       of 7,856 scan flip-flops on a chain, the clk chains within one flop
       of each other, 65 spare clusters with every row point within 138 um
       (at most 150); scan shift simulation of the final database, every
       chain clean (run trial-1.1d)
   * - RB-3
     - The workload's 0.52 nC a cycle at a 60 mV droop needs about
       8.7 nF. About 0.66 mm2 of rows is free in the ninth pass, and the
       kit's decap gives about 2.8 fF/um2, so filling every free site
       gives about 1.9 nF.
     - low
     - The decap is sized from the free area that is left once the ECO's
       room is kept, and the droop that it gives is reported as the
       result (Decoupling in the plan).
     - Decoupling in the plan: 0.770 nF placed, about 0.65 nF of idle
       logic besides, which bounds a cycle's drop at 0.37 V if the pads
       delivered none of its charge (run trial-1.1d)

Review of the release 1.2 plan
------------------------------

Release 1.2, a metal-only revision of release 1.1 that clears two Metal3
antenna gates and sets the metal revision to 1, was reviewed by reading,
for what would stop it on the frozen base of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - Destroying the wires of the two antenna nets and of revision bit
       0 and routing them again with the incremental global route and
       the detailed router up to Metal5 moves neighbours and clock
       trunks. OpenROAD reads the two nets at 199.95 and 195.49 against
       200, so its antenna repair sees nothing, and the router may lay
       the long Metal3 run again. The frozen Metal5 check fails, or the
       mask list grows.
     - high
     - The three nets' wires are edited explicitly
       (``flow/eco_metal.py``): the revision bit's Via1 moves to the
       abutting tie-high on a Metal2 jog, and each long Metal3 run is cut
       four tracks from its gate's end and bridged on Metal4. No other
       net is routed, and Via4 is one of the frozen layers.
     - the ECO's frozen check with Via4 to TopMetal2 frozen, 9 of 9
       items; cells added, removed, resized and moved 0, nets re-routed
       3 (runs trial-1.2, clean-1.2)
   * - RC-2
     - The GDS recipe takes the nets of the 200 worst endpoints of each
       check from the new database, keeps fill off their wires and fills
       Metal1 to TopMetal2 again over the whole chip. A jumper on a
       critical net, or any move in the slack ranking, moves fill on
       Metal5 and the TopMetal layers, which the frozen check cannot see
       because the database holds no fill.
     - high
     - The 1.2 GDS is release 1.1's with the change's wires taken out
       and put in, and the fill of the touched metal layers redone only
       within 3 um of what changed (``flow/eco_gds.py``), followed by
       the density and DRC decks.
     - the per-layer comparison with release 1.1's digest: every layer
       but Metal1 to Metal4, Via1 and Via3 equal, Via2 equal too
       (``make eco-masks``); sign-off's DRC with density (runs trial-1.2,
       clean-1.2)
   * - RC-3
     - The project's checks read the base's results folder, where the
       per-layer antenna check fails on release 1.1's two gates. On the
       1.2 database the die revision pair check fails bit 0, since the
       tie that was the spare now drives the bit.
     - medium
     - The checks take the 1.2 database and GDS, and the pair check
       judges each pair by the released value of the RTL it is given:
       the tie of that value drives the bit and the other's output is
       open.
     - every project check passes on the 1.2 layout in ``make signoff``
       (run clean-1.2); the pair check fails on release 1.1's database
       judged at 0x11 (run revision-pairs)
   * - RC-4
     - A spare NAND2 input has about 0.24 um2 of gate and a spare can be
       138 um from the logic, so a new route of about 200 um can reach
       the ratio that broke release 1.1, while the cut input tie leaves
       the gate with no diffusion until its driver joins. The rehearsal
       passes on frozen, equivalence, LVS and timing while the spares
       could not carry a real fix.
     - medium
     - The rehearsal uses a spare near the reach limit and runs
       sign-off's DRC and antenna checks and the per-layer antenna
       check, with a jumper on the new wire where needed.
     - run rehearsal-1.2 (``runs/spare_rehearsal.rst``)
   * - RC-5
     - The clean build of release 1.1 took 2 h 05 min before the
       per-layer antenna step existed. A full base with all its checks,
       then the metal change, a synthesis of the patched RTL and every
       check again, comes to 3.5 to 4 hours.
     - low
     - The base is built to its GDS at the thread count that built
       release 1.1 and proved by the digest, and sign-off and the
       project's checks run on the 1.2 layout alone.
     - the clean build's time in the release record (run clean-1.2,
       ``runs/release_1_2.rst``)

Review of the release 2.0 plan
------------------------------

Release 2.0, planned as a new base that spends less power for the same function,
pads, outline and limits, was reviewed by working cases through its
clock gates, clock tree and locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - Sign-off holds every net, clock nets too, to the kit's fanout of
       8. Leaves of 20 to 30 sinks give about 240 to 360 nets over it,
       and a gate driving 16 flip-flops directly (about 77 fF) makes
       about 0.32 ns of slew at typical against 150 ps, since
       ``sg13g2_slgcp_1`` reaches 150 ps at about 35 fF.
     - high
     - At most eight sinks on a leaf driver; a gate never drives
       flip-flops (``flow/build_trees.tcl``, which stops on a gate with
       more than 64 flip-flops). As built, each gate drives one buffer
       beside it, which drives at most eight leaf drivers, and the gate
       stands two levels above the leaves: a gate's flip-flops lie a
       median of 490 um apart, more wire than ``sg13g2_slgcp_1`` drives
       (run trial-2.0a).
     - sign-off's electrical and clocks checks on the 2.0 layout; the
       clock tree record's leaf counts (``make clock-report``). Run
       clean-2.0a: electrical 28 of 28, no tree net over eight sinks.
   * - RD-2
     - With eight sinks a leaf, ``clk`` needs at least 896 leaf
       drivers. A ``buf_8`` leaf level at about 39 fJ an edge takes
       8.4 mW, which with the sink pins, the level above and the other
       trees comes to 16.8 mW before any wire.
     - medium
     - Leaf drivers are ``buf_2`` or ``buf_4`` by load, ``buf_8`` the
       level above and ``buf_16`` higher up; the trees' target is
       18 mW, and the core's 57 mW rests on the clock gates for the rest.
     - the clock tree record's power by clock and cell type, and the
       power breakdown of each run (``make power-breakdown``); the goals
       in ``signoff/fdbaq_chip.toml``. Run clean-2.0a: trees and gates
       11.55 mW, core 43.43 mW.
   * - RD-3
     - After a BIST run the sequencer waits in its done state with the
       core in reset. A gate enabled by the synchronized ``bist_en``
       closes on the edge that should return it to idle, so the core
       stays in reset until ``rst_n``. Collars gated on the sequencer's
       active flag stop a cycle before they drop ``A_BIST_EN``, which
       then stays high in func mode.
     - high
     - The BIST sequencer, the ``bist_en`` synchronizer and the collars
       stay on ungated clocks.
     - the locked bench's ``bist`` run, which enters BIST six times in a
       row and waits after each exit for a status packet from a core out
       of reset, on the RTL (``make bench``) and at gate level (sign-off
       gatesim). Run clean-2.0a: bench 17 of 17, gatesim 24 of 24.
   * - RD-4
     - With the gates on the SRAM clock tree, as in release 1.1, gated
       flip-flops are clocked about 1.1 ns before the rest at slow and
       about 0.49 ns at fast, against a core hold slack of +0.066 ns.
       Short paths from gated groups fail hold, and the port window of
       ``bist_done`` and ``bist_fail`` is exceeded.
     - medium
     - Each gate is fed from the flip-flop tree, so that gate, its
       buffer and leaf driver match the ungated levels. The
       SRAM tree serves the SRAM clock pins alone, and the 0.5 ns skew
       target covers the gated flip-flops.
     - the clock tree record's insertion delay by group at three corners
       and ``make clock-targets``; sign-off's slack and clocks checks.
       Run clean-2.0a: slack 60 of 60 (hold +0.051 ns); gated
       flip-flops 2.089 to 2.575 ns against ungated 2.041 to 2.481 ns;
       the skew target is missed (0.534 ns, ``signoff/pending``).
   * - RD-5
     - With the bench and the cases both locked before the revision
       moved, every status packet would mismatch at 0x20.
     - medium
     - None to the lock, which holds ``tb/`` alone. The bench takes the
       expected revision from the cases, which the reference model
       generates, and ``make cases-check`` holds them to the model.
     - the locked bench passes at 0x20 and fails at 0x10 and 0x11
       (``make wrong-revision``, a CI step)
