===============================================================
signoff-7: a whole run on a new machine, and the port registers
===============================================================

A ``make signoff`` at eight threads on a clean clone of main, from an empty
build folder, since the machine of signoff-6 was replaced and its build was
gone. It started on commit 42429b5. The top's flow was stopped twice in its
global routing to try an alignment of the port registers' clock (below), and
the run was started again on commit 1ef5394, which takes that step back out.
The figures below come from that last start. Its lane databases are those of
the first start, since nothing of the lane's flow changed in between, and its
lane global route came out byte for byte the same when the stage ran again.

The lane gives **SIGNOFF PASS** (29 checks) with the figures of lane-44 and
signoff-6: setup +0.0755 ns, hold +0.0494 ns, 45.4 mW. Its route has no router
marker and no antenna net after two diode rounds, and its ECO was kept::

    routed, extracted: setup at slow -0.094 ns, hold at fast -0.103 ns, hold at slow -0.069 ns
    clock sinks given a leaf buffer: 2
    cells added: 123, resized: 17, nets routed again: 154
    router markers: 0, against 0 after routing
    ECO kept

Port registers' clock
---------------------

Sign-off holds each of the top's port registers within 500 ps of their mean
clock arrival. signoff-6 missed by 0.092 ns, with the input stage's reference
registers early. A step was tried at the top's first global routes that times
the port registers and puts ``sg13g2_buf_2`` delay buffers ahead of the clock
buffers of the early ones (commits a300411 and 0426214, taken back in
1ef5394). It was tried four times, the last two as experiments on this run's tree at
six threads:

.. list-table::
   :header-rows: 1

   * - Try
     - Registers
     - Before (slow, ns)
     - After
     - Outcome
   * - toward the mean
     - 4,169
     - mean 4.119, 2.652 to 5.004
     - 1,289 buffers, mean 5.060, 2.652 to 5.898
     - stopped: the flow frees ``scan_en``, so every scan flop counted, and
       the mean rose with each round
   * - window below the latest
     - 471
     - mean 3.817, 2.796 to 5.004
     - 757 buffers, 4.579 to 5.430
     - stopped: the lanes' offset found no line better than -1.009 ns
   * - the same, lanes left out
     - 467
     - mean 3.826, 3.591 to 5.004
     - 707 buffers, mean 4.653, 4.579 to 5.430
     - experiment on this run's tree, interface paths unchanged
   * - the same, registers on branch nets delayed alone
     - 467
     - mean 3.826, 3.591 to 5.004
     - 760 buffers, mean 4.643, 4.579 to 5.004
     - experiment: all within 0.36 ns of the mean, interface paths unchanged
       but for setup into the lanes (1.733 to 1.644 ns)

The second try put twelve buffers on a lane's clock pin. The lanes route as
core cells during global routing, so a lane's clock pin, reached from an input
through the lane's boundary, passed for a register. In the third the window's
top rose by 0.43 ns, because a buffer ahead of a branch buffer moved every
group below it. The fourth, which delays a register on a branch net alone,
holds every port register within 0.36 ns of the mean on the global routes, at
the cost of 760 buffers and 0.8 ns more latency for most of them. It came too
late for this run, so the step is not in the flow. On the global routes the
port registers spread by 1.41 ns, and the late side (the residual registers on
the east strip's branch, 1.18 ns after the mean) is the larger miss there,
where signoff-6's extraction showed the early side. Shortening that branch
would need far fewer buffers than delaying every other port register.

Idle clock gating at the lane
-----------------------------

The idle clock gating of the specification's plan was built at the lane beside
this run, at six threads. It added 542 cells at the tree and the repair
(17,932 against 17,390), and the first global routes overflowed by 9, 22 and
23 (against 1), in the south-east channel of port 4. The router was stopped
in its eighteenth iteration with 133 to 293 markers left. The gating stays off
the main line.

Top flow
--------

The top's tree, global routes and detailed route are those of the flow of
signoff-6 with the two fixes of commit 9ee2f3d, which signoff-6 found: the
tree's own nets are named apart from their cells, and the clock port's own net
keeps the default width. The route is now clean, so the diode rounds run, and
no antenna net is left.

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-6
     - signoff-7
   * - tree
     - 1,694 tree cells, 825 hold cells; setup +0.209 ns, hold +0.022 ns
     - the same
   * - global route
     - overflow 842; setup -0.440 ns, hold -0.450 ns (fast), -0.207 ns (slow);
       1 buffer ahead of the trunk, interface +0.084 ns
     - overflow 402; setup -0.217 ns, hold -0.206 ns (fast), -0.019 ns (slow);
       no buffer on either line, interface +0.133 ns
   * - route
     - 2 markers (Metal3, the clock pin), 134 antenna nets, no diode round
     - no marker, no antenna net after 3 diode rounds (208, 3 and 1 diodes)
   * - routed and extracted
     - setup -0.391 ns, hold -0.208 ns (fast), -0.079 ns (slow)
     - setup +0.128 ns, hold -0.023 ns (fast), +0.054 ns (slow)
   * - ECO
     - discarded (138 antenna nets against 134)
     - 3 drivers over their load limit sized up, 1 cell sized for setup,
       43 hold buffers; routed to no marker, then its diode round broke a
       trunk net and the stage stopped

Lines from the flow's reports::

    overflow: 402, at most 1000
    lane clock offset: 0 core and 0 lane delay buffers, worst interface slack 0.133 ns
    router markers: 0
    nets breaking the antenna rules: 0, after 3 rounds of repair
    routed: setup at slow 0.128 ns, hold at fast -0.023 ns, hold at slow 0.054 ns

The ECO's own route reached no marker. Its diode round then placed two
diodes, and the router's reroute ended on a broken net::

    Error: checkConnectivity break, net clock_trunk_19_net
    [ERROR DRT-0206] checkConnectivity error.

The stage stopped there, so the top's final database and GDS, its sign-off,
the project checks and the hand-off were not reached, and the top's verdict is
still that of signoff-6. The ECO's finish now discards the ECO when a diode
round fails, as it does when the ECO routes less cleanly than the route, so
that the routed database goes on to sign-off. At global route the worst paths lie
in the event packer's output stage, from the FIFO's read pointer to the
candidate registers (-0.217 ns) and from ``cand_tready`` to the read pointer
(-0.206 ns).

.. figure:: pictures/signoff-7_top.png

   The routed top of signoff-7, drawn from its route database: the lanes in a
   2x2 cluster, the input stage in the west strip, and the fit solver, the
   register file and the event packer in the south strip.

.. figure:: pictures/signoff-7_lane.png

   The lane of signoff-7: the five SRAMs on the west side with the ports'
   registers between them, the datapath in the east half.
