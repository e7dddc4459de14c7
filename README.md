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

![Top after routing (run signoff-12): the four lanes outlined, the input stage at the west edge, the fit solver and event packer in the south strip, coloured by unit](runs/pictures/signoff-12_top.png)

Both levels give **SIGNOFF PASS** with the release bars. The last run is
signoff-12 (run record signoff-12): the top with the lanes' idle gate, built from
synthesis at commit 11e16af and through its ECO at commit 49adcd1, on the lane of
signoff-11, whose RTL and layout did not change and whose sign-off was run again.
The lane passes with setup +0.0755 ns, hold +0.0494 ns and 45.4 mW. The top
passes every item of its sign-off: setup +0.398 ns, hold +0.064 ns at fast,
port skew 0.346 ns, no router marker, no antenna net, no load over 300 fF
(worst 266.4 fF), DRC and LVS clean with the lanes as black boxes, and
213.8 mW. runs/signoff.csv holds both levels' figures. The last run from an
empty build is signoff-11 (commit b0b838b), before the idle gate.

The design is **not yet released**. One of the project's own checks still
misses and is listed in `signoff/pending` with its figure and cause: the clock
trunks keep default-width segments where the router reaches the buffers' pins,
which the installed router does on every wire of a non-default rule. Idle power
(8.7% of full load, with the lanes' clock stopped) and flat timing across the hierarchy now pass, and no run from an
empty build has yet been made at the commits of signoff-12.

The RTL is frozen at commit 0ee65c3, with later changes whose reasons are in
the specification. The lane's die is 1,488.48 x 990.36 um (1.474 mm2, 1.50:1)
and the top's 3,357.60 x 2,396.52 um (8.047 mm2, 1.40:1). Later RTL changes
need a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the run records in `runs/` (the run named in each row). The
last run is signoff-12 (the top from synthesis, the lane of signoff-11); the last
run from an empty build is signoff-11 (commit b0b838b). Every timing figure
rests on the SRAM's Liberty model, and the top is timed with the lane's own
Liberty views.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 8 test pixels a cycle, sustained | 8.0 pixels a cycle | bench `workload`, sign-off of run signoff-12 | met in RTL and gate-level simulation |
| Core clock | 7.518 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | lane setup +0.0755 ns, top +0.398 ns in every mode and corner; flat +0.075 ns | run record signoff-12 | met at both levels and flat |
| Hold | 50 ps uncertainty, fast corner too | lane +0.0494 ns at fast after the ECO; top +0.064 ns at fast after its ECO; flat +0.057 ns at worst (shift mode, fast) | run record signoff-12 | met at both levels and flat |
| Port budgets and skew | test 3.0, references 4.1, residual 3.4, candidates 3.0, register port and JTAG 10 ns; port registers within 500 ps of their mean | lane passes; top port registers within 0.346 ns of the mean, clock slew 71.6 ps at typical | run record signoff-12 | met |
| Slew, load, fanout | the libraries' slew and fanout of 8, 300 fF a driver | lane passes; top passes, worst load 266.4 fF at `u_fit_solver.offset[1]` | run record signoff-12 | met |
| Fit round trip | 24 cycles at most | 22 cycles | bench `workload`, run signoff-12, `scripts/fit_round_trip.py` | met in RTL simulation |
| Lane outline | 1.5:1 at 53% utilization, 1,437,000 to 1,512,000 um2 | 1,488.48 x 990.36 um (1.474 mm2, 1.503:1) | run signoff-11 | met |
| Lane layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, grid TopMetal1 with Metal5 over the SRAMs only | run signoff-11 | Metal5 stays off the cell area, see the specification |
| Top outline | 1.4:1, through TopMetal2, channels 40 um at most, at most 8,240,000 um2 | 3,357.60 x 2,396.52 um (8.047 mm2, 1.401:1) | run signoff-12 | met |
| Supply taps | five a rail on TopMetal2, three north and two south | 3 north and 2 south a rail, on the 5 nm grid | floorplan check, run signoff-3 | met |
| Static IR | 2% a rail, shared between the levels | VDD 0.588% (lane 0.131% + top 0.457%), 0.734% at 1.25 times power; VSS 0.752% at 1.25 times | `scripts/ir_report.py` on run signoff-12 | met |
| Electromigration | 60% of the LEF DC limit at 1.25x power | worst 36.2% (Metal1 at a lane cell pin) | `scripts/em_check.py` on run signoff-12 | met; via limits read per cut |
| Clock trunks | twice the default width to each lane clock pin | 27 of 28 trunk nets keep a few default-width segments at buffer pins, where the installed router narrows every rule wire at a pin | `scripts/clock_trunk.tcl` on run signoff-12 | missed |
| Idle power | 15% of full load at most | 8.7% (13.01 of 150.44 mW): the lanes' clock stopped in the idle tail, the top 12.99 mW | `scripts/idle_power.py` on run signoff-12 | met |
| Placed cells | about 77,000 | 97,921 (4 x 17,921 + 26,237, without fill) | run signoff-12 | above the estimate, scan, repair and diodes included |
| Scan | chains per domain, under about 700 flops | lane 4 x 662 to 663, top 7 x 586, 86 and 88 | floorplan check, `scripts/scan_shift.py` on run signoff-3 | met |
| Mutants | 85% of all and 70% of control mutants caught | lane 86.7% (26 of 30) and 95% (19 of 20); top 86.7% and 85% | run signoff-12 | met; two surviving top mutants change only when the lanes' idle gate closes, which the ports do not show |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 99.696% and 96.567% | run signoff-12 | met |
| DRC, LVS, antennas | none | lane: no router marker, antenna net or LVS short; top: no router marker or antenna net after its ECO, DRC and LVS pass with the lanes as black boxes | run record signoff-12 | met |
| Netlist BIST | all 20 macros pass on the final netlist | passes on the final netlists of both levels | `make project-checks`, run signoff-12 | met |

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
| `make signoff` | both levels to GDS, `signoff run --release` on each, `make project-checks`, then `make handoff handoff-check`; fails at the end if any of them failed |
| `make handoff`, `handoff-check` | the hand-off views of both levels in `build/handoff/` with a manifest, and their read-back check |
| `make project-checks` | the project's own checks on the signed-off results, each after its self-test, four pairs at a time |
| `make pictures` | layout pictures of the routed levels: macros and lanes outlined, cells coloured by unit, the supply grid |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make early` | `signoff run --early` on the lane's placed database and the top's netlist |
| `make check-floorplan` | the floorplan and scan check of the placed lane, with its self-test |
| `make check-reset-x`, `check-scan`, `check-bist-netlist` | the four-state reset check, the scan shift simulation and the netlist BIST run |
| `.ci/run` | the test command: installs what is missing and runs `make ci` |

Each stage writes its database and reports under `build/LEVEL/`. A stage is
redone when the content of its inputs changes. The ECO stage repairs the
routed database on its own extraction, routes the changed nets again and keeps
its result only when it routes as clean as the route. At the top, the nets of
the clock trunk's non-default rule, whose wires the incremental router does not
respect (run record signoff-8), are held while the ECO's nets and diodes are
routed: their shapes stand as obstructions and their wires are given back
unchanged. The final stage gives the trunk's paths that the router narrowed at
pins the rule's width again wherever the wide shape keeps its spacing to every
other shape. Threads are fixed at eight, so runs repeat exactly: the lane of
signoff-13, from an empty build, equals that of signoff-11 file for file. In
`make signoff` the lane's sign-off runs beside the top's flow.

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
