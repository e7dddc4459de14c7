=====================================================
signoff-3: the first complete ``make signoff``
=====================================================

``make signoff`` ran once on a clean clone of commit d82ecd4 with an empty
build folder, at eight threads: both levels from RTL to GDS, the lane's views,
``signoff run`` on each level, and the project's checks. Both sign-off reports
are complete: every check of both levels ran and gave a verdict. The lane is
run lane-18 and the top run top-11 in the runs table. The whole run took 2
hours 55 minutes (21:31 to 23:26), of which 38 minutes were the top's DRC.

Against signoff-2 (commit f367300) the flow differed in three ways: the top's
router had 20 iterations instead of 4, the two south supply taps of each rail
sat on the 5 nm grid, and the top's DRC left out the kit's extra rule decks, as
signoff's release run does for a design of over 10,000 cells (in signoff-2
one of them had not finished after 2 hours 35 minutes; the five that finished
found no errors). The lane's flow was the same, and its layout came out the
same apart from the router's choices.

.. image:: pictures/signoff-3_lane.png
   :alt: the routed lane of run signoff-3: the SRAM stack on the west side with its three channels, the datapath east of it

Lane
----

The verdict is SIGNOFF OPEN (signoff 1.6d, 12 minutes with six jobs, beside the
top's flow): every check that fails is on the pending list.

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, grid, coverage, bench, crossings,
         parasitics, corners, clocks, constrained, exceptions, sdc, macros, rtl, power (43.97 mW),
         gatesim, ir, mutants (4 survivors of 30), drc
   OPEN  antenna      3 nets: 308.62 at u_datapath_gate GATE, 279.96 at macro 4's A_BIST_DIN[47],
                      209.80 at a statistics gate (at most 200)
   OPEN  electrical   66 pins over the slew limit at slow, worst 2.991 ns at the statistics gates'
                      GATE; 11 over 300 fF, worst 463.7 fF on stats_load; A_ADDR[5] of macros 2
                      and 3 at 0.713 ns at typical (at most 0.476 ns)
   OPEN  slack        setup -1.4597 ns: g_port[0].u_port.bist_check_address to
                      g_port[4].u_port.bist_fail, 152 of 6,078 endpoints; hold -0.0816 ns at fast
                      in shift mode (bypass_word to read_word)
   OPEN  routing      9 markers: Metal4 shorts with VDD below macro 4's pin edge
   OPEN  lvs          1 short: VDD, net5079 and apply_pixels[2] at macro 3
   OPEN  record       no row yet

The worst setup path has moved from the shared pixel select to the shared BIST
compare register, by 0.04 ns. Both are registers that every port reads and
that synthesis keeps only once: the RTL has one register for all five ports
(the pixel select is the scheduler's slot count), or five equal ones that
synthesis merges (the macros' address, enable and read registers). Their nets
cross all three channels, and the extracted delay of their buffer chains is
far above the estimate after global routing.

Top
---

.. image:: pictures/signoff-3_top.png
   :alt: the routed top of run signoff-3: four lanes, the south strip below them, and the nets that cross the lanes on TopMetal1 and TopMetal2

The verdict is SIGNOFF FAIL (signoff 1.6d, 41 minutes with eight jobs) for two
stale rows only: routing and antenna now pass, and their pending rows from
signoff-2 had nothing left to fail under, so they are removed.

.. code-block:: text

   PASS  lock, design, size, structure, placement, grid, crossings, bench, equiv, parasitics,
         corners, macros, coverage, constrained, exceptions, sdc, rtl, gatesim, power (206.77 mW),
         ir (0.54%), mutants, goals
   FAIL  routing      clean (6 of 7: the stale row); 20 iterations reached no markers
   FAIL  antenna      clean (1 of 2: the stale row)
   OPEN  electrical   42 pins over the slew limit at slow, worst 5.571 ns at u_core_reset.stage1 SCD
                      and its diode; 34 pins over 300 fF, worst 819.5 fF on lane_ref_data[150]
   OPEN  slack        setup -0.4032 ns: cand_tready to u_event_packer.fifo_written[5], 6 endpoints;
                      hold -0.0653 ns at fast on the solver's operand_valid scan path, 6 endpoints
   OPEN  clocks       479.4 ps clock slew at typical at u_input.test_valid_q, 9 of 4,276 pins
   OPEN  drc          3 of 4 items: 20,480 metal1_pin_Offgrid markers, all inside the kit's SRAMs
   OPEN  lvs          the lanes inside are unproven until the lane signs off; no short
   OPEN  levels       the lane's report says OPEN
   OPEN  record       no row yet

The DRC ran the kit's main decks in 38 minutes. Its only marks are 20,480
off-grid Metal1 pin shapes, 1,024 in each of the 20 SRAMs. They belong to the
kit's own SRAM layout: its GDS holds 1,334 Metal1 pin shapes off the 5 nm grid
(counted with KLayout on the kit's file). The lane's run leaves the kit's SRAM
out as a black box, but at the top the SRAM sits inside the lane's GDS, which
the top's run reads in full. The project's check of the top's own shapes
(``scripts/offgrid_shapes.py``, added after this run) stands in for the grid
rule outside the kit's SRAMs; on the layout of signoff-2 it found the 16
off-grid tap pins that signoff had marked, and nothing else.

.. list-table:: Top, before and after
   :header-rows: 1

   * - Figure
     - signoff-2 (top-10)
     - signoff-3 (top-11)
   * - router markers
     - 60
     - 0
   * - antenna nets
     - 16
     - 0
   * - LVS shorts
     - 1
     - 0
   * - DRC markers (main decks)
     - unfinished
     - 20,480, inside the kit's SRAMs
   * - setup at slow
     - -0.404 ns
     - -0.403 ns
   * - hold at fast
     - -0.072 ns
     - -0.065 ns
   * - IR drop
     - 0.54%
     - 0.54%

Project checks
--------------

``make signoff`` ran the project's checks on these results (17 passed, 3
failed):

.. code-block:: text

   PASS  em            worst 36.4% at 1.25x (Metal1 at a cell pin of the top); TopVia2 12.6%
   PASS  fit-round-trip, reset-x-final, scan-final, bist-netlist-final, floorplan-lane-final,
         floorplan-top-final, and every self-test
   FAIL  flat-timing   func setup -1.460 ns at u_lane0 (the BIST compare), hold -0.160 ns at fast
                       at u_lane2/u_apply.coef_valid; shift setup -6.128 ns on the bound from rst_n
                       through the reset bypasses to the lanes' registers
   FAIL  clock-trunk   25 of 30 trunk nets keep a few default-width segments at buffer pins
   FAIL  idle-power    37.9% of full load (54.40 of 143.47 mW of standard cells; each lane 36%,
                       the top 44% of its own load)

The idle-power check ran on this run's netlists for the first time: it
simulates the workload test on the final netlists with Icarus and reads the
power of the load and idle windows with OpenSTA. Its load figures agree with
signoff's power check within 1.7% for the top and 0.2% for the lane.

The shift-mode bound on ``rst_n`` was one period of the functional clock
(7.518 ns). In test mode the reset bypass hands the tester's reset to every
register, and the tester drives it at its own rate, so the bound is now one
period of the mode's clock, 40 ns in shift mode (``constraints/``, after this
run).

The grid check of the top's own shapes, written after this run, passes on its
GDS: no off-grid vertex on any layer outside the kit's SRAMs, and 40,960
off-grid vertices of Metal1 pin shapes inside them (two for each of signoff's
20,480 markers).

Not run or left open
--------------------

The kit's extra rule decks were not run at the top. The lane's LVS of the
macros' insides is left to the kit (black boxes). The top's LVS treats the
lanes as unproven until the lane signs off, and its level check waits for the
same.
