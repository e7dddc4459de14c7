=======================================================================
signoff-16: the clock trunk widened on the ECO's route
=======================================================================

Two ``make signoff`` runs at eight threads on the build of signoff-15, whose
stages up to the top's route were up to date. Only the ECO's scripts and the
final stage changed, so in each run the lane's ECO and final stage ran again
and wrote databases equal to lane-45's (its views and GDS were not remade), and
the top's extraction, ECO, new trunk step, diode round and final stage ran on
signoff-15's route. The top's ECO wrote a routed database equal byte for byte
to signoff-15's in both runs. Run signoff-16a began on commit 8b9e111 and
signoff-16b on 8737b53.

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
keeps only the least spacing (0.21 um) to a held shape. After routing, every
widened path is checked against the routed wires again and one that a rerouted
net still comes too near takes the default width again. The step is kept only
if its route leaves no marker. The final stage then widens the other paths as
before. Both share flow/trunk_width.tcl.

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

Results
=======
