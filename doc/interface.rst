=======================
Galingale-MRM interface
=======================

Galingale-MRM takes the camera stream and the reference stream on its west edge
and sends residual words and candidate words from its east edge. It is
configured through a register port and tested through a JTAG TAP and scan chains
on its south edge. The streams, the residual and candidate ports and the register
file run on ``clk``. The register port front end runs on ``reg_clk`` and the TAP
on ``tck``. The three clocks are asynchronous, and their periods and the modes
are given in the specification.


Ports
=====

A budget is the share of the clock period taken outside the block, at the slow
corner and counted from the mean clock arrival at the port registers. It is the
input delay of an input and the output delay of an output. Each port is modelled
with an sg13g2_buf_4 as its driver and a load of 20 fF. In the shift mode every
port has 10 ns of the 40 ns clock.

Inputs drive only registers, except ``cand_tready``, which enables the candidate
output register and the FIFO read in the same cycle, as an AXI4-Stream master
must. About 3.9 ns of the period are left for that path. Outputs come straight
from registers, except ``tdo`` (from a falling-edge register) and ``scan_out``.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 20 6 7 10 10 7 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - west
     - core reset, active low
   * - ``test_valid``
     - in
     - 1
     - clk
     - 3.0 ns
     - west
     - a camera beat
   * - ``test_sof``
     - in
     - 1
     - clk
     - 3.0 ns
     - west
     - first beat of a frame
   * - ``test_data``
     - in
     - 64
     - clk
     - 3.0 ns
     - west
     - eight test pixels
   * - ``ref_tvalid``
     - in
     - 1
     - clk
     - 4.1 ns
     - west
     - reference beat valid
   * - ``ref_tready``
     - out
     - 1
     - clk
     - 4.1 ns
     - west
     - the block takes the beat
   * - ``ref_tdata``
     - in
     - 256
     - clk
     - 4.1 ns
     - west
     - two pixels of each reference for each lane
   * - ``ref_tlast``
     - in
     - 1
     - clk
     - 4.1 ns
     - west
     - last beat of a line
   * - ``ref_tuser``
     - in
     - 1
     - clk
     - 4.1 ns
     - west
     - first beat of a frame
   * - ``res_valid``
     - out
     - 1
     - clk
     - 3.4 ns
     - east
     - residual word valid
   * - ``res_sof``, ``res_sob``, ``res_bad``
     - out
     - 1
     - clk
     - 3.4 ns
     - east
     - start of frame, start of band, underrun mark
   * - ``res_data``
     - out
     - 80
     - clk
     - 3.4 ns
     - east
     - residuals and flags of 8 pixels
   * - ``cand_tvalid``
     - out
     - 1
     - clk
     - 3.0 ns
     - east
     - candidate word valid
   * - ``cand_tready``
     - in
     - 1
     - clk
     - 3.0 ns
     - east
     - the receiver takes the word
   * - ``cand_tdata``
     - out
     - 32
     - clk
     - 3.0 ns
     - east
     - event or close word
   * - ``cand_tlast``
     - out
     - 1
     - clk
     - 3.0 ns
     - east
     - close word of a band
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - south
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - south
     - register port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - 10 ns
     - south
     - request, write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 10 ns
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 10 ns
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 10 ns
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 10 ns
     - south
     - read data
   * - ``tck``
     - in
     - 1
     -
     -
     - south
     - test clock
   * - ``trst_n``
     - in
     - 1
     - async
     -
     - south
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - 10 ns
     - south
     - test mode select, test data in
   * - ``tdo``
     - out
     - 1
     - tck
     - 10 ns
     - south
     - test data out, changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk
     - 3.0 ns
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25
     - chain's own
     - 3.0 ns
     - south
     - ends of the scan chains

The asynchronous resets have no budget. They are asserted at any time and are
released through a synchronizer in their own domain.


Test stream
===========

The camera sends one beat in every cycle in which ``test_valid`` is high and
cannot be stalled. A line is 128 beats and the block counts them, so the test
stream has no line marker. ``test_sof`` is high with the first beat of a frame,
which is beat 0 of line 0. A frame is a whole number of bands of four lines. A
start of frame in the middle of a band discards that partial band, and no
residuals are sent for it. Reference words that an earlier frame wrote in the
band of a start of frame, or in a later band, count as not written until the
reference frame starts with its ``ref_tuser`` beat, which may also come before
the ``test_sof`` beat. A reference for the new frame that arrives too late is
therefore an underrun from tile 0. Any number of starts of frame may fall in one
band. Where the test starts of a band run more than 30 ahead of its reference
starts, the later frames of that band are marked as underruns, as the
specification's section Underrun describes.

.. list-table:: Pixels of test beat c of a line (lane l = 0 to 3)
   :header-rows: 1
   :widths: 40 60

   * - Bits of ``test_data``
     - Column
   * - [16l+7:16l]
     - 256l + 2c
   * - [16l+15:16l+8]
     - 256l + 2c + 1

Test beats are discarded while CTRL.enable is 0, during a core reset, during a
BIST run and, after a re-arm, until the first beat with ``test_sof``.


Reference stream
================

The reference stream is an AXI4-Stream slave. A beat is taken at a rising edge
of ``clk`` at which ``ref_tvalid`` and ``ref_tready`` are both high. Each beat
carries the pixels of the same position as a test beat, for all four references.

.. list-table:: Pixels of reference beat c of a line
   :header-rows: 1
   :widths: 40 60

   * - Bits of ``ref_tdata``
     - Content
   * - [64r+16l+7:64r+16l]
     - reference r (0 to 3), column 256l + 2c
   * - [64r+16l+15:64r+16l+8]
     - reference r, column 256l + 2c + 1

``ref_tuser`` is high with the first beat of a frame. Every beat with
``ref_tuser``, one held over a stop included, starts a reference frame at beat 0
of the band that it falls in, as ``test_sof`` does for the test stream. The n-th
``ref_tuser`` beat in a band pairs with the n-th ``test_sof`` beat in that band,
counted since the last re-arm. A ``ref_tuser`` beat that pairs with nothing
changes no residual of a tile whose statistics reads came before it, and the
later tiles of the band are marked where they find a word not yet written again.
A frame's ``ref_tuser`` beat must fall in the band
of its ``test_sof``, because otherwise the two streams stay one band apart until
the next re-arm, and a reference stream one band ahead gives wrong residuals
without any mark.

``ref_tlast`` must be high on beat 127 of every line, counted from the beat with
``ref_tuser``, and low on every other beat. The block does not use ``ref_tlast``
to find lines. A beat on which it is wrong sets the sticky framing bit (STATUS
bit 5) and is otherwise processed as usual. Beats discarded before the first
``ref_tuser`` after a re-arm are not checked.

``ref_tready`` is low during a core reset, while CTRL.enable is 0, from a BIST
start request until the start is refused or the run is done, while a lane
cannot yet take the next reference words, and while a band holds 24 reference
starts that no test start has paired with yet. A lane takes a word only once the
apply pass no longer needs the word of two bands earlier that it replaces, so
``ref_tready`` holds a stream that leads the test stream by about 47 cycles or
more (44 to 47 cycles, depending on the slot phase). Any lead gives exact
results. The reference stream must stay within the specification's trail bound
of 144 cycles, counted since the last gap in the camera stream. A reference word
that arrives later than the trail allows is an underrun, which marks the
residual words and candidates of the affected tiles as bad.


Enable and re-arm
=================

After a core reset or a BIST run CTRL.enable is 0. The input stage is stopped,
``ref_tready`` is low, and test beats are discarded. The streams are started as
follows:

1. The reference controller queues the next frame, starting with its
   ``ref_tuser`` beat.
2. The host writes CTRL.enable = 1 before the camera starts that frame. A write
   that changes enable from 0 to 1 re-arms the input stage, which clears the
   lanes' partial words, write positions and waiting reference words. Bands that
   were already complete are still processed.
3. ``ref_tready`` rises. Reference beats are taken and discarded until the first
   beat with ``ref_tuser``, and test beats are discarded until the first beat
   with ``test_sof``.
4. From those beats on, both streams are processed.

A beat that arrives in the first cycle after the re-arm write reaches the core
may be discarded, so the host re-arms between frames. Writing 1 while enable is
already 1 has no effect. Writing 0 stops the input stage at once (see Requests
that meet).


Residual words
==============

The residual port is valid-only and cannot be stalled. One 80-bit word leaves in
every cycle in which ``res_valid`` is high. A band gives 512 words in
consecutive cycles, and the words of consecutive bands follow each other without
a gap while the camera runs. The latency from the camera to the residual port is
fixed but is not part of the interface, so a receiver takes words by
``res_valid``.

Word n (0 to 511) of band b of a frame belongs to tile j = n >> 5, word
w = (n >> 2) & 7 and pixel pair p = n & 3. It carries line 4b + (w >> 1) of the
frame and, in lane l, columns 256l + 8(2j + (w & 1)) + 2p (even) and the next
one (odd).

.. list-table:: Residual word
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``res_data``
     - Content
   * - [20l+8:20l]
     - residual of lane l's even column, 9 bits two's complement
   * - [20l+9]
     - flag of lane l's even column
   * - [20l+18:20l+10]
     - residual of lane l's odd column
   * - [20l+19]
     - flag of lane l's odd column

The residual is saturated to -256 to 255, and the flag is set when its absolute
value exceeds THRESHOLD (a residual of -256 counts as 256). The markers are
meaningful only with ``res_valid``:

* ``res_sob`` is high on word 0 of every band.
* ``res_sof`` is high on word 0 of band 0 of a frame.
* ``res_bad`` is high on every word that, in any lane, belongs to the tile of the
  band's first underrun in that lane or to a later tile of the band.


Candidate words
===============

The candidate port is an AXI4-Stream master. ``cand_tvalid``, ``cand_tdata``
and ``cand_tlast`` come from a register and are held while ``cand_tvalid`` is
high and ``cand_tready`` is low. A word is taken at a rising edge of ``clk`` at
which both are high.

Every flagged pixel gives one event word. The events of a residual word are sent
in the order of their bit positions (lane 0 even, lane 0 odd, lane 1 even, and
so on to lane 3 odd), and residual words in their own order. After the last
event of a band comes the band's close word, which is the only word with
``cand_tlast`` high. A band without events still has its close word.

.. list-table:: Event word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [31]
     - 0
   * - [30]
     - ``res_bad`` of the residual word
   * - [29:21]
     - residual[8:0]
   * - [20:10]
     - line in the frame, (4b + (w >> 1)) mod 2048
   * - [9:0]
     - column, 256l + 8(2j + (w & 1)) + 2p + s, with s = 0 for the even and
       1 for the odd pixel

.. list-table:: Close word
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [31]
     - 1
   * - [30]
     - some residual word of the band had ``res_bad``
   * - [29]
     - the band is band 0 of a frame
   * - [28:17]
     - 0
   * - [16:9]
     - events of this band that were dropped, saturating at 255
   * - [8:0]
     - band index in the frame, mod 512

Events enter a 32-entry FIFO, up to 8 in a cycle, and leave at one word per
cycle. The output register holds one word besides the 32 entries. The events of
a residual word are admitted in the cycle after the word is on the residual
port, against the entries free in that cycle, and an entry is free again from
the first cycle in which its word is in the output register. The last free entry
is reserved for close words. An event is written only when it leaves that entry
free and no close word is waiting beyond the one written in the same cycle.
Events that do not fit are dropped, the later ones in the order above first.
Each dropped event sets STATUS bit 6, counts in DROP_COUNT and counts in its
band's close word.

A close word normally enters the FIFO in the cycle after its band's last
residual word, behind that word's events. It waits in a queue instead when the
FIFO is full, when an earlier close word is still waiting, or when all 8
flagged pixels of the band's last word are written. A waiting close word is
written as soon as an entry frees, ahead of any later event, and the cycle that
writes it takes at most 7 events. So when a band's last word has 8 flagged
pixels, the next band's first word can lose its last event, which is dropped
and counted like any other.

The queue holds four close words. A close word that finds the queue full is
discarded and sets STATUS bit 8. The queue is never written over, so every word
that leaves is sent exactly once and in order.

Band ends are at least 512 cycles apart. While ``cand_tready`` stays low with
all 32 entries full, the queue takes the close words of the next four band ends
(fewer when some were already waiting), and every later close word is lost
until an entry frees. A receiver that holds ``cand_tready`` low for more than
four bands (2,048 cycles) while residual words flow can therefore lose close
words, and so can one that takes less than one word per band over a longer
time.


Register port
=============

The register port is a four-phase request and acknowledge on ``reg_clk``.
Inputs are sampled at the rising edge.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable (``reg_we`` = 1 for a write) and holds them until ``reg_ack`` is high.
2. The block performs the access once, in one ``clk`` cycle, and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``, and the block then drops ``reg_ack``.
4. The host raises the next request only after ``reg_ack`` is low.

A request raised at least 20 ``reg_clk`` cycles after both resets were last
released, and at least 10 cycles after ``reg_ack`` was last high, is
acknowledged within 7 + ceil(5 T\ :sub:`clk` / T\ :sub:`reg_clk`) ``reg_clk``
cycles, counted from the falling edge at which ``reg_req`` rises to the falling
edge at which ``reg_ack`` is first seen high (9 cycles at the signed-off periods
of 7.518 and 20 ns). The bound covers two ``reg_clk`` cycles to take the
request, the request's two-stage synchroniser and the access in ``clk``, and the
acknowledge's synchroniser back into ``reg_clk``.

``reg_addr`` is a word address. Reads of unmapped addresses return 0, and writes
to them or to read-only registers are ignored. Bits above a register's fields
read 0 and are ignored on a write. A read returns the register as it stood at
the start of the ``clk`` cycle of the access.


Register map
============

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 20 20 14 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - read-only
     - 32'h4D52_4D01
     - [31:0] identification
   * - 0x01
     - CTRL
     - read-write
     - 0
     - [0] enable
   * - 0x02
     - THRESHOLD
     - read-write
     - 24
     - [7:0] residual flag threshold
   * - 0x03
     - DTHRESHOLD
     - read-write
     - 16384
     - [31:0] solver fallback threshold on D
   * - 0x04
     - STATUS
     - read, write one to clear
     - 0
     - [8:0] sticky status bits (below)
   * - 0x05
     - UNDERRUN_COUNT
     - read-only, any write clears
     - 0
     - [15:0] bands with an underrun, summed over the lanes
   * - 0x06
     - DROP_COUNT
     - read-only, any write clears
     - 0
     - [15:0] candidate events dropped
   * - 0x07
     - CLAMP_COUNT
     - read-only, any write clears
     - 0
     - [15:0] tiles whose gain was clamped
   * - 0x08
     - FIT_LATENCY_MAX
     - read-only
     - 0
     - [4:0] largest fit round trip since reset, in ``clk`` cycles,
       saturating at 31
   * - 0x09
     - BAND_COUNT
     - read-only, any write clears
     - 0
     - [15:0] bands whose residual words have all left

The counters saturate at 65,535. A write of 1 to CTRL.enable while it is 0
re-arms the input stage. The hardware holds CTRL.enable at 0 from the acceptance
of a BIST start to the end of the run, and writes to CTRL are ignored in that
time.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Set by
   * - [3:0]
     - an underrun in lane 0 to 3
   * - [4]
     - a refused BIST start
   * - [5]
     - a reference framing error (``ref_tlast`` wrong)
   * - [6]
     - a dropped candidate event
   * - [7]
     - a clamped gain
   * - [8]
     - a close word lost because the close word queue was full


JTAG TAP
========

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and
``tdo`` changes on the falling edge. ``tdo`` is driven low outside Shift-IR and
Shift-DR rather than left floating. A TAP reset (``trst_n`` low, or five
``tck`` cycles with ``tms`` high) selects IDCODE and clears BIST_CTRL. After
``trst_n`` rises, the TAP stays in Test-Logic-Reset for the first two rising
edges of ``tck``, so ``tms`` is taken from the third edge on.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 18 12 10 60

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 0001
     - 32
     - captures 32'h14D5_2001
   * - BIST_CTRL
     - 1000
     - 1
     - start bit, captured and updated
   * - BIST_STATUS
     - 1001
     - 24
     - BIST status, captured only
   * - BYPASS
     - 1111 and every other code
     - 1
     - captures 0

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Content
   * - [0]
     - done, a run has finished since the last start request
   * - [1]
     - running
   * - [2]
     - refused, the last start request was refused
   * - [3]
     - some macro failed
   * - [23:4]
     - macro m failed at bit 4 + m, where m = 5 x lane + index, index 0 to 3
       for references 0 to 3 and 4 for the test

The fail bits, bit 3 included, read 0 in a capture that does not show done.
They are captured in the ``tck`` domain when done is first seen there, after the
core has captured them at the end of the run, so once done is seen they hold the
final result of the run.


BIST operation
==============

A BIST run tests all 20 macros in 10,240 operations. From the start edge in the
core to done it takes 10,272 ``clk`` cycles (77.2 us): 16 for the start check,
10,240 for the march and 16 for the last compares. It destroys the contents of
the macros, so the next frame must start with a re-arm.

1. Let the last frame finish with the camera stopped. The reference controller
   must not send beats of the next frame, because reference data accepted ahead
   of the test stream refuses the start.
2. Load BIST_CTRL and shift in 1. The start is taken on the rising edge of the
   bit.
3. Poll BIST_STATUS until done or refused is set.
4. Shift 0 into BIST_CTRL, so that the next start is a new rising edge.
5. Re-arm the input stage as in Enable and re-arm.

About 4 ``clk`` cycles after the TAP leaves Update-DR with the bit set,
``ref_tready`` falls, and beats already accepted drain into the lanes during a
check of 16 ``clk`` cycles. The start is then refused if a band is still
waiting or in a pass, a lane holds a partial band, a partial word or reference
data beyond the last complete test band, or a test beat was forwarded to the
lanes during the check (test beats are forwarded only while CTRL.enable is 1
and, after a re-arm, from the beat with ``test_sof`` on).
A refusal sets STATUS bit 4 and BIST_STATUS refused, and ``ref_tready`` resumes.
Nothing stored is lost. Otherwise the run starts, CTRL.enable is cleared and
held at 0, and writes to CTRL are ignored until the run ends. A start edge
during the check or the run is ignored and is not remembered. A core reset stops
a run and clears its status.


Scan
====

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n, as the specification
lists them. Shift is entered with ``scan_en`` = 1 and ``test_mode`` = 1, and
each chain shifts on the rising edge of its own domain's clock. In
``test_mode`` the reset pins reach the registers directly and the macros are
disabled.


Resets
======

No port takes a transfer while the logic behind it is in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``ref_tready``, ``res_valid`` and ``cand_tvalid`` are low, test beats are
       ignored, and a register request is not acknowledged. Words in flight in
       the datapath and the FIFO are lost.
     - Every register has its reset value, so CTRL.enable is 0 and the host must
       re-arm. A waiting register request is then performed.
   * - ``reg_rst_n``
     - ``reg_ack`` and ``reg_rdata`` are low and requests are ignored. The
       datapath runs on.
     - The front end is idle. A write that had reached the core has completed,
       and one that had not is lost.
   * - ``trst_n``
     - The TAP is held in Test-Logic-Reset, and a running BIST continues.
     - The TAP stays in Test-Logic-Reset for two more rising edges of ``tck``.
       IDCODE is selected, BIST_CTRL holds 0, and BIST_STATUS reports the run.


Requests that meet
==================

.. list-table:: Outcomes where requests meet on one register or resource
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a STATUS bit is set in the cycle of a write of 1 to it
     - the set wins and the bit stays 1
   * - a counter is read in a cycle in which it counts
     - the read returns the value before that cycle's count, which appears in
       the next read
   * - a counter is written in a cycle in which it counts
     - the clear applies and that cycle's count is added, so a single event
       leaves the counter at 1 (UNDERRUN_COUNT can add up to 4 in one cycle
       and DROP_COUNT up to 8)
   * - several lanes underrun in one cycle
     - each lane's STATUS bit is set and UNDERRUN_COUNT adds one for each lane
   * - THRESHOLD or DTHRESHOLD is written while frames run
     - the order is free, so pixels and tiles computed around the write may use
       either value
   * - CTRL.enable is written 0 while frames run
     - test beats are discarded and ``ref_tready`` falls. Every reference beat
       taken until ``ref_tready`` is low, with or without a cycle between the
       handshakes, is processed. Complete bands are still processed and their
       words sent. A partial band is discarded at the next re-arm.
   * - CTRL.enable is written 1 while it is 1
     - no effect
   * - CTRL is written during a BIST run
     - ignored
   * - a BIST start meets reference or test traffic
     - ``ref_tready`` falls, accepted beats drain for 16 cycles, and the start is
       refused if any data is held beyond the last complete test band or a test
       beat arrived (see BIST operation)
   * - a BIST start edge during a start check or a run
     - ignored
   * - a core reset with the start bit left at 1
     - no BIST is started, because the start is taken only on a rising edge
   * - a core reset during a BIST run
     - the run stops and its status is cleared
   * - a register access during a core reset
     - the request waits and is performed after the core has left reset
   * - a register access in flight when a core reset begins
     - an acknowledge from before the reset is discarded, and the access is
       performed again after the reset, so a write is present afterwards and a
       read returns a value from after the reset
   * - a register-port reset during an access
     - the request payload registers are not cleared by any reset, so the
       access completes as requested or is lost, never changed. A request that
       is high after the release is taken as a new access once the core side is
       idle, so it never receives the earlier access's acknowledge.
   * - a TAP reset during a BIST run
     - the run continues, and BIST_STATUS reports it when read afterwards
   * - a BIST_STATUS capture while a run finishes
     - the capture shows either done = 0 with the fail bits at 0, or done = 1
       with the final fail bits
   * - ``cand_tready`` is low while the FIFO is full at the end of a band
     - the close word waits and events are dropped until it has been written.
       It is sent exactly once, with the band's drop count. A close word that
       finds four waiting is discarded and sets STATUS bit 8 (see Candidate
       words).
