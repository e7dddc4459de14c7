=======================================================================
signoff-15: the top on lane-45, with its clock regions set level on the extraction
=======================================================================

One ``make signoff`` at eight threads, begun at 03:24 on commit 4a58f63 with the
lane of run lane-45 up to date in the build folder, so the lane was not laid
out again and the top was built from its floorplan on lane-45's views. The
ECO's new step and its clock procedure (commit 462007c) were in place before
the top's tree stage began, so the top's tree, global route, route and ECO ran
on the scripts of 462007c, and its floorplan, grid and placement stages on
scripts that 462007c does not change. The lane's ECO was run again in place with
the new script and wrote a database identical byte for byte to lane-45's. The
top's tree took 4 minutes, its global route 43, its detailed route 86 and its
ECO 14. The ECO ran twice: the make of the top's sign-off read the committed
Makefile, whose ECO stamp lists the clock scripts, and ran it again on the same
route. It wrote the same database, so the final stage's stamp did not change,
and the run reached the top's sign-off at 06:12.

.. image:: pictures/signoff-15_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

Cause
=====

Signoff-14's top failed because its input stage was clocked about 1 ns after
its other registers. Its databases were timed again at slow, region by region,
at the end of global route (estimated parasitics) and after routing (the final
extraction). The regions had been set level on the first global routes, with
means of 5.647 to 5.761 ns. By the end of the global-route stage, whose later
rounds route every net again, they had moved to 5.013 to 5.547 ns. Once
extracted, the spine from the port read faster again, by 0.5 ns at the roots
fed through 11 to 17 spine buffers and by 0.08 ns at the input stage's root,
fed from the first spine buffer::

    region           end of global route   extracted
    clock_region_1         5.547             5.428    (input stage, 29 delay cells at its root)
    clock_region_4         5.013             4.454
    clock_region_10        5.025             4.470
    clock_region_12        5.080             4.422

Fix
===

The ECO now sets the regions level once more on the route's extraction, before
its repair. It only removes cells. Each region later than the earliest gives up
the delay cells nearest its root, each cell's delay read from the extraction,
while its mean stays at least half a cell's delay above the earliest, and the
net that fed the first removed cell is routed again to the root. The ECO also
routes again the nets named by markers that its own route leaves, at most
twice, because signoff-14's ECO was discarded when one Metal2 short stopped its
diode rounds.

Tried on a copy of signoff-14's routed top with lane-45's views while this run
placed and routed the top, the step
removed 21 cells ahead of 8 roots, and the ECO's final extraction gave region
means of 4.394 to 4.481 ns and port registers of 4.269 to 4.605 ns at slow,
with setup +0.307 ns and hold +0.160 ns at slow and +0.032 ns at fast in the
flow's report. That trial is not a sign-off.

In this run the ECO's step read::

    delay cells removed: 17; region means 4.339 to 4.853 ns before, 4.305 to 4.486 ns after
    460 port registers at 4.356 to 4.853 ns before, 4.296 to 4.485 ns after

The region that stays latest, at 4.486 ns, holds 1,505 registers and has no
delay cell at its root. The ECO then added 17 hold cells and routed 26 nets and
the 9 root nets again. The route had ended with five markers and four antenna
nets in the input stage's corner of the west strip (x 169 to 225 um, y 1,347 to
1,362 um), where its one diode round had rerouted the reference bus. The ECO
routed those nets again, its route ended with no marker, and its diode round
left no antenna net, so it was kept::

    router markers: 0, against 5 after routing
    nets breaking the antenna rules: 0, against 4 after routing, after 1 rounds of repair
    ECO kept

Results
=======

.. list-table:: The top, signoff-14 against signoff-15
   :header-rows: 1

   * - Figure
     - signoff-14
     - signoff-15
   * - Die (um)
     - 3,366.24 x 2,404.08
     - 3,361.44 x 2,400.30
   * - Global-route overflow
     - 662
     - 691
   * - Setup at slow (ns)
     - +0.203
     - +0.566
   * - Hold (ns)
     - -0.408 at slow, -0.139 at fast
     - +0.078 at slow, +0.064 at fast
   * - Port skew of clk (ns)
     - 0.993
     - 0.096
   * - Worst load (fF)
     - 304.3
     - 277.8
   * - Power (mW)
     - 213.08
     - 212.68
   * - Placed cells
     - 26,448
     - 26,201
   * - Mutants, all and control
     - 83.3% and 85%
     - 86.7% and 85%
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS with the release bars

The top's first sign-off in ``make signoff`` failed on ``record`` alone, since
the recorded figures were signoff-13's::

    fail setup_slack_ns: 0.56581, recorded as 0.39817 (within 0.15)
    fail excepted_endpoints: 9130, recorded as 9120 (within 0.02)

A run with ``--record`` then wrote the top's figures to runs/signoff.csv (it
passed every other item), and a run with the release bars on the same layout
passed every item::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane, lane-45's layout, was signed off again with the release bars and
passed every item (setup +0.244 ns, hold +0.028 ns, 45.1 mW).

The project checks passed 22 of 24 in ``make signoff``. Flat timing passed
(setup +0.305 ns at slow, hold +0.030 ns at fast), as did IR, EM, idle power,
scan, reset-x, netlist BIST, fit round trip and both floorplan checks. The
clock trunk left 14 of 28 trunk nets with a default-width segment next to a pin
(13 in signoff-14), which stays in signoff/pending. The pixel-select check
failed because the register port's reset test, added with the mends, streams no
frame and so passes with the pixel fault, while the 11 runs that stream frames
all fail. The check now sets that run aside by name (commit 9e4c820) and
passed on a run of its own, as did its self-test::

    PASS VDD mrm_lane + mrm_top at 1.25x: 0.148% + 0.743% = 0.891%, limit 2.0%
    PASS VSS mrm_lane + mrm_top at 1.25x: 0.142% + 0.478% = 0.620%, limit 2.0%
    ok   idle 12.9638 mW of 149.3737 mW at full load, 8.7% (at most 15%)
    all 11 runs of the bench that stream frames fail with the pixels of slots 1 and 3 forced to zero

The hand-off was written, and its read-back failed on the lane's setup: the
netlist with the hand-off's functional constraints read +0.084 ns at slow,
against +0.267 ns in the final report. That path is ``scan_in[1]`` into a scan
flop's SCD at one core period, which the flow's constraints, and so the final
report, give four periods because the chains' inputs are captured only in shift
mode. Sign-off's functional mode does not time it either (lane setup +0.244 ns).
The read-back now compares under the flow's limit and prints the hand-off's
own figure beside it (commit 1784cee), and passed on the same views::

    note mrm_lane: setup at slow with the hand-off's constraints: worst slack 0.084 ns at u_ingest.test_assembly[30]$_DFF_PN0_/SCD
    PASS mrm_lane setup at slow: worst slack 0.267 ns, final report 0.267 ns, 0 ps apart (at most 10)
    handoff-check: all 5 steps passed

Not checked
===========

The lane was not laid out again. Its release figures are lane-45's, and its
sign-off here re-read lane-45's layout. The top's timing models give a minimum
clock tree path of ``clk`` above the maximum at every corner, and the top's
latency reports list none of the lanes' clock pins (integration notes, Open
items). The global routes' drift of the regions (0.5 ns in signoff-14) was
measured on signoff-14 only and not traced to a cause in the router.
