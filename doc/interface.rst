Luapula-FDBAQ interface
=======================

Luapula-FDBAQ takes two channels of complex 8-bit SAR echo samples from a
digital receiver, quantizes each block of 128 samples at one of five rates,
and sends the coded blocks as packets of 64-bit words to a downlink
formatter. This document gives everything that can be seen at the pins:
the ports, the receive words and control words, the configuration registers
and rate tables, the packet formats and codes, the rate rules, the order of
events where requests meet, and what each reset does. The internal
organization is in the plan document.

All numbers are unsigned unless stated. Bit fields are written ``[msb:lsb]``.
A "cycle" is a cycle of ``clk`` unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 120 MHz (8.333 ns). BIST runs on it too.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserts asynchronously in every domain and
       is released through a two-stage synchronizer in each.
   * - ``rx_clk``
     - in
     -
     - Forwarded receive clock, 100 MHz.
   * - ``rx_valid``
     - in
     - ``rx_clk``
     - A receive word is present in this ``rx_clk`` cycle.
   * - ``rx_ctl``
     - in
     - ``rx_clk``
     - The word is a control word (1) or a sample word (0).
   * - ``rx_i0[7:0]``, ``rx_q0[7:0]``
     - in
     - ``rx_clk``
     - Channel 0 sample, two's complement; in ``test_mode`` ``rx_i0`` is
       ``scan_in[7:0]``.
   * - ``rx_i1[7:0]``, ``rx_q1[7:0]``
     - in
     - ``rx_clk``
     - Channel 1 sample, two's complement.
   * - ``dl_clk``
     - in
     -
     - Downlink reference clock from the formatter, 50 MHz at most.
   * - ``dl_fclk``
     - out
     - ``dl_clk``
     - Forwarded downlink clock, the same frequency as ``dl_clk``.
   * - ``dl_valid``
     - out
     - ``dl_fclk``
     - The beat on ``dl_data`` is part of a word. DDR.
   * - ``dl_data[15:0]``
     - out
     - ``dl_fclk``
     - Downlink data, one 16-bit beat on each ``dl_fclk`` edge. In
       ``test_mode`` ``dl_data[7:0]`` is ``scan_out[7:0]``.
   * - ``test_mode``
     - in
     - static
     - Scan test mode.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, used only with ``test_mode`` high.
   * - ``bist_en``
     - in
     - async
     - Memory BIST request, level.
   * - ``bist_done``
     - out
     - ``clk``
     - Memory BIST has finished.
   * - ``bist_fail``
     - out
     - ``clk``
     - Memory BIST found a fault in at least one SRAM.

The three clocks ``clk``, ``rx_clk`` and ``dl_clk`` are asynchronous to
each other. ``clk`` must be at least 1.2 times ``rx_clk`` and at least
2.4 times ``dl_clk`` for the throughput figures below to hold.

Receive words
-------------

On each rising edge of ``rx_clk`` with ``rx_valid`` high one receive word
is taken. A sample word (``rx_ctl`` low) carries one complex sample for each
channel: ``rx_i0``, ``rx_q0`` for channel 0 and ``rx_i1``, ``rx_q1`` for
channel 1. A control word (``rx_ctl`` high) carries a 32-bit payload
``P = {rx_i0, rx_q0, rx_i1, rx_q1}``, so ``P[31:24]`` is ``rx_i0``.

Words are taken in the order received. The core consumes one word a cycle
and never stalls the port, so at the stated clock ratio no word is lost in
the receive FIFO. While the receive link is in reset, words on the port are
dropped.

Control words
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - ``P[31:28]``
     - Name
     - Fields and action
   * - 1
     - LINE_START
     - ``P[27:13]`` line length minus one (1 to 32,768 samples),
       ``P[12:0]`` line number. Closes any open line and opens a new one.
   * - 2
     - REG_WRITE
     - ``P[27:24]`` register address, ``P[23:0]`` data. See Registers.
   * - 3
     - TABLE_WRITE
     - ``P[27]`` channel, ``P[26]`` both channels, ``P[25:17]`` entry
       index, ``P[2:0]`` rate. Writes one rate-table entry.
   * - 4
     - STATUS_REQUEST
     - Requests a status packet with cause 0.
   * - 5
     - SOFT_RESET
     - ``P[0]`` core pipeline, ``P[1]`` receive link, ``P[2]`` downlink.
       Any combination may be set; with none set the word has no effect.
   * - other
     - (unknown)
     - Ignored and counted in ``unknown_words``.

Other payload bits are ignored. A TABLE_WRITE whose index is not below
``RATE_TABLE_ENTRIES`` and a REG_WRITE to an undefined address are counted
in ``unknown_words`` and change nothing. A TABLE_WRITE rate above 4 is
stored as 4.

Registers
---------

Registers are written only by REG_WRITE and are reset only by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - Addr
     - Name
     - Reset
     - Content
   * - 0
     - DRAIN_RATE0
     - ``0x1AAB``
     - ``[15:0]``: channel 0 output rate in units of 2\ :sup:`-16` words a
       cycle. The reset value is half the downlink's 25 Mwords/s at
       120 MHz.
   * - 1
     - DRAIN_RATE1
     - ``0x1AAB``
     - The same for channel 1.
   * - 2
     - LOOP
     - ``0x00D100``
     - ``[10:0]`` set point in words (reset 256), ``[14:12]`` gain shift
       (reset 5), ``[15]`` loop enable (reset 1).

Bits above those listed are ignored.

Rate tables
-----------

Each channel has a rate table of ``RATE_TABLE_ENTRIES`` entries of 3 bits.
The parameter is 128 in this design. An entry is indexed by
``class * 32 + sigma``, where ``class`` is the map class (0 to
``CLASSES - 1``, ``CLASSES = RATE_TABLE_ENTRIES / 32``) and ``sigma`` the
block's sigma index (0 to 31). Every entry resets to 2 on ``rst_n``. A
TABLE_WRITE with ``P[26]`` set writes the entry of both channels; otherwise
``P[27]`` selects the channel.

Lines and blocks
----------------

A LINE_START opens a line of ``N`` samples on both channels. The next ``N``
sample words belong to it. They are cut into blocks of 128 samples in
order; the last block holds ``N mod 128`` samples when that is not zero.
Blocks are numbered within the line from 0 (the range block index, at most
255). A sample word that arrives with no line open is dropped and counted
in ``samples_dropped``. A LINE_START that arrives before ``N`` samples have
been received closes the current line at once: its open block is closed
with the samples it has and is processed like any short last block.

A LINE_START is accepted only when, for both channels, the block buffer
has room for a whole block (64 free words) and the queue of closed blocks
has a free entry. Otherwise the line is dropped whole: ``lines_dropped``
counts it and each of its sample words is counted in ``samples_dropped``.
The block that the LINE_START closes may or may not be counted in this
check, so the first block of an accepted line can still be discarded at a
full queue of closed blocks.
An accepted line toggles the line parity, which selects the map bank that
the line writes. Line parity is 0 for the first line after a reset of the
core pipeline.

A sample that finds its block buffer full is dropped, and the block goes
on with the samples stored. Such drops are counted in ``samples_dropped``
once for each sample word, whichever channels drop it (below the stated
clock ratio the counter may count fewer). A block that closes while the
queue of closed blocks is full is discarded: it gets a sequence number, is
counted in ``blocks_dropped`` of its channel, and no packet is sent for it.
At the stated clock ratio neither happens for lines of 128 samples or more.

Every block of a channel gets the next value of the channel's 10-bit block
sequence number, counted from 0 after a core pipeline reset, whether its
packet is sent or dropped.

Block statistics and sigma index
--------------------------------

A block all of whose samples were dropped is not closed: it gets no
sequence number and is not counted. A sample is dropped for a full block
buffer only when it would start a new buffer word, and the block's count,
sum and header cover only the samples stored. A block that closes while
four closed blocks are held is discarded as above.

For a block of ``n`` samples, ``S`` is the sum over its samples of
``|I| + |Q|``, where ``|-128|`` is 128. The mean magnitude in units of
1/8 LSB is ``m = floor(4 * S / n)`` (0 to 1024). The sigma index ``sigma``
is the number of entries of ``SIGMA_THR`` that are at most ``m``:

``SIGMA_THR`` = 6, 7, 8, 9, 11, 13, 16, 18, 22, 26, 31, 37, 44, 52, 62, 74,
88, 105, 124, 148, 176, 209, 249, 296, 352, 419, 498, 592, 704, 837, 996
(31 entries, ``round(5.5 * 2^(k/4))``).

Intensity map and map class
---------------------------

Each channel keeps an intensity map with one entry ``A`` (15 bits) for
each range block index, in two banks. A line of parity ``p`` reads bank
``1 - p`` and writes bank ``p``. Each bank has a count of valid entries.
The entry of range block ``r`` in bank ``b`` is valid when ``r`` is below
that count. Writing entry ``r`` of bank ``b`` sets the count of ``b`` to
``r + 1`` when ``r`` is at most the count; a write above the count leaves
it unchanged. The count is not cleared when a line starts, so the entry of
a range block lost before the allocator keeps the value that an earlier
line of the same parity wrote, and stays valid while it is below the count.
Both counts are cleared by ``rst_n``, by a core pipeline reset and by
memory BIST.

For each block, with ``m`` its mean magnitude and ``r`` its range block:

* When entry ``r`` of bank ``1 - p`` is valid with value ``A``:
  ``A' = A + (((m << 4) - A) >>> 3)``, a signed difference shifted
  arithmetically (rounded toward minus infinity), and
  ``class = SIGMA(A >> 4) >> (5 - log2(CLASSES))``, where ``SIGMA(x)`` is
  the sigma index rule above applied to ``x``.
* Otherwise ``A' = m << 4`` and ``class = CLASSES / 2``.

``A'`` is written to entry ``r`` of bank ``p``. With
``RATE_TABLE_ENTRIES`` of 128, ``CLASSES`` is 4 and the class is
``SIGMA(A >> 4) >> 3``.

Rate selection and occupancy loop
---------------------------------

Each channel has a ledger counted in queue words. It is the channel's
committed queue occupancy plus the charges of its blocks that have a rate
but are not yet committed or dropped. The ledger rises by a block's charge
when its rate is chosen. It changes by the exact length minus the charge
for a commit, falls by the charge for a drop, and falls by one for every
word that the reader takes from the queue, skipped words included. The
ledger takes a commit, a drop, a word taken and skipped words three cycles
after the queue pointers show them. The ledger is held between 0 and 4,095
words.

The rate of a block is chosen from the rate table entry ``T``, the ledger
``L`` and the LOOP fields, all taken in one cycle, the moment of the
choice:

* ``e = setpoint - L`` (signed), ``offset = clamp(e >>> gain, -4, 4)`` when
  the loop is enabled, otherwise 0;
* ``rate = clamp(T + offset, 0, 4)``;
* when ``L`` is above 768 (three quarters of the queue), ``rate = 0``
  whatever the above gives.

The block's charge is its worst-case length ``W(rate, n) = 1 +
ceil(2 * n * MAXBITS[rate] / 64)`` words, with ``MAXBITS`` = 3, 4, 4, 6, 9
for rates 0 to 4. Because blocks are charged before they are packed, every
word of the blocks still in the pipeline is counted before the next rate is
chosen. With the loop disabled and the ledger never above 768, the rate of
every block is fixed by the table.

Quantization
------------

The quantizer compares the magnitude ``|x|`` (0 to 128) of each component
with ``LEVELS[rate] - 1`` thresholds. The magnitude code ``k`` is the number
of thresholds that ``|x|`` reaches (``|x| >= t``). Threshold ``j`` (from 1)
of a block with sigma index ``s`` is

``t = min(1023, (SCALE[s] * COEF[rate][j] + 64) >> 7)``

``SCALE`` = 5, 6, 7, 8, 10, 12, 14, 17, 20, 24, 29, 34, 40, 48, 57, 68, 81,
96, 114, 136, 161, 192, 228, 271, 323, 384, 456, 543, 646, 768, 913, 1086
(32 entries, ``round(5.5 * 2^((s - 0.5)/4))``).

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - Rate
     - LEVELS
     - Rice k
     - COEF[rate][1..]
   * - 0
     - 3
     - 0
     - 13, 30
   * - 1
     - 4
     - 0
     - 10, 20, 34
   * - 2
     - 6
     - 1
     - 6, 14, 22, 30, 42
   * - 3
     - 10
     - 1
     - 4, 9, 14, 18, 24, 30, 36, 43, 53
   * - 4
     - 16
     - 1
     - 3, 6, 9, 12, 15, 18, 22, 26, 30, 34, 38, 43, 49, 55, 64

Codes
-----

Each component is coded as its sign bit (1 when the sample is negative,
0 for zero and positive) followed by the prefix-free code of ``k``. With
``q = k >> kr``, ``b = k mod 2^kr`` and ``Q = (LEVELS >> kr) - 1`` for the
rate's Rice parameter ``kr``, the magnitude code is ``q`` ones, then a zero
when ``q < Q``, then the ``kr`` bits of ``b``, most significant first.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Rate
     - Magnitude codes for k = 0, 1, ...
     - Component bits
   * - 0
     - 0, 10, 11
     - 2 to 3
   * - 1
     - 0, 10, 110, 111
     - 2 to 4
   * - 2
     - 00, 01, 100, 101, 110, 111
     - 3 to 4
   * - 3
     - 00, 01, 100, 101, 1100, 1101, 11100, 11101, 11110, 11111
     - 3 to 6
   * - 4
     - 00, 01, 100, 101, ..., 1111110 0, 1111110 1, 1111111 0, 1111111 1
     - 3 to 9

A sample is coded as its I component and then its Q component. The codes
of a block's samples are concatenated in sample order into a bit stream,
which fills payload words from bit 63 down to bit 0. The last payload word
is padded with zeros. A block of ``n`` samples coded in ``B`` bits has
``ceil(B / 64)`` payload words.

Downlink packets
----------------

The downlink carries packets. A packet is a header word followed by its
payload words. Its length, in words and with the header, is in the header.

.. list-table:: Block packet header
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - ``[63:62]``
     - type: 0 channel 0 block, 1 channel 1 block, 2 status, 3 reserved
   * - ``[61:52]``
     - length in words, header included
   * - ``[51:39]``
     - line number from the LINE_START
   * - ``[38:31]``
     - range block index
   * - ``[30:24]``
     - sample count minus one
   * - ``[23:19]``
     - sigma index
   * - ``[18:16]``
     - rate
   * - ``[15]``
     - line parity (the map bank written)
   * - ``[14:11]``
     - map class
   * - ``[10:1]``
     - block sequence number
   * - ``[0]``
     - 1 when the map entry read was valid, 0 when the default class was used

A status packet has four words.

.. list-table:: Status packet
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - ``[63:62]``
     - type, 2
   * - 0
     - ``[61:52]``
     - length, 4
   * - 0
     - ``[51:39]``
     - line number of the last accepted LINE_START (0 after ``rst_n``, kept
       through soft resets and BIST)
   * - 0
     - ``[38:36]``
     - cause: 0 request, 1 core pipeline reset, 2 receive-link reset,
       3 downlink reset, 4 end of memory BIST
   * - 0
     - ``[35:26]``
     - status sequence number (0 after ``rst_n``, kept through soft resets
       and BIST)
   * - 0
     - ``[7:0]``
     - die revision, with the base-layer revision in ``[7:4]`` and the
       metal revision in ``[3:0]`` (0x20 in this release)
   * - 1
     - ``[63:48]``, ``[47:32]``, ``[31:16]``, ``[15:0]``
     - ``samples_dropped``, ``lines_dropped``, ``unknown_words``,
       ``packets_aborted``
   * - 2
     - ``[63:48]``, ``[47:32]``, ``[31:16]``, ``[15:0]``
     - ``blocks_dropped`` of channels 0 and 1, ``blocks_committed`` of
       channels 0 and 1
   * - 3
     - ``[63:53]``, ``[52:42]``
     - ledger of channels 0 and 1 (saturated at 2047)
   * - 3
     - ``[41:31]``, ``[30:20]``
     - committed occupancy of channels 0 and 1
   * - 3
     - ``[19:0]``
     - lines accepted since ``rst_n``, modulo 2\ :sup:`20`

Unlisted bits are zero. The die revision is set by tie cells and is the
same in every status packet. A metal-only revision raises ``[3:0]``, and a
new base raises ``[7:4]`` and clears ``[3:0]``. Dies of release 1.2 read
0x11, dies of release 1.1 read 0x10, and dies of release 1.0 read 0 in
``[7:0]``. The counters are 16 bits, saturate
at 65,535, and are cleared only by ``rst_n``. The packet's fields are taken
in the cycle in which the packet is built. The queue occupancy shows a
commit or a word taken at once, ``blocks_committed`` and ``blocks_dropped``
count a block one cycle after its commit or drop, and the ledger takes each
change three cycles after its event, so a packet built within three cycles
of such an event can show it in some of these fields and not yet in others.
A status request that arrives while an earlier one has not yet been built
is merged with it, and the packet gives the latest cause. Requests in the
same cycle give the highest cause among them.

Output queues and order
-----------------------

Each channel's committed packets wait in a queue of 1024 words. The reader
takes whole packets in turn from channel 0, channel 1 and status, skipping
a source that has nothing eligible. The turn starts at channel 0 after
``rst_n`` and is kept through soft resets and BIST. A channel's packet is
eligible when it is committed whole and the channel's token count is above
zero. The token count rises by DRAIN_RATE every cycle, to at most 64
words, and falls by one for each word taken, so it goes negative during a
packet. A packet is sent at the downlink's speed once started, and the
channel's long-term rate is its DRAIN_RATE. A status packet needs no
tokens.

A packer that would overwrite a word the reader has not taken drops its
current block instead: the block gets no packet, ``blocks_dropped`` counts
it, and the channel's queue holds only whole packets. Packets of a channel
leave in the order of their blocks. Packets of different sources are
interleaved only at packet boundaries.

Downlink timing
---------------

Each word is sent as four beats, bits ``[63:48]`` first and ``[15:0]``
last. Beat 0 of every word follows a rising edge of ``dl_fclk``. Each beat
is driven after one edge of ``dl_fclk`` and is captured by the formatter
on the next edge. ``dl_valid`` is high on every beat of a word and low
otherwise. Before the first word of every packet ``dl_valid`` is low for at
least one ``dl_fclk`` cycle. At the stated clock ratio the words of a
packet follow each other without a gap, so a gap of one cycle or more
followed by a word marks a packet start.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n``
     - Everything: registers, rate tables, counters, map valid counts,
       queues, FIFOs, the transmitter. ``dl_valid`` is low and
       ``bist_done``, ``bist_fail`` are low. No status packet follows.
   * - core pipeline
     - Open line, blocks in the pipeline, block sequence numbers, line
       parity, map valid counts, queues and their pointers, ledgers and
       token counts. Registers, rate tables, counters and both FIFOs are
       kept. A packet that the reader has started keeps its stated length:
       every word of it not yet in the downlink FIFO when the reset starts
       is sent as a zero word, and ``packets_aborted`` counts it. Token
       counts are cleared to zero. Blocks cleared by the reset are not
       counted in ``blocks_dropped``. Receive words after the SOFT_RESET
       word are dropped, uncounted, until the reset has ended. A status
       packet with cause 1 follows.
   * - receive link
     - Both halves of the receive FIFO and its pointer synchronizers, the
       receive capture registers. Up to two words after the SOFT_RESET word
       may still be taken, and later words on the port are dropped until
       the link is out of reset. An open line stays open. A status packet
       with cause 2 follows.
   * - downlink
     - Both halves of the downlink FIFO, the reader's packet in progress
       and the transmitter. Receive words are taken as usual. The reader
       moves the read pointer to the end of the packet in progress, and the
       ledger falls by the words skipped, so the queue goes on at the next
       packet. Skipped words take no tokens. A packet whose header has not
       entered the downlink FIFO is not skipped and is sent whole after the
       reset. Packets already wholly in the downlink FIFO are lost with its
       content. A status packet that has not wholly entered the FIFO when
       the reset starts is sent again whole, with its original fields,
       before the cause 3 packet; one that has is lost, which the formatter
       sees as a gap in the status sequence numbers. ``dl_valid`` stays low
       until the downlink is out of reset. A status packet with cause 3
       follows.

A soft reset lasts four cycles for the core pipeline. A link reset is held
in ``clk`` until the link's own clock has acknowledged it, so it also takes
effect, and ends, when that clock is slow. While ``rx_clk`` or ``dl_clk``
is stopped the matching link reset does not end. Counters are never
cleared by a soft reset. A word accepted in the first ``rx_clk`` cycle in
which the receive link is out of reset is taken normally.

In ``test_mode`` the soft resets are disabled and every register's
asynchronous clear follows ``rst_n`` alone, so shifting a scan chain never
clears a domain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - TABLE_WRITE to an entry that a block in the pipeline will use
     - A block uses the table as it is in the cycle its rate is chosen,
       which follows the block's last sample. A write taken before the
       block's last sample word applies; the order with later writes is
       not fixed.
   * - REG_WRITE of DRAIN_RATE or LOOP during traffic
     - Takes effect in the cycle after it is decoded. A rate choice uses
       either the old or the new LOOP value whole.
   * - LINE_START before the line's last sample
     - The line closes, its open block is a short last block, the new
       line opens.
   * - LINE_START with no room
     - The new line is dropped whole and counted.
   * - Packer and reader on one queue
     - The reader takes only committed whole packets; the packer never
       overwrites a word the reader has not taken, and drops the block
       instead.
   * - Full queue (downlink stopped)
     - Blocks are dropped and counted; when the link restarts, the next
       packet of the queue is whole.
   * - Soft reset during a packet
     - As in Resets: a downlink reset skips to the next packet; a core
       pipeline reset completes the packet with zero words.
   * - Several soft resets in one control word
     - They run together; one status packet follows, with the cause of
       the highest-numbered reset.
   * - Status request during a status packet
     - A second packet follows the first.
   * - ``bist_en`` raised during traffic
     - The core pipeline and the downlink are held in reset (as for the
       soft resets, but with no status packet until the end); no receive
       word is taken and ``dl_valid`` stays low. A packet in progress is
       cut as by a downlink reset and is not counted as aborted. A soft
       reset that has not ended when BIST starts ends when BIST ends, and
       its status request follows the cause 4 request.
   * - Core pipeline and downlink resets starting together
     - The packet in progress is cut as by a downlink reset, with no zero
       words, and is not counted as aborted.
   * - ``bist_en`` lowered
     - The pipeline and downlink restart empty; map entries are invalid;
       a status packet with cause 4 follows.

Memory BIST
-----------

While ``bist_en`` (synchronized into ``clk``) is high, BIST runs March C-
with a solid and a checkerboard background on all ten SRAMs through their
BIST ports. ``bist_fail`` rises when a compare fails and changes only
while ``bist_done`` is low; its last change is five cycles after the last
SRAM access. ``bist_done`` rises four cycles after that, so ``bist_fail``
is stable for four cycles before ``bist_done`` rises and while it is high.
Both hold their value until ``bist_en`` falls, when both clear. If
``bist_en`` falls before ``bist_done`` rises, BIST stops and both outputs
stay low. A full BIST takes about 10,260 cycles, and a status packet with
cause 4 follows it.
