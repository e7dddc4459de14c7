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

![Top after routing (run signoff-21a): the four lanes outlined, the input stage in six groups along the west edge facing the lanes' channels, the fit solver and event packer in the south strip, coloured by unit](runs/pictures/signoff-21_top.png)

The current RTL mends two defects of the lane's start-of-frame handling: a
reference start that pairs with nothing no longer rewrites words between the
two passes of a band, and no start of a band is lost to the start queue
(specification, section Underrun). The lane of this RTL was laid out from its
synthesis in run signoff-22, whose figures are in its run record. The top has
not yet been laid out on it. The last finished top layout is that of run
signoff-21, of the flow at commit 2ac11ff with the lane RTL of commit c081f48,
and it gives **SIGNOFF PASS** with the release bars with setup +0.646 ns,
hold +0.150 ns at slow and +0.041 ns at fast, port skew 0.136 ns, no load
over 300 fF (worst 279 fF), 217.8 mW, no router marker, no antenna net, and
DRC and LVS clean with the lanes as black boxes. The project's antenna check
of both GDS files of signoff-21, with the SRAMs' and lanes' own metal and
gates, finds no marker. The ECO sets the top's clock regions level on the
route's extraction, which the global routes' estimates had left about 1 ns
apart in run signoff-14. runs/signoff.csv holds the lane figures of signoff-22a and the top figures of signoff-21a.

The design is **not signed off** as a whole, because three of the project's
own checks miss and stand in `signoff/pending` with their figures and causes.
The clock trunks should be twice the default width up to each lane clock pin,
but 7 of 33 trunk nets keep a segment at the default width next to a pin. The
installed router narrows every wire of a non-default rule at pins, and the
final stage widens each narrowed path where the wide shape keeps its spacing.
The paths that remain run into the lanes' 0.2 um clock pins, lie in the
vertical channel or stand at the clock port. The top's supply
electromigration is over 60% of the limit on one short piece of Metal1 rail in
the south strip. Sign-off's static IR solver joins the shapes of each cell's
supply pin by near-zero links that its current file leaves out, so long
flip-flop pins short the rail they overlap and the file gives the pieces of
rail between them more current than the drawn metal carries. That row stands
in `signoff/pending` as a fault of the tool, and no own check of the current
stands in for it yet. Every other wire and via is under the limit.
Since the hand-off writes its EM report only from a passing
check, the hand-off of signoff-21 has its views but no manifest. The bench's
run of the register port's reset test with `bist_window` passes with the
pixel select fault of `scripts/pixel_select_mutant.sh`, whose other 11 runs
fail as they must. Every other project check passed on signoff-21.

The RTL is frozen at commit 0ee65c3, with later changes whose reasons are in
the specification. The lane's die is 1,493.76 x 994.14 um (1.485 mm2, 1.50:1,
run signoff-22). The top's was 3,365.28 x 2,404.08 um (8.090 mm2, 1.40:1) on
the lane of run signoff-21, which was 1,492.32 um wide. Later RTL changes need a reason from a report, a review finding or
a failing test.

## Targets and results

Figures come from the run records in `runs/` (the run named in each row). The
latest finished lane layout is that of signoff-22, and the latest finished top
layout that of signoff-21, on the lane of the RTL before the mends, each level
from its synthesis. Every timing figure rests on the
SRAM's Liberty model, and the top is timed with the lane's own Liberty views.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Throughput | 8 test pixels a cycle, sustained | 8.0 pixels a cycle | bench `workload`, sign-off of runs signoff-21a and signoff-21b | met in RTL and gate-level simulation |
| Core clock | 7.518 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns setup uncertainty | lane setup +0.195 ns (signoff-22a), top +0.646 ns (signoff-21a) in every mode and corner, flat +0.186 ns (signoff-21) | run records signoff-21 and signoff-22 | met |
| Hold | 50 ps uncertainty, fast corner too | lane +0.029 ns (signoff-22a); top +0.150 ns at slow and +0.041 ns at fast, flat +0.041 ns at fast (signoff-21) | run records signoff-21 and signoff-22 | met |
| Port budgets and skew | test 3.0, references 4.1, residual 3.4, candidates 3.0, register port and JTAG 10 ns; port registers within 500 ps of their mean | both levels pass; top port registers of `clk` within 0.136 ns of their mean at slow | run record signoff-21 | met |
| Slew, load, fanout | the libraries' slew and fanout of 8, 300 fF a driver | both levels pass; worst top load 279 fF | run record signoff-21 | met |
| Fit round trip | 24 cycles at most | 22 cycles | bench `workload`, run signoff-21, `scripts/fit_round_trip.py` on signoff-21a | met in RTL simulation |
| Lane outline | 1.5:1 at 53% utilization, 1,437,000 to 1,512,000 um2 | 1,493.76 x 994.14 um (1.485 mm2, 1.503:1) | run signoff-22a | met |
| Lane layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals Metal2 to Metal5, grid TopMetal1 with Metal5 over the SRAMs only | run signoff-22a | Metal5 stays off the cell area, see the specification |
| Top outline | 1.4:1, through TopMetal2, channels 40 um at most, at most 8,240,000 um2 | 3,365.28 x 2,404.08 um (8.090 mm2, 1.400:1) | run signoff-21a | met |
| Supply taps | five a rail on TopMetal2, three north and two south | 3 north and 2 south a rail, each reaching the die edge clear of the other rail | floorplan check, run signoff-21a | met |
| Static IR | 2% a rail, shared between the levels | at 1.25 times power VDD 0.943% (lane 0.181% + top 0.761%), VSS 0.671%, with the current entering at the taps as built | `scripts/ir_report.py` on run signoff-21 | met |
| Electromigration | 60% of the LEF DC limit at 1.25x power | top 74.5% on one short piece of Metal1 rail in the south strip, from a current file whose pin links short the rail beside long flip-flop pins; every other wire and via under 60% (lane worst 52.0%, top worst via TopVia2 23.1%) | `scripts/em_check.py` on run signoff-21 | missed on one segment, listed in `signoff/pending` as a fault of the tool |
| Clock trunks | twice the default width to each lane clock pin | 7 of 33 trunk nets keep a default-width segment next to a pin; the installed router narrows every rule wire at a pin, and the final stage widens 28 of 38 such paths where the spacing allows | `scripts/clock_trunk.tcl` on run signoff-21a | missed |
| Idle power | 15% of full load at most | 9.0% (13.90 of 154.42 mW) with the lanes' clock stopped in the idle tail | `scripts/idle_power.py` on run signoff-21 | met |
| Placed cells | about 77,000 | 105,629 (4 x 19,785 + 26,489, without fill) in signoff-21; the lane of signoff-22a has 20,065 | runs signoff-21 and signoff-22 | above the estimate, scan, repair and diodes included (1,720 diodes a lane at its SRAMs) |
| Scan | chains per domain, under about 700 flops | lane 4 x 699, top 623, 624, 623, 624, 624, 500, 500, 88 and 87 | floorplan check and `scripts/scan_shift.py` on run signoff-21 | met |
| Mutants | 85% of all and 70% of control mutants caught | lane 93.3% (28 of 30) and 95% (signoff-22a); top 93.3% (28 of 30) and 85% (signoff-21a) | run records signoff-21 and signoff-22 | met |
| Coverage | 90% of lines and branches | lane 100% and 99.010% (the else branches of the scheduler's gap and of its stale bands not taken, signoff-22a); top 99.714% and 96.450% (signoff-21a) | run records signoff-21 and signoff-22 | met |
| DRC, LVS, antennas | none | no router marker or antenna net at either level, DRC and LVS pass with the lanes as black boxes at the top; no antenna marker in either GDS with the SRAMs' and lanes' own metal and gates (`scripts/antenna_gds.py`) | run record signoff-21 | met |
| Netlist BIST | all 20 macros pass on the final netlist | passes on the final netlists of both levels | `make project-checks`, run signoff-21 | met |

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
selects. In the mutant runs the command simulates Yosys's reading of the RTL,
and Verilator reads an indexed write that Yosys turns into a select beginning
below bit 0 as wholly out of range, so the RTL selects a register's fields by
constant part-selects (`underrun_tile` in `lane_sched` and `lane_apply`). The flow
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
| `make project-checks` | the project's own checks on the signed-off results, each after its self-test, four pairs at a time; among them the antenna check of both GDS files with the kit's deck, copied at run time so that a diode counts only from the metal that joins it (about 15 minutes) |
| `make pictures` | layout pictures of the routed levels: macros and lanes outlined, cells coloured by unit, the supply grid |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make early` | `signoff run --early` on the lane's placed database and the top's netlist |
| `make check-floorplan` | the floorplan and scan check of the placed lane, with its self-test |
| `make check-reset-x`, `check-scan`, `check-bist-netlist` | the four-state reset check, the scan shift simulation and the netlist BIST run |
| `.ci/run` | the test command: installs what is missing and runs `make ci` |

Each stage writes its database and reports under `build/LEVEL/`. A stage is
redone when the content of its inputs changes. Before global routing each
level places a diode beside each input of its hardened blocks (the SRAMs in
the lane, the lanes at the top) and beside each gate that such a block drives,
since the router's antenna check does not see the metal and gates inside
them (run record signoff-21). The route stage's diode rounds route the nets that
their diodes touch with six iterations. A round of more than 40 antenna nets,
and any round that leaves markers, routes the whole layout again from its
global routes with the diodes in place, at most twice (run record signoff-20).
Markers left after that go to a new session, which routes the marked nets
alone in up to four rounds of six iterations. The lane's route comes out the
same file for file. The top's power grid stage fails on any pin that lies on a
supply shape of its layer, since the pins are placed before the grid. The ECO stage repairs the
routed database on its own extraction, routes the changed nets again and keeps
its result only when it routes as clean as the route. At the top it first sets
the clock regions level on that extraction, by removing delay cells ahead of
the late regions' roots. At the top, the nets of
the clock trunk's non-default rule, whose wires the incremental router does not
respect (run record signoff-8), are held while the ECO's nets and diodes are
routed: their shapes stand as obstructions and their wires are given back
unchanged. The final stage gives the trunk's paths that the router narrowed at
pins the rule's width again wherever the wide shape keeps its spacing to every
other shape, and gives a path that the router laid wide on a net of the rule
outside the trunk, in the core's delay line, the default width where it stands
too near another shape. A step of the ECO first widens the paths that only other signal
nets' wires stand near and routes those nets again. Where a rerouted net comes
too near a wide shape of the trunk, that path takes the default width again,
and the step is kept only when the route has no marker and no rerouted net
stays too near (run signoff-18 kept it).
Threads are fixed at eight, so runs repeat exactly: the lane of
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
