Luapula-FDBAQ plan
==================

Luapula-FDBAQ is the raw-data compressor of a small-satellite SAR payload.
It sits between a dual-polarization digital receiver and the downlink
formatter, takes two channels of complex 8-bit samples at up to 100 Msps
each, and quantizes every block of 128 samples at one of five rates chosen
from the block's statistics, a backscatter-intensity map and the fill of
its output queue. It is one full chip in IHP SG13G2: a pad ring of 75 pads,
a seal ring, fill, and one flat core at 120 MHz with about 31,000 cells and
ten SRAMs.

What is seen at the pins (formats, codes, registers, resets, ordering) is
specified in the interface document. This document gives the organization,
clocking, floorplan, power grid and budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 38

   * - Clock
     - Source
     - func, mbist
     - shift
     - Domain
   * - ``clk``
     - pad, east
     - 8.333 ns
     - 40 ns
     - the core, the SRAMs and their BIST ports
   * - ``rx_clk``
     - pad, south-west corner
     - 10 ns
     - 40 ns
     - receive capture, write side of the receive FIFO
   * - ``dl_clk``
     - pad, north
     - 20 ns
     - 40 ns
     - read side of the downlink FIFO, serializer, DDR output stage
   * - ``dl_fclk``
     - generated on its output pad from ``dl_clk``
     - 20 ns
     - 40 ns
     - forwarded downlink clock

The three source clocks are asynchronous to each other. No clock is
divided; slower work uses enables. The core clock is set by the read path
of the 512x64 banks (6.6 ns at the slow corner).

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 52

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_en``
     - Purpose
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - 0
     - scan shift, every clock pad at 25 MHz
   * - ``mbist``
     - 0
     - 0
     - 1
     - memory BIST on all ten SRAMs at 120 MHz

Data path
---------

Each channel has its own pipeline from the block statistics to the packer.
Both pipelines see the same receive words, so lines and blocks are common
to the two channels.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Unit
     - Module
     - Clock
     - Content
   * - receive capture
     - ``rx_capture``
     - ``rx_clk``
     - 34 input registers at the south-west corner
   * - receive FIFO
     - ``async_fifo``
     - ``rx_clk`` to ``clk``
     - 16 words of 33 bits, Gray pointers, two-stage synchronizers
   * - control decoder
     - ``ctrl_decoder``
     - ``clk``
     - control words, registers, rate-table writes, soft-reset requests,
       line and block sequencing
   * - reset control
     - ``reset_ctrl``
     - all
     - reset synchronizers, soft and link resets, BIST hold, test bypass
   * - block statistics (x2)
     - ``block_stats``
     - ``clk``
     - sum of magnitudes of the open block
   * - block buffer (x2)
     - ``block_buffer``
     - ``clk``
     - 256x32 ring of samples (two a word), queue of four closed blocks
   * - rate allocator (x2)
     - ``rate_alloc``
     - ``clk``
     - mean magnitude divider, two 256x32 map banks, rate table, ledger,
       thresholds
   * - quantizer (x2)
     - ``quantizer``
     - ``clk``
     - ring reads, magnitude compares, codes
   * - packer (x2)
     - ``packer``
     - ``clk``
     - bit packing into 64-bit words, four-word FIFO, header, drop
   * - bank crossbar
     - ``bank_xbar``
     - ``clk``
     - four 512x64 banks, slot rotation, commit and read pointers
   * - downlink reader
     - ``dl_reader``
     - ``clk``
     - packet selection, token counts, skip and fill on resets
   * - downlink FIFO
     - ``async_fifo``
     - ``clk`` to ``dl_clk``
     - 8 words of 65 bits (data and packet start)
   * - downlink transmitter
     - ``dl_transmitter``
     - ``dl_clk``
     - 64 to 16-bit serializer, packet gap, DDR output muxes, ``dl_fclk``
   * - status
     - ``status_unit``
     - ``clk``
     - counters, status packet buffer
   * - memory BIST
     - ``mbist_seq``, ``mbist_collar``
     - ``clk``
     - March C- sequencer, one collar in each SRAM wrapper

Block pipeline
~~~~~~~~~~~~~~

A block passes three stages. In the first, its samples are written into the
channel's ring buffer as they arrive and their magnitudes are summed. When
the block closes (128 samples, the end of its line, or an early
LINE_START) a descriptor with its start address, sample count, sum and
identity enters a queue of four closed blocks. In the second stage the
allocator takes descriptors in order: it divides the sum by the count for
the mean magnitude, finds the sigma index, reads and updates the map entry,
looks up the rate table, applies the occupancy offset, charges the ledger,
and computes the block's thresholds, in 34 steps. Its descriptor then waits
in a one-entry slot, and the allocator takes the next closed block at once.
In the third stage the quantizer reads the block's samples back from the
ring at one sample a cycle and the packer packs the codes into words, writes
the header and commits the block.

The stages are decoupled by the queue and by the ring, not by input block
periods, so a short last block followed at once by more lines does not
overrun the ring: the third stage works on whatever blocks are queued. A
LINE_START is accepted only when the ring has room for a whole block and
the queue has a free entry; otherwise the line is dropped whole and
counted.

At 100 Msps and 120 MHz a line of ``N`` samples arrives in ``1.2 (N + 1)``
cycles, its LINE_START included, so 156 cycles for 129 samples. A line of
129 to 256 samples is a full block and a short one. The quantizer takes the
next descriptor 133 or 134 cycles after a full block's, and the allocator
needs 34 steps a block. The descriptor slot lets the allocator work on the
next block while the quantizer works on the one before, so its 34 steps
overlap the quantizer's 134 cycles for a full block and the short block
after it, and both of a line's descriptors are ready before the quantizer
needs them. In the bench run ``lines`` (lines of
129 to 137 samples back to back) each quantizer took a full block's
descriptor 22 to 33 cycles after the short block's, so every line took the
156 to 166 cycles of its input, and no line or sample was dropped. Longer
lines leave more time, so lines of 128 samples and more are never dropped.
A line that ends is stepped out by the second and third stages without
waiting for the next line.

Each block carries its own line parity and range block index through the
pipeline, so a block of one line never reads or writes the other line's map
bank. The valid count of a map bank is set to ``r + 1`` when block ``r``
writes it, so the valid entries are always a prefix, and no SRAM word is
read before it has been written.

Ring buffer
~~~~~~~~~~~

The ring is the channel's 256x32 SRAM. Two samples of 16 bits (I in the
upper byte) fill a word, and every block starts on a word boundary, so a
block of ``n`` samples occupies ``ceil(n / 2)`` words. Writes take the
SRAM port whenever they occur (at most every other cycle); the quantizer
reads in the other cycles, two samples a read. The ring's tail moves when
the quantizer has finished a block.

Occupancy loop
~~~~~~~~~~~~~~

The ledger is the channel's committed queue occupancy plus the charges of
blocks that have a rate but are not yet committed. A block is charged its
worst-case length when its rate is chosen, the charge is replaced by the
exact length at commit and removed at a drop, and the ledger falls by one
for each word the reader takes, so a slow or stopped downlink and status
traffic are seen by the loop. The rate offset is recomputed for each block
from the ledger against the set point, and the ledger carries over from one
line to the next, so bits move between azimuth lines.

Output queues and crossbar
--------------------------

The four 512x64 banks hold two queues of 1024 words. Word ``w`` of channel
``c`` lies in bank ``w mod 4`` at row ``256c + (w div 4)``, so consecutive
words rotate through the banks. In cycle ``t`` bank ``b`` serves requester
``(b - t) mod 4``: requester 0 is the channel 0 packer, 1 the channel 1
packer, 2 the reader and 3 nobody. No two requesters reach one bank in one
cycle, and there is no dynamic arbiter. Because a requester's bank and
its next word's bank both advance by one each cycle, a requester whose
next word lines up with its slot moves one word every cycle; a word out of
that order (a packer's header) waits at most three cycles. A packer
therefore keeps up with rate 4 at 100 Msps (0.234 words a cycle), and the
reader with the downlink (0.208 words a cycle).

Each queue has a write pointer and block start in its packer, and a commit
pointer and read pointer in the crossbar. The packer reserves the first
word of each block for its header, writes the payload after it, and then
writes the header, which carries the packet length. When the header word is
written, the commit pointer moves to the end of the block. The reader sees
only committed words, reads a packet's header first and takes exactly the
length it gives. There is no FIFO of lengths. A packer word at address
``a`` may enter the packer's FIFO only while ``a - rp < 1024``; otherwise the
block is dropped, the write pointer rewinds to the block start, and the
block's charge is removed from the ledger.

A burst of one-sample blocks can fill a packer's FIFO, since each
out-of-order header waits for its slot. A full FIFO then holds the
quantizer, and the ring absorbs the pause, so no block is dropped for a
full FIFO. The packet end pointer is used only while a packet whose header
has arrived is in progress, and both resets cancel bank reads in flight.

The one-cycle loop is the pointer increment, gated by the 2-bit slot match
and the full check. The read pointer reaches the packers through a register
in the bank channel, so the full check may use a read pointer one cycle
old; it can then only drop early, never overwrite. Words of a dropped block
that are already in the packer's FIFO are still written past the commit
pointer and are never committed. A bank's read data is captured in a
register beside its pins.

Reader
~~~~~~

The reader takes whole packets in turn from channel 0, channel 1 and the
status buffer. A channel is eligible when it has a committed packet and its
token count is above zero. Token counts rise by the channel's DRAIN_RATE
each cycle to at most 64 words and fall by one for each word taken, so a
packet once started goes at the link's speed and the long-term rate is the
programmed one. The reader writes each word with a packet-start flag into
the downlink FIFO. It keeps up to four bank reads in flight, one for each
bank, and each bank's output register holds its word until the word enters
the FIFO. Before a packet's header arrives it reads up to three words
ahead, and words past the packet's end are discarded. The read pointer and
the token count move when a word enters the FIFO, and the ledger takes the
word later (Luapula-FDBAQ interface, Rate selection and occupancy loop).

The reader's packet end pointer and remaining length are outside the
downlink reset. On a downlink reset the reader moves the read pointer of the
packet in progress to its end and reports the skipped words to the ledger,
so the queue resumes at a header. On a core pipeline reset the queues are
cleared, and a packet in progress is completed with zero words to its
stated length and counted as aborted.

Downlink transmitter
~~~~~~~~~~~~~~~~~~~~

The transmitter takes a word from the downlink FIFO every two ``dl_clk``
cycles and sends its four beats. Before a word that starts a packet it
leaves one ``dl_clk`` cycle with ``dl_valid`` low. Each output bit is a
pair of registers (one for each ``dl_clk`` phase) and a 2:1 mux selected
by ``dl_clk``. ``dl_fclk`` leaves through an identical mux with constant
inputs, and the data muxes' select is delayed by delay cells, so data
changes after the forwarded edge at every corner. In ``test_mode`` the
muxes are bypassed and ``dl_data[7:0]`` carries the scan outputs.

The delayed select fans out to 17 muxes on the north and east rows. The
clock tree builder treats it as a clock net and rooted its tree in the bank
channel, so the select crossed the upper bank row twice. The flow
therefore replaces that tree after clock tree synthesis
(``flow/select_tree.tcl``) by a buffer beside each group of up to four
neighbouring muxes, a trunk buffer in the north rows, and a chain of three
buffers above the upper bank row, past the keep-out and down the east
corridor to the east group.

Resets
------

``rst_n`` asserts asynchronously in all three domains and is released
through a reset synchronizer in each. Control words issue three soft
resets. The core pipeline reset clears the channels, the crossbar's
pointers and the ledgers for four cycles. Each link reset owns its whole
FIFO: it is a level held in ``clk`` until the far domain acknowledges it
through a synchronizer, asserts asynchronously on both halves of the FIFO,
and each half is released through its own synchronizer, so a slow or
stopped far clock cannot miss it. The registers, the rate tables, the
status counters, the reader and BIST are reset only by ``rst_n``, and so is
the control decoder apart from its line state and line parity, which the
core pipeline reset clears. While ``bist_en`` is high the core pipeline
and the downlink are held in reset.

In ``test_mode`` every asynchronous clear is taken from ``rst_n`` through a
mux after its synchronizer, and the soft resets are gated off, so shifting
a chain never clears a domain.

Test
----

All flip-flops are scan flip-flops except the first stage of each
synchronizer, which may be on a chain but never at its end. There are eight
chains: six on ``clk``, one on ``rx_clk`` and one on ``dl_clk``, each with
one clock, so no lockup latch is needed. Chains are stitched by location
after global placement, with ``scan_in[7:0]`` on ``rx_i0[7:0]`` and
``scan_out[7:0]`` on ``dl_data[7:0]``. Clock gates are ``sg13g2_slgcp_1``
behind a wrapper, with the test enable tied to ``scan_en``.

Memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) with a solid and a checkerboard background on all ten SRAMs at
once through their BIST ports, with ``A_BIST_CLK`` on ``clk``. The
256-word SRAMs take part in the first 256 addresses of each element.
``A_BIST_EN`` is driven from a ``clk`` register, and both ``A_MEN`` and
``A_BIST_MEN`` are low in the cycle before and the cycle after each of its
changes, as the SRAM datasheet requires. Words are always written whole,
so ``A_BM`` and ``A_BIST_BM`` are tied high, and ``A_DLY`` is tied high.

Sizes
-----

The specification plans about 31,000 cells and ``RATE_TABLE_ENTRIES`` of
256, and accepts 128 to 512 entries with the throughput unchanged. The
first synthesis gave 40,618 logic cells (52,239 with buffers) at 256
entries and 36,467 (47,212) at 128, so the parameter is 128, the size
nearest the plan (run record "Synthesis size and the rate-table size").
The two rate tables are then 768 flip-flops, behind 16 clock gates from
release 2.0 (Clock gates). The sign-off limit's planned size is 62,000
cells.

Floorplan
---------

The die is square. Each pad row is 320 um deep: a 70 um bond pad, a 70 um
seal-ring offset and a 180 um pad cell. The core ring sits in a 35 um
space inside the pad rows, which is what the ring needs: two 10 um rings
5 um apart, 4 um off the core. The pads alone fix a core of at least
1,736 um: the north and east rows each carry 17 pads of 80 um and two
10 um gaps between abutting supply pads, 1,380 um, and must end before the
keep-out. The cells fix more: 0.730 mm2 of synthesized cells (flip-flops at
their scan size, synthesis buffers excluded) and 0.897 mm2 of SRAM at 53%
utilization need a core of 1,754 um for the 128-entry netlist. The die is
then 2,464 um square, 6.07 mm2, inside the 6.2 mm2 goal. The flow's
``die_size.tcl`` derives these figures from the synthesized netlist and
says which limit applied.

The keep-out is the north-east corner of the core, sqrt(0.05) of the core's
width on a side (5.1% of the core): it has no rows, a hard placement
blockage and routing obstructions on Metal1 to Metal5, and the pad slots
facing it hold I/O fillers only.

.. list-table:: Pad map (75 pads)
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads, in order
   * - south
     - from the south-west corner: ``rx_clk``, ``rx_valid``, ``rx_ctl``,
       ``rx_i0[0..7]``, ``rx_q0[0..7]``, VDD, VSS
   * - west
     - from the south-west corner up: ``rx_i1[0..7]``, VDD, VSS,
       ``rx_q1[0..7]``, VDD, VSS
   * - north
     - west to east: ``dl_clk``, ``dl_data[0..5]``, IOVDD, IOVSS,
       ``dl_data[6..7]``, ``dl_valid``, ``dl_fclk``, ``dl_data[8..9]``,
       VDD, VSS
   * - east
     - bottom up: ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``bist_en``, ``bist_done``, ``bist_fail``, ``dl_data[15..13]``,
       IOVSS, IOVDD, ``dl_data[12..10]``, VSS, VDD

``dl_fclk`` has nine downlink outputs before it and eight after. The north
and east rows end within 1.2 um of the keep-out, so the supply pads nearest
it are as close as the keep-out allows. The pad map is data in
``flow/pad_map.txt``, and ``flow/padring.tcl`` places it.

No macro row or column may separate standard-cell logic that talks
across it. The macros stand at the edges of one standard-cell region,
their pins facing the logic they serve, and the region follows the data
flow from the receive pads on the south and west to the downlink pads on
the north and east.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Region
     - Place (core coordinates, um)
     - Content
   * - receive corner
     - x 0 to 420, y 0 to 160
     - receive capture and FIFO, between the south and west receive pads
   * - buffer column
     - x 0 to 417, y 200 to 1,402
     - the six 256x32 macros, three facing pairs with 163 um channels that
       open east: channel 0's block buffer and map banks lowest, channel
       1's above
   * - west region
     - x 457 to 849, full height
     - both channels' quantizers, allocators and packers; the packers and
       the reader at the bank channels' west mouths
   * - bank column
     - x 888 to 1,673, y 0 to 1,232
     - the four 512x64 banks, two facing pairs back to back, flush with
       the south core edge; each pair has a 233 um channel that opens west
       and east
   * - bank channels
     - between the banks of each pair
     - each bank's address, write-data, read-data and collar registers,
       fixed beside their pins, their hold cells, slot logic
   * - east corridor
     - x 1,673 to 1,754, y 0 to 1,357
     - output muxes of the east downlink pads with their own select line,
       buffers of the east control pads, the clock entry from ``clk``
   * - north band
     - y above 1,272, x 0 to 1,361
     - downlink FIFO, transmitter and output muxes beside the north pads,
       status, control, BIST sequencer

Macros are placed by ``flow/macros.tcl`` from queries on their instance
names. Coordinates are of the die.

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - banks 0 and 2, lower of each pair
     - MX, pins up
     - 1,243.7
     - 355.3 and 971.5
   * - banks 1 and 3, upper of each pair
     - R0, pins down
     - 1,243.7
     - 780.1 and 1,396.3
   * - channel 0 block buffer, channel 0 map 1, channel 1 map 0
     - MX, pins up
     - 355.2
     - 555.7, 956.3, 1,357.0
   * - channel 0 map 0, channel 1 map 1, channel 1 block buffer
     - R0, pins down
     - 355.2
     - 837.6, 1,238.2, 1,638.9

The channel widths come from the rows that the pin registers need. A
bank has 204 to 207 registers on its data, address and control pins, and a
256x32 macro 48 to 107 (run cand-a). Fixed at half the row width, each
16.8 um scan flip-flop takes 33.6 um of row, so a bank's registers fill
nine rows (34 um) of its 784 um edge and a block buffer's nine rows of its
417 um edge, a map bank's four. With the two 40 um halos a bank pair needs
at least 2 x 34 + 80 = 148 um, and 230 um leaves 21 rows for the hold cells
and slot logic. The 256x32 pairs each hold a block buffer or a map bank
beside a map bank, 13 rows and the halos, 129 um; 160 um is used. The
column of 256x32 macros starts 200 um above the south edge to leave the
receive corner, and the 80 um east corridor leaves 40 um of rows for the
east output muxes after the bank halo. The bank column then ends 125 um
below the keep-out.

Before global placement, ``flow/sram_registers.tcl`` fixes every register
on an SRAM data, address or control pin in the rows nearest its pin, in
pin order, leaving a register's width free after each for its hold cells.
Registers that serve several macros, the BIST sequencer's broadcasts, are
left to the placer. Rows are cut 40 um around every macro, and macros
touching a core edge are flush with it. A partial blockage admits other
logic to 38% of each bank channel during global placement (40% up to
release 1.2) and is removed before detailed placement.

A net with pins on both sides of a macro group must turn round one of its
ends. The floorplan check counts such nets on the placed database for
each group of macros whose halos touch, against a quarter of the tracks
on the two layers that run across the group in the passages at its ends.
Run cand-a counted 362 nets across the middle bank group and 243 across
the top bank, both against 450, and the fifth pass's bank rows had 305,
125 and 171 against 21, 21 and 67. The comparison of the candidates is in
the run records (Floorplan candidates).

Power grid
----------

The core ring is 10 um wide on TopMetal1 and TopMetal2, joined by
``flow/pad_straps.tcl`` to exactly the ten core supply pads. The mesh is
TopMetal1 vertical straps 5.6 um wide at a 30 um pitch and TopMetal2
horizontal straps 10 um wide at a 180 um pitch. Metal1 follow-pin rails are
tied to TopMetal1 by via stacks, and over every SRAM horizontal Metal5
straps 6 um wide at a 20 um pitch cross the macro's Metal4 pins ``VDD!``,
``VDDARRAY!`` and ``VSS!`` and are tied up to TopMetal1. Metal1 to Metal5
grid shapes stop at the keep-out's edge. The rails end at the core's edge
and do not reach the ring: joined to the ring beside a supply pad, the
rail's Via1 array at the west end of a row took the row's current from the
pad side and carried 1.151 times the bound (run seventh-pass), while
the mesh above it feeds every rail through its own stacks.

The via stacks, not the straps, set the TopMetal1 pitch. A Via1 cut of
0.19 um carries 14.4 uA at the LEF's 0.4 mA/um2 of cut area, 10.1 uA at
70%, and a 5.6 um strap stands on 13 Via1 cuts, 131 uA a stack. A stack's
current grows with the strap pitch, since it feeds the rail for half a
pitch on each side. At a 60 um pitch the fifth pass's hottest stack
carried 1.748 times the bound at 1.25 times the workload's power, so the
pitch may be at most 60 / 1.748 = 34 um, and 30 um is used. Each stack
then blocks 12 Metal2 and Metal4 tracks along its strap, 19% of those
layers' vertical tracks, which the global route's 26% use of Metal2 in run
cand-a leaves room for. Static drop is held by sign-off at 1.6% at the
workload's power, which is 2% at 1.25 times that power.

With the 30 um pitch the rail stacks are within bound, and the via arrays
between the SRAMs' Metal4 supply pins and the Metal5 straps over them bind
instead. A 3 um strap crossing a 2.81 um pin stands on 36 Via4 cuts, and
at 1.25 times the workload the worst array carried 15.9 uA a cut against
10.1 at a 40 um strap pitch (run sixth-pass) and 16.1 uA at 20 um (run
eighth-pass). The hot arrays lie on the bottom
strap over bank 0, where the TopMetal1 strap from the south VSS pad
lands, and bank 0's VSS! current leaves through them for that pad, so
their share does not follow the pitch. Their cuts set the density, and a
6 um strap doubles them to 72 an array. With that strap the placed
database with the same power has its worst Via4 at 0.748 of the bound, a
rail stack's, and the SRAM arrays below it (commit 9c766d7).

Metal fill
----------

The kit's metal filler places a 4 um square only where a whole 5 um
(Metal1 and Metal2) or 6 um (Metal3 to Metal5) pitch cell lies 0.42 um
clear of metal, and a 1 um square elsewhere. Between routed wires such
cells are rare, so the standard-cell area kept only 1% to 10% of fill and
Metal2 to Metal5 stayed under the deck's 25% in up to 22 of the 800 um
windows (runs seventh-pass to ninth-pass), although 32% to 60% of that
area was still free. The flow's own step after the kit's filler
(``flow/gds_fill.py``, step ``metal``) fills the free space of every
window under 30% with rectangles 1 to 5 um wide, 0.42 um from metal and
from other fill and 1 um from the SRAMs, up to 30%. On the eighth pass's
layout every window then reached 30.0% and the kit's density deck passed.

Fill and timing
---------------

Sign-off extracts the database, which holds no fill, so the metal fill that
the GDS steps add afterwards is not in the signed-off timing.
``scripts/fill_timing.py`` reads the fill of a GDS (datatype 22 on Metal1 to
TopMetal2), adds it to a copy of the database as one ground net of special
wires and extracts that copy with sign-off's rules and the kit's cut
resistances. It then times setup at slow and hold at fast in every mode, one
mode and corner to a session, with sign-off's libraries, constraints and
capacitance scale. Its extraction without fill reproduces sign-off's nominal
SPEF net for net, so every change it reports is the fill's.

Grounded fill is the worst case, since floating fill would couple a wire to
its neighbours in series through the fill. The extraction rules hold no
coupling term beyond the minimum spacing of 0.21 um, so fill at 0.42 um or
more enters as capacitance to ground in either case.

The rules give a minimum-width wire the capacitance below, in fF/um, with a
neighbour on each side at the given spacing, and with metal over the wire
and no neighbour within 2.52 um.

.. list-table:: Capacitance of a minimum-width wire over the layer below (fF/um)
   :header-rows: 1

   * - Layer
     - 0.42 um
     - 1.05 um
     - 2.1 um
     - 2.52 um
     - Metal above
   * - Metal2
     - 0.0878
     - 0.0620
     - 0.0575
     - 0.0588
     - 0.0789
   * - Metal3
     - 0.0860
     - 0.0569
     - 0.0500
     - 0.0487
     - 0.0770
   * - Metal4
     - 0.0865
     - 0.0573
     - 0.0480
     - 0.0471
     - 0.0758
   * - Metal5
     - 0.0860
     - 0.0604
     - 0.0482
     - 0.0466
     - 0.0619

Fill on both sides of a Metal3 wire at the kit's 0.42 um adds up to
0.037 fF/um, a fifth of that at 1.05 um and 3% of it at 2.1 um. Fill over
the wire adds 0.028 fF/um wherever it covers the wire, and fill under it
about as much. The fill of the layers above and below therefore loads the
critical wires more than the fill beside them. With the release fill cut
back 2 um beside the critical nets' wires, their added capacitance fell by
41%, and cut back 2 um over and under them, by 80% (run fill-trials).

On release 1.0's layout the fill adds 27.77 pF at nominal, 4.3% of the
extracted 642.02 pF, and the kit's filler alone adds 11.14 pF. The largest
addition is 43.9 fF on ``net21112`` (260.2 fF without fill). The 2,166 nets
of the worst paths add 2,726 fF, 36.2 fF of it on ``net21810`` (run
release-fill). The worst setup slack at slow drops by up to 0.200 ns (shift),
no hold endpoint at fast loses more than 0.005 ns, and output hold gains,
since the data paths to the pads slow down more than the forwarded clock's
path.

Critical nets
~~~~~~~~~~~~~

The critical nets are the nets of the 200 worst endpoints of each check
(setup and output setup at slow, hold and output hold at fast) in every
mode, taken from the timing without fill. They include the launch clock,
data and capture clock paths, and for an output check the forwarded
clock's path to its pad. ``scripts/net_wires.py`` writes their wire
rectangles from the database. The markers step of ``flow/gds_fill.py``
draws no-fill markers (datatype 23) 1.0 um beside each wire on its own
layer and 0.5 um around it on the layers above and below. The kit's filler
keeps out of the markers. The metal step fills each layer clear of them
first, then fills beside the critical nets only in the windows still under
30%, and removes the markers, so that the final GDS holds the keep-out
markers alone.

Markers that the metal step keeps out of in every window leave Metal2
short of 30%, as the trials below show (run fill-trials). With the second
round, every window of Metal1 to Metal5 reaches 30%, and only two Metal2
windows take 0.011 mm2 of fill beside the critical nets.

.. list-table:: Lowest Metal2 window with fixed markers (run fill-trials)
   :header-rows: 1

   * - Beside the wire
     - Over and under
     - Lowest Metal2 window
   * - 2.0 um
     - 2.0 um
     - 25.77%
   * - 1.5 um
     - 1.5 um
     - 26.76%
   * - 1.0 um
     - 1.0 um
     - 27.74%
   * - 2.0 um
     - 0.5 um
     - 27.56%
   * - 1.0 um
     - 0.5 um
     - 28.59%

The kit's filler draws 3.5 um squares on a 5 um pitch on Metal1 and Metal2
and 4 um squares on a 6 um pitch on Metal3 to Metal5, then 1 um squares,
each 0.42 um from metal and 1 um from TRANS. Its TopMetal squares are
5 by 10 um, 3.0 um from TopMetal. It keeps out of the no-fill markers only,
which is why the critical nets are marked before it runs.

Results
~~~~~~~

.. list-table:: Worst slack with fill on release 1.0's layout, ns (run release-fill)
   :header-rows: 1

   * - Mode, check
     - Without fill
     - Release fill
     - Critical nets kept clear
   * - func and mbist, setup at slow
     - +1.087
     - +0.966
     - +1.045
   * - func and mbist, output setup at slow
     - +0.596
     - +0.566
     - +0.594
   * - func and mbist, hold at fast
     - +0.121
     - +0.118
     - +0.119
   * - func and mbist, output hold at fast
     - +0.071
     - +0.075
     - +0.072
   * - shift, setup at slow
     - +0.865
     - +0.665
     - +0.803
   * - shift, output setup at slow
     - +14.275
     - +14.215
     - +14.259
   * - shift, hold at fast
     - +0.121
     - +0.118
     - +0.119
   * - shift, output hold at fast
     - +2.457
     - +2.477
     - +2.462
   * - func and mbist, select lag at fast
     - 1.025
     - 1.057
     - 1.034

With the critical nets kept clear, the fill adds 23.98 pF to the chip and
768 fF to the critical nets, and the worst setup path in shift (``rst_n``
to ``u_core.u_dl_fifo``) carries 43 fF of fill instead of 130 fF. The fill
area of each layer stays within 4% of the release's, the lowest window of
each of Metal1 to Metal5 is at 30.00% as with the release fill, and the
kit's density deck reports no violation.

Die revision
------------

Status packet word 0 carries the die revision in bits ``[7:0]``, with the
base-layer revision in ``[7:4]`` and the metal revision in ``[3:0]``. This
release reads 0x10. Each bit is driven by a kit tie cell of its value in
``rtl/die_revision.sv``, and a tie cell of the other value stands beside
it with its output open. Both carry the keep attribute through synthesis
and dont_touch from the floorplan on, so the tie fanout repair leaves
them alone, and the placement step fixes each pair abutting in one row.
A metal-only revision moves the bit's Metal1 and Metal2 connection from
one tie to the other. The floorplan check's ``revision_ties`` item holds
every pair to this.

Spare cells
-----------

A metal-only fix of this design is small: a state or counter bit, a
compare, a mux on a data bit or a gated enable. Each spare cluster holds
the cells for one such fix.

.. list-table:: Spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - state or counter bit
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - enables, decodes
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - gated enable, set and clear terms
   * - ``sg13g2_xor2_1``
     - 1
     - compare, counter carry
   * - ``sg13g2_mux2_1``
     - 1
     - data bit select
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 1 each
     - polarity
   * - ``sg13g2_buf_2``
     - 1
     - fanout or delay
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 2
     - input ties

Every gate input is tied through the cluster's own tie cells, never to a
rail, and every gate output is left open. Three ties carry the 24 inputs
at eight each, the kit's fanout limit. The gates and ties stand FIRM in
one row segment and carry dont_touch, so no repair takes them, and the
ECO stage keeps their dont_touch. The two flip-flops are scan flip-flops
like every other. They are clocked from ``clk`` before the tree is built,
so the tree drives them, they are cleared by the core reset (the net that
clears the other ``clk`` flip-flops), and the chain stitcher puts them on
the ``clk`` chains, so that the floorplan and scan check and the scan shift
simulation hold and a fix finds a tested flip-flop already clocked. They
carry no dont_touch, since a dont_touch sink stops the tree builder, and
their data inputs are tied low.

Clusters are placed after global placement (``flow/spares.tcl``), on a
200 um grid snapped to the nearest row and then added at the row point
farthest from every cluster until each sampled row point is within 145 um.
The bank channels and the east corridor are rows like the rest, and the
keep-out has none. The floorplan check reports the cells by type and
fails when a row point lies more than 150 um from the nearest cluster's
centre (``spare_reach``).

Decoupling
----------

The workload draws 74.7 mW from the core supply (run ninth-pass), which
at 1.2 V and 120 MHz is a switched capacitance of
P / (V\ :sup:`2` f) = 0.43 nF and a charge of P / (V f) = 0.52 nC a cycle.
Most of that charge is drawn in the first nanoseconds after the clock
edge, faster than the bond wires of the ten core supply pads can deliver
it, so it comes from the capacitance between the rails on the die. Held to
a 5% droop (60 mV), the charge would need 8.7 nF.

The kit's decap cells were measured by an AC analysis of their
transistors with the kit's typical models at 1.2 V: 35.5 fF for
``sg13g2_decap_8`` (12.7 um\ :sup:`2`, 2.8 fF/um\ :sup:`2`) and 17.9 fF
for ``sg13g2_decap_4`` (7.3 um\ :sup:`2`), within 0.3% at 1.08 V and
1.32 V. The rows left free after global routing hold about 0.65 mm\
:sup:`2` (356,555 sites in run ninth-pass), or 1.8 nF if every site took
a decap_8, well short of 8.7 nF. The decap is therefore sized from the
free area that is left once the ECO's room is kept, and the droop that it
gives is the result.

``flow/decap.tcl`` inserts the cells after the global route and its
repairs, before the detailed route, since the kit's decap cells break the
Metal1 rules beside routed cells. They are LOCKED, so the ECO stage's
filler removal keeps them. Every gap between cells keeps three sites at
each end for the ECO's hold buffers, sized drivers and antenna diodes, and
a gap beside an SRAM pin register stays empty. Decap goes most densely
where flip-flops and clock cells switch: in 40 um tiles with fewer of them
than the median, a further third of each gap stays free. The bank channels,
the clock leaves and the packers are the dense tiles.

In the release layout (run trial-1.1, and the same database in run
tenth-pass) the rows hold 19,733 ``sg13g2_decap_8`` and 3,904
``sg13g2_decap_4``, 0.770 nF in 0.279 mm\ :sup:`2`, 44% of the 346,120
sites that were free after the global route's repairs. The idle logic adds
its own capacitance between the rails. The extracted wires hold 0.642 nF
and the cells' input pins 0.437 nF (release 1.0's typical SPEF and Liberty,
run ninth-pass), and less the 0.43 nF that switches in a cycle this leaves
about 0.65 nF. With 1.42 nF on the die, a cycle's 0.52 nC drawn before the
bond wires deliver any of it would lower the supply by 0.37 V, 30% of
VDD. That figure is the bound of this model and not a predicted droop,
since the pads deliver part of the charge within the cycle. The SRAMs' and
the wells' capacitance is not counted, and the supply's response with the
package and bond wires has not been analysed. ``make decap-check`` holds
the decap count alike on the database where it went in, the routed and
the final database and the GDS, and fails when a decap cell is not
LOCKED.

Clock trees
-----------

Each source clock enters through its own input pad (``sg13g2_IOPadIn``).
From release 2.0 the trees of ``clk`` and ``rx_clk`` are built by
``flow/build_trees.tcl`` before the flow's clock tree step, which then
builds the ``dl_clk`` tree alone (``-clk_nets`` in ``CTS_ARGS``). The
``dl_clk`` tree keeps release 1.1's settings, and after it
``flow/post_cts.tcl`` inserts a delay cell in front of the clock pin of
each rising-edge ``dl_clk`` output register and ``flow/select_tree.tcl``
replaces the tree builder's buffers on the downlink data select
(Downlink transmitter).

Release 1.1's ``clk`` tree reached its flip-flops through 18 or 19
levels, with a buffer every 100 um, 1,817 ``buf_8``, 941 dummy loads and
29.5 mW at the workload. Release 2.0's tree is derived from the sinks
instead:

- The kit's fanout limit of 8, which sign-off holds on clock nets too,
  sets the leaf. Every tree driver has at most eight loads.
- A leaf of eight flip-flops is about 24 fF of clock pins (2.94 fF each)
  and 10 to 20 fF of wire. Each driver is the smallest buffer whose load,
  pins and a Steiner estimate of the wire at 0.174 fF/um, is at most ten
  times its input capacitance, so leaves get ``buf_4`` (37 fF) or
  ``buf_2`` (26 fF). The level above them is ``buf_8`` and the higher
  levels and the trunk are ``buf_16``, since their loads are long wires.
- Sinks are grouped by recursive bisection along the longer side of
  their box, which gives groups of at most eight of nearly equal size. A
  leaf group wider than 120 um (half perimeter), a group of the level
  above wider than 500 um and an SRAM group wider than 150 um are split
  again, so that an outlying sink gets a driver of its own rather than
  stretching its neighbours' wire. Each driver stands at the centre of
  its loads.
- A gate's flip-flops lie where their data paths put them, a median of
  490 um apart (half perimeter) and up to 1,090 um for a FIFO entry (run
  trial-2.0a's placement). That is more wire than ``sg13g2_slgcp_1``
  can drive (0.3 pF at most, and about 35 fF for 150 ps of slew), and
  with the gate driving its leaves directly 54 gates had more than eight
  leaves and their flip-flops were clocked up to 1.3 ns late. Each gate
  therefore stands at the centre of its flip-flops and drives one buffer
  beside it, sized to its load, which drives at most eight leaves of the
  gate's flip-flops. The gate takes the place of a driver two levels
  above the leaves, so that gate, buffer and leaf match the depth of the
  ungated flip-flops, and no gate drives a flip-flop. The gated leaves
  switch only while their gate is open and are sized to their load,
  ``buf_8`` at most. Where a gate's centre falls on a macro or its halo,
  the tree step's legalization can set gate and buffer apart, so
  ``flow/post_cts.tcl`` puts each buffer back beside its gate before the
  next legalization (eight buffers 20 um or more away in run
  clean-2.0c).
- The upper levels group the drivers and gates below them by eight
  again, until eight or fewer are left, which the root at their centre
  drives. A group of these levels whose estimated load is over 0.20 pF is
  halved, and halved again, as long as the number of levels stays the
  same; the top level is not split, since up to eight drivers there
  overloaded the root (0.31 ns of slew in run clean-2.0c's estimate). Their loads are mostly wire, and grouped by count alone they
  ranged from 0.05 to 0.41 pF, with ``buf_16`` delays of 0.19 to 0.30 ns
  at slow, which made most of the skew (run cts-2.0e). No dummy load is
  added, and branches are balanced by the equal levels and the bounded
  loads.
- A ``buf_16`` beside the pad takes the pad's output, since the pad
  drives a long wire slowly (0.59 ns of slew on a 210 fF trunk in a first
  trial). Repeaters follow at most 1,300 um apart on an L from there to
  the root. On Metal4 (0.63 ohm/um and 0.166 fF/um in the platform's
  extraction values) a 1,300 um segment adds about 90 ps of wire delay
  (half of r c L squared) and 30 ps at the driver. The delay-optimal
  spacing is near 300 um, but the trunk is at most two segments long and
  four more repeaters would cost more power than the 0.1 ns they save.
- The trunk, the upper levels and the gates' outputs run on Metal4 and
  Metal5 at twice the minimum spacing (``flow/pre_route.tcl``, a
  non-default rule and the global router's clock layer range), and the
  estimates before routing take Metal4's resistance and capacitance for
  clock wires (``flow/corner_rc.tcl``).
- The SRAM clock pins have a tree of their own from a second buffer
  beside the pad. Hung on the first trunk net, its branch made that net
  long enough for the tree step's wire repair to add a buffer there, in
  the path of every flip-flop (0.16 ns at slow, run trial-2.0d). The SRAM
  tree has one driver for each SRAM or pair of neighbouring SRAMs and
  levels of up to eight above them. They are thereby clocked about
  0.73 ns before the flip-flops' mean at the slow corner (run clean-2.0a;
  0.90 ns in trial-2.0c, 1.38 ns in release 1.1). The offset adds to the
  setup margin of the SRAM read paths, which bind the core clock (Timing
  budget), and to the hold margin of the SRAM inputs, and takes as much
  from the SRAM input setup and the hold of the read paths, which have
  nanoseconds to spare.

With 3,970 of ``clk``'s and ``rx_clk``'s flip-flops behind gates, ``clk``
has 3,739 ungated flip-flops on 604 leaves, 3,442 gated ones behind 82
gates, 22 drivers beside the gates two levels above the leaves, and
above them levels of 22 and 3 drivers under the root, once the load
bound has split the heaviest groups (run clean-2.0a's clock tree step;
11, 12 and 2 by count alone). ``rx_clk`` has 75 ungated flip-flops and its 528
FIFO entry flip-flops behind 16 gates.

Clock gates
~~~~~~~~~~~

A register group that loads only on an enable is clocked through a clock
gate when it holds at least 16 flip-flops, so that the gate saves more
than it costs. Its enable is a register output or one cell from register
outputs, and the group keeps its own load condition in its data path, so
a gate that is open longer than needed changes no value. Each gate serves
at most 64 flip-flops, so that it drives at most eight leaves. Every gate
is open during ``rst_n`` and one cycle after it, since a register behind
a closed gate would otherwise miss its reset, and while ``scan_en`` is
high. The BIST sequencer, its ``bist_en`` synchronizer and the BIST
collars are not gated (review finding RD-3). Pipeline registers that load
in almost every sample cycle stay ungated, as do the packer's word FIFO
(328 flip-flops), the quantizer's word buffer (128), the bank read
pointers, the SRAM write data and the downlink hold register, which have
no enable one cell from a register.

``scripts/gate_enables.py`` runs the locked bench's ``workload`` case with
a probe on every gate and counts the cycles in which each gate is open.
On the synthesized netlist of release 2.0 (run clean-2.0e):

.. list-table:: Clock gates and their open share on the workload
   :header-rows: 1
   :widths: 36 10 8 46

   * - Registers
     - Flip-flops
     - Gates
     - Enable and open share
   * - receive FIFO entries (``rx_clk``)
     - 528
     - 16
     - write slot, 6.3% (5.2 to 20.5% by entry)
   * - downlink FIFO entries
     - 520
     - 16
     - write slot, 12.5% (11.7 to 14.1%)
   * - control registers and line state
     - 74
     - 2
     - a control word, 0.11%
   * - status counters, lines accepted and packet
     - 376
     - 13
     - each counter's event or a pending packet, 0.02 to 0.55%
   * - crossbar block commits
     - 22
     - 1
     - a block header written, 2.0%
   * - block queue and block sums (each channel)
     - 256
     - 5
     - a block closed or a sum written, 0.56%
   * - block fill state (each channel)
     - 24
     - 1
     - a sample accepted, 34.3%
   * - descriptors, quotient and remainder (each channel)
     - 66
     - 2
     - a descriptor ready or the set-up phase, 0.56% and 9.7%
   * - map, rate and threshold state (each channel)
     - 267
     - 5
     - the set-up and threshold phases, 9.1%
   * - descriptor slot (each channel)
     - 215
     - 4
     - the allocator's descriptor ready, 0.56%
   * - rate table (each channel)
     - 384
     - 8
     - a write to one of the gate's 16 entries, 0.02%
   * - quantizer descriptor and packer block fields (each channel)
     - 232
     - 4
     - a descriptor ready or a block's first code, 0.56%

In all, 4,408 of the 8,198 flip-flops of synthesis are behind 106 gates.
Weighted by the share of cycles in which their gates are closed, 51.6% of
the flip-flops' clocking is removed on the workload. A FIFO entry's gate
stays open while the write pointer rests on it, so one entry of each FIFO
is always clocked.

Release 2.0's layout
~~~~~~~~~~~~~~~~~~~~

On run clean-2.0a's final database the clock tree record gives, at the
slow corner in func mode (trial-2.0c's figures in ``runs/release_2_0.rst``):

.. list-table:: Insertion delay and skew, clean-2.0a, slow corner (ns)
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
   * - ``rx_clk``, all flip-flops
     - 603
     - 6
     - 1.241
     - 1.453
     - 1.558
     - 0.317

The trees and gates take 11.55 mW at the workload, against 31.85 mW in
release 1.2. The ``clk`` targets of 2.5 ns insertion and 0.5 ns skew are
missed: six downlink FIFO flip-flops behind the ECO stage's clock leaf
buffers reach 2.575 ns, the rest 2.481 ns at most, and the light upper
groups that the load bound splits off arrive first. After three attempts
both are open (``signoff/pending``). The next step is the FIFO entries'
gates: their 32 or 33 flip-flops lie up to 1,090 um apart, so their
leaves need the ECO's buffers for slew, and a gate cannot drive more
than one buffer beside it (run cts-2.0g).

Levels count the cells between the input pad and the sink pin. Buffers,
inverters, delay cells, clock gates and logic that the func mode holds
open are counted. Dummy loads are listed with the tree cells.

Release 1.1's trees, kept here for comparison:

.. list-table:: Clock trees of the release 1.1 layout (run clean-1.1)
   :header-rows: 1
   :widths: 10 24 18 26 22

   * - Clock
     - Root
     - Levels
     - Tree cells
     - Sinks
   * - ``clk``
     - east pad, two ``buf_16`` repeaters, then a ``buf_16`` for the
       flip-flops and one for the SRAMs and gates
     - 18 to 19 to the flip-flops, 12 to 13 behind the clock gates, 6 to
       the SRAMs and the gates
     - 39 ``buf_16`` (34 of them in the two gated trees), 1,817 ``buf_8``,
       2 ``sg13g2_slgcp_1``, 941 dummy loads (241 ``buf_8``, 700
       ``inv_1`` to ``inv_4``)
     - 7,165 flip-flops (130 of them spare), 20 SRAM clock pins
       (``A_CLK`` and ``A_BIST_CLK`` of each SRAM), 2 clock gates
   * - ``rx_clk``
     - south-west pad, root ``buf_16`` on the pad's net
     - 6 to 7
     - 1 ``buf_16``, 118 ``buf_8``, 50 dummy loads
     - 587 flip-flops
   * - ``dl_clk``
     - north pad, one ``buf_16`` repeater, then a ``buf_16`` for the
       flip-flops and one for the output stage
     - 9 to 10 to the flip-flops, 11 to 14 to the data mux selects
     - 4 ``buf_16``, 48 ``buf_8``, 6 ``buf_4``, 17 ``inv_1``, 23
       ``sg13g2_dlygate4sd3_1``, 2 ``sg13g2_nand2b``, 1 ``sg13g2_mux2_2``,
       8 dummy loads
     - 104 flip-flops (87 on the rising edge, 17 on the falling edge), 17
       data mux selects, the ``dl_fclk`` port
   * - ``dl_fclk``
     - the ``dl_clk`` output-stage tree
     - 5
     - the forwarding mux
     - the ``dl_fclk`` port

Each falling-edge ``dl_clk`` register has an inverter of its own in front
of its clock pin. The 23 delay cells are the 17 in front of the
rising-edge output registers and the two three-stage delay lines of the
data select. The select gates (``sg13g2_nand2b``) pass the delayed clock
while ``test_mode`` is low, and the six ``buf_4`` are the select tree's
leaf buffers. The ECO stage gives eleven ``clk`` flip-flops, which the
tree builder had hung on trunk nets across a bank row, a ``buf_8`` leaf
buffer of their own, which held their clock slew under sign-off's limit
(Release 1.1, Passes).

Insertion delay is the late arrival of a sink's active clock edge at its
clock pin, measured from the clock's source port with propagated clocks,
sign-off's extracted parasitics and Liberty at the corner and the func
mode's constraints, whose 5% late derate it includes. A falling-edge sink
is measured from the falling edge. Skew is the largest minus the smallest
insertion delay of a group. Each entry below gives the minimum, mean and
maximum insertion delay in ns, with the skew in parentheses.

.. list-table:: Insertion delay and skew in func mode, release 1.1 layout (run clean-1.1)
   :header-rows: 1
   :widths: 28 8 22 21 21

   * - Clock and sinks
     - Sinks
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``, all flip-flops
     - 7,165
     - 2.770, 3.268, 3.654 (0.884)
     - 1.772, 2.084, 2.383 (0.611)
     - 1.194, 1.418, 1.664 (0.470)
   * - ``clk``, flip-flops behind the clock gates
     - 768
     - 2.770, 2.913, 2.930 (0.160)
     - 1.772, 1.861, 1.873 (0.101)
     - 1.194, 1.254, 1.264 (0.069)
   * - ``clk``, other flip-flops
     - 6,397
     - 3.030, 3.310, 3.654 (0.624)
     - 1.934, 2.110, 2.383 (0.449)
     - 1.321, 1.438, 1.664 (0.343)
   * - ``clk``, SRAM clock pins
     - 20
     - 1.762, 1.889, 1.986 (0.224)
     - 1.142, 1.212, 1.269 (0.127)
     - 0.781, 0.820, 0.856 (0.075)
   * - ``clk``, clock gates
     - 2
     - 1.811 (0.000)
     - 1.167 (0.000)
     - 0.793 (0.000)
   * - ``rx_clk``, flip-flops
     - 587
     - 1.554, 1.705, 1.856 (0.302)
     - 0.966, 1.061, 1.155 (0.189)
     - 0.633, 0.697, 0.758 (0.124)
   * - ``dl_clk``, all flip-flops
     - 104
     - 1.869, 2.195, 2.765 (0.896)
     - 1.191, 1.396, 1.763 (0.572)
     - 0.806, 0.940, 1.174 (0.368)
   * - ``dl_clk``, rising edge, no delay cell
     - 70
     - 1.869, 1.985, 2.313 (0.444)
     - 1.191, 1.262, 1.478 (0.288)
     - 0.806, 0.851, 1.006 (0.200)
   * - ``dl_clk``, output registers behind delay cells
     - 17
     - 2.471, 2.532, 2.626 (0.155)
     - 1.571, 1.607, 1.667 (0.096)
     - 1.067, 1.088, 1.128 (0.062)
   * - ``dl_clk``, falling edge
     - 17
     - 2.650, 2.722, 2.765 (0.115)
     - 1.697, 1.738, 1.763 (0.066)
     - 1.133, 1.159, 1.174 (0.042)
   * - ``dl_clk``, data mux selects
     - 17
     - 4.011, 4.266, 4.601 (0.590)
     - 2.527, 2.678, 2.876 (0.349)
     - 1.698, 1.791, 1.917 (0.219)
   * - ``dl_fclk`` at its port
     - 1
     - 5.924
     - 3.679
     - 2.586

The SRAM clock pins and the clock gates of ``clk`` sit on the short tree,
so at the slow corner the SRAMs are clocked 1.38 ns before the flip-flops
on average (1.889 against 3.268 ns). This adds to the setup margin of the
SRAM read paths and to the hold margin of the SRAM inputs, and takes as
much from the other two checks. Each gate branch reaches its 384
flip-flops in 12 or 13 levels against 18 or 19 elsewhere, so those
flip-flops are clocked 0.40 ns ahead of the others on average at the slow
corner. Within a branch the spread is 0.160 ns (channel 0) and 0.031 ns
(channel 1) at the slow corner. The delay cells put the rising-edge output
registers 0.55 ns behind the other rising-edge ``dl_clk`` registers on
average at the slow corner (2.532 against 1.985 ns), 0.19 ns short of the
falling-edge registers (2.722 ns).

Sign-off allows 150 ps of clock slew at the typical corner. The worst
flip-flop clock pin is at 131.6 ps on ``clk``, the value that sign-off
reports, with 51.2 ps on ``rx_clk`` and 130.1 ps on ``dl_clk``. The SRAM
clock pins reach 124.4 ps.

At the typical corner, on the workload activity that sign-off uses for
power, the trees take 31.83 mW of the chip's 143.30 mW (22.2%): ``clk``
29.48 mW, ``rx_clk`` 1.82 mW and ``dl_clk`` 0.54 mW. The dummy loads
account for 2.47 mW of it. The workload never opens the rate-table clock
gates, whose outputs do not toggle in its activity. The figure covers the
tree cells' internal, switching and leakage power, the switching of the
tree nets and of each input pad's core-side net. It leaves out the
internal power of the sinks' clock pins and the output pads. In release
1.0 (run ninth-pass) the trees took 30.79 mW of 141.49 mW (21.8%), with
7,035 flip-flops on ``clk`` and a slow-corner ``clk`` skew of 0.912 ns.

The figures are made by ``scripts/clock_tree.sh`` (``make clock-report``),
which runs ``scripts/clock_tree.tcl`` in one session for each corner on
the final database and the sign-off run's parasitics and activity, and
writes ``clock_tree.txt`` with one table for each clock and corner. It
takes one session for each corner because with several corners loaded the
timer mixes their clock latencies. The script fails on a missing database,
SPEF or Liberty file, on a clock without sinks, on register sinks on the
pad's own net (a database without a tree), on tree nets without parasitics
or tree pins without activity, and on a line of the timer's annotation
report that it cannot read.

Timing budget
-------------

Each SRAM input is driven from a register and each SRAM output is captured
in a register, with no logic between. The 512x64 read path leaves about
0.9 ns for wire and clock skew after 5% derate and 250 ps uncertainty. The
SRAM inputs' hold times (about 1 ns at the slow corner) exceed a flip-flop's
clock-to-output, so each timed SRAM input needs about two delay cells; with
the bit masks tied high about 1,100 inputs remain. Receive inputs meet hold
at the fast corner through delay cells, since the input may change at the
clock edge. ``bist_done`` and ``bist_fail`` are a four-cycle multicycle
path: they change only four cycles after the last compare, and the
testbench asserts it. ``rst_n`` and every crossing are bounded by
``set_max_delay`` of 8.333 ns.

Sign-off extracts the routed layout once and scales every capacitance by
1.12 at the slow corner and by 0.88 at the fast one. The flow's estimates
before routing and the routed ECO use the same factors
(``flow/corner_rc.tcl``), because with the platform's values alone the
routed slow corner came out 0.43 ns worse in shift than the flow had
repaired for (run seventh-pass).

RTL freeze
----------

The RTL is frozen at commit 3d4090a (the quantizer's registered
end-of-block flag on the threshold load enable), the RTL that the first
full pass took through routing, GDS and sign-off. The reports of that
pass called for no RTL change: its misses are in the flow's repair,
the supply rows and the downlink output window, and are handled in the
flow and the constraints. Its findings on the RTL are listed with the
pass (the memory BIST collars' equal pattern registers merged by
synthesis into one that feeds all ten comparators). Synthesis now keeps
every collar register (``flow/synth_keep.tcl``), which adds 188
flip-flops, so that each SRAM's BIST inputs come from registers of its own
collar beside it; the merged set drove all SRAMs' BIST enables at 3.13 ns
of slew in run seventh-pass. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit, and coverage (90% of lines and branches) runs in CI
with the bench and the mutants. The one change since is the die revision
of release 1.1 (commit d773893), whose reason is the metal-only revision
that the spare cells serve (Die revision).

.. include:: protocol_models.rst
