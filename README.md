# Luapula-FDBAQ

Luapula-FDBAQ is the raw-data compressor of a small-satellite SAR payload:
a full chip in IHP SG13G2 that takes two channels of complex 8-bit samples
at up to 100 Msps from a digital receiver, quantizes each block of 128
samples at one of five rates with a flexible dynamic block-adaptive
quantizer, and sends the coded blocks as packets over a 16-bit DDR downlink.
The core runs at 120 MHz with ten SRAMs inside a ring of 75 pads.

<img src="runs/second_pass.png" width="420" alt="routed, sealed and filled chip of the second pass">

The design is **not signed off**. The first full pass took the chip
through routing to a sealed and filled GDS and ran the full sign-off on it
in every mode at every corner (`runs/first_pass.rst`): setup, hold,
recovery, slew and capacitance, the downlink output window, a cut supply
rail under the keep-out and the metal and Activ fill's DRC are the open
classes. The flow now carries the fixes that pass called for (supply rows,
reset trees, a slew bound, an ECO stage on the routed database); its run
from a clean checkout by `make signoff` is recorded with the pass. A third
pass adds buffers at the macro passages, an own tree for the downlink data
select and 8x clock buffers (`runs/third_pass.rst`): its detailed route
was clean before the antenna rounds, and it has no GDS or sign-off yet, so
the figures below are the second pass's where no other run is named. The
RTL is frozen (see below).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, every mode | 120 MHz (8.333 ns), slow corner, 5% OCV, 250 ps setup and 50 ps hold uncertainty | sign-off after routing: setup -5.417 ns func and mbist, +0.027 ns shift at slow (first pass -10.333 ns); recovery met | second-pass-route |
| Downlink outputs | 4.0 ns per 10 ns edge window into 10 pF | output setup -5.250 ns at slow, -0.796 ns at typical (first pass -0.967 ns at slow) | second-pass-route |
| Receive inputs | 4.5 ns of 10 ns | met after routing: the worst `rx_clk` setup path is an input, +1.452 ns at slow; `rx_clk` hold at least +0.124 ns at fast | second-pass-route |
| Hold, slow and fast corners | no violation | -0.202 ns slow, -0.248 ns fast after routing, before routed hold repair | second-pass-route |
| Throughput | both channels at 100 Msps, at least 100 Msps recovered (`bench_rx_msps`) | 100.00 | bench `workload`, d082680 |
| Size | about 31,000 cells | 36,467 logic cells, 47,212 with buffers (128-entry tables) | synth-size, d082680 |
| Starting utilization | 53%, square die, near pad-limited | 55.0% placed; core 1,754 um, die 2,594 um square with a 100 um ring space for routing; the pads alone need a 1,736 um core | corridor-1, corridor-2 |
| Routability | no global-route overflow | 0 at global route and 0 router violations after detailed routing (first pass); 0 at global route for the flow with reset trees (second pass); 18 gcells at the keep-out's corner, and 0 router violations before the antenna rounds (third pass) | first-pass, second-pass, third-pass |
| Static IR drop | at most 2% per rail at 1.25 times peak power (sign-off's limit 1.6% at the workload) | sign-off on the second pass's GDS: 0.555% (6.66 mV) on VDD, 0.486% on VSS, fed at the supply pads; the flow's own estimate there read 27.0 mV | second-pass (`signoff --only ir`) |
| Peak power | planned 83 mA a rail, 104 mA at 1.25 times | 158.8 mW with pads, 92.0 mW without; 76.6 mA a rail, 95.8 mA at 1.25 times | first-pass |
| DC current density | at most 70% of the LEF limit | second pass: up to 2.97 times the bound (VDD, 18 stacks) and 1.92 (VSS) in the via stacks from the rails to TopMetal1, under 16x buffers of the clock and select trees in the bank channel, and 1.21 (VDD) and 1.71 (VSS) in Metal1 at clock buffer pins; straps, rings, pad straps and TopVia1/2 within it | second-pass (`make current-density`) |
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
`runs/first_pass.rst` with its first diagnosis: setup, hold, recovery and output setup; slew and capacitance
(SRAM pins among them); clock slew on five pins; the supply rail cut under
the keep-out (grid, LVS opens, IR not analysed); the bond pads' ports on
TopMetal2 against the Metal5 signal limit (a `tool:` row); the kit deck's
DRC; current density (no VDD current file in the first pass); and the
second pass of `make signoff` from a clean checkout, which the record
describes as far as it ran.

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
| `make signoff` | from the sources to a sealed, filled GDS, then the full sign-off run (recording its figures in `runs/signoff.csv`) and the project's own checks on that database: ECO marker, global-route overflow, floorplan and scan check, scan shift simulation, four-state run, current density, peak power, timing reports, layout picture (several hours) |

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
