Output buffer protocol models
=============================

The two packers and the reader share the four 512x64 banks through the
time-slot crossbar, and each channel's queue is kept by four pointers: the
packer's write pointer and block start, and the crossbar's commit and read
pointers (Output queues and crossbar, above). This protocol
is checked in two Murphi models before its RTL is written. The message
model lets the packers, the crossbar and the reader exchange words,
commits and reads in any order. The cycle model steps the same units one
clock at a time through the slot table. Both are checked with rumur, and
``model/murphi/run.sh`` runs them.

Both models use the smallest queue at which requests collide. A channel's
queue holds four words, one in each bank, and its pointers have three bits,
two of address and one of wrap. A block is two or three words long and is
charged three words, its worst case, when its rate is chosen. Each packer
has a four-word FIFO.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Message model (``buffer_messages.m``)
     - Cycle model (``buffer_cycles.m``)
   * - Units
     - allocator and packer of each channel, crossbar, reader
     - the same, one rule for each clock cycle
   * - Banks and slots
     - one array of four words for each channel, no slots
     - four banks, bank ``b`` serving requester ``(b - t) mod 4`` in cycle ``t``
   * - Blocks
     - two or three words on both channels
     - two or three words on channel 0, two words on channel 1
   * - Rate choice and charge
     - a separate event, at most one block ahead of the open block
     - in the cycle of the block's first word
   * - Packer FIFO
     - four words, written by the crossbar in order at any time
     - four words, one word a cycle, only in the packer's slot for the
       word's bank
   * - Full check
     - against the current read pointer
     - against the read pointer of the previous cycle
   * - Reads in flight
     - one request or one data word
     - up to two; a word reaches the reader two cycles after its slot
   * - Resets
     - core pipeline reset, downlink reset
     - the same, and both in one cycle

In the message model every message that a state does not expect is an
error: read data at a reader that has asked for none, a second read
request, a request for an uncommitted word, a write over a word not yet
read. Ledger updates are not messages, since both models apply every
ledger change in the cycle of its event. The message model keeps each
queue shifted so that its read pointer is zero, which is exact at a level
without slots.

The cycle model has one rule for a normal cycle and one for each reset.
In a normal cycle each packer may hold, push a word or open a block, and
the reader may read either channel in its slot or pass the slot, as its
token count allows. The model places the pointer update and the bank
access in the same cycle. The registers in front of the banks shift both
by one cycle together and change no order.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - Every bank write is at or above the commit pointer and less than one
       queue ahead of the read pointer. A header read needs the read
       pointer below the commit pointer, every read asserts it, and the
       end of the packet in progress stays within the committed words.
   * - Data
     - The model's copy of a bank word becomes undefined when the word is
       taken, skipped, dropped or cleared by a reset, and reading an
       undefined word is an error. A packet must start with a header, and
       its payload words must carry offsets 1, 2 and so on.
   * - Order
     - Every header commits at the commit pointer, and every word the
       reader takes is the one at the read pointer. With words freed once
       taken, a packet cannot come out twice.
   * - Slots
     - No bank serves two requesters in one cycle, and a requester uses
       only the bank of its slot (cycle model).
   * - Ledger
     - The ledger equals the committed words (commit pointer minus read
       pointer) plus the charges of blocks not yet committed, and is never
       below the occupancy (write pointer minus read pointer while a block
       is open, block start minus read pointer otherwise).
   * - No deadlock
     - From every reachable state, a state can be reached in which both
       FIFOs are empty, both queues are fully read and the reader is idle
       (a rumur liveness property).

Results
-------

Both models pass with the rules below. The run used four threads on a
shared machine.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 14

   * - Model
     - States
     - Rules fired
     - Time
   * - message model
     - 2,136,234
     - 16,586,630
     - 74 s
   * - cycle model
     - 919,912
     - 11,636,928
     - 133 s

The liveness proof takes about two fifths of the message model's time and
two thirds of the cycle model's. Each rule below is a constant in both
models (``FULL_FIFO_DROPS`` in the cycle model only), and ``run.sh``
checks that the model fails with the stated error when the constant is
false. These runs take a few seconds each, on one thread, so that the
trace is the same every time.

Decisions
---------

The models found no fault in normal operation: the slot table, the
in-order FIFO, the full check, the commit on the header write and the
ledger hold in every interleaving. Five points needed a rule. Cycles
below count from the end of the power-on reset, and every case is on
channel 0 with a two-word packet (header at word 0, payload at word 1)
unless stated.

Read pointer moves when a word reaches the reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the read pointer moves at the bank read, a downlink reset can fall
between the read of a header and the arrival of its length. The packer
pushes word 1 in cycle 0 and the header in cycle 3, and the header is
written in cycle 4, moving the commit pointer to 2. The reader reads the
header in cycle 6, and the read pointer moves to 1. The downlink reset
comes in cycle 8 with the header still in the read pipeline, so the
packet end is not yet known and nothing is skipped. In cycle 11 the
reader reads word 1 as the next header, and when the word arrives in
cycle 13 the model fails with "packet does not start with a header". Had
a stale packet end been loaded instead, the read pointer would have moved
back over the header, whose bank word the packer may already have been
allowed to overwrite.

Rule: the read pointer moves when a word reaches the reader, the ledger
counts the word from that move and not from the bank read, and the
reader's read address runs ahead of the read pointer by its reads in
flight. A downlink reset before a header has arrived skips nothing, and
the packet is sent whole after the reset (Luapula-FDBAQ interface,
Resets). The full check then sees a read pointer that lags
the bank reads, which can only drop early. The models' constant is
``READ_POINTER_AT_ARRIVAL``.

Resets cancel the reads in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not say what happens to a bank read in flight at a
reset. As above, the header is read in cycle 6. The downlink reset comes
in cycle 8 and leaves the read in flight, and its word reaches a reader
that has no packet ("read data the reader does not expect"). In the
message model the reader asks for a new header while the old request is
still outstanding. After a core pipeline reset, a word read from the old
queue arrives when the queue has been cleared.

Rule: both resets discard the bank reads in flight. A core pipeline reset
completes the packet in progress with filler words for every word not yet
taken by the reader. A packet whose header has not arrived is not in
progress and sends nothing. The models' constant is
``RESET_CANCELS_READS``.

Downlink reset moves the read pointer only within a packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet end pointer is kept outside the downlink reset, but the core
pipeline reset clears the queue under it. The header arrives in cycle 8
and sets the packet end to 2. A core pipeline reset in cycle 9 clears the
queue and starts the filler words. A downlink reset in cycle 10 moves the
read pointer of the empty queue to the stale packet end, past the commit
pointer ("downlink reset moves the read pointer outside the committed
words"). The same happens with an idle reader after a core pipeline reset.

Rule: the downlink reset moves the read pointer to the packet end only
while the reader holds a queue packet whose header has arrived. During
filler words and between packets it moves no pointer. When both resets
start in the same cycle, the core pipeline reset clears the pointers and
the downlink reset cuts the packet without filler words. The models'
constant is ``DOWNLINK_RESET_IN_PACKET_ONLY``.

A drop rewinds to the block start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dropped block must rewind to its own block start, not to the commit
pointer, because the previous block's header may still be in the FIFO.
The packer pushes word 1 in cycle 0 and the header in cycle 1. A
three-word block opens at word 2 and pushes word 3 in cycle 2. Word 4 is
refused in cycle 3 (4 minus the read pointer is a full queue) and the
block is dropped. Rewinding to the commit pointer puts the block start at
0 while the header of word 0 waits for its slot. That header is written
in cycle 4 and the commit pointer passes the block start ("pointers in
order"), so the next block would overwrite a committed packet.

Rule: a drop rewinds the write pointer to one past the block start and
leaves the block start where it is. The models' constant is
``DROP_KEEPS_BLOCK_START``.

A full packer FIFO
~~~~~~~~~~~~~~~~~~

The specification lets no slot wait stall the quantizer but gives no rule
for a full packer FIFO. Words of one block follow the slots at one word a
cycle, but a header, and the first word after a drop, can wait up to
three cycles for its slot. The packer pushes word 1 in cycle 1 and the
header of word 0 in cycle 2, opens a three-word block at word 2 and pushes
word 3 in cycle 3. Word 4 is refused in cycle 4 and the block is dropped,
its word 3 still queued. A two-word block at word 2 pushes word 3 in
cycle 5 and its header in cycle 6. The first word of the next block finds
four words queued in cycle 7 ("packer FIFO overflow"), while the header
of word 0 waits for its slot in cycle 8.

The RTL holds the quantizer while its FIFO is full and drops no block for
it (Output queues and crossbar, above).

Rule: in the models, a word that finds its FIFO full is treated as a word
that finds the queue full, and the block is dropped and counted. The cycle
model checks this drop rule in place of the RTL's hold, so the hold is not
model-checked. The cycle model's constant is ``FULL_FIFO_DROPS``, and the
message model, which has no slots, always applies the rule.

Other points
~~~~~~~~~~~~

The models also settle the following, with no counterexample needed:

- The commit pointer moves to the block start plus the header's length,
  in the cycle the header is written, and the ledger replaces the block's
  charge by its exact length in one step, three cycles after the commit
  pointer moves. The FIFO's order makes the header the last word of its
  block to be written.
- The ledger applies the commits, drops, words taken and words skipped by
  a downlink reset of one cycle together, after the same delay, and takes
  a charge in the cycle of the rate choice. Every delayed change lowers
  the ledger, so the delay only errs toward lower rates.
- The core pipeline reset clears the charges of the blocks still in the
  pipeline together with the ledger.
- Filler words move neither the read pointer nor the ledger.
- The reader reads a packet's payload only after the header's length has
  arrived, and the next header only after the packet's last word has
  arrived. This costs up to about eight cycles for each packet, well
  within the reader's share of the slots.
- The full check may use a read pointer one cycle old (Luapula-FDBAQ
  plan, Output queues and crossbar). The cycle model confirms that it
  only drops early.

Directed tests
--------------

Each counterexample is a case for the top-level testbench. The cases are
stated at the ports. Where a reset has to meet a bank read, the bench
sweeps the reset's control word over the cycles around the start of a
packet.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Inputs
     - Expected outcome
   * - Downlink reset at a header
     - One short line on channel 0, downlink running. A downlink reset
       swept over eight cycles from the start of the packet's read.
     - If the header had reached the reader, the packet is cut and the
       queue goes on at the next packet. Otherwise the packet is sent
       whole after the reset. No payload word is ever sent as a header.
       The ledger returns to the committed occupancy.
   * - Reset with reads in flight
     - A packet of at least three words, downlink running. A downlink
       reset, then in a second run a core pipeline reset, at each cycle of
       the packet.
     - After a downlink reset no word of the cut packet is sent. After a
       core pipeline reset a packet whose header had reached the reader is
       sent at its stated length, the missing words as zero words, and
       ``packets_aborted`` counts one. No word of the old queue follows.
   * - Downlink reset after a core reset
     - A core pipeline reset during a packet, then a downlink reset while
       the zero words are sent, then new lines. Repeat with the reader
       idle at the core pipeline reset.
     - The first packet after the resets is the first block packed after
       the core pipeline reset, whole, with sequence number 0. Both queues
       drain to empty with the ledgers at zero.
   * - Drop behind a queued header
     - Downlink stopped until ``blocks_dropped`` rises, with lines whose
       last block is short, then downlink restarted.
     - Every packet sent is whole and in block order. Each dropped block
       is counted and never sent.
   * - Bursts of short blocks
     - Lines of one sample each, back to back at full input rate on both
       channels, downlink running.
     - Every packet sent is whole and correct. Blocks are dropped only at
       a full queue of closed blocks or a full output queue, and are
       counted.
   * - Drain
     - At the end of every test, input stopped.
     - Both queues drain to empty and the ledgers return to zero.

What the models leave out
-------------------------

Neither model has the status source, the token counts (the reader may
pass any slot instead), the drop and abort counters, or the allocator's
rule for a ledger above three quarters of the queue (the rate is free).
The reader described above (Reader) reads up to three
words ahead before a header arrives and discards words past the packet
end. The models' reader waits for the length instead, so the read-ahead
is not checked. The message model has
one read in flight at a time. To stay under five minutes, the cycle model
gives channel 1 only two-word blocks and charges a block in the cycle of
its first word, while the message model covers a charge made a block
ahead. A core pipeline reset lasts one cycle in the models. A longer reset
is the same reset followed by idle cycles, which the models also explore.

Running
-------

``model/murphi/run.sh`` needs the Debian package ``rumur`` and a C
compiler. It generates each verifier, compiles it with ``cc -O2 -mcx16``,
runs it with a five-minute limit and four threads, and then checks the
counterexample of each rule. It fails on an error, a time-out, a missing
tool or a counterexample that no longer appears. Outputs and traces go to
``build/murphi``. The whole run, with the compilation of eleven
verifiers, takes about seven minutes.
