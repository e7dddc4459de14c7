==========================================================================
signoff-18: both levels laid out again for two reference-path defects
==========================================================================

Two defects of the reference path needed RTL changes in the top and the lane,
so both levels were laid out again from their synthesis in one ``make
signoff`` at eight threads, begun on commit cd022ea. The flow and its settings
were those of signoff-17. The bench tests came while the top was routed, so
the lane's sign-off in that run read the bench of commit cd022ea and the top's
that of commit 98dad24. Both sign-offs and the idle power check failed in that
run for reasons of the bench and of the recorded figures, not of the layout
(see Sign-off). After the bench was mended, each level's figures were recorded
with ``--record`` in a run of its own, and a second ``make signoff`` on commit
7c973ae, whose stages were all up to date, signed both levels off with the
release bars and ran the project checks and the hand-off again.

.. image:: pictures/signoff-18_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

Cause
=====

A reference beat taken at the edge after CTRL.enable fell was dropped when
the edge before it had no handshake. ``top_input`` dropped the frame lock at
the first edge with enable low and no beat taken at the edge before, but
``ref_tready`` is registered from enable and stays high for one more cycle, so
one more beat could be taken and reached the lanes without the lock. Bench
test disable_bubble places a one-cycle bubble at that edge before beat 479 of
a band (the last beat of word column 23 of line 3, in tile 11) and gave 97
errors on commit 381f8c9::

    residual word 1376 (band word 352, tile 11): res_bad 1, expected 0 with the first underrun at tiles 12 12 12 12 of lanes 0 to 3

After a frame cut short in a band, a late reference for the next frame was
not marked where the cut frame's reference had written. A test start of frame
in the middle of a band moves only the test write position, so ``lane_sched``
still counted the earlier frame's reference words of that band as written
until the new frame's ``ref_tuser`` beat arrived. Bench test cut_frame_late
cuts frame A after 490 beats of band 0, then sends two bands of frame B with
B's references starting 560 to 900 cycles behind its camera. On commit
381f8c9 it gave 1,351 errors, with the first 3 to 11 tiles of B's band 0
unmarked in its passes at 640, 730 and 900 cycles. At 560 cycles the old RTL
left lanes 0 to 2 unmarked at tile 0 only, which the ports' OR of the lanes
hides, so that pass alone does not show the defect.

Fix
===

Commit cd022ea keeps the frame lock in ``top_input`` until ``ref_tready`` is
low with enable low, so that no beat can still be taken without it. In each
lane, ``lane_ingest`` gives ``lane_sched`` its test and reference starts of
frame. A test start of frame opens a wait for the reference frame, during
which every statistics read from the start of its band on is an underrun. The
wait ends at the reference start of frame. A reference start of frame that
arrives first is paired with the next test start of frame, which then opens
no wait, and a restart clears both. The change adds six registers to each
lane.

Bench test rearm_pairing sends a frame whose references never bring
``ref_tuser``, re-arms, and then sends a frame whose references lead by 30 and
56 cycles, which must be exact. It passes on both RTLs, and it failed on a
copy of the mended RTL without the clear at a restart. Its pass and
cut_frame_late also catch the mutants of the pairing that the lane's sign-off
drew in this run (below).

Layout
======

The lane's synthesized cells grew from 224,060 to 227,660 um2, so the flow
made its die 1,495.20 x 997.92 um (1,490.40 x 994.14 um before) and the top's
3,371.04 x 2,407.86 um (3,361.44 x 2,400.30 um). The lane was laid out in 15
minutes and the top in about 2 hours 45 minutes, with no marker and no antenna net
at either level after the ECO. At the top, the global route overflowed by 582
(691 in the layout of signoff-15 and signoff-17), the ECO kept its result and set the clock regions level
(13 delay cells removed, region means 4.434 to 4.525 ns), and the trunk step
widened 8 paths beside 8 rerouted nets, of which it gave one path, laid wide
by the router, the default width again::

    trunk paths widened: 8 of 42, beside 8 signal nets routed again: lane_ref_data\[203\] net1409 net5909 net6761 net7208 net9621 net9905 net9908
    rerouted nets too near a wide trunk shape: 0
    router markers: 0, after 0 rounds of routing the marked nets again
    trunk paths given the default width after routing: 1
      clock_trunk_21_net at 1375680 1378860, laid wide by the router, beside wire net6761

The diode round repaired the 13 nets that broke the antenna rules after
routing in two rounds, and the final stage widened 27 of 38 narrowed paths.

Sign-off
========

In the first ``make signoff`` the lane's sign-off failed on its mutants (25
of 30 caught, at least 26 needed) and on the recorded figures. The lane's
configuration lists its bench runs apart from the top's, and the new tests
were not yet among them, so the mutants of the new pairing logic survived
(``u_ingest.test_sof`` stuck at 0 in ``test_frame_start``, and the clear of
``ref_frame_due`` at a restart). With the tests added to the lane's runs
(commit 491b386), both were caught.

The top's sign-off failed on the recorded figures, which the new layout
changed, and in 12 of 24 gate-level runs of the final netlist, all with the
third random start value::

    [4000] %Error: lane_apply.sv:273: Assertion failed in mrm_tb.dut.u_u_lane1.u_apply: fit round trip above 24 cycles

The assertion fired at the first clock edge, before the lanes' reset had
reached their registers. A lane's reset input comes from the top's reset
synchronizer, whose register can start at 0, so the lane's own synchronizer
sees no falling edge and keeps its random value until that clock edge. The
same runs had passed in signoff-17, whose RTL gave the registers other random
start values. The bench now turns the design's assertions off until the power-on reset pulses have acted (commit 28498e9),
and the 24 runs passed on the same netlist. In the same run the idle power
check failed to compile the bench in Icarus, on a string in a conditional
operator of disable_bubble. Icarus also has no assertion control, so that
line was rewritten and the control is made for Verilator only (commit
fed4298). The check then passed on the same layout.

The final ``make signoff`` gave::

    SIGNOFF PASS mrm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults

The project checks passed 23 of 24, so the run ended with ``failed: checks``
and nothing else. The trunk check read 8 of 28 nets with a default-width
segment::

    FAIL trunk net clock_trunk_21_net: 1 of 9 segments under 2.0 times the default width, narrowest 0.200 um on Metal2 (default 0.200) at (1375.58, 1378.66)
    clock trunk check: 25 passed, 8 failed

.. list-table:: The top's trunk in signoff-17 and signoff-18
   :header-rows: 1

   * - Narrow nets
     - signoff-17
     - signoff-18
   * - into a lane's 0.2 um clock pin
     - 4
     - 4 (``clock_trunk_15``, ``18``, ``23``, ``26``)
   * - at the clock port, beside the supply ring and pins
     - 1
     - 1 (``clk``)
   * - within 0.24 um of another net's wire or of the net's own shape
     - 5
     - 3 (``clock_trunk_1``, ``10``, ``21``)
   * - total, of 28
     - 10
     - 8

``clock_trunk_21_net`` stays narrow beside the rerouted ``net6761``,
``clock_trunk_10_net`` beside the signal net ``_14056_`` and a net of the top's
clock tree, and ``clock_trunk_1_net`` beside its own shape.

Results
=======

.. list-table:: Figures of signoff-17 and signoff-18
   :header-rows: 1

   * - Figure
     - signoff-17
     - signoff-18
   * - lane setup, hold (ns)
     - +0.244, +0.028
     - +0.246, +0.050
   * - lane power (mW)
     - 45.10
     - 45.13
   * - lane placed cells
     - 17,986
     - 18,324
   * - top setup, hold at slow and fast (ns)
     - +0.566, +0.079, +0.064
     - +0.613, +0.170, +0.051
   * - flat setup at slow, hold at fast (ns)
     - +0.305, +0.030
     - +0.261, +0.051
   * - top power (mW)
     - 212.68
     - 212.29
   * - top placed cells
     - 26,201
     - 25,905
   * - port skew of ``clk`` (ns), worst load (fF)
     - 0.097, 277.8
     - 0.098, 255.0
   * - IR at 1.25 times power, VDD and VSS (%)
     - 0.891, 0.620
     - 0.880, 0.754
   * - EM worst, wire and via (%)
     - 49.5, 22.3
     - 53.7, 22.8
   * - idle power (% of full load)
     - 8.7
     - 8.7
   * - fit round trip (cycles)
     - 22
     - 22
   * - mutants, lane and top (all, control)
     - 86.7% and 95%, 86.7% and 85%
     - 86.7% and 95%, 86.7% and 80%
   * - trunk nets narrow
     - 10 of 28
     - 8 of 28

The hand-off was written again from this layout and its check passed::

    handoff-check: all 5 steps passed

Not checked
===========

The trunk target is still missed, at 8 of 28 nets, so the pending row stands
with this figure. The frame pairing compares band positions modulo eight bands,
as the rest of the scheduler does, so a camera that runs more than seven bands
with no reference start was not tested. The lanes' marks are seen at the ports
only as the OR of the four lanes, so the bench cannot tell which lane marked a
word.
