=======================================================================
signoff-13: the release run, both levels from an empty build
=======================================================================

One ``make signoff`` from an empty build folder at eight threads, begun on
commit 23839b7. Commits 535296f to b4cf234 landed while the top was in global
routing. They change only the final stage (the trunk's widening below), the way
the project checks are run, the hand-off and documents, so every stage before
the top's final stage ran on files equal to those of b4cf234, and the top's
final stage, both sign-offs with the release bars, the project checks and the
hand-off ran at b4cf234. The lane's final stage, whose script changed although
the widening does nothing at the lane, was run again at 535296f and wrote the
same database, DEF and netlist, byte for byte, so its views and GDS stood.

.. image:: pictures/signoff-13_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

The trunk at full width (run trunk-1)
=====================================

The router narrows every wire of a non-default rule to the default width next
to each pin that it reaches, and the installed release has no command to keep
the width. The final stage now decodes each trunk net's wire and gives a
narrowed path the rule's width again where the wide shape keeps 0.24 um (the
wide-metal spacing of Metal2 to Metal5) from every shape of another net, supply
wire, cell pin or obstruction and lane, and from each shape of its own net that
it does not touch. The wire is written again item by item, its router patches
taken from a DEF of the same session, and every shape must keep its place.

Tried first on signoff-12's ECO database (run trunk-1). The first version
allowed any shape of the trunk net's own, and the top's DRC found two Metal2
notches on ``clock_trunk_19_net``, whose widened path ran 0.18 um from a
narrow one of the same net::

    fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
      at (1690.27, 1385.31) in mrm_top, (1690.27, 1384.98) in mrm_top

With own shapes that the wide one does not touch counted as well, 31 of the
54 narrowed paths were widened, the trunk check's failing nets fell from 27 to
13 of 28, the final report's slack was unchanged to the picosecond (setup
+0.558 ns at slow, hold +0.064 ns at fast), and the top's ``drc``, ``lvs``,
``antenna`` and ``routing`` items passed.

The ECO with the neighbours routed again (run trunk-2)
======================================================

Of the 23 paths that the final stage leaves narrow, most are stopped by a
signal net's wire within 0.24 um. Run trunk-2 tried the widening inside the
ECO on signoff-12's routed database, at four threads, before the ECO's nets
are routed: a path whose wide shape meets only other signal nets was widened
too, and those nets lost their wires, to be routed again around the held
trunk. 43 of the 54 paths were widened and 14 neighbouring nets routed again,
and the ECO was kept (no router marker, no antenna net). The trunk check then
failed 7 of 28 nets: four at the lanes' pins, one at a supply via and two at own-net
notches. But the top's DRC failed::

    fail rule/M2.b: 5 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
      at (26.22, 1372.14) in mrm_top, ...
    fail rule/M2.e: 1 ..., rule/M3.b: 4 ..., rule/M3.e: 4 ...

All 14 markers lie beside the clock port's net ``clk``, which the ECO had given
the rule. A net on a port is not held while the ECO's diodes are routed, so the
diode round routed it again at the rule's width and held it to the default
spacing only. A second try that leaves nets on a port to the final stage was
stopped before its ECO had routed, to keep the cores for the release run, and
the change is not in the flow.

Results
=======

Every stage that the two runs share gave the same files: the lane's
databases, netlist, DEF and views equal those of signoff-11, and the top's
global-routed and routed databases equal those of signoff-12, byte for byte.
The top's ECO then made the same changes as in signoff-12, and the final stage
widened the same 31 of 54 narrowed trunk paths as run trunk-1.

.. list-table:: The top, signoff-12 against signoff-13
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13
   * - build
     - from synthesis, on signoff-11's lane
     - from an empty build
   * - global route overflow, setup, hold at fast
     - 759, +0.214, +0.077 ns
     - 759, +0.214, +0.077 ns
   * - route: markers, antenna nets
     - 1, 10
     - 1, 10
   * - ECO
     - 157 cells, 0 markers, 0 antenna nets, kept
     - 157 cells, 2 marked nets routed again, 0 markers, 0 antenna nets, kept
   * - trunk paths widened in the final stage
     - none (no such stage)
     - 31 of 54
   * - trunk nets narrow at a pin
     - 27 of 28
     - 13 of 28
   * - setup, hold at fast (sign-off)
     - +0.398, +0.064 ns
     - +0.398, +0.064 ns
   * - port skew, clock slew at typical, worst load
     - 0.346 ns, 71.6 ps, 266.4 fF
     - 0.346 ns, 71.6 ps, 266.4 fF
   * - power (workload, typical)
     - 213.81 mW
     - 213.81 mW
   * - verdict with the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS

Sign-off of the lane with the release bars::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mrm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the top with the release bars::

    PASS  slack        60 of 60 items passed, 258 s
    PASS  clocks       33 of 33 items passed, 705 s
    PASS  electrical   28 of 28 items passed, 254 s
    PASS  routing      6 of 6 items passed, 537 s
    PASS  lvs          10 of 10 items passed, 1065 s
    PASS  drc          3 of 3 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults

Project checks, four pairs at a time::

    FLAT-TIMING PASS (hold +0.057 ns at worst, shift mode, fast; setup +0.075 ns)
    PASS VDD mrm_lane + mrm_top at 1.25x: 0.164% + 0.571% = 0.734%, limit 2.0%
    PASS VSS mrm_lane + mrm_top at 1.25x: 0.184% + 0.568% = 0.752%, limit 2.0%
    worst wire segment: Metal1 ... 36.2% (EM at 1.25 times power)
    ok   idle 13.0138 mW of 150.4446 mW at full load, 8.7% (at most 15%)
    clock trunk check: 20 passed, 13 failed
    23 passed, 1 failed (clock-trunk)

The hand-off and its read-back check::

    PASS mrm_top setup at slow: worst slack 0.558 ns, final report 0.558 ns, 0 ps apart (at most 10)
    PASS mrm_top hold at fast: worst slack 0.064 ns, final report 0.064 ns, 0 ps apart (at most 10)
    PASS manifest: 40 files match their size and SHA-256, run unnamed, commit b4cf234...
    handoff-check: all 5 steps passed

``make signoff`` ended with ``failed: checks``, for the clock-trunk check
alone. The hand-off's insertion delays equal those of signoff-12's build on
every rising edge (integration notes, "Clocks").

Open
====

* The clock trunks: 13 of 28 trunk nets keep a default-width segment next to a
  pin (``signoff/pending``). Four run into the lanes' 0.2 um clock pins, whose
  lane blockage leaves no room for the wide shape, so the lane's clock pin
  itself would have to widen. Two lie beside supply vias and seven within
  0.24 um of another net's wire or of the net's own shape. Run trunk-2 shows
  that routing the neighbours again in the ECO can take the seven, once nets on
  a port are left out.
* The top's timing models leave the top's registers out of ``clk``'s clock
  tree paths (integration notes, "Open items"); the hand-off now gives the
  database's insertion delays beside them.
* Nothing was left unchecked: every sign-off item and every project check ran
  and gave a verdict.
