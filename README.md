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

![Top level after routing (run top-11): four lanes in a 2x2 cluster, the solver and packer in the south strip, the nets that cross the lanes on TopMetal1 and TopMetal2](runs/pictures/signoff-3_top.png)

The design is **not signed off**. One `make signoff` on a clean checkout
(commit d82ecd4, run record signoff-3, 1 hour 55 minutes) builds both levels
from RTL to GDS, the lane's hand-off views, a complete `signoff run` at each
level and the project's own checks, and every check of both levels gave a
verdict. The lane passes DRC, leaves 9 shorts at one macro's supply pins
after its antenna round and misses setup by 1.460 ns on registers that one
port drives for all five. The top routes clean, meets its IR drop, misses
setup by 0.403 ns, and its DRC marks only off-grid pin shapes inside the kit's
SRAMs (a limit of the sign-off command at a level above a partition, listed as
`tool:` in `signoff/pending`, with `scripts/offgrid_shapes.py` standing in for
the top's own shapes). Every miss is listed in `signoff/pending` with its
figure, and the project's checks add an idle power of 37.9% of full load
against 15%.

After that run the flow's estimates were brought to sign-off's corner
scaling, the lane got stricter electrical limits, and each lane port got its
own registers where one register had served all five (run record closure-1).
The lane's flow report went from -1.07 to -0.21 ns, with a few router shorts
left at one macro's supply pins. These commits have no whole run yet: one
started at eight threads placed the lane with an overflow of 31 at channel C's
east mouth, and its route stayed between 140 and 167 markers through fifteen
iterations before it was stopped. The lane's south control pins now lie east
of the stack, where the same netlist routes with no overflow and 5 router
markers, and sign-off of that lane (run lane-28) met setup at +0.041 ns; its
gate-level runs then found an index fault in the new pixel select, now fixed.
The top has not run with these changes yet. The figures below are still those of signoff-3.

The RTL is frozen at commit 0ee65c3, with later changes whose reasons are in
the specification. At 53% utilization the lane's die was 1,484.64 x 990.36 um
(1.470 mm2) and the top's 3,349.92 x 2,392.74 um (8.016 mm2) in signoff-3; with
the ports' own registers the lane is 1,490.88 x 994.14 um (1.482 mm2). Later RTL
changes need a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the run records in `runs/` (the run named in each row): the
first complete `make signoff` at commit d82ecd4 (run signoff-3), with the RTL
of commit 03be348. Every timing figure rests on the SRAM's Liberty model, and the
top is timed with the lane's own Liberty views.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 8 test pixels a cycle, sustained | 8.0 pixels a cycle | bench `workload`, run signoff-3 | met in RTL simulation |
| Core clock | 7.518 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | lane setup -1.460 ns (BIST compare, then the pixel select), top -0.403 ns (`cand_tready` to the packer); flat -1.460 ns | run signoff-3, extracted; `make project-checks` | missed |
| Hold | 50 ps uncertainty, fast corner too | lane -0.082 ns (shift mode), top -0.065 ns; flat -0.160 ns | run signoff-3, extracted | missed by under 0.17 ns |
| Port budgets | test 3.0, references 4.1, residual 3.4, candidates 3.0, register port and JTAG 10 ns | lane port skew 0.484 ns within the rule; top timed with them | run signoff-3 | met where timed; the top's slack above |
| Fit round trip | 24 cycles at most | 22 cycles | bench `workload`, run signoff-3, `scripts/fit_round_trip.py` | met in RTL simulation |
| Lane outline | 1.5:1 at 53% utilization | 1,484.64 x 990.36 um (1.50:1), 54.5% after routing | run signoff-3 | met |
| Lane layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, grid TopMetal1 with Metal5 over the SRAMs only | run signoff-3 | Metal5 stays off the cell area, see the specification |
| Top outline | 1.4:1, through TopMetal2, channels 40 um at most | 3,349.92 x 2,392.74 um (1.40:1), channels 39.84 and 37.8 um | run signoff-3 | met |
| Supply taps | five a rail on TopMetal2, three north and two south | 3 north and 2 south a rail, on the 5 nm grid | floorplan check, run signoff-3 | met |
| Static IR | 0.48% lane, 1.12% top at workload power | lane 0.14%, top 0.54% | run signoff-3 | met |
| Electromigration | 60% of the LEF DC limit at 1.25x power | worst 36.4% (Metal1 at a top cell pin), TopVia2 12.6% | `scripts/em_check.py` on run signoff-3 | met; via limits read per cut |
| Clock trunks | twice the default width to each lane clock pin | 25 of 30 trunk nets keep a few default-width segments at buffer pins | `scripts/clock_trunk.tcl` on run signoff-3 | missed |
| Idle power | 15% of full load at most | 37.9% (54.40 of 143.47 mW) | `scripts/idle_power.py` on run signoff-3 | missed, the clock trees and the read registers run while idle |
| Placed cells | about 77,000 | 94,554 (4 x 17,168 + 25,882, without fill) | final databases of run signoff-3 | above the estimate, scan, repair and diodes included |
| Scan | chains per domain, under about 700 flops | lane 4 x 662 to 663, top 7 x 586, 86 and 88 | floorplan check, `scripts/scan_shift.py` on run signoff-3 | met |
| Mutants | 26 of 30 and 14 of 20 | lane 86.7% and 95.0%; top passes | run signoff-3 | met |
| Coverage | 90% of lines and branches | lane 100% and 100%, top passes | run signoff-3 | met |
| DRC, LVS, antennas | none | lane 0 DRC markers, 1 LVS short, 3 antenna nets, 9 router markers; top no router marker, short or antenna net, DRC 20,480 off-grid pin shapes inside the kit's SRAMs and none of its own (the kit's extra decks not run at the top) | run signoff-3, `scripts/offgrid_shapes.py` | missed at the lane; the top's DRC marks are the kit's |
| Netlist BIST | all 20 macros pass on the final netlist | passes on the final netlists of both levels | `make project-checks`, run signoff-3 | met |

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: data flow, schedule, arithmetic, bounds, clocks and modes, BIST and scan, floorplans, power and clock structure, targets |
| `doc/interface.rst` | ports, streams, residual and candidate words, register map, JTAG, and the outcome wherever requests meet |
| `doc/design_review.rst` | findings of the plan's review, their fixes and the runs that cover them |
| `runs/index.rst` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was
used), which judges the design at each level from `signoff/mrm_lane.toml` and
`signoff/mrm_top.toml`. Only its SIGNOFF PASS counts as signed off. Where the
command cannot serve this design, the item's row in `signoff/pending` starts
with `tool:` and one of the project's checks stands in: the top's DRC reads
the kit's SRAM layout inside the lane's GDS and marks its off-grid pin shapes,
and `scripts/offgrid_shapes.py` checks every other shape of the top. The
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
| `make lane-synth`, `lane-floorplan`, `lane-pdn`, `lane-gpl`, `lane-place`, `lane-cts`, `lane-grt`, `lane-route`, `lane-final`, `lane-gds`, `lane-views` | the lane by stage (`top-*` likewise, without views) |
| `make signoff` | both levels to GDS, `signoff run` on each, then `make project-checks`; fails at the end if any of them failed |
| `make project-checks` | the project's own checks on the signed-off results, each after its self-test |
| `make pictures` | layout pictures of the placed levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make early` | `signoff run --early` on the lane's placed database and the top's netlist |
| `make check-floorplan` | the floorplan and scan check of the placed lane, with its self-test |
| `make check-reset-x`, `check-scan`, `check-bist-netlist` | the four-state reset check, the scan shift simulation and the netlist BIST run |
| `.ci/run` | the test command: installs what is missing and runs `make ci` |

Each stage writes its database and reports under `build/LEVEL/`. A stage is
redone when the content of its inputs changes. Threads are fixed at eight, so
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
