==============================================================
signoff-6: both levels routed, the lanes' clock offset set late
==============================================================

A ``make signoff`` at eight threads on a clone of main, started on commit
63382f4 with the lane's databases copied from the build of lane-44, and
restarted on 633025a, e3f173a and f689fd1 as faults in the new clock balance
came to light (see below). The results come from the run of f689fd1. Each
restart ran the lane's tree and global routing again, because their scripts
had changed. Each time the lane's global route came out byte for byte the same,
so its route, ECO and views stood, as the content stamps intend.

The lane again gives **SIGNOFF PASS** (30 checks) with lane-44's figures:
setup +0.0755 ns, hold +0.0494 ns, 45.4 mW. The top reached GDS and sign-off
for the first time since signoff-3, but it is not signed off.

Lanes' clock offset
-------------------

signoff-5's top showed hold at -0.606 ns at slow on its global routes,
between its registers and the lanes' inputs. The six-buffer line ahead of
the trunk had been set from the placement's estimates. On the global routes
the top's own tree read about 1 ns faster, and the lane pins came 0.11 ns
after the top's registers instead of 1.6 ns before them. The flow now sets
the line on the built tree (``flow/clock_balance.tcl``). It times every length
from ten buffers ahead of the core's root to ten ahead of the trunk, and keeps
the length with the most slack on the paths between the top and the lanes.
This is done once after the tree and again on the first global routes.

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics
     - Kept
     - Worst interface slack
     - With six buffers (the old line)
   * - tree
     - placement estimates
     - 6 ahead of the trunk
     - -0.055 ns (hold in -0.055, hold out -0.041)
     - -0.055 ns
   * - global route
     - global routes
     - 1 ahead of the trunk
     - +0.084 ns (hold in +0.084, hold out +0.088)
     - -0.454 ns

After the balance the interface paths no longer bind. Two flow faults showed
up on the way, and both are fixed:

- Timing the global routes after a net was destroyed crashed OpenROAD, and
  the resizer then refused an inconsistent parasitics state (EST-0104). The
  balance now only creates and reconnects buffers, then removes the unused
  ones, routes globally again and clears the estimates before the first
  repair.
- The tree's own nets were named like their drivers (``clock_core_1``). The
  routed top's netlist was then unreadable by sign-off's Yosys, and sign-off
  found no parasitics for 27 of its nets. This is fixed in commit 9ee2f3d.

Top flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-5
     - signoff-6
   * - tree
     - 1,728 tree cells, 575 hold cells
     - 1,694 tree cells, 825 hold cells; setup +0.209 ns, hold +0.022 ns
   * - global route
     - overflow 474; setup +0.106 ns, hold -0.267 ns (fast), -0.606 ns (slow)
     - overflow 842; setup -0.440 ns, hold -0.450 ns (fast), -0.207 ns (slow)
   * - route
     - stopped by hand
     - 2 markers (Metal3, the clock pin), 134 antenna nets, no diode round
   * - routed and extracted
     - n/a
     - setup -0.391 ns, hold -0.208 ns (fast), -0.079 ns (slow)
   * - ECO
     - n/a
     - 15 leaf buffers, 84 cells added, 6 resized, 85 nets rerouted;
       discarded (138 antenna nets against 134)

Lines from the flow's reports::

    lane clock offset: 0 core and 1 lane delay buffers, worst interface slack 0.084 ns
    router markers: 2
    nets breaking the antenna rules: 134, after 0 rounds of repair
    routed, extracted: setup at slow -0.391 ns, hold at fast -0.208 ns, hold at slow -0.079 ns
    ECO discarded, the routed database stands

At global route the worst setup path ran from ``res_valid`` to its output
port, behind two ``dlygate4sd3_1`` hold cells that the repair had placed at
the shared driver. The worst hold paths ran between the top's own registers
(``band_done``, ``res_data``, ``drop_count``). At placement estimates the top's
own tree spreads its registers from 3.7 to 5.2 ns at slow (5% to 95%: 4.06 to
4.74 ns). The east strip's branch runs through a long wire after a
``wire`` buffer of the tree's net repair, with 0.93 ns in its leaf buffer.
Building the tree without that repair spread the registers further, from 4.0
to 6.2 ns (an experiment on this run's placement).

The route's two markers come from the clock port's own net, which was
assigned the trunk's double-width rule and met the supply ring beside the
pin. The diode rounds run only on a route without markers, so the route kept
134 antenna nets. The ECO's route has no diode round either, so it came out
with four more and was discarded.

Top sign-off
------------

``SIGNOFF FAIL mrm_top``: 14 checks pass. Among them are placement, grid,
bench (17 of 17), coverage, macros, corners, sdc, constrained and
exceptions, plus the goals (die 8.047 mm2, 1.401:1).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict and cause
   * - lvs, levels
     - pass on their items. Both fail only because their pending rows are
       stale, and the rows have been taken off. The lanes are black boxes
       with the lane's passing report.
   * - drc
     - M3.b at the clock pin (the port net's rule), and TM2.b at (222.13,
       1312.20), a 0.4 um jog of ``net6117`` off its TopMetal2 track beside
       ``lane_ref_data[255]``. The router's checker holds TopMetal2 to the
       LEF's spacing, not to the kit's 2.0 um. No off-grid marker, and the
       lane is read as a black box.
   * - routing
     - the same two places: 2 Metal3 and 4 TopMetal2 spacing markers
   * - antenna
     - 134 nets, no diode round (see above)
   * - slack
     - setup -0.523 ns at slow in the memory test mode, ``cand_tready`` to
       ``cand_tvalid``; hold -0.208 ns at fast, ``next_index`` to ``band_done``,
       18 endpoints
   * - clocks
     - port skew 0.592 ns against 0.5 ns, with the input stage's reference
       registers at 2.98 ns against a mean of 3.57 ns; 878 ps of clock slew at
       typical at ``res_data[13]``, on 13 pins
   * - electrical
     - 6 pins over their Liberty load limit, worst 353.9 fF at
       ``res_data[60]``'s register output against 300 fF
   * - gatesim, rtl, structure, crossings, equiv, power, ir, parasitics
     - did not run on the final netlist: ``clock_core_1`` named both a cell and
       a net
   * - record
     - no row for the top in runs/signoff.csv

The project checks and the hand-off were stopped once the top's verdict was
in, because they read the same unreadable netlist.

.. figure:: pictures/signoff-6_top.png

   The routed top of signoff-6. The lanes form a 2x2 cluster, the input stage
   sits in the west strip, and the fit solver, the register file and the
   event packer in the south strip.
