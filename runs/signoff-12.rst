=================================================================
signoff-12: the lanes' idle gate and the top's ECO, to sign-off
=================================================================

The top with the lanes' idle gate, at eight threads, on the lane of signoff-11:
the lane's RTL and layout are unchanged, so its stages were not run again, and
its sign-off was run again, since the design's RTL around it and the bench
changed. The top was built from synthesis to the route with the flow and RTL of
commit 11e16af, and its ECO and the stages after it at commit 49adcd1, whose
changes to the earlier stages add or move procedures and add a setting that the
ECO alone reads. Then the top's
sign-off with ``--record``, its sign-off with the release bars, the project
checks and the hand-off.

.. image:: pictures/signoff-12_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

What the commits change
=======================

**The lanes' idle gate** (specification, "Lanes' idle gate"; review findings I5
to I10). One clock gate at the head of the trunk to the four lanes' clock pins
stops the lanes while no test beat, reference beat, restart or memory test is
on its way and no pass can be running (700 cycles after the last test beat),
with 32 quiet edges after the last busy cycle. The trunk's tree stage places the
gate beside the clock port and a trunk buffer after it; the lanes' layout is
kept. Its enable is timed like any other path: before the tree's repair it read
-0.916 ns at ``u_lane_clock_gate.u_gate/GATE``, and +0.031 ns after it.

**The bench.** The idle tests (references held ahead, a core reset and a
disable inside a band from idle) run in twelve runs. The bench may read only the
design's ports, so no bench test sees the lanes' clock stop; the idle-power
check below measures it. The first bench of the gate let the lane mutant that
keeps a reference word across a start of frame survive (lane mutants 83.3%,
25 of 30, against 85%), since the restarts in the middle of a band counted the
lanes' slot phase by the bench's cycles, which no longer hold once the lanes'
clock stops. The restarts now start from stopped lanes and move the partial
words through the phases by delaying one stream by 0 to 3 cycles, and the
mutant is caught again (26 of 30).

**The top's ECO.** The ECO was skipped at the top since signoff-8, where its
reroute broke the trunk. It now holds the nets of the trunk's non-default rule
while its nets and diodes are routed (each shape an obstruction, the wire and
terminals set aside, the cells locked, all given back and checked unchanged),
routes again the nets that the route's markers name, and holds the chains' scan
inputs to 0.3 ns more hold margin, for the flat netlist's earlier mean clock
arrival (specification, "Scan"). Tried first on signoff-11's routed top: 19
hold cells, no router marker, no antenna net, ECO kept; flat timing of that
layout then passed, with hold +0.047 ns at slow and +0.051 ns at fast.

Results
=======

.. list-table:: The top, signoff-11 against signoff-12
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - the tree: core delay buffers, interface slack
     - see signoff-11
     - 12, +0.386 ns
   * - global route overflow
     - 685
     - 759
   * - global route setup, hold at fast
     - +0.283, +0.078 ns
     - +0.214, +0.077 ns
   * - route: markers, antenna nets
     - 0, 0 after 2 diode rounds
     - 1 (Metal4 spacing between two signal nets, left by the last
       iteration of the first diode round), 10 after 1 round
   * - ECO
     - skipped
     - 72 hold buffers (157 cells placed), 2 marked nets routed again;
       0 markers, 0 antenna nets after 1 diode round; kept
   * - setup, hold at fast (sign-off)
     - +0.532, +0.040 ns
     - +0.398, +0.064 ns
   * - port skew, clock slew at typical
     - 0.178 ns, 101.3 ps
     - 0.346 ns, 71.6 ps
   * - worst load
     - 257.2 fF
     - 266.4 fF at ``u_fit_solver.offset[1]``
   * - power (workload, typical)
     - 213.66 mW
     - 213.81 mW
   * - placed cells (without fill)
     - 25,938
     - 26,237
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

The route took 104 minutes, most of it in the first diode round, whose
reroute started from 6,873 violations and left one marker after 20 iterations,
which ended the diode rounds with 10 antenna nets. The ECO took 25 minutes and
its diode round 10.

Sign-off of the top with ``--record``::

    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    PASS  electrical   28 of 28 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's sign-off with the release bars, on the lane of signoff-11 with the
final bench::

    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS mrm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off with the release bars then compared its figures with that
record::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults

Surviving top mutants: two in the gate's enable (``lane_quiet`` inverted in the
logic of ``lane_clock_on``, and its count's condition stuck at 1), which change
only when the lanes' clock stops, and ``u_input.enable_q`` never reset; the bench
reads only the design's ports, so these stay listed.

Project checks
==============

The project checks ran on the sign-off run with ``--record`` (the same layout
and sign-off as the release run), and idle power once more on the release
run::

    PASS flat-timing: every mode and corner; hold +0.063 ns at slow,
      +0.057 ns at fast (shift mode); setup +0.075 ns
    PASS VDD mrm_lane + mrm_top at 1.25x: 0.164% + 0.571% = 0.734%, limit 2.0%
    PASS VSS mrm_lane + mrm_top at 1.25x: 0.184% + 0.568% = 0.752%, limit 2.0%
    worst wire segment: Metal1 ... 36.2% (EM at 1.25 times power)
    PASS scan shift through every chain, BIST of all 20 macros on the final
      netlists, fit round trip, four-state reset, floorplans, pixel selects
    clock trunk check: 6 passed, 27 failed
    22 passed, 2 failed (idle-power, clock-trunk)

Flat timing passes: signoff-11's misses on the chains' scan inputs into the
top's first registers (-0.068 ns at slow) are gone with the ECO's margin.

**Idle power.** The first run of the check failed::

    u_lane0: load 29.5474 mW, idle 9.3605 mW, 31.7% of load
    FAIL idle 50.4406 mW of 150.4443 mW at full load, 33.5% (at most 15%)

yet the idle window's VCD holds no transition on any lane's clock pin, on
``lane_clk`` or on the trunk nets. OpenSTA gives a clock's network the SDC
clock's activity whatever the VCD says (it warns that the clock's pin has no
VCD transitions, and refuses activity on a clock port), so each stopped lane was
counted at 5.5 mW of clock-network and 3.8 mW of register power at the SDC's
period. The check now deletes a clock whose port does not toggle in the window
and reads the VCD again (commit 387cebe), and its self-test has a case whose
clock port stops while idle with its own gate open (0.1% of load with the
change; 14.6% without it, which the 15% bar alone does not tell apart). On the
release run::

    mrm_top: load 31.5849 mW, idle 12.9948 mW, 41.1% of load
    u_lane0: load 29.5474 mW, idle 0.0047 mW, 0.0% of load
    ok   idle 13.0138 mW of 150.4443 mW at full load, 8.7% (at most 15%)
    IDLE-POWER PASS

The hand-off and its read-back check pass::

    PASS mrm_top setup at slow: worst slack 0.558 ns, final report 0.558 ns
    PASS mrm_top hold at fast: worst slack 0.064 ns, final report 0.064 ns
    handoff-check: all 5 steps passed

Open
====

* The clock trunks: 27 of 28 trunk nets keep default-width segments at buffer
  pins (``signoff/pending``).
* No run from an empty build has been made at the commits of this run; the
  last is signoff-11.
