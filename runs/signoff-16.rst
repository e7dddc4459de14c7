=======================================================================
signoff-16: the clock trunk's neighbours routed again in the ECO
=======================================================================

Two ``make signoff`` runs at eight threads on the build of signoff-15, whose
stages up to the top's route were up to date, and a third run of the top from
its ECO. Only the ECO's scripts and the final stage changed, so the lane's ECO
and final stage ran again and wrote databases equal to lane-45's (its views and
GDS were not remade), and the top's extraction, ECO, new trunk step, diode
round and final stage ran on signoff-15's route. The top's ECO session wrote a
routed database equal byte for byte to signoff-15's in signoff-16a and
signoff-16b. Run signoff-16a began on commit 8b9e111 and signoff-16b on
8737b53. Run signoff-16c ran the trunk step of commit 8e666a5 by hand on
signoff-16b's ECO database, with the ECO's stamp written first, then the diode
round, the final stage, the GDS and the top's sign-off through make.

.. image:: pictures/signoff-16_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

Cause
=====

Signoff-15's final stage left 14 of 28 trunk nets narrow at a pin, against 13
in signoff-13 and signoff-14. The stage widens a narrowed path only where
nothing stands within 0.24 um of the wide shape, so the count follows where the
router happened to lay other nets' wires beside the trunk. The mends and taps
changed the netlist and placement, and with them the neighbours. Of the 9 nets
that signoff-15 left narrow beside another shape, ``clock_trunk_6_net``,
``clock_trunk_8_net``, ``clock_trunk_12_net``, ``clock_trunk_13_net`` and
``lane_clk`` had nothing in the way of any narrow path but signal nets' wires,
and ``clock_trunk_17_net`` had one such path. Those wires are the cause of the
extra narrow net, and no step moved them.

Fix
===

A new step of the ECO, after the ECO's own route, widens each narrowed trunk
path whose only neighbours within 0.24 um are other signal nets' wires, takes
those nets' wires away, and routes them again with the trunk held. Each widened
shape is held by an obstruction 0.03 um larger than itself, because the router
keeps only the least spacing (0.21 um) to a held shape. After routing, a
rerouted net that comes nearer than the wide spacing to any wide shape of the
trunk is routed once more with that shape held the same way, and every widened
path is checked against the routed wires again. The step is kept only if its
route leaves no marker and no rerouted net too near a wide trunk shape. The
final stage then widens the other paths as before. Both share
flow/trunk_width.tcl.

Runs
====

Run trunk-3 (commit 8b9e111's first form, on a copy of signoff-15's route)
widened the paths ahead of the ECO's own route, 39 of 46 with 10 neighbours
routed again. The ECO's reroute of ``lane_ref_data[79]``, which the route had
left with a TopMetal1 spacing marker to a VDD strap, came back with the same
marker in three routes, and the ECO was discarded::

    router markers after the ECO's route: 3, after 2 rounds of routing the marked nets again
    the ECO's routing is less clean than the route's
    ECO discarded, the routed database stands

A second form, which also routed again every signal net within 2 um of a
marker, was stopped after 40 minutes, its first round at 52 violations and
7 minutes an iteration. The widening then moved to a step of its own after the
ECO's route.

Run trunk-4, the new step on signoff-15's ECO route, widened 8 paths beside 8
rerouted nets with no marker, and the trunk check read 9 of 28. Run signoff-16a
(commit 8b9e111) repeated it in ``make signoff``. The lane passed with the
release bars, but the top failed on one Metal2 spacing, where the reroute had
left ``net5814`` 0.235 um beside a widened path of ``clock_trunk_12_net``::

    fail rule/M2.e: 1 of '5.17. M2.e Min. space of Metal2 lines if, at least one line is wider than 0.195 um and the parallel run is more than 1.0 um is 0.24 um' at (1962.56, 344.39) in mrm_top
    fail rules/Metal_Spacing/Metal2: 1 ... clock_trunk_12_net and net5814 at 1962.557 344.395 um

Run trunk-5 gave the held shapes their width (``setEffectiveWidth``) and added
the check after routing, which gave three paths the default width again, the
same ``net5814`` among them. Run trunk-6, with the larger obstructions, gave
one path back (``clock_trunk_12_net`` beside ``net5814`` again, at 0.235 um).
Run signoff-16b (commit 8737b53) is that form in ``make signoff``::

    trunk paths widened: 8 of 46, beside 8 signal nets routed again
    router markers: 0, after 0 rounds of routing the marked nets again
    widened paths given the default width again after routing: 1
    router markers: 0, against 5 after routing
    nets breaking the antenna rules: 0, against 4 after routing, after 1 rounds of repair
    ECO kept
    trunk paths widened: 29 of 45

In signoff-16b the top failed on the same spacing, now beside a Metal2 segment
that the router had laid at the rule's width (x 1962.04 to 1962.44 um, y 331.6
to 344.6 um), which the step had not widened and so had not held by a larger
obstruction::

    fail rules/Metal_Spacing/Metal2: 1 ... clock_trunk_12_net and net5814 at 1962.557 343.560 um

Run signoff-16c routed ``net5814`` again with that segment held by a larger
obstruction as well. The router put it back 0.235 um from the segment, that is
0.205 um from the obstruction, and reported no marker, so the step discarded
its work and the ECO's route stood::

    rerouted nets too near a wide trunk shape: 1
      net5814 beside a Metal2 shape at (1962.04, 331.6) um
    widening discarded, the ECO's route stands

Results
=======

.. list-table:: The top's trunk and sign-off in the four layouts
   :header-rows: 1

   * - Run
     - Trunk nets narrow
     - Top sign-off
   * - signoff-15
     - 14 of 28
     - SIGNOFF PASS with the release bars
   * - signoff-16a
     - 9 of 28 (run trunk-4, the same step)
     - SIGNOFF FAIL on routing and drc, one M2.e spacing
   * - signoff-16b
     - 10 of 28
     - SIGNOFF FAIL on routing and drc, one Metal2 spacing
   * - signoff-16c
     - 14 of 28, the same nets and segments as signoff-15
     - SIGNOFF PASS with the release bars

In signoff-16c the step was discarded, and the diode round and final stage
then gave the same reports as signoff-15 (no marker and no antenna net after
the ECO, 29 of 52 paths widened by the final stage, setup +0.649 ns at slow and
hold +0.064 ns at fast in the flow's report). The trunk check failed on the
same 14 nets with the same segments. The top's sign-off with the release bars
passed every item and gave signoff-15's figures::

    figures: ... power_mw=212.68 ... setup_slack_ns=0.56581 hold_slack_ns=0.064452 ... excepted_endpoints=9130
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane passed with the release bars in
signoff-16a and signoff-16b (setup +0.244 ns, hold +0.028 ns, 45.1 mW),
lane-45's figures.

Not checked
===========

The trunk target is still missed at 14 of 28, so the
pending row stands with signoff-15's figure. The router's handling of
obstructions was read only from its results (0.205 um kept to an obstruction
on Metal2 with no marker). A rerouted net that comes too near a segment that
the router laid wide could instead be met by giving that segment the default
width, as the step does for its own paths; that was not tried. The project
checks and the hand-off were not run on signoff-16c, whose layout gives the
same trunk, reports and figures as signoff-15, so signoff-15's stand. Runs
signoff-16a and signoff-16b ran the project checks only in part (16a: 23 of 24
passed and the trunk check failed at 9 of 28; 16b: stopped) and their
hand-offs are not the release's.
