====
Runs
====

Each row is one run of the flow. WNS and TNS are setup at the slow corner
(1.08 V, 125 C) and hold is at the fast corner, all with 5% OCV, 0.25 ns of
setup uncertainty. Up to lane-10 they come from placement or global-route
parasitics and are estimates. Overflow is the global router's total. Area is the standard-cell
area after placement, and utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-1
     - mrm_lane
     - 1724a0c, flow before 7d59801
     - placement
     - -0.406
     - -5.176
     - +0.031
     - not routed
     - not run
     - 271,496 (52.8%)
     - lane-1
   * - lane-2
     - mrm_lane
     - 1724a0c, flow before 7d59801
     - placement
     - +0.413
     - 0
     - +0.034
     - not routed
     - not run
     - 268,616 (52.5%)
     - lane-1
   * - lane-3
     - mrm_lane
     - 1724a0c, flow before 7d59801
     - placement
     - -0.987
     - not kept
     - not kept
     - not routed
     - not run
     - not kept
     - lane-4
   * - lane-4
     - mrm_lane
     - 1724a0c, 7d59801
     - placement, views
     - +0.599
     - 0
     - +0.024
     - not routed
     - not run
     - 282,361 (52.3%)
     - lane-4
   * - top-1
     - mrm_top
     - a833bc5, flow before 7d59801
     - placement
     - -1.881
     - -72.106
     - +0.090
     - not routed
     - not run
     - 424,671
     - top-1
   * - top-2
     - mrm_top
     - a833bc5, flow before 7d59801
     - placement
     - -1.004
     - -15.890
     - +0.090
     - not routed
     - not run
     - 421,781
     - top-1
   * - top-3
     - mrm_top
     - 08b3152
     - placement
     - -2.585
     - -94.070
     - +0.089
     - not routed
     - not run
     - 437,102
     - top-1
   * - top-4
     - mrm_top
     - 0ee65c3
     - placement
     - -2.726
     - -29.513
     - +0.089
     - not routed
     - not run
     - 436,194
     - top-1
   * - top-5
     - mrm_top
     - 0ee65c3, wider strips
     - placement
     - +0.712
     - 0
     - +0.090
     - not routed
     - not run
     - 412,500
     - top-5
   * - lane-5
     - mrm_lane
     - 76c0da2 and the clock tree and global route stages
     - clock tree; global route failed
     - -0.112 (after global route)
     - -0.72
     - -0.381
     - 58,000 (Metal3 28,593)
     - not run
     - not kept
     - cts-1
   * - top-6
     - mrm_top
     - 76c0da2 and the clock tree and global route stages
     - clock tree; global route not finished
     - -0.267 (after the tree)
     - -0.65
     - -1.088
     - not finished
     - not run
     - not kept
     - cts-1
   * - lane-6
     - mrm_lane
     - 0ee65c3, fence with the select, pin edges on tiles
     - global route
     - not kept
     - not kept
     - not kept
     - 4,809
     - not run
     - not kept
     - route-1
   * - lane-7
     - mrm_lane
     - 0ee65c3, as lane-6 with south pins moved
     - global route
     - -3.142 (after global route)
     - -276.636
     - -0.491
     - 45,359
     - not run
     - not kept
     - route-1
   * - lane-8
     - mrm_lane
     - 0ee65c3, tie cells fenced
     - global route
     - -1.752 (after global route)
     - -116.343
     - -0.873
     - 13,594
     - not run
     - not kept
     - route-1
   * - lane-9
     - mrm_lane
     - 0ee65c3, south pins back
     - global route
     - -2.621 (after global route)
     - -236.810
     - -0.500
     - 15,137
     - not run
     - not kept
     - route-1
   * - lane-10
     - mrm_lane
     - 0ee65c3, blocks routed as core cells
     - global route
     - -1.557 (after global route)
     - -129.300
     - -0.948
     - 1,443
     - not run
     - not kept
     - route-1
   * - lane-11
     - mrm_lane
     - 0ee65c3, gates beside subtrees, repair after global route
     - detailed route (8 iterations), GDS, sign-off
     - -2.378 (sign-off, slow)
     - see signoff-1
     - -0.518 (sign-off, fast)
     - 1,291
     - 7,020 router markers, 385 DRC
     - 319,637 (54.9%)
     - route-1, signoff-1
   * - top-7
     - mrm_top
     - 0ee65c3, views of lane-11
     - global route
     - +0.057 (after the tree)
     - 0
     - +0.030 (after the tree)
     - 7,808
     - not run
     - 478,666
     - route-1
   * - lane-12
     - mrm_lane
     - 0ee65c3, scan_en buffered, shared registers out of the fences, closure over nets of up to 4 loads
     - detailed route (8 iterations)
     - -0.001 (after the tree)
     - -0.001
     - +0.031 (after the tree)
     - 1,386
     - 7,572 router markers
     - not kept
     - route-1
   * - top-8
     - mrm_top
     - 0ee65c3, views of lane-11, router stopped after 4 iterations
     - detailed route, GDS, sign-off without decks
     - -0.498 (sign-off, slow)
     - see signoff-1
     - -0.217 (sign-off, fast)
     - 7,808
     - 3,378 router markers, decks not run
     - 482,797
     - route-1, signoff-1
   * - lane-13
     - mrm_lane
     - 03be348 (ingest gates by reference, fence by loads)
     - detailed route, one diode round
     - -0.742 (after global route), -0.908 (routed, extracted)
     - -15.076 (after global route)
     - -0.052 (after global route), -0.101 (routed, extracted)
     - 1
     - 0 router markers before the diode round, 4 after it
     - 314,706 (54.2%, after the tree)
     - route-2
   * - lane-14
     - mrm_lane
     - 33dd708 (second repair round after global route)
     - global route
     - +0.131 (after global route)
     - 0
     - -0.081 (after global route)
     - 1
     - not run
     - not kept
     - route-2
   * - lane-15
     - mrm_lane
     - as lane-14, Metal4 blocked over the macros
     - detailed route
     - -0.034 (after global route)
     - -0.034
     - +0.005 (after global route)
     - 28
     - 117 router markers
     - not kept
     - route-2
   * - top-9
     - mrm_top
     - placed with the grid of d9ad5db, tree and routes with f367300
     - detailed route (4 threads)
     - -0.584 (after global route)
     - -1.244
     - -0.179 (after global route)
     - 285
     - see route-2
     - 485,377 (81.8%, lanes as macros)
     - route-2
   * - lane-16
     - mrm_lane
     - f367300, release run of ``make signoff``
     - GDS, views, sign-off
     - -1.424 (sign-off, slow)
     - see signoff-2
     - -0.082 (sign-off, fast, shift)
     - 2
     - 10 router markers, DRC clean
     - 318,030
     - signoff-2
   * - top-10
     - mrm_top
     - f367300, release run of ``make signoff``
     - GDS, sign-off (DRC unfinished)
     - -0.404 (sign-off, slow)
     - see signoff-2
     - -0.072 (sign-off, fast)
     - 104
     - 60 router markers; DRC unfinished
     - 485,377 (81.8%, lanes as macros)
     - signoff-2
   * - lane-18
     - mrm_lane
     - d82ecd4, release run of ``make signoff``
     - GDS, views, sign-off
     - -1.460 (sign-off, slow)
     - see signoff-3
     - -0.082 (sign-off, fast, shift)
     - 2
     - 9 router markers, DRC clean
     - 318,030 (54.5%)
     - signoff-3
   * - top-11
     - mrm_top
     - d82ecd4, release run of ``make signoff``
     - GDS, sign-off
     - -0.403 (sign-off, slow)
     - see signoff-3
     - -0.065 (sign-off, fast)
     - 104
     - no router markers; DRC marks only the kit's SRAMs
     - 494,096 (82.1%, lanes as macros)
     - signoff-3
   * - lane-19
     - mrm_lane
     - d82ecd4 with corner-scaled estimates, margins, electrical limits, clock wires split at 300 um
     - final, 4 threads
     - -0.984 (flow, slow x1.12)
     - -21.066
     - +0.041
     - 4
     - no router marker, no antenna net
     - 323,542 (54.8%)
     - closure-1
   * - lane-20
     - mrm_lane
     - as lane-19 without the split
     - final, views, 6 threads
     - -1.066 (flow)
     - -7.019
     - +0.007
     - 4
     - no router marker, no antenna net
     - 320,213 (54.6%)
     - closure-1
   * - lane-21
     - mrm_lane
     - as lane-20 with the ports' own registers (19d0d90)
     - final, views, 4 threads
     - -0.461 (flow)
     - -7.951
     - -0.034
     - 2
     - 2 router markers, 2 antenna nets
     - 327,815 (54.7%)
     - closure-1
   * - lane-22
     - mrm_lane
     - as lane-21 with the 1.25 ns slew limit
     - final, 4 threads
     - -0.210 (flow)
     - -0.772
     - -0.031
     - 2
     - 2 router markers
     - 330,502 (54.9%)
     - closure-1
   * - lane-23
     - mrm_lane
     - as lane-22 with Metal4 blocked along the SRAMs' pin edges
     - detailed route, stopped
     - +0.233 (global route)
     - 0
     - +0.005 (global route)
     - 32
     - 134 markers after 5 iterations
     - 330,502 (54.9%)
     - closure-1
   * - lane-24
     - mrm_lane
     - as lane-22 with the tree built on extraction-like clock wires
     - final, 4 threads
     - -0.126 (flow)
     - -0.464
     - -0.050
     - 2
     - 2 router markers, 3 antenna nets
     - 331,319 (54.9%)
     - closure-1
   * - top-12
     - mrm_top
     - lane-21 views, every lane setting at the top too
     - global route, failed
     - -0.054 (tree)
     - -0.092
     - +0.074 (tree)
     - 1,685
     - not routed
     - 525,300 (82.5%, lanes as macros)
     - closure-1
   * - top-13
     - mrm_top
     - as top-12 without the 1.25 ns slew limit
     - global route, stopped
     - -0.083 (tree)
     - -0.092
     - +0.076 (tree)
     - 898 (first pass)
     - not routed
     - see closure-1
     - closure-1
   * - top-14
     - mrm_top
     - as top-13 without the 300 fF limit and electrical margin
     - global route
     - -0.016 (tree)
     - -0.035
     - +0.075 (tree)
     - 201 (first pass)
     - not routed
     - see closure-1
     - closure-1
   * - top-15
     - mrm_top
     - as top-14 with hold margin 0.03 ns and no clock wire split
     - global route, stopped
     - see closure-1
     - not reached
     - not reached
     - 200 (first pass)
     - not routed
     - see closure-1
     - closure-1
   * - top-16
     - mrm_top
     - as top-15 with the 300 fF limit alone
     - global route
     - -1.925 (global route)
     - -36.338
     - +0.003 (global route)
     - 349
     - not routed
     - see closure-1
     - closure-1
   * - lane-25
     - mrm_lane
     - 0aea3e1, release run of ``make signoff`` (signoff-4)
     - detailed route
     - +0.303 (global route)
     - 0
     - -0.005 (global route)
     - 31
     - near 165 markers after 14 iterations
     - 331,449 (54.9%)
     - closure-1
   * - lane-26
     - mrm_lane
     - as lane-25 with placement density 0.55
     - global route
     - +0.295 (global route)
     - 0
     - -0.177 (global route)
     - 86
     - not routed
     - see closure-1
     - closure-1
   * - lane-27
     - mrm_lane
     - as lane-25 with the south control pins east of the stack
     - final, 7 threads
     - +0.041 (flow)
     - 0
     - -0.052
     - 0
     - 5 router markers, 1 antenna net
     - see closure-1
     - closure-1
   * - top-17
     - mrm_top
     - lane-28's views and the flow of f6f77b8
     - detailed route, still running when recorded
     - -0.408 (global route)
     - -1.004
     - -0.194 (global route)
     - 326
     - 1 router marker after 16 iterations, before the diode round
     - see closure-1
     - closure-1
   * - lane-28
     - mrm_lane
     - as lane-27 at eight threads; the flow after this run
     - final, 8 threads
     - +0.041 (flow)
     - 0
     - -0.052
     - 0
     - 5 router markers, 1 antenna net
     - see closure-1
     - closure-1
   * - lane-29
     - mrm_lane
     - as lane-25 without the lane's flow limits
     - global route, 7 threads
     - +0.233 (global route)
     - 0
     - -0.014 (global route)
     - 3
     - not routed
     - see closure-1
     - closure-1
   * - lane-30
     - mrm_lane
     - 2035b5f, Metal5 blocked at the macros' pin edges
     - detailed route, stopped
     - +0.174 (global route)
     - 0
     - +0.013 (global route)
     - 10
     - 124 at the 10th iteration
     - see closure-2
     - closure-2
   * - lane-31
     - mrm_lane
     - lane-30, Metal2 to Metal4 closed inside the macros
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 15
     - 109 at the 14th iteration
     - see closure-2
     - closure-2
   * - lane-32
     - mrm_lane
     - closed interiors without the Metal5 block
     - routed, 4 threads
     - +0.390 (global route)
     - 0
     - +0.045 (global route)
     - 5
     - 6 markers, 5 antenna nets
     - see closure-2
     - closure-2
   * - lane-33
     - mrm_lane
     - lane-32 with 100 congestion iterations
     - global route
     - n/a
     - n/a
     - +0.035 (global route)
     - 1
     - not routed
     - see closure-2
     - closure-2
   * - lane-34
     - mrm_lane
     - control, flow of 2035b5f
     - routed, 4 threads
     - -0.129 (extracted)
     - n/a
     - -0.150
     - 1
     - 2 markers, 1 antenna net
     - see closure-2
     - closure-2
   * - lane-35
     - mrm_lane
     - closed interiors, whole tiles
     - routed and ECO, 4 threads
     - -0.111 (extracted)
     - n/a
     - -0.123
     - 1
     - none; ECO discarded
     - see closure-2
     - closure-2
   * - lane-36
     - mrm_lane
     - lane-35 with the moved straps
     - routed and ECO, 4 threads
     - -0.094 (extracted)
     - n/a
     - -0.103
     - 1
     - none; ECO discarded
     - see closure-2
     - closure-2
   * - lane-37
     - mrm_lane
     - lane-36, Metal5 blocked over the macros
     - global route
     - +0.384 (global route)
     - 0
     - -0.303 (global route)
     - 110
     - not routed
     - see closure-2
     - closure-2
   * - lane-38
     - mrm_lane
     - lane-36, channel C's weight 1.3
     - detailed route, stopped
     - -0.182 (global route)
     - -4.560
     - -0.079 (global route)
     - 0
     - not finished
     - see closure-2
     - closure-2
   * - lane-39
     - mrm_lane
     - lane-38, Metal5 blocked over the macros
     - detailed route, stopped
     - -0.180 (global route)
     - -3.627
     - -0.061 (global route)
     - 0
     - not finished
     - see closure-2
     - closure-2
   * - lane-40
     - mrm_lane
     - lane-36, Metal5 blocked above the first strap
     - global route, 6 threads
     - +0.307 (global route)
     - 0
     - +0.037 (global route)
     - 9
     - not routed
     - see closure-2
     - closure-2
   * - lane-41
     - mrm_lane
     - lane-36 with a hold margin of 0.25 ns
     - detailed route, stopped
     - -0.098 (global route)
     - -0.388
     - +0.195 (global route)
     - 68
     - about 500 at the 4th iteration
     - see closure-2
     - closure-2
   * - lane-42
     - mrm_lane
     - ECO on lane-36 with Metal5 blocked while rerouting
     - ECO and final, 6 threads
     - +0.121 (extracted)
     - 0
     - -0.001
     - n/a
     - none, ECO kept
     - see closure-2
     - closure-2
   * - top-18
     - mrm_top
     - 300 fF repair, chains by region, lane-28's views
     - detailed route, 4 threads, stopped in the diode rounds
     - +0.143 (global route)
     - 0
     - -0.136 (global route)
     - 693
     - 0 after 10 iterations
     - see closure-2
     - closure-2
   * - top-19
     - mrm_top
     - top-18 with a placement density of 0.55
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 658
     - not routed
     - see closure-2
     - closure-2
   * - lane-43
     - mrm_lane
     - ECO on signoff-5's route, diode rounds apart
     - ECO, final and sign-off, 6 threads
     - +0.115
     - 0
     - +0.041
     - 1
     - none; sign-off: 1 slew pin, 4 shift hold misses
     - 334,214
     - closure-2
   * - signoff-5
     - mrm_lane
     - d80d263, whole run
     - sign-off, 8 threads
     - +0.293
     - 0
     - +0.054
     - 1
     - none; sign-off fails electrical only (28 pins)
     - see signoff-5
     - signoff-5
   * - lane-44
     - mrm_lane
     - f10a52c, ECO again on signoff-5's route
     - ECO and sign-off, 8 threads
     - +0.075
     - 0
     - +0.050
     - 1
     - none; SIGNOFF PASS
     - 334,813
     - signoff-5
   * - signoff-6
     - mrm_lane
     - f689fd1, whole run on lane-44's databases
     - sign-off, 8 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS
     - 334,813
     - signoff-6
   * - signoff-6
     - mrm_top
     - f689fd1, whole run
     - sign-off, 8 threads
     - -0.523
     - see signoff-6
     - -0.208
     - 842
     - M3.b at the clock pin, TM2.b at one jog; SIGNOFF FAIL
     - 492,150
     - signoff-6
   * - signoff-7
     - mrm_lane
     - 1ef5394, whole run from an empty build
     - sign-off, 8 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS
     - 334,813
     - signoff-7
   * - signoff-7
     - mrm_top
     - 1ef5394, whole run from an empty build
     - route and extraction; the ECO stopped (DRT-0206)
     - +0.128
     - 0
     - -0.023
     - 402
     - no router marker or antenna net; sign-off not run
     - see signoff-7
     - signoff-7
   * - signoff-8
     - mrm_top
     - 912c18f on signoff-7's build, route to sign-off (ECO discarded)
     - sign-off, 8 threads
     - +0.033
     - 0
     - -0.023
     - 402
     - none; SIGNOFF FAIL on slack, clocks, electrical, record
     - 494,510
     - signoff-8
   * - signoff-8
     - mrm_top
     - 3ef2fb8, ECO kept (try 3)
     - sign-off, stopped before DRC
     - -0.631
     - see signoff-8
     - -0.552
     - 402
     - clock_trunk_1_net open, 109 markers at trunk nets; SIGNOFF FAIL
     - see signoff-8
     - signoff-8
   * - signoff-8
     - mrm_lane
     - 464ce3d, ``make signoff`` on signoff-7's build
     - sign-off, 8 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS with the release bars
     - 334,813
     - signoff-8
   * - signoff-8
     - mrm_top
     - 464ce3d, ``make signoff`` on signoff-7's build, ECO skipped
     - sign-off, 8 threads
     - +0.033
     - 0
     - -0.023
     - 402
     - none; SIGNOFF FAIL on slack, clocks, electrical, record
     - 494,510
     - signoff-8
   * - signoff-9
     - mrm_lane
     - 9f1ebf2, ``make signoff`` on signoff-8's build, lane databases kept
     - sign-off, 8 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS with the release bars
     - 334,813
     - signoff-9
   * - signoff-9
     - mrm_top
     - 9f1ebf2, clock in regions, ``make signoff`` from synthesis
     - sign-off, 8 threads
     - +0.245
     - 0
     - +0.013
     - 514
     - none, 1 antenna net; SIGNOFF FAIL on antenna, electrical, record
     - 490,610
     - signoff-9
   * - signoff-10b
     - mrm_top
     - a1799b3 (24a0589 with marker rounds in the routing session), from synthesis and the route
     - sign-off, 8 threads
     - +0.375
     - 0
     - +0.029
     - 646
     - 1 short, 75 antenna nets; SIGNOFF FAIL on routing, antenna, lvs, electrical, record
     - 495,745
     - signoff-10
   * - signoff-10c
     - mrm_top
     - 19de84c (marker rounds in a new session), from the route
     - sign-off, 8 threads
     - +0.373
     - 0
     - +0.031
     - 646
     - 3 trunk nets open, 300 spacing markers, no antenna net; SIGNOFF FAIL
     - 496,410
     - signoff-10
   * - signoff-11a
     - mrm_lane
     - b0b838b, from an empty build
     - sign-off with the release bars, 8 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS
     - 334,813
     - signoff-11
   * - signoff-11b
     - mrm_top
     - b0b838b, from an empty build
     - sign-off, 8 threads
     - +0.532
     - 0
     - +0.040
     - 685
     - none; every item passes, then SIGNOFF PASS with the record written
     - 498,697
     - signoff-11
   * - signoff-12a
     - mrm_lane
     - 4a582e4, the layout of signoff-11
     - sign-off with the release bars, 6 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS
     - 334,813
     - signoff-12
   * - signoff-12b
     - mrm_top
     - 11e16af to the route, 49adcd1 from the ECO
     - ECO and sign-off, 8 threads
     - +0.398
     - 0
     - +0.064
     - 759
     - none; SIGNOFF PASS with the record written
     - 505,387
     - signoff-12
   * - trunk-1
     - mrm_top
     - 535296f, the final stage on signoff-12's ECO database
     - final stage, DRC and LVS, 4 threads
     - +0.558
     - 0
     - +0.064
     - 759
     - none after the own-net rule (2 Metal2 notches before it); 13 of 28
       trunk nets narrow at pins
     - 505,387
     - signoff-13
   * - signoff-13a
     - mrm_lane
     - 23839b7, from an empty build
     - sign-off with the release bars, 6 threads
     - +0.0755
     - 0
     - +0.0494
     - 1
     - none; SIGNOFF PASS
     - 334,813
     - signoff-13
   * - signoff-13b
     - mrm_top
     - 23839b7 from an empty build, 535296f from the final stage
     - the release run, 8 threads
     - +0.398
     - 0
     - +0.064
     - 759
     - none; SIGNOFF PASS with the release bars; 13 of 28 trunk nets narrow at pins
     - 505,387
     - signoff-13
   * - signoff-14a
     - mrm_lane
     - d4fbc17 from an empty build
     - the mended RTL, 8 threads
     - +0.260
     - 0
     - +0.048
     - -
     - none; all items pass but record, which a run with --record then wrote
     - 337,021
     - signoff-14
   * - signoff-14b
     - mrm_top
     - 195fc29 and b79905b from an empty build
     - the mended RTL and reachable taps, 8 threads
     - +0.203
     - 0
     - -0.139
     - 662
     - none; SIGNOFF FAIL on hold (-0.408 ns at slow), port skew 0.993 ns, one load of 304.3 fF and mutants
     - 506,717
     - signoff-14
   * - lane-45
     - mrm_lane
     - 3251cfa, from its synthesis
     - the lane after the constant part-selects, 8 threads
     - +0.244
     - 0
     - +0.028
     - -
     - none; SIGNOFF PASS, figures recorded
     - 333,951
     - signoff-14
   * - signoff-15a
     - mrm_lane
     - lane-45's layout, 4a58f63
     - sign-off with the release bars, 6 threads
     - +0.244
     - 0
     - +0.028
     - -
     - none; SIGNOFF PASS
     - 333,951
     - signoff-15
   * - signoff-15b
     - mrm_top
     - 4a58f63 with 462007c's clock and ECO scripts, on lane-45
     - the top with its clock regions set level on the extraction, 8 threads
     - +0.566
     - 0
     - +0.064
     - 691
     - none; SIGNOFF PASS with the release bars, figures recorded; 14 of 28 trunk nets narrow at pins
     - 504,035
     - signoff-15
   * - signoff-16a
     - mrm_top
     - 8b9e111 on signoff-15's route
     - the ECO's trunk step, 8 threads
     - +0.649 (flow)
     - 0
     - +0.064
     - 691
     - 1 Metal2 spacing beside a widened trunk path; SIGNOFF FAIL; 9 of 28 trunk nets narrow
     - 504,035
     - signoff-16
   * - signoff-16b
     - mrm_top
     - 8737b53 on signoff-15's route
     - the trunk step with larger obstructions, 8 threads
     - +0.649 (flow)
     - 0
     - +0.064
     - 691
     - 1 Metal2 spacing beside a trunk segment laid wide by the router; SIGNOFF FAIL; 10 of 28 narrow
     - 504,035
     - signoff-16
   * - signoff-16c
     - mrm_top
     - 8e666a5 on signoff-16b's ECO route
     - the trunk step discarded, 8 threads
     - +0.649 (flow)
     - 0
     - +0.064
     - 691
     - the layout of signoff-15; 14 of 28 trunk nets narrow
     - 504,035
     - signoff-16
   * - signoff-17a
     - mrm_lane
     - lane-45's layout, 42fe545
     - sign-off with the release bars, 6 threads
     - +0.244
     - 0
     - +0.028
     - -
     - none; SIGNOFF PASS
     - 333,951
     - signoff-17
   * - signoff-17b
     - mrm_top
     - 42fe545 on signoff-15's route
     - the trunk step giving paths laid wide the default width beside a rerouted net, 8 threads
     - +0.566
     - 0
     - +0.064
     - 691
     - none; SIGNOFF PASS with the release bars, figures recorded; 10 of 28 trunk nets narrow
     - 504,035
     - signoff-17
   * - signoff-18a
     - mrm_lane
     - cd022ea, from its synthesis
     - the lane with the frame wait, sign-off with the release bars, 8 threads
     - +0.246
     - 0
     - +0.050
     - 0
     - none; SIGNOFF PASS, figures recorded
     - 337,712
     - signoff-18
   * - signoff-18b
     - mrm_top
     - cd022ea, from its synthesis
     - the top on signoff-18a, ECO and trunk step as in signoff-17, 8 threads
     - +0.613
     - 0
     - +0.051
     - 582
     - none; SIGNOFF PASS with the release bars, figures recorded; 8 of 28 trunk nets narrow
     - 499,125
     - signoff-18
   * - signoff-19a
     - mrm_lane
     - the first start ring, not committed
     - final
     - -5.430
     - not read
     - not read
     - not read
     - not run
     - not read
     - signoff-19
   * - signoff-19b
     - mrm_lane
     - 0d65565, from its synthesis
     - final
     - +0.228
     - 0
     - +0.043
     - 0
     - none; SIGNOFF PASS, figures recorded
     - 346,033 (55.5%)
     - signoff-19
   * - signoff-19c
     - mrm_top
     - 0d65565, on signoff-19b
     - route, stopped in its first diode round
     - not read
     - not read
     - not read
     - 644
     - 68 router markers
     - not read
     - signoff-19
   * - signoff-19d
     - mrm_top
     - 0d65565, route of signoff-19c's global route with 40e8b58
     - route, new session of the marked nets
     - not read
     - not read
     - not read
     - 644
     - 68 router markers before the new session
     - not read
     - signoff-19
   * - signoff-19e
     - mrm_lane
     - c081f48, from its synthesis
     - final
     - +0.166
     - 0
     - +0.042
     - 0
     - none; SIGNOFF PASS with the release bars, figures recorded
     - 339,563 (55.5%)
     - signoff-19
   * - signoff-19f
     - mrm_top
     - c081f48 on signoff-19e, flow of 05a0ae0
     - route, stopped in the new session of the marked nets
     - not read
     - not read
     - not read
     - 601
     - 183 router markers before the new session
     - not read
     - signoff-19
   * - signoff-20a
     - mrm_top
     - c081f48, route of signoff-19f's global route, diode rounds routed from the global routes (not committed)
     - route, stopped in its second diode round
     - not read
     - not read
     - not read
     - 601
     - 0 markers and 21 antenna nets after round 1
     - not read
     - signoff-20
   * - signoff-20b
     - mrm_top
     - as signoff-20a, a round in place first (not committed)
     - route, stopped after its route from the global routes
     - not read
     - not read
     - not read
     - 601
     - 183 router markers
     - not read
     - signoff-20
   * - signoff-20c
     - mrm_top
     - as signoff-20a, route of 7887efc
     - route, stopped in the new session of the marked nets
     - not read
     - not read
     - not read
     - 601
     - 136 router markers before the new session
     - not read
     - signoff-20
   * - signoff-20d
     - mrm_lane
     - c081f48, layout of signoff-19e, route of 7887efc the same file, bench of 4c8f211
     - sign-off
     - +0.166
     - 0
     - +0.042
     - 0
     - none; SIGNOFF PASS with the release bars, figures recorded
     - 339,563 (55.5%)
     - signoff-20
   * - signoff-20e
     - mrm_top
     - c081f48 on signoff-19e, 2bf33fe (pins 2 um apart)
     - route, first pass, stopped in the new session
     - +0.244
     - 0
     - +0.066
     - 245
     - 50 shorts of pins on the ring's via pads, no other marker
     - not read
     - signoff-20
   * - signoff-20f
     - mrm_top
     - c081f48 on signoff-19e, 23e9d8c (pins 2.52 um apart)
     - global route, stopped by its overflow
     - not read
     - not read
     - not read
     - 1,193
     - not routed
     - not read
     - signoff-20
   * - signoff-20g
     - mrm_top
     - c081f48 on signoff-19e, 93a33e2 (pins 1 um apart, pin check)
     - global route, the same database as signoff-19f
     - +0.214
     - 0
     - +0.060
     - 601
     - not routed
     - not read
     - signoff-20
   * - signoff-21a
     - mrm_top
     - c081f48 on signoff-21b, 03b0d31 (west pins by the lane pins they feed), final stage of 42e1a35
     - sign-off
     - +0.646
     - 0
     - +0.041
     - 106
     - none; SIGNOFF PASS with the release bars, figures recorded
     - 509,997 (82.2%)
     - signoff-21
   * - signoff-21b
     - mrm_lane
     - c081f48, 886a12c (diodes at the SRAMs), from its synthesis
     - sign-off
     - +0.172
     - 0
     - +0.039
     - 1
     - none; SIGNOFF PASS with the release bars, figures recorded
     - 350,203 (56.2%)
     - signoff-21
   * - signoff-21c
     - mrm_lane
     - c081f48, flow of 252066d (no diodes at the SRAMs), from its synthesis
     - GDS, antenna check only
     - not read
     - not read
     - not read
     - not read
     - antenna-gds: one SRAM input at 227.8 against 200
     - not read
     - signoff-21
   * - signoff-22a
     - mrm_lane
     - 6e26ad6 (unpaired reference starts, start queue), from an empty build
     - sign-off
     - +0.195
     - 0
     - +0.029
     - 0
     - none; release bars passed but for the record of signoff-21b, then recorded
     - 354,066 (56.4%)
     - signoff-22
   * - signoff-22b
     - mrm_top
     - 6e26ad6 on signoff-22a, from an empty build
     - global route, stopped
     - +0.290 after the clock tree
     - 0
     - +0.074 after the clock tree
     - 85 before repair
     - not routed
     - not read
     - signoff-22

Records: `lane-1 <lane-1.rst>`_, `lane-4 <lane-4.rst>`_, `top-1 <top-1.rst>`_
(top-1 to top-4), `top-5 <top-5.rst>`_, `cts-1 <cts-1.rst>`_ (lane-5 and top-6),
`route-1 <route-1.rst>`_ (lane-6 to lane-12, top-7 and top-8),
`signoff-1 <signoff-1.rst>`_ (sign-off of lane-11), `route-2 <route-2.rst>`_
(lane-13 to lane-15 and top-9), `signoff-2 <signoff-2.rst>`_ (the first
whole ``make signoff``, lane-16 and top-10) and `signoff-3 <signoff-3.rst>`_
(the first complete ``make signoff``, lane-18 and top-11), and
`closure-1 <closure-1.rst>`_ (lane-19 to lane-29 and top-12 to top-17:
correlation with sign-off's extraction, electrical limits, the ports' own
registers), and `closure-2 <closure-2.rst>`_ (lane-30 to lane-43, top-18 and
top-19: macro pin edges, the ECO, the top's clock, scan and electrical limits),
and `signoff-5 <signoff-5.rst>`_ (the lane through the ECO and sign-off, and
lane-44), `signoff-6 <signoff-6.rst>`_ (both levels to sign-off, with the
lanes' clock offset set on the built tree), and `signoff-7 <signoff-7.rst>`_
(a whole run from an empty build, the port registers' clock, and the idle
clock gating at the lane), and `signoff-8 <signoff-8.rst>`_ (the top's
sign-off on signoff-7's route, the top's ECO and why it is skipped), and
`signoff-9 <signoff-9.rst>`_ (the top's clock in regions), and
`signoff-10 <signoff-10.rst>`_ (the top's loads and antennas on the global
routes, and the router's markers beside a trunk), and
`signoff-11 <signoff-11.rst>`_ (both levels from an empty build to sign-off), and
`signoff-12 <signoff-12.rst>`_ (the lanes' idle gate and the top's ECO), and
`signoff-13 <signoff-13.rst>`_ (the release run from an empty build, trunk-1 and the trunk's widening), and
`signoff-14 <signoff-14.rst>`_ (the mended RTL and reachable taps, with the top's clock regions out of balance after routing), and
`signoff-15 <signoff-15.rst>`_ (the top on lane-45, with its clock regions set level on the extraction), and
`signoff-16 <signoff-16.rst>`_ (the clock trunk's neighbours routed again in the ECO, trunk-3 to trunk-6),
and `signoff-17 <signoff-17.rst>`_ (trunk paths laid wide by the router narrowed beside a rerouted net, trunk-7),
and `signoff-18 <signoff-18.rst>`_ (both levels laid out again for two reference-path defects),
and `signoff-19 <signoff-19.rst>`_ (the lane laid out again for the start-of-frame pairing, and the top's route in its diode rounds),
and `signoff-20 <signoff-20.rst>`_ (the top's congestion beside the input stage and in the channel, and two spacings of its west pins),
and `signoff-21 <signoff-21.rst>`_ (antennas inside the macros, the top's west pins by the lane pins they feed, and both levels signed off).
and `signoff-22 <signoff-22.rst>`_ (the lane laid out again for unpaired reference starts and the start queue's limit, and the cause of the top's EM miss).
