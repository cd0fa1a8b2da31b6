# Luapula-FDBAQ

Luapula-FDBAQ is the raw-data compressor of a small-satellite SAR payload:
a full chip in IHP SG13G2 that takes two channels of complex 8-bit samples
at up to 100 Msps from a digital receiver, quantizes each block of 128
samples at one of five rates with a flexible dynamic block-adaptive
quantizer, and sends the coded blocks as packets over a 16-bit DDR downlink.
The core runs at 120 MHz with ten SRAMs inside a ring of 75 pads.

<img src="runs/fifth_pass.png" width="420" alt="routed, sealed and filled chip of the fifth pass">

The design is **not signed off**. The fifth pass (`runs/fifth_pass.rst`)
ran `make signoff` from a clean checkout through every stage to a sealed
and filled GDS, the full sign-off in every mode at all three corners and
the project's own checks (run fifth-pass). Sign-off's verdict was SIGNOFF
OPEN: 22 checks pass, LVS, gate-level simulation with the memory BIST,
equivalence, IR drop and mutants among them, and every miss stands in
`signoff/pending` with its figure. Setup, hold, recovery and output setup,
slew and capacitance, clock slew, 17 antenna nets and two fill coverage
rules of the DRC are open. The ECO stage on the routed database failed
in that run, and its reroute does not converge yet. The RTL is frozen
(see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, every mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps setup and 50 ps hold uncertainty | sign-off after routing, ECO failed: setup -4.207 ns func and mbist at slow, met at typical; recovery -0.691 ns in shift at slow (fourth pass -4.896 ns) | fifth-pass |
| Downlink outputs | 4.0 ns per 10 ns edge window into 10 pF | output setup -0.050 ns at slow, 6 of 19 outputs (fourth pass -0.020 ns) | fifth-pass |
| Receive inputs | 4.5 ns of 10 ns | met after routing: the worst `rx_clk` setup path is an input, +1.452 ns at slow; `rx_clk` hold at least +0.124 ns at fast | second-pass-route |
| Hold, slow and fast corners | no violation | -0.670 ns slow, -0.528 ns fast after routing, before routed hold repair | fifth-pass |
| Throughput | both channels at 100 Msps, at least 100 Msps recovered (`bench_rx_msps`) | 100.00 | bench `workload`, d082680 |
| Size | about 31,000 cells | 36,467 logic cells, 47,212 with buffers (128-entry tables) | synth-size, d082680 |
| Starting utilization | 53%, square die, near pad-limited | 55.0% placed (57.5% in the fifth pass, 60.3% routed); core 1,754 um, die 2,594 um square with a 100 um ring space for routing; the pads alone need a 1,736 um core | corridor-1, corridor-2, fifth-pass |
| Routability | no global-route overflow | 18 gcells at the keep-out's corner at global route, and 0 router violations after detailed routing and its antenna round (fourth and fifth pass); 0 overflow in the first and second passes | first-pass, second-pass, fifth-pass |
| Static IR drop | at most 2% per rail at 1.25 times peak power (sign-off's limit 1.6% at the workload) | sign-off on the fifth pass's GDS: 0.42% (5.02 mV) on VDD, 0.36% (4.35 mV) on VSS, fed at the supply pads | fifth-pass |
| Peak power | planned 83 mA a rail, 104 mA at 1.25 times | 143.48 mW with pads, 76.67 mW without; 63.9 mA a rail, 79.9 mA at 1.25 times | fifth-pass (`make peak-power`) |
| DC current density | at most 70% of the LEF limit | up to 1.748 times the bound (VDD, 13 rail-to-strap via stacks) and 1.260 (VSS), and 1.146 and 1.103 in Metal1 at cell pins; straps, rings, pads and TopVia1/2 within it (second pass 2.97 and 1.92) | fifth-pass (`make current-density`) |
| RTL coverage | 90% of lines and branches | 99.7% lines (1,206 of 1,210), 96.5% branches (494 of 512), the design's own bench | bench-merge (`signoff --only coverage`), cd455a1 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20), the design's own bench, which binds at a release | bench-merge (`signoff --only mutants`), cd455a1 |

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
`runs/fifth_pass.rst`: setup, hold, recovery and output setup; slew and
capacitance (SRAM pins among them); clock slew on 14 pins of a rate table;
17 antenna nets, about half of them at the crossing buffers; the kit deck's
Metal2 and Metal3 fill coverage in 7 windows; the bond pads' ports on
TopMetal2 against the Metal5 signal limit (a `tool:` row, which sign-off's
routing check still fails and the floorplan check's signal-wire item
stands in for); and the project's own checks that fail: the ECO marker,
global-route overflow and current density. The ECO stage now extracts
its parasitics in a session of its own, which cured the router's stop on
reordered wires, but its reroute of the repaired nets still ends in
Metal4 shorts over the SRAMs (runs eco-2 to eco-7).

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
| `make floorplan-check` | utilization, keep-out, pads, macros, channel density, layers and supplies of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim` | trace and shift every scan chain of a database (`SCAN_ODB=...`) |
| `make cts`, `make route`, `make eco`, `make gds` | the flow on through the clock tree, routing, the ECO stage on the routed database (`flow/eco.tcl`) and a sealed, filled GDS |
| `make timing TIMING_DATABASE=6_final.odb` | worst paths, port-register skew and the downlink output muxes' select lag (DR-11), one mode and one corner a session |
| `make current-density`, `make peak-power` | the project's checks on the full sign-off run's current files and power figures |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make signoff` | from the sources to a sealed, filled GDS, then the full sign-off run (recording its figures in `runs/signoff.csv`) and the project's own checks on that database: ECO marker, global-route overflow, floorplan and scan check of the placed and of the final database, scan shift simulation, four-state run, current density, peak power, timing reports, layout picture (several hours) |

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
