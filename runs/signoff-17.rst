==============================================================================
signoff-17: trunk paths laid wide by the router narrowed beside a rerouted net
==============================================================================

One ``make signoff`` at eight threads, begun on commit 42fe545 with the build
of signoff-16c, whose stages up to the top's route were up to date. The ECO's
scripts changed, so the lane's ECO and final stage ran again and wrote a final
database equal to the one that its GDS and views were made from, which were
therefore not remade, and the top's extraction, ECO, trunk step, diode round,
final stage and GDS ran on signoff-15's route. The top's ECO session wrote a
routed database equal byte for byte to signoff-15's, and the trunk step a
database equal byte for byte to that of a run of the same step by hand on a
copy of it (run trunk-7). A run with ``--record`` then wrote the top's figures
to runs/signoff.csv.

.. image:: pictures/signoff-17_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

The picture is the same, pixel for pixel, as signoff-16's: the changed wires
are a few tenths of a micron wide.

Cause
=====

In signoff-16b the ECO's trunk step widened 8 narrowed paths and routed their
8 neighbouring signal nets again, but the router left ``net5814`` 0.235 um
beside a Metal2 segment of ``clock_trunk_12_net`` that it had itself laid at
the rule's width (x 1962.04 to 1962.44 um, y 331.6 to 344.6 um), against the
0.24 um that a wide line needs. Routed once more with that segment held by a
larger obstruction (signoff-16c), the net came back to the same place, 0.205 um
from the obstruction and with no router marker, and the step discarded its
work.

Fix
===

Commit 42fe545 drops the second route. A rerouted net that ends nearer than
the wide spacing to a trunk path that the router laid wide now gives that path
the default width, as the step already did for its own widened paths. The path
is found among the trunk's points-only paths of the rule, and the shapes
written must lie within the old ones. The final stage then treats the path as
any other narrowed path. ``flow/trunk_width.tcl`` gained the two arguments
that this needs (laid-wide paths, and NULL for the default width), with the
final stage's calls unchanged.

Run trunk-7, the new step by hand on a copy of signoff-15's ECO route, took
10.5 minutes::

    trunk paths widened: 8 of 46, beside 8 signal nets routed again: lane_coef_data\[40\] net10072 net5813 net5814 net8819 net9608 net9687 u_input.ref_tdata_q\[99\]
    rerouted nets too near a wide trunk shape: 0
    router markers: 0, after 0 rounds of routing the marked nets again
    trunk paths given the default width after routing: 2
      clock_trunk_12_net at 1962240 344400 beside wire net5814 1962.675 343.88; wire net5814 1962.675 343.04
      clock_trunk_12_net at 1962240 331800, laid wide by the router, beside wire net5814

Results
=======

``make signoff`` repeated trunk-7. The diode round and final stage gave::

    router markers: 0, against 5 after routing
    nets breaking the antenna rules: 0, against 4 after routing, after 1 rounds of repair
    ECO kept
    trunk paths widened: 29 of 46
    setup at slow: wns 0.649 ns, tns 0.000 ns
    hold at fast: wns 0.064 ns, tns 0.000 ns

Both levels passed with the release bars::

    SIGNOFF PASS mrm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 701 s
    PASS  record       22 of 22 items passed, 0 s
    figures: ... power_mw=212.68 ... setup_slack_ns=0.5657 hold_slack_ns=0.064451 ... excepted_endpoints=9130
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults

The project checks passed 23 of 24, all but the trunk. The trunk check read
10 of 28 nets with a default-width segment::

    FAIL trunk net clock_trunk_12_net: 2 of 22 segments under 2.0 times the default width, narrowest 0.200 um on Metal2 (default 0.200) at (1962.14, 331.60)
    clock trunk check: 23 passed, 10 failed

.. list-table:: The top's trunk in signoff-15 and signoff-17
   :header-rows: 1

   * - Narrow nets
     - signoff-15
     - signoff-17
   * - into a lane's 0.2 um clock pin
     - 4
     - 4 (``clock_trunk_15``, ``18``, ``23``, ``26``)
   * - at the clock port, beside the supply ring and pins
     - 1
     - 1 (``clk``)
   * - within 0.24 um of another net's wire or of the net's own shape
     - 9
     - 5 (``clock_trunk_3``, ``9``, ``10``, ``12``, ``17``)
   * - total, of 28
     - 14
     - 10

Of the five in the last row, ``clock_trunk_12_net`` stays narrow beside the
rerouted ``net5814``, ``clock_trunk_9_net`` and ``clock_trunk_10_net`` beside
nets of the top's clock tree, which the step does not move, and ``clock_trunk_3_net``,
``clock_trunk_10_net`` and ``clock_trunk_17_net`` beside their own shapes,
where a wide path would make a notch.

The other figures equal signoff-15's, apart from the top's hold at slow
(+0.079 ns, against +0.078 ns) and the slow corner's greatest insertion delay
of ``clk`` (4.43 ns, against 4.42 ns), with flat timing +0.305 ns setup at slow
and +0.030 ns hold at fast, IR at 1.25 times power 0.891% (VDD) and 0.620%
(VSS), EM worst 49.5% (Metal1) and 22.3% (TopVia2), idle power 8.7%, port skew
0.097 ns and worst load 277.8 fF. The hand-off was written again from this
layout and its check passed::

    PASS mrm_top setup at slow: worst slack 0.649 ns, final report 0.649 ns, 0 ps apart (at most 10)
    PASS mrm_top hold at fast: worst slack 0.064 ns, final report 0.064 ns, 0 ps apart (at most 10)
    handoff-check: all 5 steps passed

The run with ``--record`` (its own output folder, on the same layout) passed
every item that applies (the record item does not, since the run writes the
figures)::

    SIGNOFF PASS mrm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Not checked
===========

The trunk target is still missed, at 10 of 28 nets, so the pending row stands
with this figure. The router's handling of obstructions was read only from
its results, as in signoff-16. Whether leaf clock nets could be moved off the
trunk in the same way was not tried. The lane was not laid out again, and its
release figures are lane-45's.
