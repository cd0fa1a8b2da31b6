# Luapula-FDBAQ

Luapula-FDBAQ is the raw-data compressor of a small-satellite SAR payload:
a full chip in IHP SG13G2 that takes two channels of complex 8-bit samples
at up to 100 Msps from a digital receiver, quantizes each block of 128
samples at one of five rates with a flexible dynamic block-adaptive
quantizer, and sends the coded blocks as packets over a 16-bit DDR downlink.
The core runs at 120 MHz with ten SRAMs inside a ring of 75 pads.

<img src="runs/ninth_pass.png" width="420" alt="routed, sealed and filled chip of the ninth pass: SRAMs dark, cells green, TopMetal straps and pads in colour, the keep-out hatched">

The design is **signed off**: SIGNOFF PASS with an empty pending list, in
every mode and corner. The ninth pass (`runs/ninth_pass.rst`) ran `make
signoff` from a clean checkout of 7d3e8e7 through every stage to a sealed
and filled GDS, the hand-off views and the project's own checks; its GDS
stage was then redone at db3397b with the metal fill step of our own, and
the sign-off on that layout ended SIGNOFF PASS with 29 checks passing.
Every timing check is met, no pin is over its slew or capacitance limit,
no net breaks an antenna rule, DRC and LVS are clean, static drop is
0.27% and current density 0.858 of the project's bound.

**Release 1.0 is commit db3397b** (`runs/release_1_0.rst`): `signoff run
--release` on its layout ended SIGNOFF PASS with 30 checks passing, the
release bars included, and `make signoff` from a clean checkout of it
ended SIGNOFF PASS with the same recorded figures.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, every mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps setup and 50 ps hold uncertainty | met: setup +1.087 ns in func and mbist and +0.865 ns in shift at slow, +2.578 ns at typical, +3.647 ns at fast; recovery +4.101 ns, removal +0.186 ns | ninth-pass, 7d3e8e7 |
| Downlink outputs | 4.0 ns per 10 ns edge window into 10 pF | output setup +0.596 ns at slow, output hold +0.071 ns at fast; select lag 2.537 ns at slow and 1.025 ns at fast, 0.374 and 0.171 ns from mux to mux | ninth-pass, 7d3e8e7 |
| Receive inputs | 4.5 ns of 10 ns | met in every mode and corner (the worst `rx_clk` input path +2.779 ns at typical); port registers within 0.022 ns of their mean clock at typical | ninth-pass, 7d3e8e7 |
| Hold, slow and fast corners | no violation | met: +0.328 ns at slow, +0.071 ns at fast (output hold), +0.121 ns inside the core | ninth-pass, 7d3e8e7 |
| Throughput | both channels at 100 Msps, at least 100 Msps recovered (`bench_rx_msps`) | 100.00 | ninth-pass (sign-off bench) |
| Size | about 31,000 cells | 36,505 logic cells, 47,162 with buffers; 51,436 placed with the tree, repair and diodes | ninth-pass |
| Starting utilization | 53%, square die, near pad-limited | 57.1% placed, 59.9% routed; core 1,757 um, die 2,468 um square (6.09 mm2 against the 6.2 mm2 goal) | ninth-pass |
| Routability | no global-route overflow | 0 overflow (Metal2 26.4%, Metal3 25.9%), 0 router markers after the detailed route and the ECO | ninth-pass |
| Electrical | Liberty slew, capacitance and fanout limits | 0 pins over at every corner in every mode (pads' board load excepted) | ninth-pass |
| Clock slew | at most 150 ps at typical | 125.4 ps, 0 of 7,726 pins over | ninth-pass |
| Static IR drop | at most 2% per rail at 1.25 times peak power (sign-off's limit 1.6% at the workload) | 0.245% (2.93 mV) on VDD, 0.271% (3.25 mV) on VSS at the workload; 0.306% and 0.339% at 1.25 times | ninth-pass (`runs/power_integrity.txt`) |
| Peak power | planned 83 mA a rail, 104 mA at 1.25 times | 141.51 mW with pads, 74.74 mW without; 62.28 mA a rail, 77.85 mA at 1.25 times; core pads 8.4 to 18.2 mA on VDD and 10.2 to 14.2 mA on VSS | ninth-pass (`make peak-power`, `make power-report`) |
| DC current density | at most 70% of the LEF limit at 1.25 times peak | 0.858 of that bound at worst (a VSS rail stack's Via1); SRAM Via4 arrays 0.723, straps, rings and pad connections below 0.1 | ninth-pass (`make current-density`) |
| Antenna | no net over the kit's ratios | 0 nets | ninth-pass |
| DRC | the kit's deck clean | clean with the metal fill step (every 800 um window at 30.0% or more on Metal2 to Metal5); with the kit's fill alone 16 windows were under 25% | ninth-pass, GDS stage at db3397b |
| LVS | clean | 24 of 24 items; 237,243 instances, 48,912 nets and 65 ports compared | ninth-pass |
| Memory BIST, final netlist | a fault in each SRAM found | 10 of 10 SRAMs, fault-free runs clean (`runs/bist.rst`) | ninth-pass (sign-off gatesim) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 96.5% branches, the design's own bench | ninth-pass (sign-off coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20), the design's own bench, which binds at a release | ninth-pass (sign-off mutants) |

The chip is one flat level: there is no hardened block, so sign-off's
timing is the flat timing of the whole chip and the `levels` check has no
block to judge.

RTL freeze: the RTL is frozen at commit 3d4090a, the RTL of the first full
pass, whose reports called for no RTL change (`doc/plan.rst`, RTL freeze).
A later RTL change needs a reason from a report, a review or a failing
test. Coverage (90% of lines and branches) runs in CI with the bench and
the mutants.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`) and its
review table (`doc/design_review.rst`); two Murphi models of the output
buffer protocol (`make model`); a bit-exact reference model and the
self-checking bench, whose twelve runs pass on the RTL; the four-state
Icarus run and the million-cycle ledger run; constraints for `func`,
`shift` and `mbist`; the flow through placement with eight scan chains
stitched by location, with the floorplan and chain check and `signoff run
--early` passing; the scan shift simulation through every chain of the
routed database; a first full pass to a sealed and filled GDS, on which
sign-off's lock, design, size, bench, structure, antenna, coverage,
placement, equivalence, parasitics, corners, macros, gate-level simulation
(BIST included, on the routed netlist), constrained, exceptions, SDC,
power, crossings (after a configuration fix) and RTL checks pass, with the
router's checker, opens and shorts clean.

The mutant bar is met by the design's own bench, which binds at a
release. Three of its runs go on after their case files with a chip reset
and a sequence of their own: the memory BIST against a fault in each of
the ten SRAMs (`tb/sram_fault.sv`), rate-table writes that meet the rate
choice, and words right behind a core pipeline reset, which must be
dropped uncounted. Of the four survivors in the main draw, two change no
output by reading of the RTL (a sigma comparator whose only reachable
difference the index encoding masks, a never-read parity reset), and two
were not reached: channel 1's ring drop alone, and a packer FIFO write in
a cycle where a push and a pop meet with three entries held, which no
case file brings about. Control survivors are 96, 105 and 109.

The ninth pass closed every timing class in every mode and corner, the
electrical limits, clock slew, antennas, DRC, LVS, static drop and the
project's current-density check, with the
project's own checks passing (ECO marker, global-route overflow, the
floorplan and scan check of the placed and the final database, scan
shift simulation, four-state run, current density, peak power, timing
reports). The hand-off views are built by `make views` and the small ones
are committed in `views/`.

Nothing is on `signoff/pending`. Still open by reading of the revised
floorplan's review (FR-1 in `doc/design_review.rst`): the clock tree's
buffers are not kept out of the bank channel rows; the channels' cell
density is 53.5% and 58.7% against the check's 70%. The kit's extra DRC
rules are not run by sign-off for a design of this size, and the kit's
maximal deck's fill rules were run on one 400 um window of the filled
layout only. The top routing layer is not bounded by the locked limits,
since the chip's ports are its bond pads on TopMetal2; the floorplan
check's `signal_wires` item holds the rule that no signal is routed above
Metal5, and it passes on the final database.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`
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
| `make cts`, `make route`, `make eco`, `make gds` | the flow on through the clock tree, routing, the ECO stage on the routed database (`flow/eco.tcl`) and a sealed, filled GDS |
| `make timing TIMING_DATABASE=6_final.odb` | worst paths, port-register skew and the downlink output muxes' select lag (DR-11), one mode and one corner a session |
| `make current-density`, `make peak-power` | the project's checks on the full sign-off run's current files and power figures |
| `make power-report` | the power-integrity record of the full sign-off run: drop per rail with a drop map, current density per layer and via class, each supply pad's current |
| `make views`, `make pad-map` | the hand-off views of the final database (GDS, netlists, LEF abstract, Liberty and SPEF at three corners, SDC of each mode) in `build/views`, and the pad map checked against the database and `flow/pad_map.txt` |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make signoff` | from the sources to a sealed, filled GDS and the hand-off views, then the full sign-off run (recording its figures in `runs/signoff.csv`) and the project's own checks on that database: ECO marker, global-route overflow, floorplan and scan check of the placed and of the final database, scan shift simulation, four-state run, current density, peak power, power record, timing reports, layout and placement pictures (80 minutes on 10 threads in run ninth-pass) |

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
| `views/` | hand-off views that sign-off compares with each run's rebuilt ones |
