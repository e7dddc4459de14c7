=======================================================================
signoff-14: the mended RTL and the reachable supply taps, from an empty build
=======================================================================

One ``make signoff`` from an empty build folder at eight threads, begun on the
lane's and the top's mended RTL (commits d4fbc17 and 195fc29) with the top's
new supply taps (b79905b). The lane was started at 22:33 and the top's flow at
22:49; the run ended at 01:57 (3 hours 8 minutes, the lane's flow 15 minutes,
the top's global route 42 minutes, its detailed route 63 and its ECO 43). Commits
c0c38ed to 5731d89 landed while the top was routing. They change the crossings'
configuration, documents and the bench, which only the sign-off runs read.

.. image:: pictures/signoff-14_top.png
   :alt: The top after routing: the four lanes, the input stage at the west edge, the solver and packer in the south strip

The lane signs off, the top does not
====================================

The lane passes every item but ``record``, whose figures moved with the new
scheduler (setup +0.260 ns against +0.0755 ns recorded, 13,274 synthesized
cells against 12,970). Its figures were then written to runs/signoff.csv by a
run of their own with ``--record``.

The top fails on its clock balance. The flow balances the top's clock regions
at global route, with estimated parasitics, by delay lines ahead of each
region's root. The input stage's region in the west strip, nearest the clock
port, gets the longest line (36 buffers, about 4.2 ns at slow). At global
route the port registers lay within 0.2 ns of each other::

    460 port registers at 5.556 to 5.757 ns against the mean 5.671 ns

After detailed routing and extraction the other regions arrive about 1.3 ns
earlier, and the input stage's region does not, so the input registers are
clocked about 1 ns after the rest::

    fail port_skew/func/slow_1p08V_125C/clk: 0.99316 ns (at most 0.5), u_input.ref_tuser_q$_DFF_PN0_/CLK at 5.376, mean 4.383; 328 of 473 port registers over
    fail hold/func/slow_1p08V_125C: -0.40849 ns (at least 0), lane_test_data[19]$_DFF_PN0_/Q to u_input.test_data_q[0]$_DFF_PN0_/SCD; 32 of 9073 endpoints miss, by 3.437 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place6579/X 304.3 fF (at most 300)

The ECO added 100 hold cells and resized 2, but its routing left one router
marker and 13 antenna nets, so it was discarded and the routed database stands
(hold at slow -0.474 ns in the final report). Why the regions' balance held in signoff-13 and not here
was not found. The floorplans differ only in the outline (8.64 x 7.56 um
larger) and the taps. The next step is to balance the regions again on the
routed database, as a scripted ECO stage, against extracted parasitics.

The top's ``mutants`` item also failed, at 83.3% of all mutants (25 of 30,
against 85%). The new survivor, the register port's state bit 0 inverted, only
slows the handshake, which the bench did not time. The bench now holds a
request from an idle port to the acknowledge bound of the interface
(Register port). In a run of the bench on Yosys's netlist of the RTL outside
sign-off, that mutant then failed 11 of the 12 runs and the unmutated netlist
passed all 12 at three seeds. With the new bench the mutant runs met a second
problem. Yosys writes the scheduler's indexed write into ``underrun_tile`` as a
select that begins below bit 0, which Verilator reads as wholly out of range.
With no mutant on, the Yosys-read scheduler stored tile 0 for an underrun in an
odd band and ``rearm_underrun`` failed, while the RTL bench and the gate-level
runs of the synthesized netlist pass it. Simulating the scheduler as written
instead ([[mutants.keep]]) left the lane at 80% of its draw, so the write and
its read in ``lane_apply`` now pick the field by constant part-selects, which
gives the same logic, and the lane was laid out again (below).

Results
=======

.. list-table:: The top, signoff-13 against signoff-14
   :header-rows: 1

   * - Figure
     - signoff-13
     - signoff-14
   * - Die (um)
     - 3,357.60 x 2,396.52
     - 3,366.24 x 2,404.08
   * - Global-route overflow
     - 759
     - 662
   * - Setup at slow (ns)
     - +0.398
     - +0.203
   * - Hold (ns)
     - +0.064 at fast
     - -0.408 at slow, -0.139 at fast
   * - Port skew of clk (ns)
     - 0.346
     - 0.993
   * - Worst load (fF)
     - 266.4
     - 304.3
   * - Power (mW)
     - 213.81
     - 213.08
   * - Placed cells
     - 26,233
     - 26,448
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (mutants, slack, clocks, electrical, levels, record)

The lane passed with setup +0.260 ns, hold +0.048 ns at fast, 45.2 mW and
18,154 placed cells.

The project checks passed 22 of 24. Flat timing failed on the same hold
misses (-0.408 ns at slow), and the clock trunk again left 13 of 28 nets with
a default-width segment next to a pin. Static drop and current density were
measured with the current entering at the new taps::

    PASS VDD mrm_lane + mrm_top at 1.25x: 0.172% + 0.752% = 0.924%, limit 2.0%
    PASS VSS mrm_lane + mrm_top at 1.25x: 0.164% + 0.520% = 0.683%, limit 2.0%
    worst via: TopVia2 at (2514.760, 2398.650): 28.9500 mA, 36.1875 mA at 1.25 times, limit 160.0000 mA (10 mA per cut, 16 cuts), 22.6%

Idle power read 8.5% of full load (12.69 of 149.82 mW). The floorplan check
found all ten taps reaching the die edge clear of the other rail. The hand-off
and its read-back passed, with the top's views carrying the failing hold.

The lane again (run lane-45)
============================

After the constant part-selects (commit 3251cfa) the lane was built again from
its synthesis, 15 minutes at eight threads, and signed off twice: once with
``--record``, which wrote its figures to runs/signoff.csv, and once with the
release bars. The top was not built again on it.

.. list-table:: The lane, signoff-14 against lane-45
   :header-rows: 1

   * - Figure
     - signoff-14
     - lane-45
   * - Die (um)
     - 1,492.80 x 994.14
     - 1,490.40 x 994.14
   * - Setup at slow (ns)
     - +0.260
     - +0.244
   * - Hold (ns)
     - +0.048
     - +0.028
   * - Power (mW)
     - 45.23
     - 45.10
   * - Placed cells
     - 18,154
     - 17,986
   * - Mutants, all and control
     - passed (old bench)
     - 86.7% and 95%
   * - Lines and branches covered
     - 99.044% and 98.225% (old bench)
     - 100% and 99.415%

The one branch left is a second restart while a gap is still held, which no
test makes.

Not checked
===========

The top's timing models were written from a database that fails hold, and
were read back only against the final report. The bench's acknowledge bound
and the top's mutant score of 86.7% come from function checks after the run,
with no layout. The top was not laid out on lane-45.
