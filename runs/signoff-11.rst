=====================================================
signoff-11: both levels from an empty build to sign-off
=====================================================

One ``make signoff`` on commit b0b838b, from an empty build folder on a new
machine, at eight threads. The lane was built from synthesis to its views, the
top from synthesis to GDS, then both sign-offs with the release bars, the
project checks and the hand-off. The top's rows under ``signoff/pending`` were
then removed, since sign-off found nothing under them, and a run of its own
with ``--record`` wrote the top's figures to ``runs/signoff.csv``.

.. image:: pictures/signoff-11_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

What the commit changes
=======================

**Loads on the last global routes.** In signoff-10 the repeater net of
``place6147`` (1,338 um to ``u_lane1``'s ``in_ref_data[4]``) came out of the
last global route with 736 um on Metal5, estimated at about 279 fF against the
repair's target of 219 fF, after the electrical repair had run on earlier
routes where it lay on lower layers. The electrical repair now runs once more on
the last global routes, with the fitted Metal5 figure, and the nets that it
buffers are routed again. It buffered 168 nets with 97 cells::

    [INFO RSZ-0038] Inserted 97 buffers in 168 nets.
    electrical repair on the last global routes: 97 cells

**Markers beside the trunk.** A route that leaves markers is taken on in a new
session with the clock trunk held: each trunk shape becomes an obstruction on
its layer, the net's wire and terminals are set aside and its cells locked, the
marked nets are routed again, and the trunk nets take their wires back
unchanged, which the script checks shape by shape. It was tried on a routed
example block, where nine clock nets were held and 86 nets routed around them
with no marker. In this run the route left no marker, so the step did not run.

Results
=======

.. list-table:: The top, signoff-10b against signoff-11
   :header-rows: 1

   * - Figure
     - signoff-10b
     - signoff-11
   * - global route overflow
     - 646
     - 685
   * - global route setup, hold at fast
     - +0.311, +0.076 ns
     - +0.283, +0.078 ns
   * - router markers after the first route
     - 3 (``net6195`` beside ``clock_trunk_1_net``)
     - 0
   * - diode rounds, antenna nets left
     - skipped, 75
     - 2 rounds (115 and 7 diodes), 0
   * - loads over 300 fF
     - 1, 310.4 fF
     - 0, worst ``place6126/X`` 257.2 fF
   * - setup, hold at fast (sign-off)
     - +0.375, +0.029 ns
     - +0.532, +0.040 ns
   * - port skew, clock slew at typical
     - 0.190 ns, 100.1 ps
     - 0.178 ns, 101.3 ps
   * - power
     - 213.46 mW
     - 213.66 mW (181.51 mW in the SRAMs)
   * - verdict
     - SIGNOFF FAIL (routing, antenna, lvs, electrical, record)
     - every item passes; FAIL only on the pending rows and the record

The diode rounds took most of the route's time: after 115 diodes the router
started from 5,001 violations and reached none only in its nineteenth
iteration, each late iteration taking about five minutes.

Sign-off of the top with the release bars, before the pending rows were
removed::

    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    PASS  drc          3 of 3 items passed
    FAIL  lvs          10 of 11 items passed
            fail pending/*: nothing fails under the pending row mrm_top:lvs: remove the row
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL mrm_top (not signed off): 26 passed; failed: routing, antenna, lvs, electrical, record
    electrical capacitance/func/slow_1p08V_125C | 0 pins over; worst place6126/X 257.2 fF (at most 300)

The lane was built again from synthesis on the new machine and gave the same
figures as signoff-10, to the last digit::

    SIGNOFF PASS mrm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    mrm_lane: setup_slack_ns=0.075501 hold_slack_ns=0.049396 power_mw=45.377

Project checks
==============

``make signoff`` ran the project checks on this layout::

    FAIL flat-timing: setup +0.075 ns in every mode; hold -0.068 ns at slow
      (scan_in to u_input.ref_tdata_q[159]/SCD) and -0.010 ns at fast (to u_input.test_data_q[13]/SCD)

    FAIL idle 57.5260 mW of 150.4133 mW at full load, 38.2% (at most 15%)
    clock trunk check: 6 passed, 28 failed
    PASS VDD mrm_lane + mrm_top at 1.25x: 0.164% + 0.590% = 0.753%, limit 2.0%
    PASS VSS mrm_lane + mrm_top at 1.25x: 0.184% + 0.586% = 0.771%, limit 2.0%
    worst wire segment: Metal1 ... 39.2% (lane, EM at 1.25 times power)
    PASS fit-round-trip, reset-x-final, and each check's self-test

Flat timing's hold misses are smaller than in signoff-9 (-0.172 and
-0.055 ns) and lie on the same kind of path, a chain's scan input into the top's
first register, whose budget counts from the flat netlist's mean clock arrival.
Idle power is unchanged (38.2%): each lane reads 10.9 of 29.8 mW while idle.
28 of the 29 trunk nets keep default-width segments at buffer pins. These three
stay in ``signoff/pending``. The other checks pass, the scan shift through
every chain and the BIST of all 20 macros on the final netlists among them,
and the hand-off and its read-back check pass::

    handoff-check: all 5 steps passed

Record and release bars
=======================

With the top's rows removed from ``signoff/pending``, a run with ``--record``
wrote the top's figures::

    SIGNOFF PASS mrm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The lanes' idle gate
====================

Beside this run, one clock gate at the head of the trunk to the four lanes'
clock pins was built and run on a separate line: its enable stops the lanes
while no beat, restart or memory test is on its way and no pass can be running
(700 cycles after the last test beat), and the lanes' layout is kept. A
reviewer who had no part in it read the plan and RTL first; the fault found
(the lanes never stopped while references were stored ahead of the camera)
was mended by that 700-cycle bound. Its bench (13 tests in 12 runs, three of
them new), coverage and mutants passed, a simulation probe showed the lanes'
clock stopped in the workload's idle tail and with references held ahead, and
its top reached the tree (12 core delay buffers, interface +0.386 ns) and the
global routes (overflow 759, setup +0.214 ns, hold +0.077 ns). Its route could
not be finished and signed off within the session, so the change is not on the
main line and idle power stays a listed miss.

The top's sign-off with the release bars then compared its figures with that
record::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mrm_top: 31 passed; not applicable: frozen, rebuilt, faults
