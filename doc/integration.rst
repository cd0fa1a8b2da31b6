Luapula-FDBAQ integration
=========================

Luapula-FDBAQ is a full chip in IHP SG13G2 that compresses two channels of
complex 8-bit SAR samples at up to 100 Msps each and sends the coded blocks
as packets over a 16-bit DDR downlink. Its core runs at 120 MHz with ten
SRAMs inside a ring of 75 pads. This document gives what a board or system
designer needs beyond the pin functions, which are specified in the
interface document (Luapula-FDBAQ interface) and are not repeated here.

Each measured figure names the run that made it, in the form (run
ninth-pass) or in a Run column. The runs are listed in the run table of
the run records (Runs). Measured figures come from sign-off analysis and
simulation, and nothing has been measured on silicon. Figures without a
run are values of the plan, the constraints or the kit's libraries, or
are derived as stated where they appear. Release 1.0 is signed off on
the layout of run ninth-pass. Release 1.1 adds the die revision, spare
cells and decap in the base layers, and its layout is signed off on the
build of run clean-1.1, made from a clean checkout of the release commit
(the same layout as run trial-1.1d). Release 1.2 is a metal-only
revision of release 1.1, signed off on the build of run clean-1.2, and
release 1.1's figures stand for it except where this document gives 1.2's.
Release 2.0 is not signed off: its ``clk`` clock-tree insertion and skew
targets are missed, and no clean build of its release commit has been
made. Its figures here are those of run eco-2.0j.
Figures of run ninth-pass stand where release 1.1 does not change them
(the pads' and supplies' figures of the same workload). What is limited
is listed under Limits and open items.

Supplies
--------

The core runs from VDD and VSS at 1.2 V, and the pad ring's I/O stages from
IOVDD and IOVSS at 3.3 V. Sign-off times the chip at three corners of these
supplies: slow (1.08 V, 3.0 V, 125 C), typical (1.2 V, 3.3 V, 25 C) and
fast (1.32 V, 3.6 V, -40 C).

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 16 10 10 10 10 10 34

   * - Supply
     - South
     - West
     - North
     - East
     - Total
     - Place in the row
   * - VDD
     - 1
     - 2
     - 1
     - 1
     - 5
     - in pairs with VSS: at the east end of the south row, after
       ``rx_i1[7]`` and after ``rx_q1[7]`` on the west, at the east end of
       the north row and at the north end of the east row
   * - VSS
     - 1
     - 2
     - 1
     - 1
     - 5
     - beside each VDD pad
   * - IOVDD
     - 0
     - 0
     - 1
     - 1
     - 2
     - in pairs with IOVSS: between ``dl_data[5]`` and ``dl_data[6]`` on
       the north, between ``dl_data[13]`` and ``dl_data[12]`` on the east
   * - IOVSS
     - 0
     - 0
     - 1
     - 1
     - 2
     - beside each IOVDD pad

The ten core supply pads are strapped to the core ring. IOVDD and IOVSS
run through the pads and corner cells of the ring by abutment, and the two
I/O pairs on the north and east also supply the input pads of the south
and west. The full pad order is given in Luapula-FDBAQ plan, Floorplan, and
as data in ``flow/pad_map.txt``.

.. list-table:: Supply figures
   :header-rows: 1
   :widths: 46 34 20

   * - Figure
     - Value
     - Run
   * - Core power at sign-off's workload, pads excluded
     - 74.74 mW
     - ninth-pass
   * - Core current in each of VDD and VSS at 1.2 V
     - 62.28 mA
     - ninth-pass
   * - Core current at 1.25 times the workload, the grid's design point
     - 77.85 mA
     - ninth-pass
   * - Power with the pads
     - 141.51 mW
     - ninth-pass
   * - Static IR drop at the workload, fed at the supply pads
     - 0.245% (2.93 mV) on VDD, 0.271% (3.25 mV) on VSS
     - ninth-pass
   * - Static IR drop at 1.25 times the workload
     - 0.306% (3.67 mV) on VDD, 0.339% (4.07 mV) on VSS
     - ninth-pass
   * - Highest DC current density at 1.25 times the workload
     - 0.858 of the bound in the VSS via stacks from the Metal1 rails
       (Via1 to Via4), 0.723 in the VSS Via4 arrays under the Metal5
       straps
     - ninth-pass

The plan provides for 83 mA a rail (104 mA at 1.25 times) in the core, and
sign-off's limit for static drop is 1.6% at the workload. The bound for
current density is 70% of the limits in the kit's LEF. The pads take the
difference between the two power figures, 66.77 mW (run ninth-pass).

IOVDD and IOVSS carry the current of the output pads. At sign-off's
workload the 20 output pads put 45.85 mW of switching power into their
10 pF board loads at 3.3 V, so IOVDD supplies 13.90 mA and IOVSS takes the
same current back, 20.20 mA with the pads' internal power, which the pad
library draws from IOVDD almost wholly (run ninth-pass, ``make
power-report``). Each net is one ring, so each output pad's current is
shared between the two supply pads of the net on either side of it in
inverse proportion to the ring length to each, a ring of even resistance
with the bond wires and package left out. The north IOVDD pad then carries
12.38 mA and the east one 7.82 mA, the north IOVSS pad 12.63 mA and the
east one 7.57 mA, all with the internal power.

The power-integrity record of run ninth-pass gives the current of each
core supply pad. The five pads of a rail share the rail's current
unevenly, and the north VDD pad carries the most, 29% of it.

.. list-table:: Core supply pad currents (run ninth-pass)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pair
     - VDD at the workload
     - VDD at 1.25 times
     - VSS at the workload
     - VSS at 1.25 times
   * - south
     - 13.32 mA
     - 16.65 mA
     - 14.18 mA
     - 17.72 mA
   * - west, after ``rx_i1[7]``
     - 9.51 mA
     - 11.89 mA
     - 10.20 mA
     - 12.75 mA
   * - west, after ``rx_q1[7]``
     - 12.82 mA
     - 16.03 mA
     - 14.04 mA
     - 17.54 mA
   * - north
     - 18.22 mA
     - 22.78 mA
     - 13.21 mA
     - 16.51 mA
   * - east
     - 8.41 mA
     - 10.51 mA
     - 10.66 mA
     - 13.33 mA

Each pad's connection to the core ring (its metal, the bond pad, the
straps to the ring and their vias) reaches at most 0.095 of the
current-density bound at 1.25 times the workload (run ninth-pass).

Pads and board load
-------------------

The pads stand at an 80 um pitch with 70 um bond pads. The north-east
corner of the ring faces the core's keep-out and holds I/O fillers only.
The die of run ninth-pass is 2,468 um square (6.09 mm2).

.. list-table:: Signal pads
   :header-rows: 1
   :widths: 22 42 8 28

   * - Pad cell
     - Ports
     - Pads
     - Kit library data
   * - ``sg13g2_IOPadIn``
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``bist_en``,
       ``rx_clk``, ``rx_valid``, ``rx_ctl``, ``rx_i0``, ``rx_q0``,
       ``rx_i1``, ``rx_q1``, ``dl_clk``
     - 41
     - input capacitance about 0.22 pF (typical)
   * - ``sg13g2_IOPadOut30mA``
     - ``dl_fclk``, ``dl_valid``, ``dl_data[15:0]``
     - 18
     - capacitance limit 2.63 pF at slow, 4.53 pF at typical, delay tables
       up to 30 pF
   * - ``sg13g2_IOPadOut4mA``
     - ``bist_done``, ``bist_fail``
     - 2
     - capacitance limit 0.66 pF at slow, 1.11 pF at typical, delay tables
       up to 10 pF

The constraints put a board load of 10 pF on each output. This load is
above the output pads' capacitance limit in the kit's libraries but inside
their delay tables. Sign-off therefore holds the load on the 20 output pad
pins to the range of their delay tables instead of that limit, leaves their
slew unjudged and times the outputs at 10 pF. The output timing below
holds for that load, and a heavier load has not been analysed. The
constraints model each input as driven by the kit's ``sg13g2_buf_4`` cell,
and input edges slower than that cell's have not been analysed either.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 18 14 30

   * - Clock
     - Pad
     - func, mbist
     - shift
     - Use
   * - ``clk``
     - east, first from the south
     - 8.333 ns (120 MHz)
     - 40 ns
     - core, SRAMs, memory BIST
   * - ``rx_clk``
     - south, at the south-west corner
     - 10 ns (100 MHz)
     - 40 ns
     - forwarded by the receiver with the receive words
   * - ``dl_clk``
     - north, first from the west
     - 20 ns (50 MHz at most)
     - 40 ns
     - the formatter's reference for the downlink
   * - ``dl_fclk``
     - north, output
     - 20 ns
     - 40 ns
     - forwarded downlink clock

The three input clocks are asynchronous to each other and may have any
phase. Their only relation is the ratio that the throughput needs
(``clk`` at least 1.2 times ``rx_clk`` and 2.4 times ``dl_clk``, see
Luapula-FDBAQ interface, Ports). Each crossing passes through
synchronizers or a Gray-coded FIFO, and the constraints bound the crossing
paths at 8.333 ns. ``rx_clk`` and ``dl_clk`` may stop and restart at any
time, which the bench exercises, but a stopped link clock holds its link
reset (see Reset). The constraints allow 250 ps of setup and 50 ps of hold
uncertainty on each clock, which is the only allowance for the jitter of
the board's clocks. They assume a 50% duty cycle, which matters for
``dl_clk`` because both of its edges launch downlink beats.

From release 2.0 the register groups that load only on an enable are
clocked through 106 clock gates (``sg13g2_slgcp_1``), which stop their
clock while the enable is low. They save power only and change no
behaviour at the pins. Each gate opens during ``rst_n`` and for one cycle
after it, so that every register takes its reset value, and opens while
``scan_en`` is high, so that scan shift clocks every flip-flop. The BIST
sequencer, its ``bist_en`` synchronizer and the BIST collars are not
gated. The gates and their enables:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Registers
     - Flip-flops
     - Gates
     - Enable
   * - receive FIFO entries (``rx_clk``)
     - 528
     - 16
     - the entry's write slot, one-hot with the write pointer
   * - downlink FIFO entries
     - 520
     - 16
     - the entry's write slot
   * - control registers and line state
     - 74
     - 2
     - a control word received
   * - status counters, lines accepted, status packet
     - 376
     - 13
     - the counter's event, or a status packet pending
   * - block write commits of the crossbar
     - 22
     - 1
     - a block header written
   * - block queue, block sums and fill state (each channel)
     - 280
     - 6
     - a block closed, a sum written, or a sample accepted
   * - map, rate, threshold and descriptor state (each channel)
     - 333
     - 7
     - the allocator's set-up and threshold phases, a descriptor ready
   * - descriptor slot (each channel)
     - 215
     - 4
     - the allocator's descriptor ready
   * - rate table (each channel)
     - 384
     - 8
     - a table write to one of the gate's 16 entries
   * - quantizer descriptor and packer block fields (each channel)
     - 232
     - 4
     - a descriptor ready, the first code of a block

The per-channel rows count one channel, and the chip has two. Gate by gate
lists with the share of workload cycles in which each gate is open come
from ``scripts/gate_enables.py`` (Luapula-FDBAQ plan, Clock gates).

``dl_fclk`` is ``dl_clk`` passed through a 2:1 mux with constant inputs
into an output pad of the same kind as the data pads. It has the frequency
of ``dl_clk`` and a fixed delay from it. ``dl_valid`` and each bit of
``dl_data`` leave through a mux of the same kind whose select is
``dl_clk`` delayed by delay cells, and a beat therefore changes after
the ``dl_fclk`` edge that launches it. The formatter captures each beat on
the next edge of ``dl_fclk``, rising and falling edges alike. Beat 0 of a
word follows a rising edge, and the beat order, ``dl_valid`` and the
packet gap are specified in Luapula-FDBAQ interface, Downlink timing. At
50 MHz the downlink carries 25 Mwords/s of 64 bits.

Reset
-----

``rst_n`` asserts asynchronously in all three clock domains and is released
through a two-stage synchronizer in each. It may rise at any phase of the
clocks. A domain leaves reset on the second edge of its clock after
``rst_n`` rises, and all three clocks must run for the release. The chip
starts as follows:

#. Run ``clk``, ``rx_clk`` and ``dl_clk``, with ``test_mode``, ``scan_en``
   and ``bist_en`` low. The first two are static and stay low in normal
   operation.
#. Hold ``rst_n`` low, then raise it. The bench holds it low for 300 ns
   with all clocks running and sends its first receive word 1 us after
   the release. No status packet follows ``rst_n``.
#. Run memory BIST if it is wanted (see Memory BIST).
#. Write the registers and rate tables by control words where their reset
   values do not suit (Luapula-FDBAQ interface, Registers and Rate
   tables).
#. Send LINE_START and sample words.

At power-up, VDD should rise before IOVDD or together with it, and fall
after it or together with it. The input pads, ``rst_n``'s among them, pass
a defined level to the core only once both supplies are up, so ``rst_n``
must be held low at its pad from the start of the ramp until VDD and IOVDD
are both within their ranges and all three clocks have run for at least
the 300 ns that the bench uses. The core's state before that reset is
undefined and is not used. With VDD first, the output pads' core-side
inputs are driven before IOVDD comes up. This order follows the pads'
structure and was not simulated or measured.

A SOFT_RESET control word requests any of the three soft resets (core
pipeline, receive link, downlink) by its bits ``P[2:0]``, as specified in
Luapula-FDBAQ interface, Control words and Resets. The core pipeline reset
lasts four ``clk`` cycles. A link reset is held until the link's clock
has acknowledged it, and that clock must run for the reset to end. For a
core pipeline reset, receive words after the SOFT_RESET word are dropped
until the reset has ended. For a receive-link reset, up to two words after
it may still be taken, and later words are dropped until the link is out
of reset. A downlink reset drops no receive word. The end of a soft reset
is marked by a status packet with the cause of the reset (1, 2 or 3, one
packet for a word that requests several). The receiver should therefore
send the next LINE_START only after that status packet has arrived.
Registers, rate tables and counters keep their values through a soft
reset, and only ``rst_n`` clears them. In ``test_mode`` the soft resets are
disabled.

Pin timing
----------

The constraints give the following windows at the pins. Input windows are
those that the source must meet, and output windows are those that the
chip is timed to deliver.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Pins
     - Reference
     - Window
   * - ``rx_valid``, ``rx_ctl``, ``rx_i0``, ``rx_q0``, ``rx_i1``,
       ``rx_q1``
     - rising edge of ``rx_clk``
     - Launched on a rising edge and valid at the pins from 4.5 ns after it
       until the next rising edge, which captures them (input delay 4.5 ns
       at most, 0 ns at least). The inputs may change as soon as the
       capturing edge has passed.
   * - ``dl_valid``, ``dl_data[15:0]``
     - both edges of ``dl_fclk``, 10 ns apart
     - A beat is valid at the pins at least 4.0 ns before the edge that
       captures it and is held until that edge (output delay 4.0 ns at
       most, 0 ns at least), into 10 pF.
   * - ``bist_done``, ``bist_fail``
     - rising edge of ``clk``
     - Output budget 2.5 ns (30% of the period) on a four-cycle multicycle
       path. Both are levels and are read as such.
   * - scan inputs and outputs in shift
     - rising edge of the chain's clock, 40 ns
     - Input and output budgets of 12 ns (30% of the period), see Scan
       test.

.. list-table:: Pin timing results
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - Receive inputs, worst ``rx_clk`` setup path (an input) at slow
     - +1.203 ns (``rx_i0[5]``) in the flow's extracted view after the
       ECO, and met at sign-off in every mode and corner
     - ninth-pass
   * - Receive inputs, hold at fast
     - met at sign-off in every mode
     - ninth-pass
   * - Downlink outputs, output setup at slow
     - +0.596 ns (``dl_data[13]``)
     - ninth-pass
   * - Downlink outputs, output hold at fast
     - +0.071 ns (``dl_data[11]``)
     - ninth-pass
   * - Lag of the data muxes' select behind the ``dl_fclk`` mux's select
     - at least 2.537 ns at slow, 0.374 ns from mux to mux, and at least
       1.025 ns at fast, 0.171 ns from mux to mux
     - ninth-pass

The select lag is measured at the muxes inside the ring, not at the pins,
and shows how long after the forwarded edge a beat changes there.

Status packet
-------------

The chip reports its state in a four-word status packet on the downlink,
which is interleaved with block packets at packet boundaries and needs no
tokens. It is sent on a STATUS_REQUEST control word (cause 0), after each
soft reset (causes 1 to 3) and at the end of memory BIST (cause 4). It
carries the line number of the last accepted LINE_START, the cause, a
status sequence number, the counters (dropped samples, dropped lines,
unknown words, aborted packets, and the dropped and committed blocks of
each channel), the ledger and committed queue occupancy of each channel, and
the number of lines accepted since ``rst_n``, and the die revision. A gap
in the status sequence numbers shows a status packet lost to a downlink
reset. The format is specified in Luapula-FDBAQ interface, Downlink
packets (table Status packet).

Revisions and spare cells
-------------------------

Word 0 of every status packet carries the die revision in bits ``[7:0]``:
the base-layer revision in ``[7:4]`` and the metal revision in ``[3:0]``.
Release 2.0 dies read 0x20 (base-layer revision 2, metal revision 0),
release 1.2 dies read 0x11, release 1.1 dies read 0x10, and release 1.0
dies read 0. Software should read the field from the first status packet
after ``rst_n`` and key any revision-dependent behaviour on it. Release
1.2 differs from release 1.1 in its revision field and in two antenna
jumpers alone. Release 2.0 is a new base with clock gates, a new clock
tree and drive-1 flip-flops for lower power, and it differs from release
1.2 in function in three ways. Lines of 129 to 137 samples sent back to
back at 100 Msps are no longer dropped, because a descriptor slot lets each
allocator work one block ahead of its quantizer. A rate choice takes the
set point, gain and enable of LOOP from one cycle, so a LOOP write gives
the old or the new value whole. The control decoder loads a receive word
only when the FIFO holds one. A block can therefore be charged earlier
than in release 1.2, so with the loop enabled the rates
and the packet times at the pins can differ from release 1.2's for the
same input, while every packet keeps the format and rate rules of
Luapula-FDBAQ interface.

Each revision bit is driven by a tie cell with a tie cell of the other
value abutting it, so a metal-only revision changes the field by moving
Metal1 and Metal2 connections. Such a revision can also use the spare
cells: 65 clusters across the standard-cell rows, the bank channels and
the east corridor included, each within 150 um of every point of the
rows. A cluster holds two scan flip-flops, two NAND2, two NOR2, an AOI21,
an OAI21, an XOR2, a MUX2, two inverters and a buffer, with its own three
tie cells. The spare gates' inputs are tied and their outputs are open.
The spare flip-flops are clocked by ``clk``, cleared by the core reset and
lie on the ``clk`` scan chains, so they are shifted and tested with the
rest of the chip. The plan gives the cluster's derivation (Luapula-FDBAQ
plan, Spare cells).

Release 1.2 is the first metal-only revision. It is made on release 1.1's
final database, which ``make`` rebuilds from the committed sources and
proves against the per-layer digest of release 1.1's GDS. Its masks are
the six that differ from release 1.1's:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mask
     - Change
   * - Metal1, Via1, Metal2
     - revision bit 0: the Via1 on the tie-low's output moves to the
       abutting tie-high's, joined by a Metal2 jog; fill round it redone
   * - Metal3, Via3, Metal4
     - two long Metal3 runs cut beside their gates and bridged on Metal4
       by a 1.92 um jumper with a Via3 at each end; fill round them redone

Every other layer, Via2 and Via4 to TopMetal2 included, equals release
1.1's (``make eco-masks``, ``runs/release_1_2.rst``).

A gate change on the spares follows the procedure of run rehearsal-1.2
(``runs/spare_rehearsal.rst``), which inverted ``rx_ctl`` at the receive
capture with a spare inverter 139.6 um from its load and was not
released. The RTL change is written as a patch applied after
``eco/*.patch`` (``scripts/eco_copy.py --patch``) and synthesized as the
equivalence reference. The netlist change is given to
``flow/eco_metal.py`` as ``--spare-change``: ``flow/eco_spare.py`` takes
the nearest free spare of the type whose pins can be reached, cuts its
input ties, joins its pins, and routes the changed nets alone with every
other net held as special wires, up to Metal4. It checks the new wires'
antenna ratios per layer and routes them on Metal2 and Metal3 alone when
they are too high. The GDS step, the ECO's sign-off (frozen, equivalence,
LVS, DRC, antenna, timing) and the per-layer antenna check then run as for
release 1.2. In the rehearsal every one of them passed, with 6 nets
re-routed and no jumper needed.

Memory BIST
-----------

Memory BIST runs March C- with a solid and a checkerboard background on all
ten SRAMs at once, on ``clk`` at up to 120 MHz (mode ``mbist``). The
procedure is:

#. With the chip out of reset, ``test_mode`` and ``scan_en`` low and
   ``clk`` running, raise ``bist_en``. It is taken into ``clk`` through a
   two-stage synchronizer and may rise at any time. The core pipeline and
   the downlink are then held in reset, ``dl_valid`` stays low and no
   receive word is taken.
#. Wait for ``bist_done`` to rise, which takes 10,256 ``clk`` cycles after
   ``bist_en`` (85.5 us at 120 MHz, table below).
#. Read ``bist_fail`` while ``bist_done`` is high. It is stable for four
   cycles before ``bist_done`` rises, and high means that at least one SRAM
   failed. Both outputs hold until ``bist_en`` falls.
#. Lower ``bist_en``. Both outputs clear, the pipeline and the downlink
   restart empty with invalid map entries, and a status packet with cause
   4 follows. The downlink leaves its reset only when ``dl_clk`` has
   acknowledged it, and ``dl_clk`` must run for that packet to be sent.

If ``bist_en`` falls before ``bist_done`` rises, BIST stops, both outputs
stay low and the cause 4 packet still follows. Registers and rate tables
are flip-flops and keep their values through BIST.

.. list-table:: BIST duration by part, derived from the sequencer's RTL
   :header-rows: 1
   :widths: 60 40

   * - Part
     - ``clk`` cycles
   * - ``bist_en`` synchronizer and start
     - 3
   * - entry, while the pipeline reset takes hold
     - 4
   * - March C- over 512 addresses, two backgrounds (2 x 5,120 accesses)
     - 10,240
   * - exit, last compare and ``bist_done``
     - 9
   * - total
     - about 10,256

Each background takes 512 accesses for each of the two one-operation
elements and 1,024 for each of the four two-operation elements, one access
a cycle. The 256-word SRAMs take part in the first 256 addresses of each
element, and the 512-word banks set the length. The interface rounds the
total to about 10,260 cycles, and the bench allows 200 us. The bench
measures each BIST from its ``bist_en`` edge to ``bist_done``, and in
sign-off's gate-level simulation of the final netlist every full BIST took
10,256 cycles, 85.46 us (run tenth-pass). Gate-level simulation of BIST on the final
netlist, with a fault placed in each SRAM in turn, found every fault and
ended with ``bist_fail`` clear when no fault was placed (run ninth-pass,
see Memory BIST on the final netlist in the run records).

Scan test
---------

All flip-flops are scan flip-flops on eight chains, each on one clock. The
chains are stitched by location after placement, so their lengths change
from one layout to the next.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 16 26 20

   * - Chain
     - Scan in
     - Clock
     - Scan out
     - Flops (run ninth-pass)
     - Shift cycles (run ninth-pass)
   * - 0 to 5
     - ``rx_i0[0]`` to ``rx_i0[5]``
     - ``clk``
     - ``dl_data[0]`` to ``dl_data[5]``
     - 1,173 in chains 0, 2 and 4, 1,172 in chains 1, 3 and 5
     - 1,173 and 1,172
   * - 6
     - ``rx_i0[6]``
     - ``rx_clk``
     - ``dl_data[6]``
     - 587
     - 587
   * - 7
     - ``rx_i0[7]``
     - ``dl_clk``
     - ``dl_data[7]``
     - 104, the 17 falling-edge flops first
     - 103

The chains held 7,726 scan flops in run ninth-pass, and no chain inverts
its data. The scan shift simulation of that run passed on all eight
chains. The trace of ``make scan-sim`` on the delivered database gives the
length, shift cycles and inversion of each chain, and a tester must take
them from there. A shift runs as follows:

#. Set ``test_mode`` and ``scan_en`` high and ``bist_en`` low, and drive
   ``clk``, ``rx_clk`` and ``dl_clk`` from one 40 ns (25 MHz) tester clock
   in phase.
#. Pulse ``rst_n`` low and raise it. In ``test_mode`` the asynchronous
   clears follow ``rst_n`` directly and the soft resets are off, and
   ``rst_n`` must stay high while the chains shift. The bench holds it low
   for three cycles, raises it 10 ns after a rising edge and waits two
   cycles before shifting.
#. Apply each scan-in bit on ``rx_i0`` within 12 ns after a rising edge
   (the bench uses 10 ns) and strobe ``dl_data[7:0]`` in the last 12 ns
   before the next rising edge (the bench uses 35 ns).
#. Shift for the longest chain's cycle count, 1,173 in run ninth-pass.

In ``test_mode`` the downlink output muxes are bypassed, so
``dl_data[7:0]`` carry the scan outputs on the rising-edge output
registers. Only shift is constrained (mode ``shift``) and simulated. No
capture mode is constrained, and no test patterns have been generated for
the chains. Equivalence is checked with ``test_mode`` and ``scan_en`` low
only.

Limits and open items
---------------------

In run ninth-pass the 120 MHz core clock is met at every corner, with a
setup slack of +1.087 ns at slow on the core's own paths, and setup in
scan shift is met with +0.865 ns. No pin is over its slew or capacitance
limit, the clock slew is at most 125.4 ps against 150 ps at typical, and
no net breaks an antenna rule. The current density is given under
Supplies. The kit's design rules are met, fill coverage included, with
every 800 um window at 30% or more on Metal2 to Metal5.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Figure
     - Run
   * - Fill in the timing
     - with the final GDS's fill extracted, setup at slow loses 0.032 ns
       in func and 0.055 ns in shift, and hold at fast at most 0.002 ns
       (``make fill-timing``); the fill keeps 1 um beside and 0.5 um over
       and under the critical nets
     - trial-1.1d
   * - Kit DRC coverage
     - the kit's full deck, its extra rules and fill rules included, is
       run outside sign-off (``signoff/fdbaq_chip_full_drc.toml``)
     - full-drc-1.1
   * - Antenna per layer
     - read with a diode counted only from the metal that joins it, two
       gates exceed the kit's ratio without a diode at Metal3 (205.7 and
       200.9 against 200): an SRAM ``A_DIN`` input and a flip-flop ``D``
       input, each with its diode or driver joined through Metal4, in
       release 1.1; none in release 1.2, whose Metal4 jumpers split the
       long Metal3 runs (``make antenna-layers``)
     - antenna-layers-1.1, clean-1.2
   * - Scan test
     - shift only, no capture mode constrained and no patterns generated
     -
   * - Supplies at power-up
     - order given from the pads' structure (Reset), not simulated or
       measured
     -
