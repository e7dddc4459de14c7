# Galingale-MRM

Galingale-MRM is the median reference matcher of a patterned-wafer inspector.
It compares each camera image with the median of four aligned reference dies,
fits every 4x16-pixel tile of the median to the test image by least squares,
and emits the residual and an over-threshold flag for every pixel, 8 pixels a
cycle, with a packed stream of candidate events. It is built in IHP SG13G2 at
133 MHz as a hardened block of two levels: `mrm_lane`, a partition with five
256x64 SRAMs that is placed four times, and `mrm_top`, which holds the four
lanes, the shared fit solver, the event packer, the register port and the
JTAG-controlled memory BIST.

![Top level after routing (run signoff-3): the four lanes in a 2x2 cluster with the channels between them, the fit solver and register file in the south strip, the event packer to its east, the input stage in the west strip](runs/pictures/signoff-3_top_units.png)

The design is **not signed off**: the lane is, the top is not. The last whole
run, signoff-5, built the lane from RTL through an ECO to GDS and its views;
the top's flow had not finished when the session's results were recorded. The
lane routes with no router marker, antenna net or LVS short, and its ECO
repairs hold on the extracted route. Run again from that route with the ECO
of commit f10a52c (lane-44, run record signoff-5), `signoff run
signoff/mrm_lane.toml` gives **SIGNOFF PASS** for `mrm_lane`: setup +0.075 ns,
hold +0.050 ns, clocks, electrical limits, DRC, LVS, antennas, gate-level
simulation, power and IR drop all pass, and runs/signoff.csv holds its
figures (written by `signoff run --record`).

The top's figures are still those of signoff-3 (commit d82ecd4): setup -0.403
ns, hold -0.065 ns, clock slew, electrical limits and levels open, and its DRC
marks only off-grid pin shapes inside the kit's SRAMs, read because the lane's
own run of that time had failed LVS. Since then the top builds its own clock
tree behind one root and lays the trunk to the lanes with a delay line at its
root, repairs to sign-off's 300 fF, and stitches its chains by region; at
placement its registers see the clock at 3.4 to 4.9 ns instead of up to
6.8 ns (run record closure-2). In signoff-5 the top reached global route with
these changes (overflow 474, setup +0.106 ns, hold -0.606 ns at slow) and was
stopped in detailed routing.
Idle power, 37.9% of full load against 15% at signoff-3, needs the idle clock
gating of the specification's plan, which was reviewed and written and passes
the function checks on its own branch, but is not on the main line until both
levels' clock trees are set for it (run record closure-2).

The RTL is frozen at commit 0ee65c3, with later changes whose reasons are in
the specification. The lane's die is 1,488.48 x 990.36 um (1.474 mm2, 1.50:1)
in signoff-5 and lane-44 and the top's 3,349.92 x 2,392.74 um (8.016 mm2, 1.40:1) in
signoff-3. Later RTL changes need a reason from a report, a review finding or
a failing test.

## Targets and results

Figures come from the run records in `runs/` (the run named in each row): the
lane's from the whole run signoff-5 and its lane-44 (commit f10a52c), the
top's and the project checks' from the first complete `make signoff` at commit d82ecd4 (run
signoff-3), since signoff-5 did not reach the top. Every timing figure rests on the SRAM's Liberty model, and the
top is timed with the lane's own Liberty views.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 8 test pixels a cycle, sustained | 8.0 pixels a cycle | bench `workload`, run signoff-3 | met in RTL simulation |
| Core clock | 7.518 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | lane setup +0.075 ns in every mode and corner; top -0.403 ns (`cand_tready` to the packer); flat -1.460 ns | lane: lane-44 (run record signoff-5); top and flat: run signoff-3 | met at the lane, missed at the top |
| Hold | 50 ps uncertainty, fast corner too | lane +0.050 ns at fast after the ECO; top -0.065 ns; flat -0.160 ns | lane: lane-44 (run record signoff-5); top and flat: run signoff-3 | met at the lane, missed at the top |
| Port budgets | test 3.0, references 4.1, residual 3.4, candidates 3.0, register port and JTAG 10 ns | lane port skew 0.484 ns within the rule; top timed with them | run signoff-3 | met where timed; the top's slack above |
| Fit round trip | 24 cycles at most | 22 cycles | bench `workload`, run signoff-3, `scripts/fit_round_trip.py` | met in RTL simulation |
| Lane outline | 1.5:1 at 53% utilization, 1,437,000 to 1,512,000 um2 | 1,488.48 x 990.36 um (1.474 mm2, 1.503:1), 55.4% after routing | run signoff-5 | met |
| Lane layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, grid TopMetal1 with Metal5 over the SRAMs only | run signoff-3 | Metal5 stays off the cell area, see the specification |
| Top outline | 1.4:1, through TopMetal2, channels 40 um at most | 3,349.92 x 2,392.74 um (1.40:1), channels 39.84 and 37.8 um | run signoff-3 | met |
| Supply taps | five a rail on TopMetal2, three north and two south | 3 north and 2 south a rail, on the 5 nm grid | floorplan check, run signoff-3 | met |
| Static IR | 0.48% lane, 1.12% top at workload power | lane 0.14%, top 0.54% | run signoff-3 | met |
| Electromigration | 60% of the LEF DC limit at 1.25x power | worst 36.4% (Metal1 at a top cell pin), TopVia2 12.6% | `scripts/em_check.py` on run signoff-3 | met; via limits read per cut |
| Clock trunks | twice the default width to each lane clock pin | 25 of 30 trunk nets keep a few default-width segments at buffer pins, where the installed router narrows every rule wire at a pin | `scripts/clock_trunk.tcl` on run signoff-3 | missed |
| Idle power | 15% of full load at most | 37.9% (54.40 of 143.47 mW) | `scripts/idle_power.py` on run signoff-3 | missed, the clock trees and the read registers run while idle |
| Placed cells | about 77,000 | 94,554 (4 x 17,168 + 25,882, without fill) | final databases of run signoff-3 | above the estimate, scan, repair and diodes included |
| Scan | chains per domain, under about 700 flops | lane 4 x 662 to 663, top 7 x 586, 86 and 88 | floorplan check, `scripts/scan_shift.py` on run signoff-3 | met |
| Mutants | 26 of 30 and 14 of 20 | lane 86.7% and 95.0% (signoff-5); top 90% and 90% with the idle tests | run signoff-5, the session's function runs | met |
| Coverage | 90% of lines and branches | lane 100% and 100% (signoff-5); top 99.692% and 96.507% with the idle tests | run signoff-5, the session's function runs | met |
| DRC, LVS, antennas | none | lane: no router marker, antenna net or LVS short (signoff-5); top no router marker, short or antenna net, DRC 20,480 off-grid pin shapes inside the kit's SRAMs, read because the lane of signoff-3 failed LVS, and none of its own (the kit's extra decks not run at the top) | runs signoff-5 and signoff-3, `scripts/offgrid_shapes.py` | met at the lane; the top's DRC waits for a passing lane |
| Netlist BIST | all 20 macros pass on the final netlist | passes on the final netlists of both levels | `make project-checks`, run signoff-3 | met |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, schedule, arithmetic, bounds, clocks and modes, BIST and scan, floorplans, power and clock structure, targets |
| `doc/interface.rst` | ports, streams, residual and candidate words, register map, JTAG, and the outcome wherever requests meet |
| `doc/design_review.rst` | findings of the plan's review and of the results after it, their fixes and the runs that cover them |
| `doc/integration.rst` | integration notes: outline, pins, supply taps, hand-off views, clocks and resets, port budgets, test mode, scan and BIST |
| `runs/index.rst` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was
used), which judges the design at each level from `signoff/mrm_lane.toml` and
`signoff/mrm_top.toml`. Only its SIGNOFF PASS counts as signed off. No item
has a `tool:` row at present. The top reads each lane as a black box with the
lane's own passing report, so the top's DRC and LVS cover the top's own
layout and the lanes' pins. The
command's RTL simulator, Verilator, folds an out-of-range part-select index
back into the word (`tests/cases/checks/index_sign.sv`), so an index that
leaves the word shows only in the gate-level runs;
`scripts/pixel_select_mutant.sh` shows that the bench reads the ports' pixel
selects. The flow
uses Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with numpy and pytest, and the IHP SG13G2 kit with the
OpenROAD-flow-scripts platform files where they are installed
(`$PDK_ROOT`, `$FLOW_HOME`).

## Building

| Command | Result |
|---|---|
| `make all` | both levels to GDS: the lane first, its views, then the top |
| `make place` | both levels through placement |
| `make lane-synth`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-eco`, `lane-final`, `lane-gds`, `lane-views` | the lane by stage (`top-*` likewise, without views) |
| `make signoff` | both levels to GDS, `signoff run` on each, `make project-checks`, then `make handoff handoff-check`; fails at the end if any of them failed |
| `make handoff`, `handoff-check` | the hand-off views of both levels in `build/handoff/` with a manifest, and their read-back check |
| `make project-checks` | the project's own checks on the signed-off results, each after its self-test |
| `make pictures` | layout pictures of the routed levels: macros and lanes outlined, cells coloured by unit, the supply grid |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make early` | `signoff run --early` on the lane's placed database and the top's netlist |
| `make check-floorplan` | the floorplan and scan check of the placed lane, with its self-test |
| `make check-reset-x`, `check-scan`, `check-bist-netlist` | the four-state reset check, the scan shift simulation and the netlist BIST run |
| `.ci/run` | the test command: installs what is missing and runs `make ci` |

Each stage writes its database and reports under `build/LEVEL/`. A stage is
redone when the content of its inputs changes. The ECO stage repairs the
routed database on its own extraction, routes the changed nets again and keeps
its result only when it routes as clean as the route. Threads are fixed at eight, so
runs repeat exactly. In `make signoff` the lane's sign-off runs beside the
top's flow.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mrm_sram`, `mrm_clock_gate`, `mrm_sync` and `mrm_reset_sync` wrap the technology cells |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model in Python |
| `tests/` | generated cases (`tests/cases/`, with their generator) and the benches of the project's own checks |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`), arranged by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the runs table, run records and layout pictures |
