# Luapula-FDBAQ

Luapula-FDBAQ is the raw-data compressor of a small-satellite SAR payload:
a full chip in IHP SG13G2 that takes two channels of complex 8-bit samples
at up to 100 Msps from a digital receiver, quantizes each block of 128
samples at one of five rates with a flexible dynamic block-adaptive
quantizer, and sends the coded blocks as packets over a 16-bit DDR downlink.
The core runs at 120 MHz with ten SRAMs inside a ring of 75 pads.

<img src="runs/seventh_pass.png" width="420" alt="routed, sealed and filled chip of the seventh pass: SRAMs dark, cells green, TopMetal straps and pads in colour, the keep-out hatched">

The design is **not signed off**. The seventh pass (`runs/seventh_pass.rst`)
ran `make signoff` from a clean checkout of 977a45c through every stage to a
sealed and filled GDS, the hand-off views and the project's own checks, on
the floorplan that follows the data flow (`doc/plan.rst`, Floorplan): the
banks stand in one column of facing pairs at the south-east, the 256x32
macros in a column on the west edge, and no macro row crosses the core.
Sign-off, run again on that database at 780b1e0 after a pending row was
restored, ended SIGNOFF OPEN with every miss on `signoff/pending`. Setup
misses by 0.0015 ns in func and mbist and by 0.062 ns in shift at slow;
hold, recovery, removal and output setup are met in every mode and corner.
Slew on the SRAMs' BIST inputs, clock slew on one collar, 2 antenna nets,
the kit's fill-coverage rules in 21 windows and current density in the
Via4 arrays under the SRAMs' Metal5 straps are open. The RTL is frozen
(see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, every mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps setup and 50 ps hold uncertainty | setup -0.0015 ns in func and mbist (4 endpoints) and -0.062 ns in shift (7) at slow, met at typical (+2.403 ns) and fast; recovery +4.540 ns, removal +0.224 ns (fifth pass -4.207 ns on 547) | seventh-pass, 977a45c |
| Downlink outputs | 4.0 ns per 10 ns edge window into 10 pF | output setup +0.177 ns at slow, output hold +0.058 ns at fast; select lag 2.832 ns at slow and 1.202 ns at fast, 0.107 and 0.064 ns from mux to mux | seventh-pass, 977a45c |
| Receive inputs | 4.5 ns of 10 ns | met in every mode and corner at sign-off; the worst `rx_clk` input path +1.186 ns at slow in the ECO's extracted view; port registers within 0.071 ns of their mean clock | seventh-pass, sixth-pass |
| Hold, slow and fast corners | no violation | met: +0.368 ns at slow, +0.058 ns at fast (output hold), +0.123 ns inside the core | seventh-pass, 977a45c |
| Throughput | both channels at 100 Msps, at least 100 Msps recovered (`bench_rx_msps`) | 100.00 | seventh-pass (sign-off bench) |
| Size | about 31,000 cells | 36,475 logic cells, 47,154 with buffers; 51,192 placed with the tree, repair and diodes | seventh-pass |
| Starting utilization | 53%, square die, near pad-limited | 56.8% placed, 59.6% routed; core 1,754 um, die 2,464 um square (6.07 mm2 against the 6.2 mm2 goal) with a 35 um ring space; the pads alone need a 1,736 um core | seventh-pass |
| Routability | no global-route overflow | 0 overflow (Metal2 26.9%, Metal3 25.8%), 0 router markers after the detailed route and the ECO | seventh-pass |
| Static IR drop | at most 2% per rail at 1.25 times peak power (sign-off's limit 1.6% at the workload) | 0.26% (3.13 mV) on VDD, 0.30% (3.63 mV) on VSS, fed at the supply pads | seventh-pass |
| Peak power | planned 83 mA a rail, 104 mA at 1.25 times | 139.94 mW with pads, 73.15 mW without; 60.96 mA a rail, 76.20 mA at 1.25 times | seventh-pass (`make peak-power`) |
| DC current density | at most 70% of the LEF limit | 1.571 times the bound in 6 VSS Via4 arrays under the Metal5 straps over bank 0 and 1.151 in 2 VSS rail-to-ring Via1 arrays; rail stacks, straps, rings and pads within it (fifth pass 1.748 in a rail stack) | seventh-pass (`make current-density`) |
| RTL coverage | 90% of lines and branches | 99.7% lines, 96.5% branches, the design's own bench | seventh-pass (sign-off coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20), the design's own bench, which binds at a release | seventh-pass (sign-off mutants) |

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

Open, each listed in `signoff/pending` with its figure and in
`runs/seventh_pass.rst`: setup by 0.0015 ns in func and 0.062 ns in shift
at slow; slew at the SRAMs' BIST inputs, above all the four banks'
`A_BIST_EN` at 3.13 ns against 1.0 ns from one shared register; clock slew
of 242.4 ps on 4 pins of one collar; 2 antenna nets; the kit deck's
fill coverage in 21 windows over the SRAM columns; and the project's
current-density check. The BIST broadcast registers serve several macros,
so they are not fixed beside the pins, and the placer spread one collar
as far as the bank column: that is the cause behind the setup, slew and
clock-slew misses. The Metal5 straps over the SRAMs stand at 20 um from
9305717 for the Via4 arrays; that grid has been taken to global route only
(run cand-c). The top routing layer is no longer bounded by the locked
limits, since the chip's ports are its bond pads on TopMetal2; the
floorplan check's `signal_wires` item holds the rule that no signal is
routed above Metal5, and it passes on the final database.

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
| `make views`, `make pad-map` | the hand-off views of the final database (GDS, netlists, LEF abstract, Liberty and SPEF at three corners, SDC of each mode) in `build/views`, and the pad map checked against the database and `flow/pad_map.txt` |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make signoff` | from the sources to a sealed, filled GDS and the hand-off views, then the full sign-off run (recording its figures in `runs/signoff.csv`) and the project's own checks on that database: ECO marker, global-route overflow, floorplan and scan check of the placed and of the final database, scan shift simulation, four-state run, current density, peak power, timing reports, layout and placement pictures (about 2 hours 40 minutes on 10 threads) |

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
