module lane_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        restart,
  input  logic [10:0] test_position,
  input  logic        test_pending,
  input  logic        test_completing,
  input  logic        test_frame_start,
  input  logic        test_band_first,
  input  logic        test_idle,
  input  logic [10:0] ref_position,
  input  logic        ref_pending,
  input  logic        ref_completing,
  input  logic        ref_frame_start,
  input  logic        ref_idle,
  output logic        write_slot,
  output logic        ref_window_allowed,
  output logic        test_access_enable,
  output logic        test_access_write,
  output logic [7:0]  test_access_address,
  output logic        ref_access_enable,
  output logic        ref_access_write,
  output logic [7:0]  ref_access_address,
  output logic        access_read,
  output logic        stats_load_next,
  output logic        stats_valid,
  output logic        apply_load_next,
  output logic        apply_valid,
  output logic        apply_half,
  output logic        apply_first,
  output logic [1:0]  underrun_found,
  output logic [7:0]  underrun_tile,
  output logic        pass_busy,
  output logic        sts_underrun,
  output logic        bist_ready
);

  localparam logic [6:0] APPLY_START = 7'd97;
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // word position in apply order of the band two earlier
  function automatic logic [10:0] interlock_key(input logic [10:0] position);
    logic [3:0] band;
    band = position[10:7] - 4'd2;
    return {band, position[4:1], position[6:5], position[0]};
  endfunction

  // true when the count is ahead of the key, modulo eight bands
  function automatic logic ahead_of(input logic [10:0] count, input logic [10:0] key);
    logic [10:0] distance;
    distance = count - key;
    return distance != 11'd0 && !distance[10];
  endfunction

  logic [1:0]  slot;
  logic [7:0]  test_written;
  logic [7:0]  ref_written;
  logic [10:0] ref_written_position;
  logic        test_write;
  logic        ref_write;
  logic        band_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign write_slot = slot == 2'd0;

  // writes are decided one cycle ahead, in slot 3
  assign test_write = slot == 2'd3 && (test_pending || test_completing);
  assign ref_write = slot == 2'd3 && (ref_pending || ref_completing);
  assign test_written = test_position[7:0] - {7'd0, test_pending};
  assign ref_written = ref_position[7:0] - {7'd0, ref_pending};
  assign ref_written_position = ref_position - {10'd0, ref_pending};
  assign band_end = test_write && test_written[6:0] == 7'd127;

  // band timing from B, the write cycle of the last test word
  logic [6:0] band_timer;
  logic       band_timing;
  logic       band_first;
  logic       stats_start;
  logic       apply_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_timer <= '0;
      band_timing <= 1'b0;
      band_first <= 1'b0;
    end else if (band_end) begin
      band_timer <= '0;
      band_timing <= 1'b1;
      band_first <= test_band_first;
    end else if (band_timing) begin
      band_timer <= band_timer + 7'd1;
      band_timing <= !apply_start;
    end
  end

  assign stats_start = band_timing && band_timer == {2'b00, lane_id, 3'b000};
  assign apply_start = band_timing && band_timer == APPLY_START;

  // statistics pass, one read per slot 1
  logic [10:0] stats_position;
  logic        stats_active;
  logic        stats_issue;
  logic [10:0] stats_key;
  logic        stats_half;
  logic        underrun;
  logic        first_underrun;

  assign stats_issue = slot == 2'd0 && (stats_start || stats_active);
  assign stats_half = stats_position[7];
  assign stats_key = {stats_position[10:7], stats_position[2:1], stats_position[6:3], stats_position[0]};

  // a restart moves the reference position to the start of the next test band. the words that it skips stay
  // unwritten for a pass that has still to read them, so they are kept as a gap until the pass has gone by
  logic        gap;
  logic [10:0] gap_start;
  logic [3:0]  gap_end_band;
  logic [10:0] restart_position;
  logic        in_gap;

  assign restart_position = {test_position[10:7], 7'd0};
  assign in_gap = gap && !ahead_of(gap_start, stats_key) && ahead_of({gap_end_band, 7'd0}, stats_key);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
      gap_start <= '0;
      gap_end_band <= '0;
    end else if (restart && (gap || ahead_of(restart_position, ref_written_position))) begin
      gap <= 1'b1;
      gap_end_band <= test_position[10:7];
      if (!gap) begin
        gap_start <= ref_written_position;
      end
    end else if (stats_issue && !ahead_of({gap_end_band, 7'd0}, stats_key)) begin
      gap <= 1'b0;
    end
  end

  // starts of frame pair in order within a band, counted since the last restart. a start pairs with the oldest
  // unpaired start of the other stream in its band, and one left in a band that the other stream has passed pairs
  // with nothing, so only one stream has unpaired starts at a time. they are kept in a ring of bands, with a count
  // for each band
  localparam int PAIR_COUNT_BITS = 5;
  localparam logic [PAIR_COUNT_BITS-1:0] PAIR_COUNT_FULL = '1;

  function automatic logic band_after(input logic [3:0] band, input logic [3:0] other);
    logic [3:0] distance;
    distance = band - other;
    return distance != 4'd0 && !distance[3];
  endfunction

  logic [3:0] test_band;
  logic [3:0] ref_band;

  assign test_band = test_position[10:7];
  assign ref_band = ref_position[10:7];

  logic                             queue_ref;
  logic [1:0]                       queue_head;
  logic [2:0]                       queue_size;
  logic [3:0][3:0]                  queue_band;
  logic [3:0][PAIR_COUNT_BITS-1:0]  queue_count;
  logic                             drop;
  logic [1:0]                       head;
  logic [2:0]                       size;
  logic [1:0]                       tail;
  logic [1:0]                       free;
  logic                             same_band;
  logic                             head_pair;
  logic                             head_pop;
  logic                             push;
  logic                             push_ref;
  logic [3:0]                       push_band;
  logic                             merge;
  logic                             append;
  logic                             evict;
  logic                             ref_closes_band;
  logic                             test_paired;
  logic                             ref_start_room;

  assign drop = queue_size != 3'd0 && band_after(queue_ref ? test_band : ref_band, queue_band[queue_head]);
  assign head = queue_head + {1'b0, drop};
  assign size = queue_size - {2'b00, drop};
  assign tail = head + size[1:0] - 2'd1;
  assign free = head + size[1:0];

  // two starts in one band at one edge pair with each other, or with the oldest entry while the other joins it
  assign same_band = ref_frame_start && test_frame_start && ref_band == test_band;

  always_comb begin
    head_pair = 1'b0;
    push = 1'b0;
    push_ref = 1'b0;
    push_band = ref_band;
    test_paired = 1'b0;

    if (same_band) begin
      test_paired = size == 3'd0 || queue_ref;
    end else begin
      if (ref_frame_start && size != 3'd0 && !queue_ref) begin
        head_pair = queue_band[head] == ref_band;
      end
      if (test_frame_start && size != 3'd0 && queue_ref) begin
        head_pair = queue_band[head] == test_band;
        test_paired = head_pair;
      end

      // with nothing queued, a start in a band that the other has passed at the same edge pairs with nothing
      if (ref_frame_start && (size == 3'd0 ? !(test_frame_start && band_after(test_band, ref_band)) : queue_ref)) begin
        push = 1'b1;
        push_ref = 1'b1;
      end else if (test_frame_start && (size == 3'd0 || !queue_ref)) begin
        push = 1'b1;
        push_band = test_band;
      end
    end
  end

  // a full count is kept for good: the band's test frames then wait rather than pair with the wrong reference.
  // only the test stream can reach it, because the reference is held from 24 unpaired starts, which leaves room
  // for the beats in flight
  assign head_pop = head_pair && queue_count[head] == PAIR_COUNT_BITS'(1);
  assign ref_closes_band = head_pop && !queue_ref;
  assign merge = push && size != 3'd0 && queue_band[tail] == push_band;
  assign append = push && !merge;

  // a fifth band can only be a test start's, four bands past the oldest, whose reads have long gone by, so the
  // oldest band gives way
  assign evict = append && size == 3'd4 && !head_pop;

  assign ref_start_room = !(queue_ref && size != 3'd0 && queue_band[tail] == ref_band
                            && &queue_count[tail][PAIR_COUNT_BITS-1:3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ref <= 1'b0;
      queue_head <= '0;
      queue_size <= '0;
      queue_band <= '0;
      queue_count <= '0;
    end else if (restart) begin
      queue_size <= '0;
    end else begin
      queue_head <= head + {1'b0, head_pop} + {1'b0, evict};
      queue_size <= size - {2'b00, head_pop} + {2'b00, append} - {2'b00, evict};
      if (push) begin
        queue_ref <= push_ref;
      end
      for (int i = 0; i < 4; i++) begin
        if (head_pair && head == 2'(i) && queue_count[i] != PAIR_COUNT_FULL) begin
          queue_count[i] <= queue_count[i] - PAIR_COUNT_BITS'(1);
        end
        if (merge && tail == 2'(i) && queue_count[i] != PAIR_COUNT_FULL) begin
          queue_count[i] <= queue_count[i] + PAIR_COUNT_BITS'(1);
        end
        if (append && free == 2'(i)) begin
          queue_band[i] <= push_band;
          queue_count[i] <= PAIR_COUNT_BITS'(1);
        end
      end
    end
  end

  // the latest test frame waits while it is unpaired. the bands of earlier frames that never paired stay stale
  // until their reads have gone by
  logic [3:0] frame_band;
  logic       frame_waiting;
  logic       frame_paired;
  logic       stale;
  logic       stale_single;
  logic [3:0] stale_start_band;
  logic [3:0] stale_end_band;
  logic       stale_kept;
  logic       in_frame_gap;

  assign frame_paired = ref_closes_band && ref_band == frame_band;
  assign stale_kept = stale && !(ref_closes_band && stale_single && ref_band == stale_start_band)
                   && !(stats_issue && !ahead_of({stale_end_band, 7'd0}, stats_key));
  assign in_frame_gap = (frame_waiting && !ahead_of({frame_band, 7'd0}, stats_key))
                     || (stale && !ahead_of({stale_start_band, 7'd0}, stats_key)
                         && ahead_of({stale_end_band, 7'd0}, stats_key));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_band <= '0;
      frame_waiting <= 1'b0;
      stale <= 1'b0;
      stale_single <= 1'b0;
      stale_start_band <= '0;
      stale_end_band <= '0;
    end else if (restart) begin
      frame_waiting <= 1'b0;
      stale <= 1'b0;
    end else begin
      stale <= stale_kept;
      if (frame_paired) begin
        frame_waiting <= 1'b0;
      end
      if (test_frame_start) begin
        frame_band <= test_band;
        frame_waiting <= !test_paired;
      end

      // a frame that ends unpaired in an earlier band leaves that band and the later ones stale
      if (test_frame_start && frame_waiting && !frame_paired && frame_band != test_band) begin
        stale <= 1'b1;
        stale_single <= !stale_kept;
        stale_end_band <= test_band;
        if (!stale_kept) begin
          stale_start_band <= frame_band;
        end
      end
    end
  end

  // every reference word completed so far is written by the end of slot 0
  assign underrun = stats_issue && (!ahead_of(ref_position, stats_key) || in_gap || in_frame_gap);
  assign first_underrun = underrun && (stats_start || !underrun_found[stats_half]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_position <= '0;
      stats_active <= 1'b0;
      underrun_found <= '0;
      underrun_tile <= '0;
      sts_underrun <= 1'b0;
    end else begin
      sts_underrun <= first_underrun;
      if (stats_issue) begin
        stats_position <= stats_position + 11'd1;
        stats_active <= stats_position[6:0] != 7'd127;
      end
      if (stats_start) begin
        underrun_found[stats_half] <= underrun;
      end else if (underrun) begin
        underrun_found[stats_half] <= 1'b1;
      end
      if (first_underrun && stats_half) begin
        underrun_tile[7:4] <= stats_position[6:3];
      end
      if (first_underrun && !stats_half) begin
        underrun_tile[3:0] <= stats_position[6:3];
      end
    end
  end

  // apply pass, one read per slot 2
  logic [10:0] apply_position;
  logic        apply_active;
  logic        apply_issue;

  assign apply_issue = slot == 2'd1 && (apply_start || apply_active);
  assign apply_half = apply_position[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_position <= '0;
      apply_active <= 1'b0;
      apply_first <= 1'b0;
    end else begin
      if (apply_issue) begin
        apply_position <= apply_position + 11'd1;
        apply_active <= apply_position[6:0] != 7'd127;
      end
      if (apply_start) begin
        apply_first <= band_first;
      end
    end
  end

  // reference interlock on the words that accepted beats can still reach
  assign ref_window_allowed = ahead_of(apply_position, interlock_key(ref_position))
                           && ahead_of(apply_position, interlock_key(ref_position + 11'd1))
                           && ahead_of(apply_position, interlock_key(ref_position + 11'd2))
                           && ref_start_room;

  // a reference start begins its band again, and beats already in flight can complete its first words before
  // the stream is held. a word that the statistics pass has read and the apply pass has not is therefore not
  // written, so both passes read the same frame. the pass does not read it again, and a word that came after
  // its read is an underrun whose tile is marked anyway
  logic [10:0] ref_write_key;
  logic        ref_write_dropped;

  assign ref_write_key = {ref_written_position[10:7], ref_written_position[4:1], ref_written_position[6:5],
                          ref_written_position[0]};
  assign ref_write_dropped = ahead_of(stats_position, ref_write_key) && !ahead_of(apply_position, ref_write_key);

  // macro accesses for the next cycle
  logic [7:0] stats_address;
  logic [7:0] apply_address;

  assign stats_address = {stats_half, stats_position[2:1], stats_position[6:3], stats_position[0]};
  assign apply_address = {apply_half, apply_position[2:1], apply_position[6:3], apply_position[0]};

  always_comb begin
    test_access_enable = 1'b0;
    test_access_write = 1'b0;
    test_access_address = stats_address;
    ref_access_enable = 1'b0;
    ref_access_write = 1'b0;
    ref_access_address = stats_address;
    access_read = 1'b0;
    case (slot)
      2'd3: begin
        test_access_enable = test_write;
        test_access_write = test_write;
        test_access_address = test_written;
        ref_access_enable = ref_write && !ref_write_dropped;
        ref_access_write = ref_write && !ref_write_dropped;
        ref_access_address = ref_written;
      end
      2'd0: begin
        test_access_enable = stats_issue;
        ref_access_enable = stats_issue;
        access_read = stats_issue;
      end
      2'd1: begin
        test_access_enable = apply_issue;
        test_access_address = apply_address;
        ref_access_enable = apply_issue;
        ref_access_address = apply_address;
        access_read = apply_issue;
      end
      default: ;
    endcase
  end

  // read word timing at the ports. each port registers the load strobes itself, beside its hold registers
  logic [1:0] stats_reads;
  logic [1:0] apply_reads;
  logic       stats_load;
  logic       apply_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_reads <= '0;
      apply_reads <= '0;
      stats_load <= 1'b0;
      apply_load <= 1'b0;
      stats_valid <= 1'b0;
      apply_valid <= 1'b0;
    end else begin
      stats_reads <= {stats_reads[0], stats_issue};
      apply_reads <= {apply_reads[0], apply_issue};
      stats_load <= stats_reads[1];
      apply_load <= apply_reads[1];
      if (slot == 2'd3) begin
        stats_valid <= stats_load;
      end
      if (slot == 2'd0) begin
        apply_valid <= apply_load;
      end
    end
  end

  assign stats_load_next = stats_reads[1];
  assign apply_load_next = apply_reads[1];

  // datapath clock runs during a pass and until its last result has left
  logic [3:0] drain;
  logic       pass_end;

  assign pass_end = (stats_issue && stats_position[6:0] == 7'd127) || (apply_issue && apply_position[6:0] == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (pass_end) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign pass_busy = stats_active || apply_active || drain != 4'd0;

  // idle for a memory test: nothing waiting, nothing stored past the last completed test band
  logic [3:0] ref_lead;

  assign ref_lead = ref_position[10:7] - test_position[10:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
    end else begin
      bist_ready <= !band_timing && !pass_busy && test_idle && ref_idle && (ref_lead == 4'd0 || ref_lead[3]);
    end
  end

endmodule
