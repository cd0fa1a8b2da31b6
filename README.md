# Luapula-FDBAQ

Luapula-FDBAQ is the raw-data compressor of a small-satellite SAR payload:
a full chip in IHP SG13G2 that takes two channels of complex 8-bit samples
at up to 100 Msps from a digital receiver, quantizes each block of 128
samples at one of five rates with a flexible dynamic block-adaptive
quantizer, and sends the coded blocks as packets over a 16-bit DDR downlink.
The core runs at 120 MHz with ten SRAMs inside a ring of 75 pads.

<img src="runs/release_2_0.png" width="420" alt="routed, sealed and filled chip of release 2.0: SRAMs dark, cells green, TopMetal straps and pads in colour, the keep-out hatched">

**Release 2.0** (`runs/release_2_0.rst`) is base revision 2, die revision 0x20, with
the pads, outline and limits of release 1.2, less core power, and three
repairs of function. Release 1.2's core spent 76.54 mW at the workload,
31.85 mW of it in the clock trees and 34.56 mW in flip-flops clocked every
cycle (run clean-1.2c, `runs/power_breakdown_1_2.txt`). Release 2.0 adds
106 clock gates in front of 4,408 of the 8,198 flip-flops, trees of the
project's own for `clk` and `rx_clk` (leaves of at most eight sinks,
`buf_2` and `buf_4` leaves, equal levels with their loads bounded, no
dummy load, `flow/build_trees.tcl`), drive-1 flip-flops where release 1.2
had 5,527 at drive 2, and the ECO stage's antenna rounds in the base.

Release 2.0's function differs from release 1.2's (Luapula-FDBAQ
integration, Revisions and spare cells). A one-entry descriptor slot in
each channel lets the rate allocator work a block ahead of the quantizer,
so lines of 129 to 137 samples sent back to back at 100 Msps are no
longer dropped. A rate choice takes the set point, gain and enable of LOOP in one
step, so a LOOP write can no longer give a rate from neither value. The
control decoder loads a receive word only when the FIFO holds one, which
the assertion `word_loaded` checks. Each repair has a test that failed
without it (`runs/release_2_0.rst`, Function).

Release 2.0's layout is that of run eco-2.0j, built in stages: the
route of run clean-2.0e, the ECO stage of `flow/eco.tcl` (run eco-2.0i)
and the clock leaf stage of `flow/eco_clock.tcl` (run eco-2.0j), as
`runs/release_2_0.rst` records.

**Release 2.0 is commit d8310d9, and it is not signed off.** The `clk`
insertion and skew targets of the clock tree record (at most 2.5 ns and
0.5 ns at slow) are missed after three attempts, at 2.537 ns and
0.535 ns; they stand in `signoff/pending`, and `make clock-targets`
fails. No clean `make signoff` of d8310d9, which rebuilds the layout from
synthesis and compares its GDS with `signoff/release_2_0.digest`, has
been run. `signoff run signoff/fdbaq_chip.toml --release` in a clean
clone of d8310d9 on eco-2.0j's build ended SIGNOFF PASS with 31 checks
(run release-2.0). eco-2.0j's figures:

- setup +0.325 ns at slow (an output path), +0.811 ns in shift; hold
  +0.057 ns at fast.
- No pin over its slew, capacitance or fanout limit. The worst clock pin
  is at 131.47 ps at typical.
- IR drop 0.191% on VDD and 0.164% on VSS; antenna 0 nets; DRC and LVS
  clean.
- Gate-level simulation 24 of 24; mutants 26 of 30 and 19 of 20.
- Power 110.47 mW at the workload, of which the core takes 43.74 mW
  against the goal of 57 and the clock trees 11.54 mW against 18.

Release 1.2's patch, ECO configuration and scripts no longer build at
HEAD. They are kept in `eco/release_1_2/` and run at 64c0d5b.

**Release 1.2** (`runs/release_1_2.rst`) is a metal-only revision of
release 1.1. Read per layer, with a diode counted only from the metal that
joins it, two gates of release 1.1 exceed the kit's antenna ratio at
Metal3 (205.7 and 200.9 against 200). Release 1.2 cuts each long Metal3
run beside its gate and bridges it on Metal4, and moves die revision bit 0
to its abutting tie-high, so status word 0 `[7:0]` reads 0x11 (base layer
1, metal 1). No cell is added, removed, moved or resized, and three nets
are re-routed. Six masks change: Metal1, Via1, Metal2, Metal3, Via3 and
Metal4. Every other layer equals release 1.1's, by a per-layer digest of
its GDS. The RTL and test changes are `eco/revision_0x11.patch`, which
make applies to a copy, and the 1.2 layout has its own sign-off
configuration, `signoff/fdbaq_chip_eco.toml`, with a `[frozen]` table
against release 1.1's final database.

**Release 1.2 is commit 64c0d5b.** `make signoff` (run clean-1.2, 8
threads) rebuilt release 1.1's base, equal to it on all 62 GDS layers,
made the 1.2 layout and passed all 27 steps, its recording sign-off at
SIGNOFF PASS; the base took 1 h 08 min and the rest 1 h 18 min. The run
began at 9d1c249, whose fill step stopped on a moved corner table, and
was completed in the same clone at fe256e9 (`runs/release_1_2.rst`). Run
clean-1.2b then ran `make signoff NUM_CORES=8` once, uninterrupted, from a
clean checkout of 64c0d5b with the lock beside it (3 h 18 min on a shared
machine): `27 passed, 0 failed`, `SIGNOFF PASS fdbaq_chip_eco: 31 passed`,
every figure as in clean-1.2. Its logs are not in the repository.
`signoff run signoff/fdbaq_chip_eco.toml --release` in a clean checkout of
64c0d5b on that build ended SIGNOFF PASS with 32 checks, the lock and the
record included. `signoff/pending` is empty. To build a 1.2 die, check out
64c0d5b and run `make signoff`.

**Release 1.1 is commit 3af5484** (`runs/release_1_1.rst`). It added the
die revision, 65 spare clusters of 16 cells within 150 um of every point
of the rows, and 0.770 nF of LOCKED decap to release 1.0, in the base
layers. `make signoff` from a clean checkout of it (run clean-1.1, 2 h 05
min at 8 threads) and `signoff run --release` on that build both ended
SIGNOFF PASS. To build a 1.1 die, check out 3af5484 and run `make
signoff`. Release 1.2's `make signoff` rebuilds the same base layers.

**Release 1.0 is commit db3397b** (`runs/release_1_0.rst`), signed off by
`signoff run --release` and by `make signoff` from a clean checkout of it
(SIGNOFF PASS both). It stays the way to build a 1.0 die: check out
db3397b and run `make signoff`.

## Targets and results

Figures are release 2.0's, from run eco-2.0j (sign-off and the project
checks of `make signoff`, `runs/release_2_0.rst`); release 1.2's are in
`runs/release_1_2.rst` and release 1.0's in `runs/release_1_0.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, every mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps setup and 50 ps hold uncertainty | met: setup +0.325 ns in func and mbist (an output path) and +0.811 ns in shift at slow, +2.387 ns at typical, +3.505 ns at fast; with the GDS fill extracted +1.086 ns on the core's paths in func and +0.780 ns in shift | eco-2.0j (sign-off, `make fill-timing`) |
| Downlink outputs | 4.0 ns per 10 ns edge window into 10 pF | output setup +0.325 ns at slow, output hold +0.057 ns at fast (`dl_data[9]`); select lag 2.353 ns at slow and 0.972 ns at fast | eco-2.0j (sign-off, `make fill-timing`) |
| Receive inputs | 4.5 ns of 10 ns | met in every mode and corner; port skew at most 0.122 ns on `rx_clk` in func, 0.587 ns on `dl_clk` in shift (bound 1.2) | eco-2.0j |
| Hold, slow and fast corners | no violation | met: +0.286 ns at slow, +0.057 ns at fast (output hold), +0.101 ns inside the core | eco-2.0j |
| Throughput | both channels at 100 Msps, at least 100 Msps recovered (`bench_rx_msps`) | 100.00 | eco-2.0j (sign-off bench) |
| Size | about 31,000 cells | 38,161 logic cells, 50,057 with buffers; 53,987 placed with the trees, repair, diodes and 1,040 spare cells | eco-2.0j |
| Starting utilization | 53%, square die, near pad-limited | 59.0% placed, 61.2% routed; die 2,468 um square (6.09 mm2 against the 6.2 mm2 goal) | eco-2.0j |
| Routability | no global-route overflow | 0 overflow (Metal2 28.6% and Metal3 28.8% used), 0 router markers after the detailed route, the ECO stage and the clock leaf stage | eco-2.0j |
| Electrical | Liberty slew, capacitance and fanout limits | 0 pins over at every corner in every mode (pads' board load excepted) | eco-2.0j |
| Clock slew | at most 150 ps at typical | 131.47 ps | eco-2.0j |
| Core power (release 2.0) | core at the workload at most 57 mW (25% under release 1.2's 76.54), clock trees at most 18 mW | 43.74 mW, clock trees 11.54 mW (110.47 mW with the pads) | eco-2.0j (sign-off goals) |
| Clock tree (release 2.0) | `clk` insertion at most 2.5 ns and skew at most 0.5 ns at slow | missed: insertion 2.002 to 2.537 ns, skew 0.535 ns (in `signoff/pending`); clock pins 131.5 ps and trees 11.52 mW met | eco-2.0j (`make clock-targets`) |
| Static IR drop | at most 2% per rail at 1.25 times peak power (sign-off's limit 1.6% at the workload) | 0.191% on VDD and 0.164% (1.97 mV) on VSS at the workload; 0.239% and 0.205% at 1.25 times | eco-2.0j (`make power-report`, `runs/power_integrity_2_0.txt`) |
| Peak power | planned 83 mA a rail, 104 mA at 1.25 times | 110.47 mW with pads; 36.45 mA a rail, 45.56 mA at 1.25 times; core pads 4.8 to 10.2 mA on VDD and 6.1 to 8.5 mA on VSS; IOVDD and IOVSS 13.89 mA each at the workload | eco-2.0j (`make peak-power`, `make power-report`) |
| DC current density | at most 70% of the LEF limit at 1.25 times peak | 0.568 of that bound at worst (a VSS Via3); in the bank channels 0.235 and 0.320 | eco-2.0j (`make current-density`, `make current-density-channels`) |
| Antenna | no net over the kit's ratios | 0 nets in sign-off; read per layer with a diode counted only from the metal that joins it, 0 markers on 0 gate shapes | eco-2.0j (sign-off, `make antenna-layers`) |
| DRC | the kit's deck clean | clean (591 rules); the kit's full deck with its extra rules was run on releases 1.0 and 1.1 only | eco-2.0j, full-drc-1.0, full-drc-1.1d |
| LVS | clean | 24 of 24 items | eco-2.0j |
| Memory BIST, final netlist | a fault in each SRAM found | the bench's `bist` run passes at gate level on the final netlist | eco-2.0j (sign-off gatesim) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 96.9% branches, the design's own bench | eco-2.0j (sign-off coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | eco-2.0j (sign-off mutants) |
| Spare cells and decap (release 1.1) | about 1.5% of the placed cells within about 150 um of every row point; decap from the free rows | 65 clusters, 1,040 cells (1.9%), every sampled row point within 137 um; 0.717 nF of LOCKED decap, alike in every database and the GDS | eco-2.0j (`make floorplan-check`, `make decap-check`) |
| Die revision (release 2.0) | base revision 2, status word 0 `[7:0]` 0x20 | 0x20 in every status packet of the bench; eight revision bits, each tie abutting its tie of the other value | eco-2.0j (sign-off bench, floorplan check) |

The chip is one flat level: there is no hardened block, so sign-off's
timing is the flat timing of the whole chip and the `levels` check has no
block to judge.

RTL freeze: the RTL is frozen at commit 3d4090a, the RTL of the first full
pass (`doc/plan.rst`, RTL freeze). The changes since are release 1.1's
die revision (d773893), for the metal-only revision plan, and release
2.0's base revision 0x20 (f878499), clock gates (34f2662) and three
repairs of function (e8a988f, 5b910ca). A later RTL change needs a reason
from a report, a review or a failing test. Coverage (90% of lines and branches) runs in CI with the bench and
the mutants.

## What is closed and what is open

Closed in release 1.0 and kept: the specification (`doc/interface.rst`,
`doc/plan.rst`) and its review table (`doc/design_review.rst`); two Murphi
models of the output buffer protocol (`make model`); a bit-exact reference
model and the self-checking bench, whose twelve runs pass on the RTL; the
four-state Icarus run and the million-cycle ledger run; constraints for
`func`, `shift` and `mbist`; eight scan chains stitched by location; the
scan shift simulation through every chain; every sign-off check on the
final layout.

Added in release 1.1, each with its own check seen to fail once on a bad
input (`runs/release_1_1.rst`): the die revision field, which the bench
checks in every status packet; the spare clusters, reported by type and
reach by the floorplan check; the decap, whose count `make decap-check`
holds alike on the databases and the GDS; the clock tree record (`make
clock-report`); the fill in the timing (`make fill-timing`); the bank
channels' rail stacks (`make current-density-channels`, which closes FR-1
with the clock buffers still in the channel rows); and the IO pads'
currents in the power record. The review of the release 1.1 plan (RB-1 to
RB-3 in `doc/design_review.rst`) is covered by these runs.

After release 1.1 the bench's `stall` run gained a line sent with
`rx_clk` at 8.4 ns, which fills the block buffers, with checks on the
short blocks and on `samples_dropped` that the specification's rule for a
full block buffer gives. It catches control mutant 105, so the draw now
gives 26 of 30 and 18 of 20 (run bench-overrun). The six survivors (16, 22,
28 and 30 in the main draw, 96 and 109 in control) change no output that
the specification fixes in a run of the bench's length; the reason for
each is in `tb/README.rst` (Surviving mutants). The sigma comparator that
survived release 1.0's draw was proved equivalent in this one.

Added in release 1.2 (`runs/release_1_2.rst`): the metal change
(`flow/eco_metal.py`, `flow/eco_wires.py`), the 1.2 GDS made from 1.1's
(`flow/eco_gds.py`), the per-layer digest of release 1.1's GDS and the
mask comparison (`scripts/gds_digest.py`, `runs/gds_digest.rst`), the
patched copy and its bench (`runs/eco_bench.rst`), which CI runs beside
the base's, and the die revision pair check judged by the released value.
The review of the release 1.2 plan (RC-1 to RC-5 in
`doc/design_review.rst`) is covered by these runs. The ECO stage that gave
the SRAM inputs a gate area and repaired antennas under the kit's ratios
(run trial-1.2a) adds diodes in the base layers; it was kept for the next
base revision and joined the base flow in release 2.0.

A spare-cell change was rehearsed once on the same base and not released (run rehearsal-1.2, `runs/spare_rehearsal.rst`).

Added in release 2.0 (`runs/release_2_0.rst`): the clock gates and the
project's own trees for `clk` and `rx_clk`, the goals on core and clock
power in sign-off, the clock tree targets (`make clock-targets`), the GDS
digest of the base and the dry run of the metal-change scripts in `make
signoff`, the three repairs of function with their cases, the ECO
stage's SRAM output buffers and its leaf buffers for registers that
legalization moved far, and the clock leaf stage after it.

Open: the decap bounds a cycle's supply drop only if the pads delivered
none of its charge; the supply's response with package and bond wires has
not been analysed. The spare cells are 1.9% of the placed cells, against
about 1.5% planned, because covering the rows within 150 um took 65
clusters and the kit's fanout limit three ties a cluster.
The rows beside the SRAMs are full, so a cell that the ECO stage resizes
there is moved far: in release 2.0 the register `map0_men` of channel 1
went 575 um from its SRAM pin, with that pin at 0.589 ns of slew at slow
against 0.595 in the stage's own extraction (run eco-2.0i), and two SRAM
output buffers went 130 and 190 um from their pins. The remedy is room
in those rows at placement, which needs a new layout from placement on.
The `clk` insertion and skew targets are missed (above). Mutant survivors
3 (equivalent), 16, 23, 31 and 99 stand (`runs/release_2_0.rst`).
The top routing layer is not bounded by the locked limits, since the
chip's ports are its bond pads on TopMetal2; the floorplan check's
`signal_wires` item holds the rule that no signal is routed above Metal5.

## Tools

The project needs the machine's `signoff` command, the project's
sign-off. A release is signed off when one `make signoff` from a clean
checkout passes: sign-off at SIGNOFF PASS at every level and every one of
the project's own checks passing. SIGNOFF PASS alone does not sign off a
release. The project also needs OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys (slang front end), the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator 5, Icarus Verilog 13 and Python 3. `make model`
also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs, ending with a pass and fail count |
| `make bench` | sign-off's lock, design and bench checks on the RTL |
| `make mutants` | the same with coverage and mutants |
| `make model-test`, `make cases-check` | the reference model's own checks; the committed cases equal the generator's output |
| `make fourstate`, `make ledger-long` | four-state Icarus run (DR-6), million-cycle ledger run (DR-3) |
| `make place` | the flow from RTL through detailed placement, a database kept at every stage |
| `make floorplan-check` | utilization, keep-out, pads, macro columns, bank-channel density, nets across macro groups, SRAM output wires, signal layers, supplies and scan chains of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim` | trace and shift every scan chain of a database (`SCAN_ODB=...`) |
| `make cts`, `make route`, `make eco`, `make gds` | the base flow on through the clock tree, routing, the ECO stage on the routed database (`flow/eco.tcl`), the clock leaf stage after it (`flow/eco_clock.tcl`) and a sealed, filled GDS |
| `make timing TIMING_DATABASE=6_final.odb` | worst paths, port-register skew and the downlink output muxes' select lag (DR-11), one mode and one corner a session |
| `make current-density`, `make peak-power` | the project's checks on the full sign-off run's current files and power figures |
| `make power-report` | the power-integrity record of the full sign-off run: drop per rail with a drop map, current density per layer and via class, each supply pad's current |
| `make current-density-channels` | the same current-density check over the bank channels alone (FR-1) |
| `make decap-check` | decap count and capacitance on the database where it goes in, the routed and final databases and the GDS |
| `make clock-report` | each clock's tree, insertion delay and spread at three corners, and the trees' power |
| `make fill-timing` | slow setup and fast hold with the final GDS's fill extracted |
| `make antenna-layers` | the kit's antenna deck on the final GDS with a diode counted only from the metal that joins it (about 30 minutes on 4 threads) |
| `signoff run signoff/fdbaq_chip_full_drc.toml --only drc` | the kit's full DRC deck, extra rules included (about an hour) |
| `make views`, `make pad-map` | the hand-off views of the final database (GDS, netlists, LEF abstract, Liberty and SPEF at three corners, SDC of each mode) in `build/views`, and the pad map checked against the database and `flow/pad_map.txt` |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make wrong-revision` | the locked bench on copies of the RTL at die revisions 0x10 and 0x11, which it must fail (RD-5) |
| `make power-breakdown` | the power record's breakdown of the full sign-off run: trees by clock, branch and cell type, flip-flops by unit and drive, gates, logic, buffers, SRAMs and pads, reconciled with sign-off's power figures |
| `make clock-targets` | the clock tree record judged against release 2.0's targets: `clk` insertion at most 2.5 ns and skew at most 0.5 ns at slow, clock pins at most 150 ps at typical, trees at most 18 mW |
| `make write-digest`, `make base-digest` | the per-layer digest of the final GDS, and the final GDS against the committed `signoff/release_2_0.digest` |
| `make eco-dry-run` | the metal-change and spare scripts (`flow/eco_metal.py`, `flow/eco_spare.py`, `flow/eco_gds.py`) through the final database with nothing to change; the GDS they make must equal the digest |
| `make signoff` | release 2.0 from the sources to its sealed, filled GDS at 8 threads, its digest and the dry run of the metal-change scripts, the views, the sign-off run (recording its figures in `runs/signoff.csv`), and the project's own checks on the final database and GDS: ECO marker, global-route overflow, floorplan, scan, spare and die revision check of the placed and of the final database, decap check, scan shift simulation, four-state run, current density of the chip and of the bank channels, peak power, power record and breakdown, clock tree record and targets, fill in the timing, antenna per layer, timing reports, layout and placement pictures |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fdbaq_chip` is the pad ring over `fdbaq_core` |
| `tb/` | the top-level bench and its SRAM fault models |
| `model/` | reference model (`fdbaq_model.py`) and Murphi models (`murphi/`) |
| `tests/` | case generator, generated cases, model checks, four-state and ledger runs |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and the project's hooks (pad ring, floorplan, grid, scan) |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, plan, review table, protocol models |
| `runs/` | run table and records |
| `views/` | release 2.0's hand-off views, which sign-off's `rebuilt` check compares with each run's rebuilt ones |
| `eco/release_1_2/` | release 1.2's RTL and test patch, its ECO and setup sign-off configurations, release 1.1's digest and the spare-cell rehearsal, outside the build and CI; they run at 64c0d5b (the rehearsal at a6e9c04), as `eco/release_1_2/README.rst` gives |
