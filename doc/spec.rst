===========================
Galingale-MRM specification
===========================

Galingale-MRM compares a camera image of a patterned wafer with the median of
four aligned reference dies. Each tile of 4 lines by 16 pixels of the reference
median is fitted to the test image by least squares (a gain and an offset), and
the block emits the residual of every pixel, a flag where the residual exceeds a
threshold, and a packed stream of candidate events. It is built in IHP SG13G2
with the 256x64 single-port SRAM RM_IHPSG13_1P_256x64_c2_bm_bist, runs at
133 MHz (7.518 ns) and sustains 8 test pixels per cycle. It is delivered to chip
integration as a hardened block.

What is seen at the ports and registers is specified in the interface document
(doc/interface.rst). This document describes how the block works, how it is
built, and the targets it is signed off against.


Data flow
=========

Image and streams
-----------------

The image is 1024 pixels wide and is split into four lanes of 256 columns. The
camera delivers eight 8-bit taps per cycle on a 64-bit valid-only port that
cannot stall. The frame memory controller delivers the four reference dies on a
256-bit AXI4-Stream. Both streams use the same segmented tap order. In beat c
(0 to 127) of a line, lane l receives columns 256l + 2c and 256l + 2c + 1, so a
line takes 128 beats and a band of four lines takes 512 beats. The line width is
fixed. The frame height is counted from the start-of-frame markers and must be a
multiple of four lines.

The input stage (``top_input``) captures both streams in port registers, checks
the reference line markers, and forwards each beat to the four lanes through
distribution registers. Each lane receives 16 test bits and 64 reference bits a
beat (two pixels of the test and two pixels of each reference).

Lanes, bands and tiles
----------------------

Each lane stores the test and each reference in its own SRAM, five macros a
lane. A macro holds two bands of its source, one in each half. Pixels are
assembled into 64-bit words of 8 pixels (4 beats) and written in the write slot
of the lane's schedule. When the last test word of a band has been written, the
band is complete and is read twice, tile by tile:

* The statistics pass reads each tile, forms the median of the four reference
  pixels of every pixel, and accumulates the tile's least-squares sums. The sums
  are sent to the fit solver at the top.
* The apply pass reads the tile again, takes the gain and offset that the solver
  returned for it, and computes the residual and flag of every pixel.

A band has 16 tiles a lane. Both passes read 2 pixels per cycle per lane, which
is the camera's rate.

Fit solver
----------

The four lanes share one solver (``fit_solver``). Sums cross from a lane to the
solver on a serial fit link in four beats, and the gain and offset return in two
beats. The lanes' statistics passes are offset by 8 cycles from each other, so
the solver receives one tile every 8 cycles. It has two radix-4 dividers used
alternately, because one division takes 9 cycles.

Residual output
---------------

The apply passes of the four lanes run in step, so their results form one
80-bit residual word per cycle with 2 pixels from each lane. The output unit
(``res_output``) registers the word with its markers (start of frame, start of
band, underrun mark) onto the residual port, which is valid-only. The lanes are
aligned, so the markers are taken from lane 0 and the underrun mark is the OR of
the four lanes' marks.

Event packer
------------

The event packer (``event_packer``) takes every flagged pixel of each residual
word, adds its line and column, and writes up to 8 events per cycle into a
32-entry FIFO. The FIFO drives the candidate AXI4-Stream. Every band is closed
by a close word that carries ``cand_tlast``. When the FIFO is full, events are
dropped and counted, because the camera cannot stall. Close words that find no
room wait in a queue of four and are written ahead of later events. A receiver
that stalls for longer than that queue covers loses close words. A close word
that finds the queue full is discarded, so the waiting ones still leave once and
in order, and the loss sets STATUS bit 8 (see the interface document).

Register port
-------------

A four-phase request and acknowledge port in its own clock domain gives the host
access to the register file in the core domain (configuration, status and
counters).

Memory test and scan
--------------------

A March C- BIST tests all 20 macros in parallel at the core clock. It is started
and read through an IEEE 1149.1 TAP. Scan is full, with separate chains for each
clock domain.


Levels and units
================

There are two levels. ``mrm_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). ``mrm_top`` holds the lanes as macros and the
shared logic. Lane instances are identical and take no parameter override. A
lane learns its index from the strap input ``lane_id[1:0]``, which the top ties
to the instance number. All sizes are set by the package ``mrm_pkg``, whose
``NREF`` (reference dies) is 4.

.. list-table:: Units and planned cells (before scan, clock tree and repair)
   :header-rows: 1
   :widths: 8 18 58 16

   * - Level
     - Unit
     - Function
     - Cells
   * - lane
     - ``lane_ingest``
     - input registers, assembly of test and reference words, write positions,
       pending words, ``in_ref_ready``
     - 1,500
   * - lane
     - ``lane_sched``
     - four-slot schedule, band and tile counters, addresses, reference
       interlock, underrun detection, BIST idle state
     - 600
   * - lane
     - ``lane_port`` (x5)
     - SRAM wrapper, read register at the macro pins, hold register and
       serializer for each pass, BIST pattern and compare, scan bypass, hold
       delay cells on the macro inputs
     - 5 x 980
   * - lane
     - ``lane_median`` (x2)
     - median of the four reference pixels, one for each pass, 2 pixels per
       cycle
     - 2 x 400
   * - lane
     - ``lane_stats``
     - products and tile sums, fit link transmitter
     - 2,500
   * - lane
     - ``lane_apply``
     - fit link receiver, coefficient queue, residual, rounding, saturation,
       flag, output register
     - 2,000
   * - top
     - ``top_input``
     - test capture, reference port registers and ``ref_tready``, re-arm,
       framing check, distribution to the lanes, BIST drain
     - 1,500
   * - top
     - ``fit_solver``
     - four fit link ports, products, two radix-4 dividers, offset, clamps
     - 4,500
   * - top
     - ``res_output``
     - 80-bit residual register and markers
     - 400
   * - top
     - ``event_packer``
     - compaction of up to 8 events per cycle, 32-entry FIFO, close words,
       AXI4-Stream master, drop count
     - 4,000
   * - top
     - ``reg_port``, ``regfile``
     - register port front end (reg_clk) and register file (clk)
     - 1,500
   * - top
     - ``jtag_tap``, ``bist_ctrl``
     - TAP with its data registers (tck), BIST start check and March C-
       sequencer (clk)
     - 1,500
   * - top
     - repeaters
     - buffers on the long routes across the top
     - 1,400

The estimates give about 12,300 cells for the lane, of which about 1,400 are
delay cells for the macros' input hold times (up to 1.05 ns at the slow corner),
and about 14,800 for the top, of which about 1,400 are repeaters. The first
synthesis of the complete RTL (synthesis of each level, cell statistics) gives
the counts below. Synthesis adds buffers on high-fanout nets, which the flow
removes before placement, so the counts are given with and without them.

.. list-table:: Cells at the first synthesis
   :header-rows: 1
   :widths: 12 16 20 16 36

   * - Level
     - Cells
     - Without buffers
     - Planned
     - Included
   * - lane
     - 12,691
     - 11,963
     - 12,300
     - 5 macros, 18 clock gates, 2,651 flops
   * - top
     - 18,654
     - 17,472
     - 14,800
     - 4 lane instances, 66 clock gates, 4,116 flops

The lane is close to its estimate. Its logic is about 10% above the 10,900
planned cells, and hold repair after placement inserted 349 delay cells rather
than about 1,400. The top is far above its estimate. Its own cells without
buffers number 17,468 against about 13,400 planned (30% more), while its flops
are fewer than planned (4,116 against about 4,300 in the clk domain alone), so
the excess is combinational logic. The planned size of the top is therefore
about 18,700 cells before scan, clock tree and repair, and the south strip below
is sized for that count. Both levels stay well inside the cell limits of their
sign-off configurations (32,000 for the lane and 26,000 for the top).

Technology cells are used only through wrappers: ``mrm_sram`` (the SRAM macro),
``mrm_clock_gate`` (sg13g2_slgcp_1 with its test enable), ``mrm_sync`` (two-flop
synchronizer) and ``mrm_reset_sync`` (asynchronous assertion, synchronous
release).

Lane boundary
-------------

Every data port of the lane is registered inside the lane at the boundary and is
driven from, or captured by, a register at the top, so each boundary path is one
register-to-register hop across the top. ``clk``, ``rst_n``, ``scan_en``,
``test_mode`` and ``lane_id`` pass the boundary without a register, because a
registered scan enable would itself shift in scan mode.

.. list-table:: Lane ports
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - core clock and reset, scan controls
   * - ``lane_id``
     - in
     - 2
     - lane index strap
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four scan chains
   * - ``in_restart``
     - in
     - 1
     - one-cycle pulse at a re-arm, clears the write-side state (assembly
       registers, write positions, pending words) but not the passes
   * - ``in_test_valid``, ``in_test_sof``
     - in
     - 1
     - one test beat, ``in_test_sof`` on the first beat of a frame
   * - ``in_test_data``
     - in
     - 16
     - {odd pixel, even pixel}
   * - ``in_ref_valid``, ``in_ref_sof``
     - in
     - 1
     - one reference beat (all four references)
   * - ``in_ref_data``
     - in
     - 64
     - bits [16r+15:16r] reference r, {odd pixel, even pixel}
   * - ``in_ref_ready``
     - out
     - 1
     - when low at the lane pin in cycle t, the lane still accepts beats in
       t+1 to t+4, and the top sends none after t+4 until it is high again
       (the top's last beat reaches the pin in t+3)
   * - ``fit_sum_valid``, ``fit_sum_data``
     - out
     - 1, 19
     - four sum beats of a tile (see Fit link)
   * - ``fit_coef_valid``, ``fit_coef_data``
     - in
     - 1, 17
     - two coefficient beats of a tile
   * - ``out_valid``, ``out_sof``, ``out_sob``, ``out_bad``
     - out
     - 1
     - residual word valid and markers
   * - ``out_data``
     - out
     - 20
     - {odd pixel result, even pixel result}, each {flag, residual[8:0]}
   * - ``cfg_threshold``
     - in
     - 8
     - flag threshold
   * - ``sts_underrun``
     - out
     - 1
     - one-cycle pulse at the first underrun of a band
   * - ``bist_enable``
     - in
     - 1
     - level, macros on their BIST port
   * - ``bist_mem_enable``, ``bist_write_enable``, ``bist_read_enable``
     - in
     - 1
     - one BIST operation per cycle on all five macros
   * - ``bist_address``
     - in
     - 8
     - BIST address
   * - ``bist_background``, ``bist_invert``
     - in
     - 2, 1
     - data background 0 to 3 and its inversion
   * - ``bist_clear``
     - in
     - 1
     - pulse, clears ``bist_fail``
   * - ``bist_fail``
     - out
     - 5
     - sticky, one bit per macro
   * - ``bist_ready``
     - out
     - 1
     - the lane is idle (see BIST)

Inside a lane, macros 0 to 3 hold references 0 to 3 and macro 4 holds the test.
The global macro number is 5 x lane + index.


Memory organisation and schedule
================================

Word layout
-----------

Each macro holds one source as two band halves. The address is
``{half, line[1:0], word_column[4:0]}``. Word column c holds lane columns 8c to
8c + 7, with pixel k of the word in bits [8k+7:8k]. A word is assembled from
beats 4c to 4c + 3 of its line.

The band half alternates with every completed band. It is cleared only by reset,
not by a start of frame. The band index inside a frame, which the markers use,
restarts at every start of frame. A start of frame in the middle of a band
discards the partial band.

Four-slot schedule
------------------

A 2-bit slot counter, identical in every lane, counts the cycles of the lanes'
clock, so it stops while the lanes' idle gate is closed. Every macro sees at
most one access per slot. The cycle of an access is the cycle whose closing edge
the macro samples.

.. list-table:: Slots
   :header-rows: 1
   :widths: 10 90

   * - Slot
     - Access
   * - 0
     - write of pending words (the test word to macro 4, reference words to
       macros 0 to 3, each when one is pending)
   * - 1
     - statistics read, all five macros at the same address
   * - 2
     - apply read, all five macros at the same address
   * - 3
     - idle

Three accesses in four cycles carry 2 pixels per cycle. A read word is
registered at the macro pins in the next cycle and then served from the pass's
hold register, 2 pixels per cycle. Pair p (0 to 3) of word column c holds
columns 8c + 2p and 8c + 2p + 1.

Read cycles
-----------

B is the cycle of the slot-0 write of the last test word of band k, so B is a
slot-0 cycle. Word w (0 to 7) of tile j (0 to 15) is line w >> 1, word column
2j + (w & 1).

.. list-table:: Pass schedule of band k in lane i
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Cycle
   * - statistics read of tile j, word w
     - B + 8i + 32j + 1 + 4w
   * - apply read of tile j, word w
     - B + 96 + 32j + 2 + 4w
   * - first sum beat of tile j on ``fit_sum_valid``
     - F = B + 8i + 32j + 40
   * - residual word n (0 to 511) of the band on ``out_valid``
     - B + 107 + n
   * - the same word on ``res_valid`` at the top
     - B + 109 + n

The read of a word is issued by the scheduler in the cycle before its access,
and the read word is served from the hold register in the third to sixth
cycles after the access. The statistics pass then takes 2 cycles in the median
and 2 in the products and pair sums before the tile sums, so the last pair of a
tile is summed 39 cycles after the tile's first read issue and the first sum
beat leaves a cycle later (the lane constant Ds = 40). The apply pass takes 2
cycles in the median and 4 in the residual, rounding, saturation and output
registers, so ``out_valid`` rises 9 cycles after an apply read.

The statistics pass of lane i reads from B + 8i + 1 to B + 8i + 509, and the
apply pass of every lane reads from B + 98 to B + 606. The next band completes
512 cycles later at the earliest, so the passes of consecutive bands follow each
other without overlap in a lane. At most two bands are in progress in a lane
(the statistics pass of one and the apply pass of the one before).

The offset of 8i spreads the four lanes over the solver's 8-cycle slots. The
apply pass has no lane offset, and the 9 cycles from an apply read to
``out_valid`` are the same in every lane, so the four lanes' residuals leave
aligned. The top registers them once at the lane pins and once at the port.

Residuals leave in the order band, tile, word and pixel pair, and the 512 words
of a band leave in consecutive cycles. The interface document gives the word
order and packing.


Arithmetic
==========

The Python model (package ``mrm_model`` in model/) is bit-exact with this
section and with the event packer.

Median
------

The median of the four reference pixels r0 to r3 is kept as an 8.1 value. The
pixels are sorted to s0 <= s1 <= s2 <= s3 and m = s1 + s2 (9 bits, twice the
median).

Tile sums
---------

The statistics pass accumulates four sums over the 64 pixels of a tile, with t
the test pixel.

.. list-table:: Sums and widths
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Range
     - Width
   * - m
     - 0 to 510
     - 9 bits unsigned
   * - m * m, m * t
     - 0 to 260,100, 0 to 130,050
     - 18, 17 bits
   * - Sm = sum of m
     - 0 to 32,640
     - 15 bits
   * - St = sum of t
     - 0 to 16,320
     - 14 bits
   * - Smm = sum of m * m
     - 0 to 16,646,400
     - 24 bits
   * - Smt = sum of m * t
     - 0 to 8,323,200
     - 23 bits

Solver
------

The solver forms ``D = 64 * Smm - Sm * Sm`` and ``G = 64 * Smt - Sm * St``. D is
4096 times the variance of m over the tile (0 to 266,342,400, 28 bits unsigned)
and G is 4096 times the covariance of m and t (at most 133,171,200 in magnitude,
28 bits signed). The products before the subtraction take up to 30 bits. The
gain is an unsigned 2.14 value and is chosen as follows, with ``dthresh`` the
DTHRESHOLD register:

* If D <= dthresh, the gain is 16384 (1.0). This fallback is not a clamp. It
  keeps D = 0 away from the divider, and it applies even with dthresh = 0.
* Else if G <= 0, the gain is 0 and is counted as a clamp.
* Else if G >= 2D, the gain is 65535 and is counted as a clamp.
* Else the gain is ``floor(G * 2^15 / D)``, which lies between 0 and 65535.

The division is radix 4, with one setup cycle and 8 iterations of 2 quotient bits.

The offset is ``floor((X + 2^14) / 2^15)`` with ``X = St * 2^15 - gain * Sm``. It
is a signed 11.6 value in 17 bits, so its integer range is -65,536 to 65,535.

The offset always fits and is never clamped. St is at least 0, the gain at most
65,535 and Sm at most 32,640, so X >= -2,139,062,400 and the offset is at least
floor(-2,139,046,016 / 32,768) = -65,279. The product gain * Sm is at least 0 and
St at most 16,320, so the offset is at most 16,320. Both bounds lie inside the
17-bit range. A 17-bit offset is needed because a gain near 4 with bright
medians needs an offset below -1000.

The clamp counter counts tiles whose gain was clamped.

Residual
--------

For each pixel the prediction and residual are computed with 15 fraction bits:

* ``P = gain * m + offset * 2^9`` (-33,422,848 to 41,778,690, 27 bits signed)
* ``R = t * 2^15 - P`` (27 bits signed)
* ``r = floor((R + 2^14) / 2^15)`` (-1,275 to 1,275), so a half rounds up
  (-0.5 gives 0 and +0.5 gives 1)
* the residual is r saturated to -256 to 255 (9 bits, two's complement)
* the flag is set when abs(residual) > THRESHOLD, with abs(-256) = 256

Each pixel's result is 10 bits, {flag, residual[8:0]}.


Fit link
========

The fit link is serial so that it fits the channels of the top. It has one
register at each end of the route (the lane's boundary register and the
solver's port register).

.. list-table:: Fit link beats
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Content
   * - sum beat b (0 to 3), 19 bits
     - bits [19b+18:19b] of the 76-bit word {Smm[23:0], Smt[22:0], St[13:0],
       Sm[14:0]}
   * - coefficient beat 0, 17 bits
     - {0, gain[15:0]}
   * - coefficient beat 1, 17 bits
     - offset[16:0], two's complement

``fit_sum_valid`` is high on each of the 4 consecutive sum beats and
``fit_coef_valid`` on each of the 2 consecutive coefficient beats. The lane
queues up to 4 coefficient pairs in tile order, and tile j of an apply pass uses
the j-th pair received for that band.

Fit round trip
--------------

The fit round trip runs from the first sum beat on the lane's ``fit_sum_valid``
pin (cycle F) to the last coefficient beat registered in the lane. It must be at
most 24 cycles. The solver latency runs from sum beat 0 in the solver's input
register (F + 1) to coefficient beat 1 in its output register, and the round trip
is that latency plus 2.

.. list-table:: Fit pipeline of a tile
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Step
   * - F
     - sum beat 0 on the lane's ``fit_sum_valid`` pin
   * - F + 1 to F + 4
     - sum beats 0 to 3 in the solver's link register. With the last beat the
       tile is granted the next divider if it is free.
   * - F + 5
     - operands registered
   * - F + 6
     - partial products of Sm * Sm and Sm * St, one for each 4-bit slice of the
       multiplier
   * - F + 7
     - partial products summed in pairs
   * - F + 8
     - D and G. The fallback and clamp decisions load the divider at the end of
       this cycle.
   * - F + 9 to F + 16
     - 8 radix-4 iterations
   * - F + 17
     - divider done
   * - F + 18
     - gain registered
   * - F + 19
     - partial products of gain * Sm, one for each 4-bit slice of Sm
   * - F + 20
     - coefficient beat 0 in the solver's output register, partial products
       summed in pairs
   * - F + 21
     - coefficient beat 1 in the solver's output register
   * - F + 22
     - coefficient beat 1 registered in the lane

No pipeline stage of the solver holds more than a 16 x 4 partial product tree
or one wide addition (three operands at most), because the solver is spread
along the south strip and its stages must absorb long wires at the slow corner.

The solver latency is 20 cycles and the round trip 22, which leaves 2 cycles
of the limit of 24 spare. The limit on the solver latency is 21 cycles. The
workload run reads a FIT_LATENCY_MAX of 22 cycles (bench run workload, figure
fit_round_trip_max). An assertion in the lane checks every tile against the
limit of 24 and checks that a tile's coefficients are present when its first
residual is computed. The solver records the largest round trip since reset in
FIT_LATENCY_MAX, which saturates at 31.

With a round trip of 22, the coefficients of tile j are registered in lane i at
B + 8i + 32j + 62, which is B + 32j + 86 in lane 3. The first apply read of the
tile is at B + 32j + 98, so the coefficients arrive at least 12 cycles before
it, and still 10 cycles before it at the limit of 24.

Each divider is busy for 9 of every 16 cycles, so the solver takes a tile every
8 cycles without contention. If two tiles reach the solver in the same cycle it
queues them and serves them in lane order.


Reference interlock and slip
============================

Interlock
---------

Band k + 2 is written into the half that band k occupies, while the apply pass
of band k is still reading it. A reference word (band b, line L, word column c)
may be written only when the apply pass of band b - 2 has read that word, or has
finished. The lane applies this rule when it accepts beats, not when it writes
words. Every completed word is written in the next slot 0, and
``in_ref_ready`` for the next cycle is high only if the word being assembled
and the two words after it are allowed. A word counts as allowed once the apply
read of its twin in band b - 2 has been issued. The three words cover every
beat that the lane can still receive after ``in_ref_ready`` falls, so no
reference word is ever written early. The test writer needs no interlock, as
the lead derivation shows.

The slip between the two streams is the number of cycles by which a reference
beat enters the block after the test beat of the same pixel position (negative
for a lead). The slip is cumulative since the last gap in the camera stream,
because the reference port carries exactly the rate that the lanes consume.
Test and reference beats take the same number of register stages from the ports
to the lane's word assembly, so the bounds below are exact.

Lead
----

With the camera running, word (L, c) of band k is written at
B - 508 + 128L + 4c, and the same word of band k + 2 at B + 516 + 128L + 4c.
The apply pass of band k reads word (L, c) at B + 98 + 16c - 12(c & 1) + 8L. The
test writer of band k + 2 therefore follows the apply read of the same word by
418 + 120L - 12c + 12(c & 1) cycles. The smallest distance is 58 cycles, on
line 0 at word columns 30 and 31 (the last tile of the line).

A leading reference stream is never written early, at any lead, because the
interlock holds it through ``in_ref_ready`` and ``ref_tready``. The lead only
decides from which point ``ref_tready`` starts to hold the stream. The binding
word is (0, 30) of band k + 2, whose twin in band k has its apply read issued at
B + 577. The lane first checks that word when it starts to assemble word
(0, 28), one cycle after reference word (0, 27) completes. The test word
(0, 30) of band k + 2 completes at B + 636 - d, where d (1 to 4) is the number
of cycles from the completion of a word to its slot-0 write. With a lead of
lambda cycles, reference word (0, 27) completes at B + 624 - d - lambda, so
the check fails and ``ref_tready`` holds the stream when lambda >= 48 - d,
which is from a lead of 44 to 47 cycles depending on the slot phase. Word
(0, 31) gives the same bound.

The bench's lead run confirms this. At its lead of 56 cycles the stream is held
for 16 cycles and every residual and candidate word is exact (bench run lead).
Repeated in the same slot phase at other leads, the run is not held at 46
cycles and is held for 8 cycles at 47. A lead of 56 cycles or more is therefore
exact and only held.

Trail
-----

The statistics read of word (L, c) of band k in lane i comes
509 + 8i + 12c - 12(c & 1) - 120L cycles after the test word's write. The
smallest distance is 149 cycles, in lane 0, tile 0, line 3 (words 6 and 7,
word columns 0 and 1). The binding read is word column 1, read at B + 29 and
issued at B + 28, whose test twin is written at B - 120. The scheduler finds an
underrun when a word has not completed by the cycle before the read is issued,
so the reference word (3, 1) must complete by B + 27.

The test word completes at B - 120 - d, with d the same slot phase as above. A
reference stream that trails by T cycles completes the word at B - 120 - d + T,
so it is in time when T <= 147 + d, which is 148 to 151 cycles depending on the
slot phase. The specification's trail bound is 144 cycles, which leaves at least
4 cycles of margin in every phase. From 152 cycles the reference word is always
late for the binding read, and lane 0 underruns in every band while lanes 1
to 3, whose reads come 8, 16 and 24 cycles later, stay clean. The bench's trail
run uses 144 cycles and its trail_past run 152 (in the bench's slot phase a
trail of 150 is clean and 151 is not).

Underrun
--------

An underrun is a statistics read of a reference word of band k that has not been
written yet. Processing goes on with the old contents. Every residual word of
that lane from the tile of the first underrun to the end of the band carries
``out_bad``, and so does every candidate from those words. ``sts_underrun``
pulses once per band with an underrun, which sets the lane's STATUS bit and
counts in UNDERRUN_COUNT.

Starts of frame are paired within a band, in order, counted since the last
re-arm. A start pairs with the oldest unpaired start of the other stream in its
band, so the n-th ``ref_tuser`` beat of a band pairs with the n-th test start of
frame there. A test start of frame that finds no reference start to pair with
waits. Until its reference start reaches the lane, every statistics read from the
start of its band on is an underrun, because the words there may be an earlier
frame's. Within the trail bound the wait ends long before the band's first read.

A start that is left unpaired in a band that the other stream has passed pairs
with nothing. A test frame that never pairs is then an underrun in every band up
to the next test start of frame, while a reference start that never pairs changes
no mark. A re-arm clears every unpaired start.

Every reference start begins its band again at word 0, and the beats that are
already on their way complete the first words of the band before ``ref_tready``
can fall. A reference word whose place the statistics pass has read and the apply
pass has not is therefore not written, so both passes of a tile read the same
reference frame. The statistics pass does not read that place again, and a word
that arrives only after its read is an underrun whose tile is marked anyway.

Each lane queues the unpaired starts of the stream that leads, by band, with a
count for each of the four latest bands. ``ref_tready`` is held low while a band
holds 24 unpaired reference starts, so no reference start is lost, and the held
stream goes on as soon as test starts pair with them. The test stream cannot be
held. A band's count of unpaired test starts stops at 31, and from then on no
test frame of that band pairs, so each is an underrun up to the next test start
of frame in a later band. Its residuals are then marked even where its reference
would have come in time, but a frame is never paired with the wrong reference.
Only a camera more than 30 starts ahead of its reference within one band reaches
that count. A test start in a fifth band takes the place of the oldest. That
band lies four bands behind the test stream, its passes are over, and its frames
are no longer the latest, so pairing its starts would change no mark. The
reference stream cannot lead by four bands.

Marking from the first affected tile is always in time. The apply read of a word
comes 97 - 8i cycles after its statistics read, at least 73 cycles in every lane,
and the last statistics read of a tile comes at least 45 cycles before the first
apply read of the same tile. The mark is set before any residual of the tile is
computed.


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 7.518 ns
     - lanes, input stage, solver, output, event packer, register file, BIST
       sequencer
   * - ``reg_clk``
     - 20 ns
     - register port front end
   * - ``tck``
     - 100 ns
     - TAP, its instruction and data registers

The three clocks are asynchronous to each other. Signals cross only through
``mrm_sync``. The register port crosses with request and acknowledge levels,
with the payload held stable by the protocol. The TAP's start level and the
BIST done, running and refused levels cross through synchronizers, and the fail
bits are captured into ``tck`` once done is seen.

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - clk 7.518 ns, reg_clk 20 ns, tck 100 ns
     - ``scan_en`` = 0, ``test_mode`` = 0, SRAM ``A_BIST_EN`` = 0
   * - shift
     - every clock at 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - bist
     - as func
     - ``scan_en`` = 0, ``test_mode`` = 0, SRAM ``A_BIST_EN`` = 1

Resets
------

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``,
``trst_n``), asserted asynchronously and released through an ``mrm_reset_sync``
in its own domain. The synchronized core reset drives the top's core logic and
the lanes' ``rst_n`` pins. Each lane releases its reset through its own
``mrm_reset_sync``, so the lanes leave reset two cycles after the top's core
logic. In ``test_mode`` the reset pins pass straight through.

A reset of one domain alone does the following:

* A core reset clears the lanes, the solver, the output, the event packer, the
  register file and the BIST. CTRL.enable is 0 afterwards, so the input stage
  stays stopped until the host re-arms it.
* A register-port reset returns the front end to idle and clears ``reg_ack``
  and ``reg_rdata``. A write that had reached the core completes and one that
  had not is lost. The request payload registers are not cleared by any reset,
  so a write in flight can never become a different write.
* A TAP reset clears the TAP and its data registers. A running BIST continues
  and its status stays readable. Because ``trst_n`` is released through a
  synchronizer, the TAP stays in Test-Logic-Reset for the first two rising
  edges of ``tck`` after ``trst_n`` rises.

The outcome at the ports, including accesses that meet a reset, is given in the
interface document.

Every flop has an asynchronous active-low reset except the read registers at
the macro pins, the register port's payload registers and the register file's
read data register, which therefore survives a core reset.


BIST
====

The BIST runs March C- with four data backgrounds on all 20 macros in parallel,
at one operation per cycle at the core clock. The march is up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0) over 256 addresses, and it is run
for backgrounds 0 to 3, which makes 10 x 256 x 4 = 10,240 operations.

.. list-table:: BIST data backgrounds (64 bits, before inversion)
   :header-rows: 1
   :widths: 20 80

   * - Background
     - Word
   * - 0
     - 64'h0000_0000_0000_0000
   * - 1
     - 64'h5555_5555_5555_5555 XOR {64{address[0]}}
   * - 2
     - 64'h3333_3333_3333_3333
   * - 3
     - 64'h0F0F_0F0F_0F0F_0F0F

The "1" data of the march is the background XOR all ones (``bist_invert``).
During a run each macro takes its BIST port (``A_BIST_EN`` = 1). A BIST read is
captured by the read register as in function, and the lane compares it with the
expected word one cycle later, setting that macro's sticky fail bit on a
mismatch. The sequencer runs the 10,240 operations in as many cycles and then
waits 16 cycles for the last compares, so a run takes 10,272 cycles from the
start check to done (77.2 us). The per-macro fail bits and their OR are captured
in the core when the run ends, and again in the ``tck`` domain when done is first
seen there, so a BIST_STATUS capture shows either no result or the final one.

Start rules
-----------

The start bit of the TAP's BIST_CTRL register crosses into the core through a
synchronizer and is taken on its rising edge, against a history register that
resets to one. A bit left set is therefore not taken again after a core reset.

A rising edge starts a check of 16 cycles. ``ref_tready`` falls after the
first cycle of the check, about 4 ``clk`` cycles after the TAP leaves Update-DR,
and beats already accepted reach the lanes during the check. The input stage has
no skid buffer, so it holds no reference beat by the end of the check. The start
is accepted if every lane reports idle and no test beat was forwarded to the
lanes during the 16 cycles. A lane is idle when no band is waiting or in a pass
(including the 15 cycles after a pass's last read), no word is pending, its
write positions are at a band boundary, and its reference position is not ahead
of the last completed test band (a partial word counts). An accepted start
clears the fail flags, raises ``bist_enable`` and reports running, and
CTRL.enable is held at 0 for the whole run, so CTRL writes are ignored until it
ends. Otherwise the start is refused, the refusal is reported, and
``ref_tready`` resumes. This keeps a BIST from overwriting reference data that
was already accepted for the next frame.

A start edge that arrives during a check or a run is ignored and is not
remembered. ``ref_tready`` stays low until the run is done. A run leaves the
macros' contents undefined, and the host re-arms the input stage after it.


Scan
====

Scan is full, with separate chains for each clock domain and no lockup latches.
Scan flops come from scan replacement after synthesis, and the chains are
stitched by placement. Clock gates take their test enable from ``scan_en``.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 20 50

   * - Level and domain
     - Chains
     - Ports
   * - each lane, clk
     - 4
     - lane l chain c on ``scan_in[4l+c]``, ``scan_out[4l+c]``
   * - top, clk
     - 7
     - ``scan_in[22:16]``, ``scan_out[22:16]``
   * - top, reg_clk
     - 1
     - ``scan_in[23]``, ``scan_out[23]``
   * - top, tck
     - 1
     - ``scan_in[24]``, ``scan_out[24]``

Each chain holds fewer than about 700 flops. The chain report of global
placement (global placement of each level) gives the stitched lengths below.
The tck chain begins at ``tdo``, which is clocked on the falling edge, so it
shifts in 87 rising-edge cycles.

.. list-table:: Stitched chains
   :header-rows: 1
   :widths: 30 30 40

   * - Level and domain
     - Flops
     - Longest chain
   * - each lane, clk
     - 2,651 in chains of 662 and 663
     - 663
   * - top, clk
     - 3,942 in chains of 563 and 564
     - 564
   * - top, reg_clk
     - 86
     - 86
   * - top, tck
     - 88
     - 88

A chain's scan input has a hold budget of 0 ns from the mean clock arrival of
the level's registers. In the chip's netlist, taken flat, that mean counts the
lanes' registers too, which the lanes' earlier clock sets about 0.17 ns earlier
than the top's own at slow (run signoff-11), and the flat timing of that run
read -0.068 ns of hold from ``scan_in[22]`` into the top's first register where
the top's own sign-off read a positive slack. The top's ECO therefore holds the
paths from the scan inputs to 0.3 ns more than its hold margin, a tightening of
the repair alone (sign-off's constraints are unchanged); the shift clock is the
tester's 40 ns, so the delay costs nothing.

In ``test_mode`` every macro is disabled (``mem_enable`` = 0 and
``bist_mem_enable`` = 0 at the macro), and each read register captures a bypass
word instead of ``read_data``. The bypass word is the macro's functional write
word with ``{address[7:0], mem_enable, write_enable, read_enable}`` XORed into
bits [10:0]. The address and controls are taken as the lane drives them toward
the macro pins, before the gate that disables the macro in ``test_mode``. Scan
therefore observes the functional address and controls of every macro as well
as the logic on both sides of it.


Floorplan
=========

Lane
----

The lane is a landscape rectangle of 1.5:1, sized for 53% utilization (standard
cells and macros over the core). Each macro is 784.48 x 118.78 um, so the five
take 465,900 um2. The flow sizes the core from the synthesized standard-cell
area, with 35% added for scan replacement, the clock tree and repair::

    core area = (1.35 x standard-cell area + macro area) / 0.53
              = (1.35 x 217,249 + 465,903) / 0.53 = 1,432,400 um2

The synthesized lane has 217,249 um2 of standard cells, which at 1.5:1 gives a
core of 1,472.64 x 971.46 um in a die of 1,481.28 x 986.58 um (floorplan of the
lane, run of the RTL as built). After scan replacement, placement and repair
the lane holds 14,795 cells in 282,361 um2, 30% more than synthesized, and
reaches 52.3% utilization (placement of the lane, same run).

The five macros form a stack on the west side of the core, paired so that their
pin edges face each other across a logic channel. All 346 signal pins of the
macro lie on one long edge (on Metal2), which is its south edge in R0.

.. list-table:: Macro stack, north to south
   :header-rows: 1
   :widths: 32 20 48

   * - Row
     - Orientation
     - Serves
   * - macro 0 (reference 0), at the north edge
     - R0, pins down
     - channel A
   * - channel A, 148.8 um
     -
     - ports of macros 0 and 1
   * - macro 1 (reference 1)
     - MX, pins up
     - channel A
   * - macro 2 (reference 2)
     - R0, pins down
     - channel B
   * - channel B, 148.8 um
     -
     - ports of macros 2 and 3
   * - macro 3 (reference 3)
     - MX, pins up
     - channel B
   * - macro 4 (test)
     - R0, pins down
     - channel C
   * - channel C, 70.44 um, along the south edge
     -
     - port of macro 4

The macros take 5 x 118.78 = 593.9 um of the 971.46 um core height. The
remaining height is split 2:2:1 by the number of ports that each channel
serves, and each macro is then moved down to the nearest position at which its
pin edge lies 1.2 um inside a global routing tile (15 Metal2 pitches, 7.2 um).
The tile that holds the pins is then almost all channel, so the router sees
its tracks as open. This gives channels of 148.8 um (A and B) and 70.44 um (C),
and the macros of a pair are 2.44 um apart (floorplan of the lane, run
route-1). Channels A and B each hold two ``lane_port`` units and the word
registers of their two references, and channel C holds one unit and the test
word registers. Each ``lane_port`` is placed at its macro's pins. The channels
open onto the west edge, where the input pins lie at their channel's mouth
(references 0 and 1 at channel A, references 2 and 3 and the shared input
controls at channel B, the test at channel C). They also open onto the datapath
region east of the stack, about 688 um wide, which holds the ingest, the
medians, the statistics and apply units and the scheduler.

Each port's logic is fenced into the half channel at its macro's pins during
global placement. The fence holds the cells that synthesis names after the
port, the tie cells of the macro's tied inputs, and two kinds of logic that
synthesis names after other modules. A combinational cell joins when every
input comes from the port, such as the pixel select behind the hold registers,
where nets with more than 4 loads (the shared pixel select, the BIST pattern) do
not count. A cell of any kind joins when every load lies in the port, which
brings each reference's beat, assembly and word registers of ``lane_ingest`` and
their clock gates (one pair for each reference) to the port that writes them.
Registers with more than 24 loads stay out. Synthesis keeps each port's own
registers apart although their inputs are equal (the setting
``own_register_sources``): merged, one address register drove all five macros
from one port's channel. A port therefore sends only its two
16-bit pixel streams east, and takes its address, controls and BIST data from
there, while its write data arrives from the west edge within the channel.

.. list-table:: Nets crossing the east mouth of each channel after global routing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Fence rule
     - Channel A
     - Channel B
     - Channel C
   * - inputs from the port (run lane-12)
     - 580
     - 561
     - 341
   * - loads in the port as well (run lane-14)
     - 284
     - 321
     - 180

The residual, fit link, configuration, status, BIST and scan pins and the clock
pin are on the south edge, all east of the stack: the clock, reset and control
pins in the half next to the stack and the residual and fit link pins in the
other half. Under the stack the control pins entered channel C and overflowed
its east mouth (run lane-25); east of it the lane routes with no overflow
(run lane-28). Signals use Metal1 to Metal5. The macros block Metal1 to Metal4, so
traffic between channels runs east of the stack, and only Metal5 crosses the
macros. OpenROAD's global router takes the whole outline of a block master as
blocked on every layer, Metal5 included, so the flow routes the macros as core
cells during global routing, where their obstructions count layer by layer
(``flow/grt.tcl``). As core cells, however, the macros show their Metal4 supply
pins to the global router as free, which is about half of Metal4 over a macro.
Guides through them led the detailed router into shorts with those pins, above
all where rerouting after the antenna diodes or an ECO starts from the guides.
Metal2 to Metal4 are therefore closed to the global router in every routing
tile that lies wholly inside a macro, and only the tile of each pin edge and
the tiles along the stack's sides keep their tracks (run record closure-2).

A Metal5 strap of the macros' grid 1.78 um inside an R0 macro's pin edge left
the Metal5 tracks above it reachable only through the macro's supply pins, and
the router's jogs there were the shorts below macro 4 in six of eight routed
lanes. The macros' own grid therefore places its straps away from the pin
edges. An R0 macro's first strap (VSS) starts 9 um above its pin edge, beyond
the pin's routing tile, and an MX macro's last strap ends 12.94 um below its
pin edge. The MX grid starts with VDD, so that no VDD strap falls in the 6.6 um
gap between the macro's ``VDD!`` and ``VDDARRAY!`` pins, and each macro keeps
four pairs.

The router's antenna check leaves out the metal and gates inside an SRAM,
whose own wire adds up to 70 to a pin's ratio (``ANTENNAMAXAREACAR`` in its
LEF). One input of SRAM 4 read 227.8 against 200 in the GDS while the
router's check passed it (run signoff-21c). Before global routing the flow
therefore places a diode beside each connected SRAM input and beside each gate
that an SRAM's ``A_DOUT`` drives, 1,720 in a lane, as the top does at the
lanes' pins.

Top
---

The lanes form a 2x2 cluster, ``u_lane0`` south-west, ``u_lane1`` south-east,
``u_lane2`` north-west and ``u_lane3`` north-east, with channels of at most
40 um between them. A west strip of 150 um between the core edge and the
cluster holds ``top_input``. An east corridor of 150 um runs between the east
lanes and the core edge. A south strip holds the solver, the register port and
file, the TAP, the BIST sequencer, the residual output and the event packer. The
margin between die and core holds the core ring.

The strips are wider than the first floorplan's 60 um and 50 um, because the
width of the die sets the height of the south strip at 1.4:1. With strips of
60 um and 50 um the south strip was 196.56 um high, and the solver's 179,000 um2
were spread along more than a millimetre of it, so that its stages missed setup
by up to 2.7 ns although the same solver meets 7.518 ns with 1.6 ns to spare
when placed alone (run records top-1 and top-5).

With lanes of 1,481.28 x 986.58 um, the width follows from the cluster as
150 + 1,481.28 + 39.84 + 1,481.28 + 150 = 3,302.88 um of core, in a die of
3,343.20 x 2,388.96 um (1.40:1). The two lane rows and the horizontal channel of
37.8 um take 2,010.96 um of the 2,343.60 um core height, which leaves
332.64 um for the south strip (about 1,099,000 um2). The placed top cells take
412,500 um2 of the whole core outside the lanes (run top-5).

The test and reference inputs, ``clk`` and ``rst_n`` are on the west edge.
Lane l takes bits 64r+16l to 64r+16l+15 of reference r and bits 16l to
16l+15 of the test, and the bits of each lane row face the pins that they
feed on the row's west lane, in three groups: the references' first two
sources at the lane's channel A, the other two at channel B and the test at
channel C. Each group's region spans those lane pins and is at least 1.1
times the length that both lanes' bits take. Only ``clk``, ``rst_n`` and the
streams' valid, ready and marker pins stand at the mouth of the channel
between the rows. The pins stand at least 1 um (three Metal3 tracks) apart.
The input stage is thus placed in six groups along the west strip, and the
east lanes' bits run straight over the west lanes. When the west pins were
packed into one run of 412 um at the channel's mouth, the input stage beside
them was covered to over 80% after repair and the global route overflowed by
601, 235 of it in the west 300 um. Placed by the lane pins that they feed,
the global route overflows by 106, none of it in the west strip (run records
signoff-20 and signoff-21). The residual and candidate ports are on the east
edge beside the south strip. The register port, JTAG and scan pins are on the
south edge.

The east lanes receive their inputs over the west lanes on TopMetal2, which runs
horizontally, and then through the vertical channel to their west edges. A
lane's only TopMetal1 shapes are its supply straps, 2.2 um wide, VDD and VSS in
turn every 37.8 um, and they are pins of its abstract, so the view drops the abstract's
TopMetal1 blockage and the top routes upright on TopMetal1 between those straps.
About 15 TopMetal1 tracks lie between two straps of a lane. The north lanes'
south-edge signals therefore reach the south strip straight over the south
lanes, rather than through the strips. The top's own TopMetal1 straps are kept
off the lanes. Without TopMetal1 over the lanes the top's global route
overflowed by 7,808 on such upright nets (run top-7).

Track counts
------------

The flow makes routing tracks at the technology LEF's pitches, which match the
standard-cell grid. The vertical Metal2 and Metal4 have a pitch of 0.48 um and
the horizontal Metal3 and Metal5 one of 0.42 um. TopMetal1 (vertical) has a pitch of 2.28 um
and TopMetal2 (horizontal) of 4.0 um. The vertical channel of 39.84 um thus
holds 83 tracks on each vertical layer, and the horizontal channel of 37.8 um
90 on each horizontal one.

A lane's south edge carries 104 routed signals: the residual (20 data and 4
markers), the fit link (19 + 1 out, 17 + 1 back), ``cfg_threshold`` (8),
``sts_underrun``, the BIST signals (16 in, 6 out), scan (10) and ``rst_n``. An
east lane's inputs are 86 signals: 16 test and 64 reference bits, the four valid
and start markers, ``in_restart`` and ``in_ref_ready``. The clock trunk at twice
the default width is counted as 3 tracks. In the west strip the cells of
``top_input`` take about half of the Metal2 tracks, and in the south strip the
cells take part of Metal3.

.. list-table:: Signals at each cut of the top
   :header-rows: 1
   :widths: 30 22 30 18

   * - Cut
     - Tracks
     - Signals
     - Use
   * - vertical channel, south row
     - 166 (Metal2, Metal4)
     - ``u_lane1`` inputs 86, clock trunk 3
     - 89 (54%)
   * - vertical channel, north row
     - 166 (Metal2, Metal4)
     - ``u_lane3`` inputs 86
     - 86 (52%)
   * - horizontal channel, west half
     - 180 (Metal3, Metal5)
     - ``u_lane2`` south edge 104, clock 3
     - 107 (59%)
   * - horizontal channel, east half
     - 180 (Metal3, Metal5)
     - ``u_lane3`` south edge 104, clock 3
     - 107 (59%)
   * - west strip beside ``u_lane0``
     - 625 (Metal2, Metal4), about 560 free of the strip's own cells
     - ``u_lane2`` south edge 104, input controls about 10
     - 114 (20% of free)
   * - east corridor beside ``u_lane1``
     - 625 (Metal2, Metal4)
     - ``u_lane3`` south edge 104
     - 104 (17%)
   * - TopMetal2 over a west lane
     - 246, about 164 free of supply straps
     - east lane inputs 86
     - 86 (52% of free)
   * - south strip, west of the solver
     - 1,584 (Metal3, Metal5)
     - both west lanes' south edges 208, top nets about 40
     - 248 (16%)

The table counts the routes of the plan, through the strips, and the use of
each cut in the layout is not recorded. Since the lanes leave TopMetal1 to the
top, the north lanes' south-edge nets cross the south lanes on TopMetal1 instead
(run record route-2), and the global route of the top leaves a total overflow
of 759 (run signoff-13), which the detailed router takes up.

SRAM read path
--------------

The macro's access time at the slow corner is about 5.23 ns, or 5.49 ns with the
5% derate. Only the test bypass mux may stand between ``A_DOUT`` and its read
register. With 0.32 ns for the mux, 0.32 ns of setup and 0.25 ns of uncertainty,
about 1.1 ns of the 7.518 ns period is left.

After placement the worst slack on these paths is 0.828 ns at the slow corner,
against about 1.1 ns planned (placement of the lane, run of the RTL as built,
timing with placement parasitics). The macro's Liberty model gives ``A_DOUT`` at
5.42 ns, and on the worst path the bypass mux and one buffer after it take 0.49
ns to the register's D pin, with 0.54 ns of setup. The figure is an estimate,
since it rests on the SRAM's Liberty model and on placement parasitics, and it
leaves out the 5% derate of sign-off, which takes about 0.3 ns of it.

The macro inputs need up to 1.05 ns of hold at the slow corner. Hold repair after
placement inserted 349 delay cells in the lane, rather than the about 280 a
macro planned.


Power and clock structure
=========================

Power grid
----------

The lane's grid is Metal1 rails and TopMetal1 straps running vertically, which
are the lane's supply pins. The rails reach the TopMetal1 straps through via
stacks. The macros' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright
on Metal4 and are joined by Metal5 straps that run horizontally over each macro
and up to the TopMetal1 straps, in a grid of the macros' own. ``VDDARRAY!`` is
connected to VDD. The Metal5 straps stay over the macros because the grid
generator joins Metal1 rails to TopMetal1 only where a strap of the same grid
crosses them (PDN-0179 when Metal5 is added to the cells' grid), so the
standard-cell area keeps Metal5 for signals.

The top's grid is a core ring of 8.5 um on TopMetal2 and TopMetal1 that fills
the core margin, TopMetal2 straps that meet the lanes' TopMetal1 pins (with one
pair inside the channel between the lane rows), TopMetal1 straps in the strips,
the channels and below the lanes, and Metal1 rails joined to them by via stacks
for the top's own cells. Each lane's TopMetal1 supply straps are carried on in
the top's metal beyond the lane's edges, up into the north ring, across the
channel between the lane rows and down through the south strip into the south
ring, so that the current of a north tap reaches the lanes and the south strip
without running along the ring. The carried straps keep the lane's 2.2 um for
2 um beyond the lane, are 8 um wide where they cross a ring, and take the
top's strap width in between. The top's TopMetal1 straps are kept off the lanes
by a blockage during grid generation, which leaves the TopMetal1 tracks between
the lanes' straps to signals. The TopMetal2 straps take at most a third of the
TopMetal2 tracks over a lane, so the east lanes' inputs keep about 164 tracks
per lane height. The top's only supply pins are five taps per rail on
TopMetal2, three on the north ring and two on the south ring. The taps stand in
pairs of a VDD and a VSS tap 60 um apart, each 20 um wide and drawn from its
ring out to the die edge. A VSS tap passes the outer VDD ring through a gap of
26 um cut in it, so a chip strap reaches every tap on TopMetal2 without
crossing the other rail. The VDD ring's pieces between the gaps stay joined
through the TopMetal1 straps and the ring's TopMetal1 sides. Strap widths and
pitches of both levels are set in the flow's settings and are held to the drop
and current density limits below.

With taps as the only sources, the first grid (5 um ring, no carried straps)
dropped by 4.96% (run signoff-1), because the outer north taps sit above lanes
and their current ran along 650 to 800 um of ring, and the channel between the
lane rows had no TopMetal2 strap of VSS. An analysis of the new grid by the
flow's own power-grid analysis, with sign-off's layer resistances and instance
powers of run signoff-1 on the placed top, gives 0.61% (VDD) and 0.53% (VSS) at
workload power, an estimate until sign-off measures it on a routed top.

Static drop and electromigration
--------------------------------

The static drop must stay under 2% per rail at 1.25 times the power of the
sustained high-contrast workload. Because the drops of the two levels add, the
limit is shared as 0.6% in the lane and 1.4% at the top. Drop scales with
current, and sign-off measures it at the workload's power, so the limits there
are 0.6 / 1.25 = 0.48% for the lane and 1.4 / 1.25 = 1.12% for the top.

Current density must stay under 60% of the technology LEF's DC limit on every
wire and via at 1.25 times the workload power, which is 48% of the limit at the
workload power. The margin covers a 125 C junction and a fifteen-year life. It
is checked at both levels from the sign-off current files. Those currents are
estimates on Metal1. The solver joins the shapes of each cell's supply pin by
1 mOhm links, which the current file leaves out, so a long pin (such as the
16.8 um rail shape of ``sg13g2_sdfrbpq_1``) shorts the rail that it overlaps,
and the short pieces of rail between such pins carry more current in the file
than in the drawn metal (155 uA against 57 uA on the worst piece of run
signoff-21a).

.. list-table:: Current density limits
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layer
     - LEF DC limit
     - At 1.25x power
     - At workload power
   * - Metal1
     - 1.0 mA/um
     - 0.6 mA/um
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 1.2 mA/um
     - 0.96 mA/um
   * - TopMetal1
     - 15 mA/um
     - 9.0 mA/um
     - 7.2 mA/um
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - 7.68 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA
     - 0.192 mA
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA
     - 0.672 mA
   * - TopVia2
     - 10 mA a cut
     - 6.0 mA
     - 4.8 mA

Clock trees
-----------

Each lane has its own clock tree under its one clock pin, which also clocks the
macros. At the top, ``clk`` feeds two structures from beside the port. The
top's own tree is built in regions over the top's registers and clock gates,
with the lanes left out, behind a root buffer of its own beside the port (see
"Port registers of the top" below). The trunk to the
four lane clock pins is laid by the flow. It runs along the horizontal channel
from the port to the vertical channel, where an H is centred midway between the
two rows of lane pins. The H's arms run in the horizontal channel to the north
lanes' pins and in the south strip to the south lanes' pins, so the four paths
have the same buffers and lengths within 90 um. A ``sg13g2_buf_16`` stands at
every corner and at most every 300 um. The trunk, from the port to the lane
pins, is at twice the default width for the same electromigration margin.

The detailed router narrows every wire of a non-default rule to the default
width where it reaches a pin, and the installed release has no command to stop
it. The final stage therefore gives each narrowed path of the trunk the rule's
width again where the wide shape stays 0.24 um (Metal2 to Metal5 spacing at a
width of 0.39 um or more) from every shape of another net, cell or lane, and
from any shape of its own net that it does not touch. Paths into a lane's clock
pin stay narrow, because the pin is 0.2 um wide inside the lane's blockage, and
so do paths beside a supply via or another net's wire. The stage lists every
path that it widened or left, with the shape that stopped it.

Ahead of the final stage, the ECO widens on its own route each narrowed path
that only other signal nets' wires stand near, and routes those nets again
around the held trunk, each widened shape held by an obstruction larger by the
difference between the wide and the least spacing. The router keeps only the
least spacing to an obstruction, so a rerouted net can still end up nearer
than the wide spacing to a wide shape of the trunk. The path of that shape
then takes the default width, whether the ECO widened it or the router laid it
wide. The result is kept only if the route has no marker and no rerouted net
stays too near, and otherwise the ECO's route stands. In run signoff-21a the
ECO widened 6 paths beside 6 rerouted nets and gave two paths of
``clock_trunk_10_net``, laid wide by the router, the default width beside
``net10006``, the final stage widened 28 of 38 narrowed paths, and 7 of the
33 trunk nets kept a default-width segment. The final stage also gives the
default width to a path that the router laid wide on a net of the rule outside
the trunk, in the delay line ahead of the core's root, where it stands within
the wide-metal spacing of another shape. The router laid one such Metal2 path
0.155 um from a supply via's pad, under the default spacing of 0.21 um, with
no marker (run record signoff-21).

The two structures are aligned by two delay lines of ``sg13g2_buf_8`` beside
the port, one ahead of the top's root buffer and one ahead of the trunk. Only
one of them is used, on the side that arrives first. No delay is added branch
by branch. The tree builder, given a block with an insertion delay, delays
every branch of the rest of the tree to match the block's largest insertion
delay, which is why the lanes are off the clock net while it builds the top's
own tree.

The top is timed with the lane's Liberty view, whose interface arcs already
carry the latency of the lane's boundary registers behind its clock pin. The
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` bound that latency.
The earliest lane register (min) sets the hold of lane-to-top transfers and the
setup of top-to-lane transfers. The latest (max) sets the hold of top-to-lane
transfers and the setup of lane-to-top transfers. The lane's boundary registers
themselves lie between 1.60 and 2.43 ns at slow, inside these bounds.

The offset of the top is the mean latency of its boundary registers (the 620
that capture from or launch to a lane pin) less the mean latency of the lane
clock pins. It must lie between the view's two clock tree paths at every
corner. The window bounds the offset; within it, the offset is set by the slack
of the interface paths themselves, as described below.

.. list-table:: Lane clock tree paths from the lane's timing views (rise, ns)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Min
     - Max
     - Middle
   * - slow
     - 1.554
     - 2.544
     - 2.05
   * - typical
     - 0.983
     - 1.616
     - 1.30
   * - fast
     - 0.664
     - 1.110
     - 0.89

The offset cannot be fixed ahead of the tree. The top's own tree is built by
the tree builder, so its latency is known only once built. On the global routes
it reads about 1 ns less than on the placement's estimates, while the trunk's
strong buffers change little. In run signoff-5 a boundary register read 4.10 ns
at placement and 3.04 ns at global route, and the lane pins 2.63 and 2.86 ns, at
slow. That run had a fixed line of six buffers, set from the placement figures
in the table below. It left the lane pins 0.11 ns after the top's registers at
global route, and hold at -0.606 ns at slow, which the repair could not mend.

The flow therefore sets the lines on the built tree (``flow/clock_balance.tcl``).
This happens once on the placement's estimates, right after the tree is built,
and again on the first global routes, ahead of the repair there. Every length
is timed, from ten buffers ahead of the root to ten ahead of the trunk. The one
kept has the largest worst slack over the paths between the top and the lanes:
hold into and out of the lanes at slow and fast, and setup less the flow's
setup margin of 0.2 ns. No other path changes with the offset, since both ends
of every other path sit behind the same line. Each buffer moves the offset by
about 0.10 ns at slow and 0.04 ns at fast. This also covers the fact that the
two sides scale differently between corners: from slow to fast the lane's tree
shrinks to 0.43 of its delay, and the top's own tree, with its long wires, only
to 0.51. Both corners are timed at every length.

The balance was run on signoff-5's global routes, with that run's hold cells
in place. It keeps two buffers ahead of the trunk, with every interface path at
+0.186 ns or better, against -0.177 ns with the fixed six.

.. list-table:: Latency budget of the fixed line at placement parasitics, run signoff-5's plan (mean, late, ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Slow
     - Typical
     - Fast
   * - top's boundary registers after the port
     - 4.262
     - 2.971
     - 2.192
   * - lane clock pins, trunk alone
     - 2.035
     - 1.314
     - 0.918
   * - delay line, 6 x ``sg13g2_buf_8``
     - 0.598
     - 0.375
     - 0.259
   * - lane clock pins
     - 2.633
     - 1.689
     - 1.177
   * - offset
     - 1.629
     - 1.282
     - 1.015
   * - window (lane clock tree paths)
     - 1.554 to 2.544
     - 0.983 to 1.616
     - 0.664 to 1.110

The top's registers span 3.38 to 4.94 ns at slow and 1.64 to 2.58 ns at fast.
That spread comes from the top's own tree, and most of the hold repair is on
paths between the top's own registers across it. The trunk's slew at the lane
pins is 56 ps at slow, well under the flow's target of 160 ps at slow for
sign-off's 150 ps at typical.

The figures are placement estimates on the rising edge with the lane views of
run lane-28 (run record closure-2).

In the lane, the tree builder balances the datapath's gated subtree, the
ports' gates and the ports' ungated registers on its estimates. Once routed and
extracted, the ports' ungated registers in the channels see the clock 0.3 to
0.6 ns after the datapath's registers at slow (2.34 against 2.05 ns on
average, run lane-34), and the macros at 2.41 to 2.99 ns. The lane's insertion
delay is therefore 1.9 to 3.0 ns at slow, which the view gives the top as its
clock tree paths, and the skew between groups costs hold: 0.08 to 0.18 ns more
than at global route. The lane's hold repair keeps 0.08 ns at global route, and
the ECO mends the rest on the extracted route with 0.05 ns.

Port registers of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds each register on a port path within 0.5 ns of the mean clock
arrival over all of the clock's registers, at every corner. The tree builder,
given all of the top's registers at once, does not meet this. It lays an H over
the whole die from the vertical channel, and the lanes push its branch points
into the channel, so the tree climbs and falls along it before turning to a
strip. Once routed and extracted (run signoff-8, slow, the clock's own
latency), the 256 reference registers in the west strip arrived at 3.065 to
3.099 ns and the latest output registers in the east corridor at 4.220 ns,
against a mean of 3.654 ns over the 4,102 registers of ``clk``. The same tree
on the placement's estimates already spread the ungated registers over 1.4 ns.

The top's registers lie in a ring of strips around the lanes: the input stage
in the west strip, the solver, packer and register port in the south strip,
the output stage in the east corridor and a few in the channels. The flow
therefore builds the top's own clock in regions (``flow/clock_regions.tcl``):

- The sinks of ``clk`` (registers and clock gates) are cut in two across their
  longer extent until each part fits in 600 um by 600 um. The cut falls at the
  widest gap between neighbouring sinks where that is over 60 um, so that two
  strips part there, and else at the median.
- Each region gets a root buffer (``sg13g2_buf_8``) at its sink nearest to the
  region's middle, where cells are placed.
- A spine of ``sg13g2_buf_16``, at most 300 um apart like the lanes' trunk, is
  grown from the port. At each step the root nearest to the port or to a spine
  buffer joins there, along an L whose corner and buffers all stand at least
  10 um off the lanes. The spine thus runs down the west strip, along the south
  strip and the horizontal channel, and up the east corridor.
- The tree builder then builds only the regions' nets, every clock gate's
  output and the other clocks' nets.
- Delay lines of ``sg13g2_buf_2`` set the tree level, in rounds. First, inside
  each region, the registers below each clock gate and those below no gate are
  brought up to the region's latest group, ahead of the gate or of the deepest
  buffer that only the ungated registers share. The tree builder does not
  balance a gate's subtree against the registers beside it. Second, the
  regions' means are brought up to the latest region's, ahead of their roots.
  Last, a clock gate above port registers that still come more than 0.15 ns
  before the mean gets a line of its own.
- The clock wires are estimated at the mean RC of Metal2 to Metal5, since the
  top's routed clock nets lie on those layers (signoff-8: 64 mm on Metal2, 109
  on Metal3, 26 on Metal4, 21 on Metal5). The platform's figure for clock wires
  is Metal2's resistance, which gave the tree 1.4 times the extraction's wire
  delay.

The levelling runs on the placement's estimates right after the tree, and again
on the first global routes, where it only adds cells. The lanes' offset is set
after it each time, as described above. The longest lines stand ahead of the
regions near the port, in the west strip and the horizontal channel (28 and 30
cells of ``sg13g2_buf_2`` ahead of their roots in run signoff-9), while the
packer's region at the far end of the south strip, the latest, has 2. Only the
port is common to all regions, so the latency beyond it carries the full
derate on paths between regions.

The ECO sets the regions level a last time on the route's extraction
(``flow/eco.tcl``), where it only removes cells. Each region whose registers'
mean comes later than the earliest region's mean gives up the delay cells
nearest its root, each cell's delay read from the extraction, while its mean
stays at least half a cell's delay above the earliest. The root then takes the
net that fed the first removed cell, and that net alone is routed again, so no
new wire but these short ones is estimated. The step is needed because the
global routes' estimates read the spine slower than the extraction does, by
more the more spine buffers lie ahead of a region (0.5 ns over the 11 to 17
spine buffers to the south strip's regions, 0.08 ns to the input stage's
region, run signoff-14), and because the later global routes move the regions
again after the levelling.

An alignment by the ECO was tried before (run signoff-8, commit 3ef2fb8). It
delayed the reference registers at their clock gate and fed the late registers'
leaf buffers by lines of ``sg13g2_buf_16`` on the route's extraction. Its own
estimate held the port registers within 3.431 to 4.126 ns about a mean of 3.845
ns. Sign-off of it read 0.880 ns of port skew, and its reroute broke the clock
trunk's routing, so the ECO was skipped at the top from then on. Since run
signoff-12 the ECO holds the trunk's nets while it routes (their shapes stand as
obstructions, their wires are given back unchanged).

Clock gating
------------

``mrm_clock_gate`` gates every register bank wider than about 16 bits that has an
enable. In the lane these are the assembly and word registers, the hold
registers of every port, the tile sums, the link word and the coefficient queue.
At the top they include the input stage's data registers, the solver's link
receivers, pipeline stages, dividers and coefficient transmitters, and the event
packer's word, placement, close queue, FIFO entry and output registers. Their
test enable is ``scan_en``.

Each lane also has a coarse gate on its pass datapath (the medians, the
statistics pipeline and the apply pipeline). It runs while a statistics or apply
pass is active and for 15 cycles after the last read of a pass is issued, which
covers the last sum beat and the last residual word. Idle standard-cell power
must be at most 15% of full load.

Lanes' idle gate
~~~~~~~~~~~~~~~~

With the coarse gates alone, the camera stopped left 38.3% of full load (run
record signoff-9): the lanes' trees, their ports' read registers and every
lane register outside the pass datapath stay clocked, 43.7 of the 57.5 mW. So
the top stops the four lanes' clock while they have nothing to do.

``u_lane_clock_gate`` (an ``mrm_clock_gate``) heads the trunk to the four lane
clock pins, behind the trunk's delay line; its test enable is ``scan_en``, so
the chains through the lanes shift. Its enable is a register of the top,
``lane_clock_on``, on the ungated clock. The lanes are busy while any of these
holds:

* the input stage forwards a test beat, a reference beat or a restart to the
  lanes at the next edge (the inputs of the registers ``lane_test_valid``,
  ``lane_ref_valid`` and ``lane_restart``);
* the memory test is out of its idle state (``bist_hold``, from the start
  check through the drain);
* a lane is not idle by its own ``bist_ready`` (a band waiting or in a pass,
  or reference words stored beyond the last completed test band), and fewer
  than 700 cycles have passed since the last test beat or restart was
  forwarded.

The enable is set at the edge after a busy cycle and cleared after 32 edges
without one. A lane that is not idle 700 cycles after its last test beat can
only be waiting: a band's passes end at most 640 cycles after its last test
beat (the word's write 6, the apply start 98, 128 apply reads one every four
cycles, and the drain of 16), and a reference beat starts no pass. So
references stored ahead of the camera, or a band left partial by a disable, do
not keep the lanes clocked. Core reset sets the enable, and the lanes' own
reset synchronisers see the clock; the lanes report idle three edges after the
reset and stop 32 edges later.

The gate adds no cycle to any transfer:

* A beat that the input stage takes at edge n is forwarded to the lanes at edge
  n + 1, and the lanes take it at edge n + 2. The beat is seen between edges n
  and n + 1, so the enable is set at edge n + 1 and the gate passes edge n + 2.
* The memory test clears the lanes' compare state 16 edges after its start
  check begins and starts the march at the next edge, both well after the
  enable.
* While the lanes are stopped their state does not change, and their outputs
  hold what a waiting lane gives: no residual, sum or underrun strobe, and
  ``in_ref_ready`` and ``bist_ready`` as they were. A reference beat passes the
  input stage and wakes the lanes as a test beat does, and the memory test's
  start check reads the same ``bist_ready`` as if the lanes ran.
* Register writes reach the lanes only as the threshold level, which they read
  in a pass.

The lanes' four-slot cycle stops with them, so after a stop the lanes resume in
the slot that follows their last, whatever the phase of the camera stream. The
schedule does not depend on that phase.

The top's own registers are not gated this way: the input stage, the register
port's core side and the memory test's start must catch their first event,
and the top's share of idle power was 13.8 of 31.1 mW in run signoff-9. With
the lanes stopped, idle power is estimated at the top's 13.8 mW and the lanes'
leakage, about 9% of full load. The idle-power check of run signoff-12 read
8.7% (13.01 of 150.44 mW): the top 12.99 mW and each stopped lane 0.005 mW.

The enable's path is timed like any other. The register is on the top's own
tree, about 4.4 ns after the port at slow, and the gate stands near the port
beside the trunk's first buffer, about 1 ns after it, so the gating check has
about 3 ns.


Targets
=======

Timing targets apply at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, and hold at the fast corner as well.

.. list-table:: Targets
   :header-rows: 1
   :widths: 24 36 40

   * - Target
     - Value
     - Measured by
   * - throughput
     - 8.0 pixels per cycle sustained
     - bench run workload (figure pixels_per_cycle), a goal of the top's
       sign-off configuration
   * - function
     - every residual and candidate word equal to the model's
     - sign-off bench runs on the RTL and on the synthesized and final netlists
   * - bench quality
     - 90% of lines and branches, 85% of mutants (70% in control logic)
     - sign-off coverage and mutant checks
   * - core clock
     - 7.518 ns, uncertainty 0.25 ns setup and 0.05 ns hold, every mode
     - sign-off timing at the slow and fast corners with extracted parasitics
   * - port budgets
     - as in the interface document
     - sign-off timing (port budgets and skew at port registers)
   * - flat timing
     - no negative slack across the lane boundary
     - project timing script on both levels' final netlists
   * - fit round trip
     - at most 24 cycles for every tile
     - lane assertion in every bench run, FIT_LATENCY_MAX in the workload run
       (figure fit_round_trip_max)
   * - reference slip
     - trail 144 cycles without marks, any lead exact (held by ``ref_tready``)
     - bench runs lead (56 cycles), trail (144) and trail_past (152)
   * - SRAM read path
     - non-negative slack, about 1.1 ns planned
     - placed slack on the ``A_DOUT`` paths, sign-off timing
   * - cells
     - synthesized cells at most 1.5 times the planned count of each level's
       sign-off limits
     - sign-off size check
   * - lane outline
     - 1.5:1 within 2%, 53% utilization
     - floorplan check script on the placed database
   * - lane layers
     - signals on Metal1 to Metal5, supply pins on TopMetal1
     - sign-off routing, floorplan check script
   * - top outline
     - 1.4:1 within 2%, channels between lanes at most 40 um, signals up to
       TopMetal2
     - floorplan check script, sign-off routing
   * - pin sides
     - as in the floorplan sections and the interface document
     - floorplan check script
   * - supply taps
     - five a rail on TopMetal2, three north and two south, each reaching the
       die edge clear of the other rail
     - floorplan check script on the top's database
   * - static drop
     - 0.48% (lane) and 1.12% (top) at the workload power
     - sign-off static drop
   * - current density
     - 60% of the LEF DC limit at 1.25 times the workload power
     - project script on the sign-off current files of both levels
   * - clock trunk
     - twice the default width to each lane clock pin
     - project script on the top's routed database
   * - idle power
     - standard-cell power with the camera stopped at most 15% of full load
     - sign-off power over the sustained and idle windows of the workload run
       (figures idle_start_ns and idle_end_ns)
   * - scan
     - 4 chains a lane and 9 at the top, under about 700 flops each, every chain
       shifts
     - floorplan check script, scan shift simulation of the final netlists
   * - BIST
     - all 20 macros pass
     - BIST run on the final netlist (bench runs bist and bist_rules)
   * - reset
     - no control output unknown after reset
     - four-state simulation in Icarus
   * - crossings
     - every crossing through a listed scheme
     - sign-off crossing check
   * - layout
     - clean placement, routing, antennas, DRC and LVS, supply nets whole
     - sign-off layout and deck checks
   * - antennas in the GDS
     - no gate over the kit's antenna ratios, with the SRAMs' and lanes' own
       metal and gates, a diode counted only from the metal that joins it
     - project script on both levels' GDS (the kit's deck, edited at run time)

RTL freeze
==========

The RTL is frozen at commit 0ee65c3, the last change to ``rtl/``. Coverage is
100% of lines and branches for the lane and 99.4% of lines and 95.6% of
branches at the top, with no exclusion (sign-off coverage check, run
signoff-1 and the session's coverage runs). Any later change to the RTL needs
a reason from a report, a review finding or a failing test, and is recorded
with it in the run records.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Change
     - Reason
   * - 03be348
     - ``lane_ingest`` has one pair of clock gates (assembly and word) for
       each reference instead of one pair for all four
     - run record signoff-1: the shared gate's subtree spanned the three
       channels, with 451.5 ps of clock slew and -0.518 ns of hold at the
       reference word registers; run record route-2: each reference's
       registers now sit in its port's channel

   * - 19d0d90
     - each ``lane_port`` registers its own copies of the lane's statistics
       and apply load strobes, of the slot count that selects its pixels, and
       of the last stage of the BIST compare inputs, from the lane's signals
       one stage ahead; the lane keeps its own registers of the same names
       where it reads them. Each copy equals the lane's register, and the
       bench and the sign-off coverage pass unchanged
     - run record signoff-3: one register of each of these drove all five
       ports across the three channels, with setup -1.460 ns at the BIST
       compare and the pixel select next, and 463.7 fF with 2.99 ns of slew on
       the statistics load strobe; run record closure-1: with the ports'
       registers kept apart in synthesis, setup -0.461 ns (lane-21)
   * - 78d72b7
     - the apply pass's pixel select in ``lane_port`` takes its pair from a
       two-bit copy of the slot minus one, as the lane's own ``apply_pair``
       did, instead of from the slot minus one inside the index
     - sign-off's gate-level runs of lane-28: every fourth residual word was
       wrong. Inside the index the subtraction is 32 bits wide, so slot 0
       gave an index below the word, which Verilator folds back into the
       word (the RTL bench passed) and synthesis does not
   * - 11e16af
     - ``mrm_top`` gains the lanes' idle gate, one clock gate at the head of
       the trunk that stops the four lanes while no beat, restart or memory
       test is on its way and no pass can be running
     - run record signoff-11: idle power read 38.2% of full load, against
       15%, because the lanes were clocked while the camera was stopped
   * - d4fbc17
     - ``lane_sched`` keeps the reference words that a restart skips as a gap,
       which counts as unwritten until the statistics pass has read past it
     - bench test rearm_underrun: a re-arm during a complete band's
       statistics pass hid that band's underruns, because the moved reference
       position made every word behind it count as written
   * - 195fc29
     - ``reg_port``'s handshake and its acknowledge and alive synchronisers
       are also cleared by the core reset, through a reset synchroniser of its
       own on ``reg_clk`` in ``mrm_top``; ``top_input`` passes every reference
       beat taken by the handshake under the frame lock, which is dropped only
       once no taken beat is left
     - bench tests reset_access and disable_trail: a core reset met during a
       register access let an acknowledge from before the reset through, so a
       read returned the old value and a write was lost, and the reference
       beats taken at the two edges after CTRL.enable fell were dropped and
       their band marked as an underrun
   * - 3251cfa
     - ``lane_sched`` writes and ``lane_apply`` reads the half of
       ``underrun_tile`` that belongs to a band by constant part-selects
       instead of an indexed select, with the same logic
     - sign-off's mutant runs of signoff-14: Yosys writes the indexed write as a
       select that begins below bit 0, which Verilator reads as wholly out of
       range, so the Yosys-read scheduler failed rearm_underrun with no mutant
       on
   * - cd022ea
     - ``top_input`` drops the frame lock only once ``ref_tready`` is low
       after CTRL.enable falls. ``lane_sched`` counts the reference words from
       the band of a test start of frame on as unwritten until the reference
       start of frame that pairs with it (section Underrun)
     - bench tests disable_bubble and cut_frame_late: a reference beat taken
       at the edge after enable fell, one edge after an edge without a
       handshake, was dropped and its tile marked, and after a frame cut short
       in a band a late reference of the next frame was not marked where the
       cut frame's reference words stood
   * - 0d65565
     - ``lane_sched`` pairs the starts of frame of the two streams in order
       within a band, with the unpaired starts of the leading stream kept by
       band (section Underrun)
     - bench tests lead_pairing, cut_lead_pairing, same_edge_pairing and
       held_start_late: a reference start that came while another was still
       unpaired, or at the edge of a test start, was lost, so every later frame
       was marked, and a reference start from an earlier band was credited to
       a later frame, whose late reference was then not marked
   * - c081f48
     - ``lane_sched`` counts up to 31 unpaired starts of a band, in place of
       1,023
     - floorplan check of the lane's placement: the pairing's registers made
       each of the lane's four scan chains 704 flops long, where the check
       allows under 700, and the narrower counts bring them to 699
   * - a251fa1, 6e26ad6
     - ``lane_sched`` does not write a reference word whose place the
       statistics pass has read and the apply pass has not, holds the
       reference stream at 24 unpaired starts of a band, keeps a full count of
       31 unpaired test starts, and lets a test start in a fifth band take the
       place of the oldest (section Underrun). Neither adds a register, so
       each scan chain keeps 699 flops
     - bench tests unpaired_reference_start, band_starts_lead and
       band_starts_trail: an unpaired ``ref_tuser`` after a band's first
       statistics reads rewrote words that its apply pass had still to read,
       so an unmarked tile mixed two reference frames, and a 32nd unpaired
       start of a band was lost, so an exact frame was marked or a late one
       paired with an earlier frame's reference words

The first change adds 2,593 um2 of synthesized cells to the lane (219,842 um2), so
the outlines that the flow derives from them grew slightly: the lane to
1,484.64 x 990.36 um (1.470 mm2) and the top to 3,349.92 x 2,392.74 um
(8.016 mm2), both still at 1.50:1 and 1.40:1 (run signoff-2). The second
change, with the ports' registers kept apart in synthesis, adds 4,737 um2
(224,579 um2), and the lane's floorplan of commit 0aea3e1 is 1,490.88 x 994.14
um (1.482 mm2, 1.50:1; run lane-25). With commit cd022ea the lane has 227,660
um2 of synthesized cells, 3,600 um2 more than before it, of which its six new
registers take 294 um2. The rest comes from a mapping that changed across the
lane, with 230 more ``sg13g2_nand2_2`` cells, for example. The lane's die is then 1,495.20 x 997.92 um (1.492 mm2, 1.50:1) and
the top's 3,371.04 x 2,407.86 um (8.117 mm2, 1.40:1), run signoff-18. With
commits 0d65565 and c081f48 the lane has 225,481 um2 of synthesized cells and
2,796 registers, 51 more than before, and its die is 1,492.32 x 994.14 um
(1.484 mm2, 1.50:1), run signoff-19, and the top's 3,365.28 x 2,404.08 um
(8.090 mm2, 1.40:1), run signoff-21. With commits a251fa1 and 6e26ad6 the lane
has 226,778 um2 of synthesized cells and still 2,796 registers, and its die is
1,493.76 x 994.14 um (1.485 mm2, 1.50:1), run signoff-22. The table below gives
the outlines at the freeze.

At 53% utilization (standard cells and macros over the core, 35% allowed for
scan, the clock tree and repair) the outlines are:

.. list-table:: Outlines at freeze
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Die area (mm2)
     - Aspect
   * - ``mrm_lane``
     - 1,481.28
     - 986.58
     - 1.461
     - 1.50:1
   * - ``mrm_top``
     - 3,343.20
     - 2,388.96
     - 7.987
     - 1.40:1

The top's outline follows from four lanes, two channels of at most 40 um, the
150 um west strip and east corridor, and the core ring, at 1.4:1.
