Floorplan candidates
====================

The fifth pass's floorplan had two rows of banks across the core's width,
and its largest misses traced to the nets that crossed them. Two
arrangements that keep every macro at an edge of the standard-cell region
were placed, given a clock tree and routed globally before any full run.
Both stand the four banks as one column of two facing pairs, back to
back, flush with the south core edge below the keep-out, with an 80 um
east corridor and 230 um bank channels that open west and east. They
differ in the column of six 256x32 macros on the west core edge:

* Candidate A starts the column 200 um above the south edge, so the
  receive cluster keeps the corner between the south and west receive
  pads.
* Candidate B starts it at the south edge, so the receive cluster has to
  sit east of it.

How they were run
-----------------

Runs cand-a and cand-b: copies of the working tree at the state of commit
a3f19d2, but with the 60 um TopMetal1 pitch and the bank channels' 66.7%
placement blockage of the earlier flow, each to the global route of
``make grt`` on 7 threads (about 25 minutes). Candidate B's clock tree
still had the select chain down the east corridor; candidate A had the
east group's own select line, with the clock leaf taken from the
falling-edge registers (the fault that b729b84 fixed). Timing is
``flow/timing_report.tcl`` on ``4_cts.odb`` at the slow corner, one mode
and one corner in each session, with placement parasitics. The crossing
counts and densities are the floorplan check's on ``3_place.odb``. The
pictures are ``scripts/placement_picture.py`` on the placed databases;
the legend counts cells of receive capture, receive FIFO, channel 0's
block buffer, statistics, quantizer, allocator and packer, the same for
channel 1, the crossbar, reader, downlink FIFO, transmitter, status,
control, BIST, reset and the unassigned rest, in that order.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - cand-a
     - cand-b
   * - Nets across the middle bank group (banks 1 and 2 back to back)
     - 362 (bound 450)
     - 383 (bound 450)
   * - Nets across the top bank
     - 243 (bound 450)
     - 218 (bound 450)
   * - Nets across the 256x32 groups
     - 1, 38, 25, 55
     - 3, 38, 30, 79
   * - Bank channel density, lower and upper (bound 48.6%)
     - 56.3%, 60.2%
     - 49.3%, 57.2%
   * - Longest SRAM output net (bound 340 um)
     - 86.6 um
     - 86.6 um
   * - Setup, func, slow, after the tree, worst of all groups
     - +0.040 ns (``dl_data[8]``)
     - -0.699 ns (TNS -7.358), ``dl_data[13]``
   * - Setup, func, slow, after the tree, ``clk`` to ``clk``
     - +0.918 ns (channel 1's ring-full flag)
     - +0.936 ns (the reader's tokens)
   * - Setup, shift, slow, after the tree
     - -0.010 ns (TNS -0.034), ``rst_n`` to the reader's tokens
     - +0.506 ns
   * - Hold, func and shift, slow, after the tree
     - +0.371 ns
     - +0.295 ns
   * - Hold buffers at the tree
     - 345
     - 291
   * - Global-route overflow
     - 0 (Metal2 26.3%, Metal3 25.4%)
     - 0 (Metal2 26.5%, Metal3 25.5%)
   * - Global-route wire length
     - 4.606 m
     - 4.584 m

The same check on the fifth pass's placed database counted 305, 125 and
171 nets across its bank rows, against bounds of 21, 21 and 67 from their
passages, and failed: the new item is seen to fail on the layout that it
was written against. The bound is a quarter of the tracks on the two
layers that run across a group, in the passages at its two ends, up to the
group's own length.

Both candidates route globally without overflow in 32 seconds, where the
fifth pass took 12 minutes and left 18 gcells. Inside the core the two
time alike (``clk`` paths +0.918 and +0.936 ns). B's func miss is an east
downlink output, whose select still came down the corridor as a chain of
buffers, and says nothing of its floorplan. Candidate A was taken because
it follows the data flow: its receive cluster sits in the corner between
the south and west receive pads, where B had to push it east of the
256x32 column, and its crossings are fewer over the middle bank group.
The 240 nets
over the top bank run from the upper bank channel to the downlink logic in
the north band; they turn round the bank's west end, where the channel
opens.

.. image:: candidate_a_place.png
   :width: 600

.. image:: candidate_b_place.png
   :width: 600

What followed
-------------

* The bank channels' density failed in both. The registers fixed at the
  SRAM pins take about a third of each channel, and the rest filled up to
  the blockage's share. The channel blockage now admits 40% (rows.tcl).
* Candidate A's east output muxes lagged the forwarded clock by +13.9 ns
  rising and -7.2 ns falling: their select line hung on the falling-edge
  registers' inverted clock. It now hangs on the rising-edge registers'
  leaf.
* The TopMetal1 pitch is 30 um, from the fifth pass's hottest via stack
  (plan, Power grid).
