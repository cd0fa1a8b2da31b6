Corridor floorplan, scan stitching and clock tree
=================================================

This pass followed the trial placement's open items: the north-east
global-route overflow, the unstitched scan chains, and timing after the
tree. The RTL is the 128-entry netlist.

Floorplan
---------

The bank columns moved to 100.16 um apart, the planned gap, with the west
column flush with the core edge, leaving a corridor of 84.32 um (44 um of
rows) between the east bank column and the east core edge. The 18 downlink
output muxes are fixed in the row nearest their pads
(``flow/output_muxes.tcl``), so those of the east-wrapped pads sit beside
them. The core is 1,754 um (die 2,464 um) and placed utilization 55.0%.
Placement took 11:49 on five threads, stitching included.

Global routing of this placement overflows by 20,803, far worse than the
trial's 1,809. 655 nets cross the upper bank row, 540 of them between the
bank channel and the north band (packer and allocator logic, bank read
registers, control). With the column gap at 100 um the gap and the west
ring space are full (20 of 20 tracks a cell), and the rest goes over the
banks on Metal5, where the SRAM straps take part of the tracks. The trial
floorplan's 224 um gap carried these nets.

Steering the placer did not change the count: with the rate tables fixed
in the north band, the packers under the gap, or the north band's density
capped, 655 to 720 nets still crossed the upper bank row, and 200 to 400
of them only moved to the lower bank row. Vertical tracks across a bank
row exist only in the column gap, the corridor and the two ring spaces,
255 um in all with a 35 um ring space. The core ring space was therefore
widened from 35 to 100 um (core size and utilization unchanged, die
2,594 um), which gives the flush west bank column and the corridor 65 um
more of routing each, and global routing derates Metal2 by 0.2 and
Metal4, 8% used, by 0.15 instead of 0.3 (``flow/pre_route.tcl``). A standalone global
route of that placement then has no overflow, in 2:04 (Metal2 24.0%,
Metal3 27.7%, Metal4 7.9%, Metal5 9.4% of tracks used); with 0.3 on every
layer it has 66, on one net through the east pad row. The flow's own
global route of this floorplan is recorded in the first-pass record.

The flow's buffer removal also deleted the RTL's three select delay cells
of the downlink transmitter. They are now marked dont_touch before global
placement, and the floorplan check has an item for them.

Scan
----

``flow/scan_stitch.tcl`` stitches eight chains by location after global
placement from the chain table ``flow/scan_chains.txt``: six on ``clk``
(1,141 or 1,142 flops), one on ``rx_clk`` (587) and one on ``dl_clk``
(104, its 17 falling-edge flops first). ``scan_en`` drives all 7,540 scan
enables, and each chain ends at ``dl_data[0..7]`` through a test-mode mux
ahead of the output mux. The floorplan check traces every chain and fails
on a copy with one scan link moved (four items). The scan shift
simulation (``make scan-sim``) passes on this placement and on the clock
tree database: every pattern comes out after exactly the traced length,
and none of 1,257 clear nets is ever active during shift.

Clock tree
----------

The tree was built with a cluster size of 8 and a buffer distance of
100 um, then ``flow/post_cts.tcl`` re-read the constraints, repaired
timing and placed the downlink select delay cells, which the flow's
buffer removal had taken out of the netlist. Worst slack after the tree,
one session for each mode and corner, propagated clocks, placement
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 20

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.063
     - -2.105
   * - func
     - fast
     - +2.837
     - -1.058
   * - mbist
     - slow
     - +0.063
     - -2.105
   * - mbist
     - fast
     - +2.837
     - -1.058
   * - shift
     - slow
     - +0.043
     - -2.832
   * - shift
     - fast
     - +4.581
     - -1.551

Setup is met in every mode. Hold is not yet repaired: the worst paths
are the SRAM inputs (about 1 ns of hold time at the slow corner) and, in
shift, the scan links. Sign-off's structure, equiv and gatesim pass on
this database (run record "Gate-level checks on the clock-tree
database").

Not run
-------

Hold repair, detailed routing, GDS, DRC, LVS, IR drop and current density
on this floorplan; the layout picture of this pass.
