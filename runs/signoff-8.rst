=====================================================================
signoff-8: the top's sign-off on signoff-7's route, and its ECO
=====================================================================

signoff-7 routed the top with no router marker and no antenna net, but its
ECO stopped on a broken trunk net, so the top's sign-off was not reached. This
run starts from signoff-7's build on the same machine, at eight threads
throughout, in three steps. The stages of both levels up to the route are
those of signoff-7 in every step.

1. The top's sign-off on signoff-7's route (commit 912c18f). The ECO stage's
   finish discards an ECO whose diode round fails, so the routed database
   went on to the final stage, the GDS and ``signoff run``. The project's
   checks were run on that sign-off as well.
2. A new ECO at the top, written from what that sign-off reported (commit
   3ef2fb8), tried three times by hand with the commit's scripts as the stage
   runs them. The third was kept, its stamp set from the same inputs, and
   ``make signoff`` took it to sign-off, where the run was stopped once the
   top's verdict was clear.
3. ``make signoff`` on commit 464ce3d, which skips the ECO at the top. The
   content stamps redid the stages whose inputs had changed: the ECO of both
   levels, the top's final stage and GDS, both sign-offs, the project's checks
   and the hand-off. The lane's ECO came out byte for byte the same in steps 2
   and 3, so its final database and views stood.

Step 1: sign-off of signoff-7's route
=====================================

The top's first sign-off since signoff-6. Everything but four items passes,
and the router's and the DRC deck's rows in ``signoff/pending`` had nothing
left to hold (so both rows were removed)::

    SIGNOFF FAIL mrm_top (not signed off): 25 passed; failed: routing, drc;
      open: slack, clocks, electrical, record
    hold/func/fast: -0.023 ns, lane_ref_data[150]/Q to u_lane2/in_ref_data[22]; 1 of 9037 endpoints
    port_skew/func/slow/clk: 0.589 ns (at most 0.5), u_input.ref_tdata_q[34]/CLK at 3.065,
      mean 3.654; 265 of 472 port registers over
    slew/func/typ: 281.99 ps (at most 150), cand_tvalid/CLK; 10 of 4276 pins over
    slew/func/slow: 2 pins over; lane_coef_data[17]/D 2.682 ns (at most 2.507)
    capacitance/func/slow: 4 pins over; u_input.test_data_q[23]/Q 358.2 fF (at most 300)

Setup passed at +0.033 ns; power read 213.2 mW. The project's checks on the
same sign-off: 21 passed and 3 failed, flat timing (setup -0.226 ns at
``cand_tvalid``, hold -0.054 ns at fast into ``u_lane1/u_ingest.ref_beat[18]``),
idle power (38.2%, 57.32 of 150.03 mW) and the clock trunks (26 of 31 nets
with default-width segments).

The top's clock tree
--------------------

The clock paths of the earliest and latest port registers, read from the
routed and extracted database at slow, show why the port registers spread.
The tree builder lays an H over the whole die from the vertical channel at
x = 1,690 um. The lanes push its branch points into that channel, so the
register tree climbs and falls along it (buffers at y = 733, 922, ... 1,678,
then 1,452 down to 1,074, then up to 1,565 um) before it turns east. The
output registers at the south-east corner hang on the far end of a 1.5 mm wire
from one repeater (``wire9497``, 0.45 pF), and arrive at 4.43 ns (late
arrival, derated). The input stage's reference registers sit below one clock
gate in the west strip, fed from the end of a branch of the gate tree, and
arrive at 3.22 ns. On sign-off's figures (the clock's own latency) the 256
reference registers lie 0.56 to 0.59 ns before the mean of all 4,102
registers of ``clk`` (3.654 ns), and nine output and packer registers 0.55 to
0.57 ns after it.

Step 2: the ECO
===============

The ECO of commit 3ef2fb8 (its ``flow/eco.tcl`` and ``flow/eco_clock.tcl``) also

* gives a leaf buffer to every clock sink over the slew target at slow, not
  only to sinks on branch nets: 21 at the top (the lane's two are the same as
  before, and its ECO is unchanged byte for byte);
* aligns the port registers' clock where one lies outside the window: three
  ``sg13g2_buf_8`` ahead of the reference registers' gate, and two lines of
  ``sg13g2_buf_16`` (17 in all, and three delay buffers at their starts) from
  ``clkbuf_3_5_0_clk_regs`` along the vertical channel and the south strip,
  and along the horizontal channel and the east corridor, to the eight leaf
  buffers of the late registers;
* repairs drivers over the library's slew limit (one, with a buffer);
* puts each diode that a hold cell left on the far side of its net back on
  the net of the pin beside it (24), and places a diode beside each load of a
  changed net longer than 150 um (136).

The alignment's own estimate, which leaves the lines' wires out::

    clk: 460 port registers, mean over all registers 3.828 ns, port registers 3.132 to 4.431 ns
      3 delay buffers ahead of u_input.u_ref_gate.u_gate: 256 port registers below, now 3.431 to 3.467 ns
      a line from clkbuf_3_5_0_clk_regs to 3 leaf buffers: 8 late port registers, now 4.107 to 4.117 ns
      a line from clkbuf_3_5_0_clk_regs to 5 leaf buffers: 19 late port registers, now 4.120 to 4.126 ns
      after: mean 3.845 ns, port registers 3.431 to 4.126 ns

Three tries, each on signoff-7's route:

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Outcome
   * - 1
     - as above, with diodes only beside new loads of changed nets over
       500 um
     - stopped at 19 router markers in the sixth iteration: the lanes are core
       cells while the ECO runs, so the line's corner test missed them, and
       one line crossed the south-east lane
   * - 2
     - blocks known by their masters' list as well
     - the ECO routed to no marker; three scan nets (``lane_ref_data[137]``,
       ``[156]``, ``[50]``, 217 to 451 um to a hold cell) broke the antenna
       rules, and the diode round's reroute broke ``clock_trunk_1_net``
       (DRT-0206, both pins unvisited), so the ECO was discarded
   * - 3
     - a diode beside every load of a changed net over 150 um
     - no marker after 11 iterations, no antenna net, no diode round needed;
       ECO kept

A second diode round was also tried on try 2's database, outside the flow:
diodes beside the three failing pins, only their nets routed again globally
and in detail, and the trunk nets' own guides kept. The detailed router broke
``clock_trunk_1_net`` in the same way, so the fault is not in the guides, and
the step is not in the flow. The two diodes next to that trunk net, which runs
on Metal2 and Metal3 beside the port, are the likely trigger.

ECO report of try 3::

    routed, extracted: setup at slow 0.128 ns, hold at fast -0.023 ns, hold at slow 0.054 ns
    clock sinks given a leaf buffer: 21
    cells added: 253, resized: 4, nets routed again: 93
    router markers: 0, against 0 after routing
    nets breaking the antenna rules: 0, against 0 after routing, after 0 rounds of repair
    ECO kept

Sign-off of the kept ECO
------------------------

``make signoff`` on commit 3ef2fb8 took the ECO of try 3 to the final stage
and sign-off. The ECO mended what it aimed at in part, and broke the clock
trunk's routing, which the router's own count had not shown (the run was
stopped once the top's verdict was clear, before DRC, the project's checks
and the hand-off)::

    FAIL  parasitics   0 of 3: clock_trunk_1_net has no or partial parasitics
    FAIL  routing      4 of 9: opens: clock_trunk_1_net (clock_trunk_2/A does not reach clock_trunk_1/X);
                       Metal2 spacing 19, Metal3 spacing 76 (rerouted nets beside clock_trunk_11, 15, 17),
                       Metal3 minimum area 2 (clock_trunk_1_net), Metal4 short 12 (clock_trunk_14_net and u_lane0)
    FAIL  slack        setup -0.631 ns at slow, res_valid to u_event_packer.ranked_rank[1];
                       hold -0.552 ns at fast, next_index[7] to band_done, 32 endpoints
    FAIL  clocks       port skew 0.880 ns at slow, res_data[13] at 4.609 against a mean of 3.728;
                       clock slew at typical passes
    FAIL  electrical   capacitance: 1 pin, u_input.test_data_q[23] 356.6 fF; slew passes

The leaf buffers cleared the clock slew, and the buffered driver the data
slew. The port registers moved the wrong way: ``res_data[13]``, given a leaf
buffer for its slew before the alignment ran, arrived 0.88 ns after the mean,
since the alignment's estimate of the new nets has no wires. The nets that
the ECO routed again ran beside the trunk's double-width wires at the
default spacing, and the trunk's first net lost its connection. The router
counted none of this. The incremental router does not hold rerouted nets
away from the wider wires of a non-default rule, and in every top ECO so far
(signoff-6, signoff-7 and the three tries here) the antennas, the router's
markers or the trunk have failed. The ECO is therefore skipped at a level with nets of a
non-default rule (commit 464ce3d), and the top's route goes to sign-off as
in step 1. The alignment and the ECO's diode placement were taken out with
it; the lane, which has no such net, keeps its ECO, which came out byte for
byte the same.

Step 3: the flow of commit 464ce3d
==================================

``make signoff`` on commit 464ce3d redid both levels' ECO stages (the lane's
came out byte for byte the same again; the top's is skipped), the top's final
stage and GDS, both sign-offs with the release bars, the project's checks and
the hand-off. The top's results are those of step 1, now with the rows of
``signoff/pending`` naming them, so that under the release bars each open item
counts as failed::

    SIGNOFF PASS mrm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mrm_top (not signed off): 27 passed; failed: slack, clocks, electrical, record;
      not applicable: frozen, rebuilt, faults
    mrm_top: setup_slack_ns=0.033351 hold_slack_ns=-0.023332 power_mw=213.2 die_aspect=1.401
      cell_area_um2=4.9451e+05 wire_length_um=2.3613e+06

.. list-table::
   :header-rows: 1

   * - Item at the top
     - signoff-6
     - signoff-8
   * - routing, DRC, antennas
     - M3.b at the clock pin, TM2.b at one jog, 134 antenna nets
     - pass, with the lanes as black boxes
   * - setup at slow
     - -0.523 ns
     - +0.033 ns
   * - hold at fast
     - -0.208 ns, 18 endpoints
     - -0.023 ns, 1 endpoint
   * - port skew at slow
     - 0.592 ns
     - 0.589 ns
   * - clock slew at typical
     - 878 ps, 13 pins
     - 282 ps, 10 pins
   * - electrical
     - 6 pins over 300 fF
     - 4 pins over 300 fF, 2 over the data slew limit

The project's checks on this run: 21 passed and 3 failed, each a listed
miss in ``signoff/pending``::

    FAIL flat-timing: setup -0.226 ns at slow at cand_tvalid; hold -0.054 ns at fast at u_lane1/u_ingest.ref_beat[18]
    FAIL idle 57.3188 mW of 150.0281 mW at full load, 38.2% (at most 15%)
    clock trunk check: 5 passed, 26 failed
    PASS VDD mrm_lane + mrm_top at 1.25x: 0.164% + 0.739% = 0.902%, limit 2.0%
    worst wire segment: Metal1 ..., 29.1% (EM, at 1.25 times power); worst via: TopVia2, 13.5%

In flat timing, the top's input budgets count from the mean clock arrival of
the flat netlist, whose registers include the lanes', 4.096 ns at slow against
the top's own 3.654 ns, so the path from ``cand_tready`` to ``cand_tvalid``
reads 0.26 ns worse there than at the top's sign-off. The hand-off was built
and read back: every view of both levels passed its read-back, and the
hand-off netlists with their SPEF gave the final reports' worst slacks to the
picosecond (top: setup 0.128 ns at slow in the functional mode, hold
-0.023 ns at fast). Its manifest names commit 185c757, the commit of this
record, on which ``make handoff`` ran; the flow's files are those of 464ce3d.

.. figure:: pictures/signoff-7_top.png

   The top of signoff-8 is signoff-7's routed top, drawn the same: the lanes
   in a 2x2 cluster, the input stage in the west strip, and the fit solver,
   the register file and the event packer in the south strip.
