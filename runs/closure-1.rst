=========================================================
closure-1: correlation, electrical limits, port registers
=========================================================

Experiments after run signoff-3 (lane-19 to lane-23, top-12 to top-15), each
from a saved stage database of the runs before it, at four to six threads,
judged at global route and, for the lane, after detailed routing and
extraction. Slack is the flow's own report (``flow/final.tcl``), at the slow
corner for setup and the fast corner for hold; sign-off's figure of the same
layout has been 0.3 to 0.5 ns worse at the lane (run signoff-3 against its
flow report), so these figures are estimates of sign-off's.

What sign-off's extraction showed
---------------------------------

Sign-off extracts once with the kit's nominal rules and scales the capacitance
to 1.12 times at the slow corner and 0.88 times at the fast one (its SPEF
units). The flow's estimates used the nominal values at both corners. Measured
on 1,475 nets of the lane of run signoff-2, the global-route estimate of wire
capacitance was 0.51 times the extraction on nets under 5 fF and 1.17 times on
nets over 20 fF. The short nets of a compact clock subtree therefore read slow
and the long nets of the ungated register tree fast: at the slow corner the
datapath registers' clock arrives 0.30 ns earlier after extraction than at
global route, and the ports' ungated registers no earlier.

The flow's lane views were written after an extraction that OpenROAD does not
annotate into the timer, so they carried no wire delay at all.

Changes and what each gave
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Change, from the run before
     - After global route
     - After extraction
   * - lane-19
     - estimates and the final SPEF at 1.12 and 0.88 times the capacitance at
       slow and fast; views read the final SPEF; setup margin 0.3 ns, hold
       margin 0.08 ns; repair to 300 fF and 30% under the slew and load
       limits; clock wires split at 300 um
     - overflow 4, setup +0.336, hold -0.040
     - setup -0.984, hold +0.041; no router marker, no antenna net
   * - lane-20
     - clock wires no longer split: at 300 um the split spread the ungated
       registers' clock arrival over 0.85 ns at the tree (0.30 ns before)
     - overflow 4, setup +0.239, hold +0.006
     - setup -1.066 (the shared BIST compare), hold +0.007; clean
   * - lane-21
     - each port's own registers (RTL change in the specification's freeze
       table) kept apart by synthesis
     - overflow 2, setup +0.304, hold -0.109
     - setup -0.461 (a port's pixel select on a weak gate and a long wire),
       hold -0.034; 2 router markers and 2 antenna nets after the diode round
   * - lane-22
     - flow limit of 1.25 ns on data slew
     - overflow 2, setup +0.274, hold +0.042
     - setup -0.210 (the same select, the slot register clocked 0.76 ns after
       the median's register), hold -0.031; 2 router markers after the diode
       round, no antenna net
   * - lane-23
     - Metal4 blocked over the 40 um strip of each SRAM along its pin edge,
       where the shorts with the supply pins appear
     - overflow 32
     - stopped: 134 router markers after five iterations, not converging

One more lane run (lane-24) went beside the release run: lane-22 with the tree
built and estimated with clock wires of 1.1 ohm and 0.21 fF a micron (Metal3
and Metal4 with their coupling) instead of the platform's 2.49 ohm and 0.145 fF.
Its flow report read setup -0.126 ns and hold -0.050 ns, with 2 router markers
and 3 antenna nets after the diode round, and the slot register still clocked
0.84 ns after the median's register. The skew did not change, so the setting was
not kept.

The router's shorts after the diode round lie on Metal4 inside a supply pin of
macro 4, at its pin edge. Routing the same database again, and routing again
after removing the shorted net's wires, left the same two markers. A lane
whose diodes come from ``repair_antennas`` after global routing, before the
detailed route, went through two rounds of the incremental global router in 15
minutes without finishing and was stopped.

At the top, the lane-21 views and every flow change above overflowed the
global route by 1,685 (top-12, limit 1,000; signoff-3 had 104). The first
global route, before any repair, read:

.. list-table::
   :header-rows: 1

   * - Run
     - Top settings
     - First global route overflow
   * - top-11 (signoff-3)
     - as in d82ecd4
     - 49
   * - top-13
     - 300 fF and 50% under the electrical limits, hold margin 0.08 ns, clock
       wires split at 500 um, setup margin 0.2 ns
     - 898
   * - top-14
     - as top-13 without the 300 fF and the electrical margin
     - 201
   * - top-15
     - as top-14 with the hold margin of d82ecd4 (0.03 ns) and no split
     - 200

The whole run of commit 0aea3e1 (``make signoff`` on a clean clone at eight
threads, started as signoff-4) placed the lane differently from lane-21 and
lane-22, which were placed at four threads, and its global route overflowed
by 31 at the east mouth of channel C (x 763 to 777 um, y 0 to 79 um), where
the south control pins along the stack's south edge enter the channel. Its
detailed route stayed near 165 markers through fourteen iterations. Two lane
runs from the same netlist went beside it:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Change, from lane-25 (the whole run's lane)
     - After global route
     - After extraction
   * - lane-26
     - placement density 0.55 instead of 0.60 (eight threads)
     - overflow 86
     - not routed
   * - lane-27
     - the south control pins moved from under the stack to the south edge
       east of it, beside the data pins (seven threads)
     - overflow 0, setup +0.262
     - setup +0.041, hold -0.052; 5 router markers (Metal4 shorts with VSS
       at macro 4's pin edge again), 1 antenna net

The whole run was stopped by hand after its lane's route had spent 26 minutes
on its fifteenth iteration. Two more lane runs from the same netlist followed:

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Change, from lane-25
     - After global route
     - After extraction
   * - lane-28
     - the pins of lane-27, at eight threads
     - overflow 0, setup +0.262
     - setup +0.041, hold -0.052; the same 5 router markers and 1 antenna
       net as lane-27
   * - lane-29
     - the pins of lane-25 without the lane's flow limits (300 fF, 1.25 ns,
       30% margin), at seven threads
     - overflow 3, hold -0.014
     - not routed

Lane-28 gives lane-27's result to the digit at eight threads instead of seven.
Lane-29 points at the 1.25 ns slew limit and its buffers as what crowded
channel C with the control pins under the stack. The pins of lane-27 are now
the flow's (``flow/floorplan_mrm_lane.tcl``); the top has not yet run with
them.

Sign-off of lane-28 (``signoff run`` on its layout, signoff 1.6d) met setup
for the first time, at +0.041 ns at the slow corner, as the flow's report had
read. Its electrical check was clean (only the stale pending row failed) and
DRC passed. Open: hold -0.052 ns at fast (read registers to hold registers in
port 1) and -0.041 ns at slow (write data to a macro), two clock pins at 216.7
ps of slew at typical, 5 router markers with 2 LVS shorts at macro 4's pin
edge, and one antenna net. Its gate-level runs failed on every fourth residual
word, and with them the power and IR checks, which run on the workload. The cause was in the RTL change of 19d0d90: the apply
pass's pixel select computed the slot minus one inside the part-select index,
at 32 bits, so slot 0 gave an index below the word. Verilator, the RTL
bench's simulator, folds such an index back into the word and read the right
pixels; synthesis does not. The fix gives the subtraction its own two bits, as
the lane's ``apply_pair`` had. With it the synthesized netlist passes all
twelve gate-level runs, the bench and coverage pass, and the lane's mutant
draw passes again (26 of 30; the survivor of the statistics pixel select that
the first change drew is no longer drawn). The layouts of lane-21 to lane-28
and of the stopped whole run carry the faulty select; their timing stands as
measured, since the fix is one two-bit subtraction.

The top then ran with lane-28's views and the flow of commit f6f77b8
(top-17, eight threads): after the tree setup +0.148 ns and hold
+0.022 ns (2,014 tree buffers, 1,296 hold buffers); after global route
overflow 326, setup -0.408 ns and hold -0.194 ns at fast. Its worst setup path
is the input ``scan_in[15]`` driving 495 fF through one buffer to
``u_lane3/scan_in[3]``; its clock arrives 6.8 ns after the port, against 4.4 ns
in signoff-3, because the tree now allows for lane views that carry their
wires. Its first detailed route was down to 1 marker after 16 iterations, 31
minutes in, when this record was written; the diode round and the extraction
had not run.

A last top run (top-16) took the settings of top-15 with the 300 fF limit
alone, without the electrical margin: first global route 322, final 349, and
setup -1.925 ns at global route. Its worst path starts at ``band_done``, whose
net is 1.1 mm long (607 fF of wire, 3.8 ns of slew) because the scan chain
runs from that register in the south strip to
``u_fit_solver.lane_last_sums[72]`` in the channel between the lane rows; the
same path read -1.491 ns in top-14. The repair after global routing leaves
such nets over 300 fF. Scan connections that long need a buffer of their own
or a chain order that stays within a strip.

The 300 fF limit and the 50% electrical margin at the top account for most of
the rise (898 against 201): they buffer the long nets between the lanes in the
39.84 um and 37.8 um channels. The top therefore keeps the libraries' limits
and the hold margin of d82ecd4, with the setup margin of 0.2 ns and the
corner-scaled estimates; that is the flow of the whole run started as signoff-4
and stopped (above).
Top-13 and top-15 were stopped in their global route once the release run
started; top-14 ran on beside it.
