=====================================================================
signoff-22: unpaired reference starts and the start queue's limit
=====================================================================

Two defects of the lane's scheduler were mended in the RTL, and both levels
were to be laid out again with ``make signoff`` from an empty build at eight
threads. The lane was laid out and signed off. The top's flow was stopped in
its global route, so the top is not laid out on the mended lane, and its
latest finished layout is still that of signoff-21. The
cause of the top's EM miss in signoff-21a was found.

.. image:: pictures/signoff-22_lane.png
   :alt: The lane after routing: the five SRAMs on the west side with their ports in the channels, the datapath to the east

Pairing and rewritten reference words
=====================================

Three bench tests were added from the interface and the specification's
section Underrun, and each failed on commit 2ac11ff:

- ``unpaired_reference_start``: after a ``ref_tuser`` beat held over
  CTRL.enable 0, frame 5 is cut in line 3 of band 0 and frame 6 follows with
  its own ``ref_tuser``, the third of band 0, 540 to 730 cycles after its
  ``test_sof``. That start pairs with nothing and began the band again at
  word 0 while the statistics pass had read tiles 0 to 4 and the apply pass
  had not. At lags of 581 to 698 cycles the eight line-0 words of the last
  unmarked tile left with wrong values in all four lanes::

      ERROR at 371486.9 ns: residual word 1024 (band word 0, tile 0): unmarked, lane 1 7d5f4, expected 7e9fa

- ``band_starts_lead``: 34, 40 and 70 starts of each stream in band 0 with
  the reference 362 cycles ahead. The 32nd reference start was lost, so the
  last frame waited for good and all 512 words were marked, with an underrun
  counted in every lane.
- ``band_starts_trail``: the same with the reference 100 cycles behind and
  the last frame's reference 759 cycles late. The 32nd and 33rd test starts
  were lost, the last frame paired with an earlier one's reference start, and
  its first 224 words left unmarked with the last cut frame's reference words.

Beats that are on their way when a reference start begins its band again
complete the band's first words before ``ref_tready`` can fall, so the first
attempt (commit a251fa1), which held the stream, still let the first word of
tile 0 through in every lane at a lag of 581 cycles. The scheduler now writes no
reference word whose place the statistics pass has read and the apply pass
has not. A word that arrives only after its statistics read is an underrun
whose tile is marked, so nothing else needs telling apart. The start queue
keeps its 5-bit counts, because each of the lane's four scan chains already
held 699 flops, and 16-bit counts made 2,851 flops in synthesis against
2,796. The reference stream is held at 24 unpaired starts of a band, so no
reference start is lost, and a full count of 31 test starts keeps that band's
test frames waiting rather than pairing them wrongly (commit 6e26ad6).

The whole bench of 12 runs then passed at the lane and the top, the earlier
pairing tests among them. ``start_queue_full``, which had expected its 32nd
start to be lost, now expects its frames exact, and it and
``band_starts_lead`` check that at least the 24 starts at which the stream is
held came before the first test start.

Lane
====

The lane's synthesis gave 226,778 um2 of cells and 2,796 flip-flops, 1,297 um2
more than signoff-21b and no flop more, so its die grew by one site to
1,493.76 x 994.14 um (1.485 mm2, 1.50:1). Placement reached 53.0%
utilization with 16,251 cells, global routing had no overflow, and the route
left no marker and no antenna net after two rounds of repair. The flow's
final report::

    setup at slow: wns 0.195 ns, tns 0.000 ns
    hold at fast: wns 0.029 ns, tns 0.000 ns

.. list-table:: Lane before and after the mends
   :header-rows: 1

   * - Figure
     - signoff-21b (commit c081f48)
     - signoff-22a
   * - die (um)
     - 1,492.32 x 994.14
     - 1,493.76 x 994.14
   * - synthesized cells (um2), flip-flops
     - 225,481, 2,796
     - 226,778, 2,796
   * - placed cells, cell area (um2)
     - 19,785, 350,203
     - 20,065, 354,066
   * - setup at slow, hold at fast (ns)
     - +0.172, +0.039
     - +0.195, +0.029
   * - power (mW)
     - 46.2
     - 46.2
   * - wire length (um)
     - 1,303,850
     - 1,332,018
   * - mutants caught, all and control
     - 90% and 95%
     - 93.3% and 95%

``make signoff`` ran the lane's sign-off with the release bars on this layout.
Every check passed except the record, whose figures were those of signoff-21b::

    fail wire_length_um: 1.332e+06, recorded as 1.3038e+06 (within 2.61e+04)
    SIGNOFF FAIL mrm_lane (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The lane's branch coverage stayed at 99.01%, with the same two else branches
of the scheduler's gap and stale bands not taken. The lane was then run with
``--record``, which renews runs/signoff.csv::

    SIGNOFF PASS mrm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A ``--release`` run on the renewed figures was not made.

Supply electromigration of signoff-21a
======================================

The over-limit segment of signoff-21a was examined on that run's database and
sign-off's files of it. The static IR solver puts a node in every shape of a
cell's supply pin and joins them to one pin node by 1 mOhm links. Its current
file leaves out every link that meets a pin node, which is why it did not
balance. The network written as a SPICE netlist from the same run holds the
links::

    R240703 Node_Metal1_2210135_49140 ITermNode_Metal1_2213332_48648 1e-3
    R241111 ITermNode_Metal1_2213332_48648 Node_Metal1_2220890_49140 1e-3
    R242138 Node_Metal1_2222895_49810 ITermNode_Metal1_2224081_49473 1e-3

The first is the VDD pin of the flip-flop ``u_fit_solver.square_part[44]``, an
``sg13g2_sdfrbpq_1`` whose rail shape is 16.8 um long. Each such pin shorts the
rail that it overlaps, so the row's current runs through the links and then
through the 2.04 ohm of real rail between two pins, 155 uA of it. The "leg"
is a 0.06 um slice of the rail where the xor2's pin leg and the next
flip-flop's pin leg overlap it. The voltage file agrees: 2.04 ohm times 155 uA
is the 0.317 mV between the two pin nodes.

The same solve on a copy of the database, with the pin shapes entered as VDD
wires and each cell's pin cut to its rail shape, balances on every row and
gives that piece 57 uA (27% at the leg's width, 16% at the rail's), with the
worst Metal1 segment at 41.1% and the worst IR drop at 7.73 mV against
7.31 mV. That was a diagnosis run. It is not a check of the project, and the
project's EM check still reads sign-off's current file, so the row stays in
``signoff/pending`` as a fault of the tool.

Not run
=======

The top's flow on this lane reached setup +0.290 ns and hold +0.074 ns at
fast after its clock tree. Its global route had an overflow of 130 after the
first pass (129 in signoff-21a) and 85 after the router's extra iterations,
and it was stopped there, before its repair and routing. The top's sign-off,
the project checks and the hand-off were not run on the mended lane. The pixel-select weakness and the clock trunk's narrow
paths of signoff-21 stand as listed.
