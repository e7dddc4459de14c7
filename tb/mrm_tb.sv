`timescale 1ns/1ps

module mrm_tb;

  localparam int BEATS_PER_LINE = 128;
  localparam int WORDS_PER_BAND = 512;
  localparam int WORDS_PER_TILE = 32;
  localparam int BEATS_PER_BAND = 4 * BEATS_PER_LINE;
  localparam int TILES_PER_BAND = WORDS_PER_BAND / WORDS_PER_TILE;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_CANDIDATES = 65536;
  localparam int MAX_FRAMES = 64;
  localparam int REG_TIMEOUT = 400;
  localparam int SHOWN_ERRORS = 20;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_DTHRESHOLD = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_UNDERRUN_COUNT = 8'h05;
  localparam logic [7:0] REG_DROP_COUNT = 8'h06;
  localparam logic [7:0] REG_CLAMP_COUNT = 8'h07;
  localparam logic [7:0] REG_FIT_LATENCY_MAX = 8'h08;
  localparam logic [7:0] REG_BAND_COUNT = 8'h09;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4D01;
  localparam logic [31:0] THRESHOLD_RESET = 32'd24;
  localparam logic [31:0] DTHRESHOLD_RESET = 32'd16384;
  localparam int FIT_ROUND_TRIP_LIMIT = 24;

  // status bits
  localparam int STATUS_REFUSED = 4;
  localparam int STATUS_FRAMING = 5;
  localparam int STATUS_DROPPED = 6;
  localparam int STATUS_CLAMPED = 7;

  // test access port
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;
  localparam int BIST_DONE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_REFUSED = 2;
  localparam int BIST_ANY_FAIL = 3;

  logic clk;
  logic rst_n;
  logic test_valid;
  logic test_sof;
  logic [63:0] test_data;
  logic ref_tvalid;
  logic ref_tready;
  logic [255:0] ref_tdata;
  logic ref_tlast;
  logic ref_tuser;
  logic res_valid;
  logic res_sof;
  logic res_sob;
  logic res_bad;
  logic [79:0] res_data;
  logic cand_tvalid;
  logic cand_tready;
  logic [31:0] cand_tdata;
  logic cand_tlast;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic test_mode;
  logic [24:0] scan_in;
  logic [24:0] scan_out;

  mrm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_valid(test_valid),
    .test_sof(test_sof),
    .test_data(test_data),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .ref_tuser(ref_tuser),
    .res_valid(res_valid),
    .res_sof(res_sof),
    .res_sob(res_sob),
    .res_bad(res_bad),
    .res_data(res_data),
    .cand_tvalid(cand_tvalid),
    .cand_tready(cand_tready),
    .cand_tdata(cand_tdata),
    .cand_tlast(cand_tlast),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real clk_period;

  initial begin
    clk_period = 7.518;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // a test may change the period between accesses
  real reg_clk_period;

  initial begin
    reg_clk_period = 20.0;
    reg_clk = 1'b0;
    #3.3;
    forever #(reg_clk_period / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    tck = 1'b0;
    #17.0;
    forever #50 tck = ~tck;
  end

  // case files
  logic [63:0] test_memory [MAX_BEATS];
  logic [255:0] ref_memory [MAX_BEATS];
  logic [82:0] res_memory [MAX_WORDS];
  logic [32:0] cand_memory [MAX_CANDIDATES];
  logic [31:0] meta [8];
  int event_word [MAX_CANDIDATES];
  int band_cand_start [MAX_WORDS / WORDS_PER_BAND + 1];
  int frames;
  int lines_per_frame;
  int beats_per_frame;
  int total_beats;
  int bands_per_frame;
  int words_per_frame;
  int res_words;
  int cand_words;
  logic [31:0] case_threshold;
  logic [31:0] case_dthreshold;
  int case_clamps;

  // errors, outputs judged once the first reset has acted
  int errors;
  bit checking;

  task automatic fail(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // cycle counter
  longint cycle;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // streams
  bit stream_on;
  int stream_time;
  int cam_first;
  int cam_count;
  int cam_sent;
  int cam_delay;
  int ref_first;
  int ref_count;
  int ref_sent;
  int ref_delay;
  int tlast_flip_a;
  int tlast_flip_b;
  int ref_held;
  int skip_after;
  int skip_beats;

  // pauses inside a stream, each before beat gap_at of the stream
  localparam int MAX_GAPS = 8;
  int camera_gap_at [MAX_GAPS];
  int camera_gap_length [MAX_GAPS];
  int reference_gap_at [MAX_GAPS];
  int reference_gap_length [MAX_GAPS];
  longint first_camera_cycle;
  longint first_reference_cycle;
  longint reference_resume_cycle [MAX_GAPS];

  // frames of any length, the same in both streams, each sent from consecutive bands of the case with its
  // start flag on its first beat only. planned is 0 for the case's own frames
  localparam int MAX_PLANNED = 80;
  int planned;
  int planned_from [MAX_PLANNED];
  int planned_start [MAX_PLANNED];
  int planned_beats [MAX_PLANNED];

  function automatic int planned_frame(input int sent);
    int frame;
    frame = 0;
    while (frame + 1 < planned && sent >= planned_start[frame + 1])
      frame++;
    return frame;
  endfunction

  function automatic int beat_index(input int first, input int sent);
    int frame;
    if (planned > 0) begin
      frame = planned_frame(sent);
      return (planned_from[frame] + sent - planned_start[frame]) % total_beats;
    end
    return (first + sent + (sent >= skip_after ? skip_beats : 0)) % total_beats;
  endfunction

  function automatic bit frame_start(input int index, input int sent);
    if (planned > 0)
      return sent == planned_start[planned_frame(sent)];
    return index % beats_per_frame == 0;
  endfunction

  // the reference stream alone may depart from the plan: the reference of frame carried_reference goes on
  // from the frame before without ref_tuser, and that of frame restarted_reference is cut after restart_beats
  // beats and sent again from its first beat. -1 for neither
  int carried_reference;
  int restarted_reference;
  int restart_beats;

  function automatic int reference_place(input int sent);
    if (planned > 0 && restarted_reference >= 0 && sent >= planned_start[restarted_reference] + restart_beats)
      return sent - restart_beats;
    return sent;
  endfunction

  function automatic bit reference_carried(input int place);
    return planned > 0 && carried_reference > 0 && planned_frame(place) == carried_reference;
  endfunction

  task automatic clear_reference_changes();
    carried_reference = -1;
    restarted_reference = -1;
    restart_beats = 0;
  endtask

  function automatic int camera_gaps(input int sent);
    int cycles;
    cycles = 0;
    for (int gap = 0; gap < MAX_GAPS; gap++)
      if (sent >= camera_gap_at[gap])
        cycles += camera_gap_length[gap];
    return cycles;
  endfunction

  function automatic int reference_gaps(input int sent);
    int cycles;
    cycles = 0;
    for (int gap = 0; gap < MAX_GAPS; gap++)
      if (sent >= reference_gap_at[gap])
        cycles += reference_gap_length[gap];
    return cycles;
  endfunction

  task automatic clear_gaps();
    for (int gap = 0; gap < MAX_GAPS; gap++) begin
      camera_gap_at[gap] = MAX_BEATS;
      camera_gap_length[gap] = 0;
      reference_gap_at[gap] = MAX_BEATS;
      reference_gap_length[gap] = 0;
    end
  endtask

  task automatic drive_camera();
    int index;
    test_valid = 1'b0;
    test_sof = 1'b0;
    if (!stream_on || cam_sent >= cam_count || stream_time <= cam_sent + cam_delay + camera_gaps(cam_sent))
      return;
    index = beat_index(cam_first, cam_sent);
    if (cam_sent == 0)
      first_camera_cycle = cycle;
    test_valid = 1'b1;
    test_sof = frame_start(index, cam_sent);
    test_data = test_memory[index];
    cam_sent++;
  endtask

  task automatic drive_reference();
    int index;
    int place;
    ref_tvalid = 1'b0;
    place = reference_place(ref_sent);
    if (!stream_on || ref_sent >= ref_count || stream_time <= ref_sent + ref_delay + reference_gaps(place))
      return;
    index = beat_index(ref_first, place);
    if (reference_carried(place))
      index = (planned_from[carried_reference - 1] + place - planned_start[carried_reference - 1]) % total_beats;
    if (ref_sent == 0)
      first_reference_cycle = cycle;
    for (int gap = 0; gap < MAX_GAPS; gap++)
      if (ref_sent == reference_gap_at[gap])
        reference_resume_cycle[gap] = cycle;
    ref_tvalid = 1'b1;
    ref_tdata = ref_memory[index];
    ref_tuser = frame_start(index, place) && !reference_carried(place);
    ref_tlast = (index % BEATS_PER_LINE) == BEATS_PER_LINE - 1;
    if (ref_sent == tlast_flip_a || ref_sent == tlast_flip_b)
      ref_tlast = !ref_tlast;
    // ref_tready only changes on a rising edge, so this value decides the coming transfer
    if (ref_tready)
      ref_sent++;
    else
      ref_held++;
  endtask

  task automatic start_streams(input int camera_from, input int camera_beats, input int camera_delay,
                               input int reference_from, input int reference_beats, input int reference_delay);
    @(negedge clk);
    cam_first = (camera_from + total_beats) % total_beats;
    cam_count = camera_beats;
    cam_sent = 0;
    cam_delay = camera_delay;
    ref_first = (reference_from + total_beats) % total_beats;
    ref_count = reference_beats;
    ref_sent = 0;
    ref_delay = reference_delay;
    ref_held = 0;
    stream_time = 0;
    stream_on = 1'b1;
  endtask

  task automatic stop_streams();
    @(negedge clk);
    stream_on = 1'b0;
    test_valid = 1'b0;
    ref_tvalid = 1'b0;
  endtask

  // planned frames
  task automatic plan_frame(input int band, input int beats);
    planned_from[planned] = band * BEATS_PER_BAND;
    planned_start[planned] = planned == 0 ? 0 : planned_start[planned - 1] + planned_beats[planned - 1];
    planned_beats[planned] = beats;
    planned++;
  endtask

  function automatic int planned_total();
    return planned == 0 ? 0 : planned_start[planned - 1] + planned_beats[planned - 1];
  endfunction

  task automatic pause_in(input int gap, input int frame, input int camera_cycles, input int reference_cycles);
    camera_gap_at[gap] = planned_start[frame];
    camera_gap_length[gap] = camera_cycles;
    reference_gap_at[gap] = planned_start[frame];
    reference_gap_length[gap] = reference_cycles;
  endtask

  task automatic pause_before(input int frame, input int camera_cycles, input int reference_cycles);
    pause_in(frame - 1, frame, camera_cycles, reference_cycles);
  endtask

  task automatic start_planned(input int camera_delay, input int reference_delay);
    start_streams(0, planned_total(), camera_delay, 0, planned_total() + (restarted_reference >= 0 ? restart_beats : 0),
                  reference_delay);
  endtask

  task automatic wait_streams();
    int progress;
    int still;
    progress = 0;
    still = 0;
    while (cam_sent < cam_count || ref_sent < ref_count) begin
      @(negedge clk);
      still = cam_sent + ref_sent == progress ? still + 1 : 0;
      progress = cam_sent + ref_sent;
      if (still > 4000) begin
        fail($sformatf("streams stuck: camera %0d of %0d, reference %0d of %0d", cam_sent, cam_count, ref_sent, ref_count));
        break;
      end
    end
    @(negedge clk);
    stream_on = 1'b0;
  endtask

  // expected residual and candidate words, as runs of whole bands. run_shift is a band's place in its planned
  // frame less its place in the case frame
  localparam int MAX_RUNS = 16;
  int run_words_first [MAX_RUNS];
  int run_words_end [MAX_RUNS];
  int run_cand_first [MAX_RUNS];
  int run_cand_end [MAX_RUNS];
  int run_shift [MAX_RUNS];
  int runs;
  int res_run;
  int res_next;
  int res_end;
  int cand_run;
  int cand_next;
  int cand_end;
  bit allow_bad;
  bit expect_bad;
  bit seen_bad [MAX_WORDS];
  bit band_marked;
  int marked_bands;
  int res_received;
  int bad_received;
  longint first_res_cycle;
  longint last_res_cycle;
  realtime first_res_time;
  realtime last_res_time;

  // first underrun tile of each lane in a run of bands of the case, the same in every band of the run,
  // TILES_PER_BAND for none
  int underrun_band;
  int underrun_bands;
  int underrun_tile [4];

  task automatic expect_underruns(input int band, input int bands, input int tile);
    underrun_band = band;
    underrun_bands = bands;
    for (int lane = 0; lane < 4; lane++)
      underrun_tile[lane] = tile;
  endtask

  task automatic expect_underrun(input int band, input int tile);
    expect_underruns(band, 1, tile);
  endtask

  function automatic bit in_underrun_bands(input int word);
    return word / WORDS_PER_BAND >= underrun_band && word / WORDS_PER_BAND < underrun_band + underrun_bands;
  endfunction

  // the references stop for good before this beat of the band, so a gap above line 3 leaves every
  // line-3 word missing, tile 0's among them
  function automatic int first_missing_tile(input int beat);
    if (beat >= BEATS_PER_BAND)
      return TILES_PER_BAND;
    if (beat / BEATS_PER_LINE < 3)
      return 0;
    return (beat % BEATS_PER_LINE) / 8;
  endfunction

  function automatic bit lane_underran(input int word, input int lane);
    return in_underrun_bands(word) && (word % WORDS_PER_BAND) / WORDS_PER_TILE >= underrun_tile[lane];
  endfunction

  function automatic bit underrun_marked(input int word);
    for (int lane = 0; lane < 4; lane++)
      if (lane_underran(word, lane))
        return 1'b1;
    return 1'b0;
  endfunction

  // a band of the case whose first marked tile is known only to lie in a range: its unmarked words must be exact,
  // and its marks must begin at a tile start and run to the band's end. -1 for none
  int mark_band;
  int first_marked_tile;

  function automatic bit in_mark_band(input int word);
    return word / WORDS_PER_BAND == mark_band;
  endfunction

  task automatic check_mark_word(input logic [82:0] expected, input int in_band);
    int tile;
    tile = in_band / WORDS_PER_TILE;
    if (res_bad) begin
      if (!band_marked) begin
        first_marked_tile = tile;
        if (in_band % WORDS_PER_TILE != 0)
          fail($sformatf("residual word %0d: first bad mark of the band at band word %0d, not at a tile start", res_next, in_band));
      end
      band_marked = 1'b1;
    end else if (band_marked) begin
      fail($sformatf("residual word %0d (band word %0d, tile %0d): unmarked after a marked word of the same band", res_next,
                     in_band, tile));
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if (res_data[20 * lane +: 20] !== expected[20 * lane +: 20])
          fail($sformatf("residual word %0d (band word %0d, tile %0d): unmarked, lane %0d %h, expected %h", res_next, in_band,
                         tile, lane, res_data[20 * lane +: 20], expected[20 * lane +: 20]));
    end
  endtask

  task automatic check_underrun_word(input logic [82:0] expected, input int in_band);
    int tile;
    tile = in_band / WORDS_PER_TILE;
    if (res_bad !== underrun_marked(res_next))
      fail($sformatf("residual word %0d (band word %0d, tile %0d): res_bad %b, expected %b with the first underrun at tiles %0d %0d %0d %0d of lanes 0 to 3",
                     res_next, in_band, tile, res_bad, underrun_marked(res_next),
                     underrun_tile[0], underrun_tile[1], underrun_tile[2], underrun_tile[3]));
    for (int lane = 0; lane < 4; lane++)
      if (!lane_underran(res_next, lane) && res_data[20 * lane +: 20] !== expected[20 * lane +: 20])
        fail($sformatf("residual word %0d (band word %0d, tile %0d): lane %0d %h, expected %h", res_next, in_band, tile, lane,
                       res_data[20 * lane +: 20], expected[20 * lane +: 20]));
  endtask

  task automatic check_residual();
    logic [82:0] expected;
    int in_band;
    if (!res_valid)
      return;
    res_received++;
    if (res_bad)
      bad_received++;
    if (res_received == 1) begin
      first_res_cycle = cycle;
      first_res_time = $realtime;
    end
    last_res_cycle = cycle;
    last_res_time = $realtime;
    if (res_next >= res_end && res_run + 1 < runs) begin
      res_run++;
      res_next = run_words_first[res_run];
      res_end = run_words_end[res_run];
    end
    if (res_next >= res_end) begin
      fail($sformatf("unexpected residual word %h (sof %b sob %b bad %b)", res_data, res_sof, res_sob, res_bad));
      return;
    end
    expected = res_memory[res_next];
    expected[82] = expected[81] && (res_next % words_per_frame) / WORDS_PER_BAND + run_shift[res_run] == 0;
    in_band = res_next % WORDS_PER_BAND;
    if (in_band == 0)
      band_marked = 1'b0;
    if (res_sof !== expected[82] || res_sob !== expected[81])
      fail($sformatf("residual word %0d: sof/sob %b%b, expected %b%b", res_next, res_sof, res_sob, expected[82], expected[81]));
    seen_bad[res_next] = res_bad;
    if (in_underrun_bands(res_next)) begin
      check_underrun_word(expected, in_band);
    end else if (in_mark_band(res_next)) begin
      check_mark_word(expected, in_band);
    end else if (expect_bad) begin
      if (!res_bad)
        fail($sformatf("residual word %0d: not marked bad", res_next));
      if (res_data !== expected[79:0])
        fail($sformatf("residual word %0d (band word %0d): %h, expected %h", res_next, in_band, res_data, expected[79:0]));
    end else if (!res_bad) begin
      if (band_marked)
        fail($sformatf("residual word %0d: unmarked after a marked word of the same band", res_next));
      if (res_data !== expected[79:0])
        fail($sformatf("residual word %0d (band word %0d): %h, expected %h", res_next, in_band, res_data, expected[79:0]));
    end else if (!allow_bad) begin
      fail($sformatf("residual word %0d: marked bad", res_next));
    end else begin
      if (!band_marked) begin
        marked_bands++;
        if (in_band % WORDS_PER_TILE != 0)
          fail($sformatf("residual word %0d: first bad mark of the band at band word %0d, not at a tile start", res_next, in_band));
      end
      band_marked = 1'b1;
      // only lane 0 underruns here, so lanes 1 to 3 stay exact
      if (res_data[79:20] !== expected[79:20])
        fail($sformatf("residual word %0d: lanes 1-3 %h, expected %h", res_next, res_data[79:20], expected[79:20]));
    end
    res_next++;
  endtask

  int band_missing;
  int missing_total;
  int cand_received;
  int wild_received;
  int ready_mode;
  bit ready_hold;
  logic [31:0] random_state;
  int ready_left;
  int ready_kind;
  bit cand_stalled;
  logic [32:0] cand_stalled_word;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit optional_event(input int index);
    // a lane 0 event of a marked word may differ, since its references were missing
    return (allow_bad && seen_bad[event_word[index]] && cand_memory[index][9:8] == 2'd0)
           || lane_underran(event_word[index], cand_memory[index][9:8])
           || (in_mark_band(event_word[index]) && seen_bad[event_word[index]]);
  endfunction

  // an event from a lane's underrun tiles, which were computed from old memory contents
  function automatic bit underrun_event(input logic [31:0] data);
    return data[30] && cand_next < cand_end && in_underrun_bands(event_word[cand_next])
           && int'(data[7:4]) >= underrun_tile[data[9:8]];
  endfunction

  function automatic bit mark_event(input logic [31:0] data);
    return data[30] && cand_next < cand_end && in_mark_band(event_word[cand_next]);
  endfunction

  function automatic bit band_was_bad(input int index);
    int last;
    last = event_word[index];
    for (int word = last - WORDS_PER_BAND + 1; word <= last; word++)
      if (seen_bad[word])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic receive_close(input logic [31:0] data);
    logic [32:0] expected;
    bit bad;
    bit underrun;
    int dropped;
    int band;
    while (cand_next < cand_end && !cand_memory[cand_next][31]) begin
      if (!optional_event(cand_next))
        band_missing++;
      cand_next++;
    end
    if (cand_next >= cand_end) begin
      fail($sformatf("unexpected close word %h", data));
      return;
    end
    expected = cand_memory[cand_next];
    band = int'(expected[8:0]) + run_shift[cand_run];
    expected[8:0] = band[8:0];
    expected[29] = band == 0;
    bad = band_was_bad(cand_next);
    underrun = in_underrun_bands(event_word[cand_next]);
    dropped = band_missing > 255 ? 255 : band_missing;
    if (data[31:29] !== {1'b1, bad, expected[29]} || data[28:17] !== 12'd0 || data[8:0] !== expected[8:0])
      fail($sformatf("candidate %0d: close word %h, expected %h with bad %b", cand_next, data, expected[31:0], bad));
    if (underrun && data[30] !== underrun_marked(event_word[cand_next]))
      fail($sformatf("candidate %0d: close word %h, underrun bit 30 expected %b", cand_next, data, underrun_marked(event_word[cand_next])));
    if (!((allow_bad || underrun || in_mark_band(event_word[cand_next])) && bad) && data[16:9] !== dropped[7:0])
      fail($sformatf("candidate %0d: close word %h reports %0d drops, %0d events missing", cand_next, data, data[16:9], band_missing));
    missing_total += band_missing;
    band_missing = 0;
    cand_next++;
  endtask

  task automatic receive_event(input logic [31:0] data);
    logic [31:0] expected;
    if ((allow_bad && data[30] && data[9:8] == 2'd0) || underrun_event(data) || mark_event(data)) begin
      wild_received++;
      return;
    end
    forever begin
      if (cand_next >= cand_end || cand_memory[cand_next][31]) begin
        fail($sformatf("event %h not expected at candidate %0d", data, cand_next));
        return;
      end
      expected = cand_memory[cand_next][31:0];
      expected[30] = seen_bad[event_word[cand_next]];
      expected[20:10] = expected[20:10] + 4 * run_shift[cand_run];
      if (data === expected) begin
        cand_next++;
        return;
      end
      if (!optional_event(cand_next))
        band_missing++;
      cand_next++;
    end
  endtask

  task automatic check_candidate();
    if (!rst_n)
      cand_stalled = 1'b0;
    if (cand_stalled && (!cand_tvalid || {cand_tlast, cand_tdata} !== cand_stalled_word))
      fail($sformatf("candidate %h changed while stalled, now valid %b word %h", cand_stalled_word, cand_tvalid, {cand_tlast, cand_tdata}));
    if (ready_hold) begin
      cand_tready = 1'b0;
    end else if (ready_mode == 0) begin
      cand_tready = 1'b1;
    end else begin
      if (ready_left == 0) begin
        ready_kind = next_random() % 8;
        if (ready_kind < 2)
          ready_left = 300 + next_random() % 700;
        else if (ready_kind < 4)
          ready_left = 20 + next_random() % 300;
        else
          ready_left = 50 + next_random() % 250;
      end
      ready_left--;
      if (ready_kind < 2)
        cand_tready = 1'b0;
      else if (ready_kind < 4)
        cand_tready = 1'b1;
      else
        cand_tready = next_random() % 2;
    end
    cand_stalled = checking && cand_tvalid && !cand_tready;
    cand_stalled_word = {cand_tlast, cand_tdata};
    if (!checking || !cand_tvalid || !cand_tready)
      return;
    cand_received++;
    if (cand_next >= cand_end && cand_run + 1 < runs) begin
      cand_run++;
      cand_next = run_cand_first[cand_run];
      cand_end = run_cand_end[cand_run];
    end
    if (cand_tlast !== cand_tdata[31])
      fail($sformatf("candidate %h with tlast %b", cand_tdata, cand_tlast));
    if (cand_tdata[31])
      receive_close(cand_tdata);
    else
      receive_event(cand_tdata);
  endtask

  task automatic expect_bands(input int frame, input int first_band, input int count);
    int band;
    band = frame * bands_per_frame + first_band;
    run_words_first[runs] = band * WORDS_PER_BAND;
    run_words_end[runs] = (band + count) * WORDS_PER_BAND;
    run_cand_first[runs] = band_cand_start[band];
    run_cand_end[runs] = band_cand_start[band + count];
    run_shift[runs] = 0;
    for (int word = run_words_first[runs]; word < run_words_end[runs]; word++)
      seen_bad[word] = 1'b0;
    if (runs == 0) begin
      res_next = run_words_first[0];
      res_end = run_words_end[0];
      cand_next = run_cand_first[0];
      cand_end = run_cand_end[0];
    end
    runs++;
  endtask

  // a core reset of the given length, then a register write in the first cycle after its release, which
  // must be acknowledged, and the reset values. a reset from idle drops nothing, so nothing is expected
  task automatic reset_then_write(input int cycles, input bit from_idle, input string moment);
    logic [31:0] value;
    bit done;
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    armed = 1'b0;
    if (from_idle)
      expect_nothing();
    watch_core_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    watch_core_reset = 1'b0;
    reg_access(1'b1, REG_THRESHOLD, case_threshold, 1'b0, value, done);
    if (!done)
      fail({"register write in the first cycle after a core reset", moment, " not acknowledged"});
    check_reg(REG_THRESHOLD, 32'hFF, case_threshold, {"THRESHOLD written after a core reset", moment});
    check_reset_values();
  endtask

  // whole bands of a planned frame
  task automatic expect_planned(input int frame);
    int band;
    for (int position = 0; position < planned_beats[frame] / BEATS_PER_BAND; position++) begin
      band = (planned_from[frame] / BEATS_PER_BAND + position) % (frames * bands_per_frame);
      expect_bands(band / bands_per_frame, band % bands_per_frame, 1);
      run_shift[runs - 1] = position - band % bands_per_frame;
    end
  endtask

  task automatic expect_nothing();
    runs = 0;
    res_run = 0;
    res_end = res_next;
    cand_run = 0;
    cand_end = cand_next;
    band_missing = 0;
    band_marked = 1'b0;
  endtask

  task automatic expect_frames(input int first, input int count);
    expect_nothing();
    expect_bands(first, 0, count * bands_per_frame);
  endtask

  function automatic bit output_pending();
    return res_next < res_end || cand_next < cand_end || res_run + 1 < runs || cand_run + 1 < runs;
  endfunction

  task automatic wait_drain();
    longint limit;
    limit = cycle + 4000;
    while (output_pending()) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("output stopped: residual %0d of %0d, candidate %0d of %0d", res_next, res_end, cand_next, cand_end));
        expect_nothing();
      end
    end
    repeat (100) @(negedge clk);
  endtask

  // reset, enable and bist observation
  bit watch_core_reset;
  bit watch_bist_ready;
  bit armed;

  task automatic check_core_reset();
    if (!watch_core_reset || rst_n)
      return;
    if (ref_tready || res_valid || cand_tvalid)
      fail($sformatf("in core reset: ref_tready %b res_valid %b cand_tvalid %b", ref_tready, res_valid, cand_tvalid));
  endtask

  // idle periods
  // every clock gate of the block has closed this long after the last beat, access or core reset
  localparam int IDLE_CYCLES = 800;
  // passes of the reset test that restart the camera in the middle of a band
  localparam int RESTART_PASSES = 12;
  longint last_camera_cycle;
  longint last_reference_cycle;
  longint last_access_cycle;
  longint last_reset_cycle;

  // reference handshake, each the cycle before the rising edge it describes
  bit reference_ready_before;
  longint reference_ready_cycle;
  longint reference_ready_rise_cycle;
  longint reference_taken_cycle;
  longint reference_taken_at [MAX_BEATS];

  // start of frame edges, counted from power-up
  localparam int MAX_STARTS = 80;
  longint camera_start_edge [MAX_STARTS];
  longint reference_start_edge [MAX_STARTS];
  int camera_starts;
  int reference_starts;

  task automatic clear_starts();
    camera_starts = 0;
    reference_starts = 0;
  endtask

  function automatic string start_edges(input bit reference);
    string text;
    text = "";
    for (int start = 0; start < (reference ? reference_starts : camera_starts); start++)
      if (reference)
        text = {text, $sformatf(" %0d", reference_start_edge[start])};
      else
        text = {text, $sformatf(" %0d", camera_start_edge[start])};
    return text;
  endfunction

  task automatic show_starts(input string name);
    $display("%s: ref_tuser taken at edges%s, test_sof at edges%s", name, start_edges(1'b1), start_edges(1'b0));
  endtask

  task automatic wait_quiet(input int cycles);
    @(negedge clk);
    while (cycle < last_camera_cycle + cycles || cycle < last_reference_cycle + cycles
           || cycle < last_access_cycle + cycles || cycle < last_reset_cycle + cycles)
      @(negedge clk);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (watch_bist_ready && ref_tready)
        fail("ref_tready high while BIST runs");
      if (!armed && ref_tready)
        fail("ref_tready high while CTRL.enable is 0");
      check_core_reset();
      check_residual();
    end
    check_candidate();
    if (stream_on)
      stream_time++;
    drive_camera();
    drive_reference();
    if (test_valid)
      last_camera_cycle = cycle;
    if (ref_tvalid)
      last_reference_cycle = cycle;
    if (ref_tready) begin
      reference_ready_cycle = cycle;
      if (!reference_ready_before)
        reference_ready_rise_cycle = cycle;
    end
    if (ref_tvalid && ref_tready) begin
      reference_taken_cycle = cycle;
      reference_taken_at[(ref_sent - 1) % MAX_BEATS] = cycle;
    end
    if (test_valid && test_sof && camera_starts < MAX_STARTS) begin
      camera_start_edge[camera_starts] = cycle + 1;
      camera_starts++;
    end
    if (ref_tvalid && ref_tready && ref_tuser && reference_starts < MAX_STARTS) begin
      reference_start_edge[reference_starts] = cycle + 1;
      reference_starts++;
    end
    reference_ready_before = ref_tready;
    if (reg_req || reg_ack)
      last_access_cycle = cycle;
    if (!rst_n)
      last_reset_cycle = cycle;
  end

  // register port host
  always @(negedge reg_clk) begin
    if (checking && reg_ack && (!rst_n || !reg_rst_n))
      fail("register acknowledge while its reset is asserted");
  end

  realtime reg_ack_seen_time;
  realtime reg_clk_rise_time;

  always @(posedge reg_clk)
    reg_clk_rise_time = $realtime;

  // last reg_clk edge with either reset asserted or reg_ack high. only a request from an idle port, well clear
  // of a reset, is held to the latency bound
  realtime reset_seen_time;
  realtime ack_seen_time;
  always @(negedge reg_clk) begin
    if (!rst_n || !reg_rst_n)
      reset_seen_time = $realtime;
    if (reg_ack)
      ack_seen_time = $realtime;
  end

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            input bit at_once, output logic [31:0] read_data, output bit done);
    int waited;
    int latency_limit;
    realtime request_time;
    real request_period;
    done = 1'b0;
    read_data = '0;
    if (!at_once)
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    request_period = reg_clk_period;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        reg_ack_seen_time = $realtime;
        latency_limit = 7 + $rtoi($ceil(5.0 * clk_period / reg_clk_period));
        if (reset_seen_time < request_time - 20.0 * reg_clk_period && ack_seen_time < request_time - 10.0 * reg_clk_period
            && reg_clk_period == request_period && waited + 1 > latency_limit)
          fail($sformatf("reg_ack for register %h after %0d reg_clk cycles, at most %0d", address, waited + 1,
                         latency_limit));
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT + (rst_n ? 0 : 2000)) begin
        fail($sformatf("no acknowledge for register %h", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("acknowledge for register %h stays high", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, 1'b0, unused, done);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, 1'b0, data, done);
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", name, value & mask, expected & mask));
  endtask

  task automatic read_field(input logic [7:0] address, input logic [31:0] mask, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data & mask);
  endtask

  // test access port host
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction capture %b, expected xx01", captured));
  endtask

  realtime capture_time;

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_time = $realtime;
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode();
    logic [31:0] code;
    shift_dr(32, '0, code);
    if (code !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", code, IDCODE_VALUE));
  endtask

  task automatic check_bypass();
    logic [31:0] shifted;
    shift_ir(IR_BYPASS);
    shift_dr(9, 32'h0000_01B5, shifted);
    if (shifted[8:0] !== {8'hB5, 1'b0})
      fail($sformatf("bypass shifted %b, expected %b", shifted[8:0], {8'hB5, 1'b0}));
  endtask

  task automatic bist_start();
    logic [31:0] unused;
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd1, unused);
    bist_start_time = $realtime;
    bist_busy_time = $realtime;
  endtask

  task automatic bist_status(output logic [23:0] status);
    logic [31:0] shifted;
    shift_dr(24, '0, shifted);
    status = shifted[23:0];
  endtask

  // the core reset falls in the tck cycle before capture-dr, while the status is still on its way into tck
  task automatic bist_status_at_core_reset(output logic [23:0] status);
    logic [31:0] shifted;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    rst_n = 1'b0;
    armed = 1'b0;
    expect_nothing();
    watch_core_reset = 1'b1;
    tms = 1'b0;
    @(posedge tck);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 24; bit_index++)
      tap_step(bit_index == 23, 1'b0, shifted[bit_index]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    status = shifted[23:0];
  endtask

  task automatic bist_wait_running(output logic [23:0] status);
    for (int poll = 0; poll < 3; poll++) begin
      bist_status(status);
      if (status[BIST_RUNNING])
        return;
    end
    fail($sformatf("BIST not running after a start, status %h", status));
  endtask

  realtime bist_start_time;
  realtime bist_busy_time;
  realtime bist_done_time;

  task automatic bist_wait_done(input int polls, output logic [23:0] status);
    for (int poll = 0; poll < polls; poll++) begin
      bist_status(status);
      if (status[BIST_DONE]) begin
        bist_done_time = capture_time;
        return;
      end
      bist_busy_time = capture_time;
    end
    fail($sformatf("BIST not done after %0d status reads, status %h", polls, status));
  endtask

  // march c- with four backgrounds is 10,240 operations at one a cycle
  task automatic bist_check_duration();
    real operations;
    operations = 10240.0;
    $display("BIST done within %0.0f to %0.0f cycles of its start", (bist_busy_time - bist_start_time) / clk_period,
             (bist_done_time - bist_start_time) / clk_period);
    if (bist_done_time - bist_start_time < operations * clk_period)
      fail($sformatf("BIST done %0.1f ns after its start, under %0.0f cycles", bist_done_time - bist_start_time, operations));
    if (bist_busy_time - bist_start_time > (operations + 1000.0) * clk_period)
      fail($sformatf("BIST still running %0.1f ns after its start", bist_busy_time - bist_start_time));
  endtask

  task automatic bist_check_pass(input logic [23:0] status);
    if (status[BIST_DONE] !== 1'b1 || status[BIST_RUNNING] !== 1'b0 || status[BIST_REFUSED] !== 1'b0
        || status[BIST_ANY_FAIL] !== 1'b0 || status[23:4] !== 20'd0)
      fail($sformatf("BIST status %h: done %b running %b refused %b fail %b macros %b", status, status[BIST_DONE],
                     status[BIST_RUNNING], status[BIST_REFUSED], status[BIST_ANY_FAIL], status[23:4]));
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    int next;
    logic [82:0] word;
    int tile;
    int position;
    int pair;
    int lane;
    int side;
    int band;
    int column;
    int line;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    frames = meta[0];
    lines_per_frame = meta[1];
    case_threshold = meta[2];
    case_dthreshold = meta[3];
    res_words = meta[4];
    cand_words = meta[5];
    case_clamps = meta[6];
    beats_per_frame = lines_per_frame * BEATS_PER_LINE;
    total_beats = frames * beats_per_frame;
    bands_per_frame = lines_per_frame / 4;
    words_per_frame = bands_per_frame * WORDS_PER_BAND;
    if (frames < 1 || frames > MAX_FRAMES || lines_per_frame % 4 != 0 || total_beats > MAX_BEATS
        || res_words != frames * words_per_frame || cand_words > MAX_CANDIDATES) begin
      fail($sformatf("case %s: meta %0d frames of %0d lines, %0d residual and %0d candidate words do not fit",
                     name, frames, lines_per_frame, res_words, cand_words));
      finish_run();
    end
    $readmemh({folder, "test.hex"}, test_memory);
    $readmemh({folder, "ref.hex"}, ref_memory);
    $readmemh({folder, "res.hex"}, res_memory);
    $readmemh({folder, "cand.hex"}, cand_memory);

    // every flagged pixel gives one event, every band one close word
    next = 0;
    band_cand_start[0] = 0;
    for (int index = 0; index < res_words; index++) begin
      word = res_memory[index];
      position = index % WORDS_PER_BAND;
      band = (index % words_per_frame) / WORDS_PER_BAND;
      tile = position / WORDS_PER_TILE;
      pair = position % 4;
      line = 4 * band + ((position / 4) % 8) / 2;
      for (int pixel = 0; pixel < 8; pixel++) begin
        if (word[10 * pixel + 9]) begin
          lane = pixel / 2;
          side = pixel % 2;
          column = 256 * lane + 8 * (2 * tile + ((position / 4) % 2)) + 2 * pair + side;
          if (next >= cand_words || cand_memory[next] !== {2'b00, 1'b0, word[10 * pixel +: 9], line[10:0], column[9:0]}) begin
            fail($sformatf("case %s: candidate %0d is %h, residual word %0d pixel %0d gives %h", name, next,
                           cand_memory[next], index, pixel, {2'b00, 1'b0, word[10 * pixel +: 9], line[10:0], column[9:0]}));
            finish_run();
          end
          event_word[next] = index;
          next++;
        end
      end
      if (position == WORDS_PER_BAND - 1) begin
        if (next >= cand_words || cand_memory[next] !== {2'b11, 1'b0, band == 0, 20'd0, band[8:0]}) begin
          fail($sformatf("case %s: candidate %0d is %h, expected the close word of band %0d", name, next, cand_memory[next], band));
          finish_run();
        end
        event_word[next] = index;
        next++;
        band_cand_start[index / WORDS_PER_BAND + 1] = next;
      end
    end
    if (next != cand_words) begin
      fail($sformatf("case %s: %0d candidate words listed, residuals give %0d", name, cand_words, next));
      finish_run();
    end
    $display("case %s: %0d frames of %0d lines, %0d residual words, %0d candidate words, %0d clamps",
             name, frames, lines_per_frame, res_words, cand_words, case_clamps);
  endtask

  // a case of one band in which every test and reference pixel of lane l is byte l of values, so every tile
  // has D = 0, a gain of 1.0 and an offset of 0, and every residual is 0
  task automatic load_flat_case(input logic [31:0] values);
    frames = 1;
    lines_per_frame = 4;
    case_threshold = THRESHOLD_RESET;
    case_dthreshold = DTHRESHOLD_RESET;
    case_clamps = 0;
    beats_per_frame = BEATS_PER_BAND;
    total_beats = BEATS_PER_BAND;
    bands_per_frame = 1;
    words_per_frame = WORDS_PER_BAND;
    res_words = WORDS_PER_BAND;
    cand_words = 1;
    for (int beat = 0; beat < total_beats; beat++) begin
      test_memory[beat] = '0;
      ref_memory[beat] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        test_memory[beat][16 * lane +: 16] = {2{values[8 * lane +: 8]}};
        for (int reference = 0; reference < 4; reference++)
          ref_memory[beat][64 * reference + 16 * lane +: 16] = {2{values[8 * lane +: 8]}};
      end
    end
    for (int word = 0; word < res_words; word++)
      res_memory[word] = {word == 0, word == 0, 81'd0};
    cand_memory[0] = {2'b11, 1'b0, 1'b1, 29'd0};
    event_word[0] = WORDS_PER_BAND - 1;
    band_cand_start[0] = 0;
    band_cand_start[1] = 1;
    $display("flat case: one band, pixel values %h %h %h %h in lanes 0 to 3", values[7:0], values[15:8], values[23:16],
             values[31:24]);
  endtask

  // common steps
  // a netlist that starts with a synchronised reset already low sees no falling edge on it, so the
  // second pulse is the one that resets registers behind closed clock gates. the design's own assertions
  // are off until then, because its registers start at random values. Icarus has no assertion control,
  // and its runs are of netlists, which hold no assertion
  task automatic power_on();
`ifdef VERILATOR
    $assertoff;
`endif
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (2) begin
      #1;
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      trst_n = 1'b0;
      #300;
      @(negedge tck);
      trst_n = 1'b1;
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (3) @(negedge tck);
    end
    repeat (10) @(negedge clk);
`ifdef VERILATOR
    $asserton;
`endif
    checking = 1'b1;
  endtask

  task automatic configure(input logic [31:0] threshold, input logic [31:0] dthreshold);
    reg_write(REG_THRESHOLD, threshold);
    reg_write(REG_DTHRESHOLD, dthreshold);
  endtask

  task automatic arm();
    armed = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    repeat (8) @(negedge clk);
  endtask

  task automatic core_reset(input int length, input bit request_inside);
    logic [31:0] value;
    bit done;
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    armed = 1'b0;
    expect_nothing();
    watch_core_reset = 1'b1;
    fork
      begin
        repeat (length / 2) @(negedge clk);
        if (request_inside) begin
          reg_access(1'b0, REG_ID, '0, 1'b0, value, done);
          if (!done || value !== ID_VALUE)
            fail($sformatf("register request raised in core reset: done %b, ID %h", done, value));
        end
      end
      begin
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        watch_core_reset = 1'b0;
      end
    join
  endtask

  task automatic check_reset_values();
    check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    check_reg(REG_CTRL, 32'h1, 32'h0, "CTRL");
    check_reg(REG_DTHRESHOLD, 32'hFFFF_FFFF, DTHRESHOLD_RESET, "DTHRESHOLD");
    check_reg(REG_STATUS, 32'hFF, 32'h0, "STATUS");
    check_reg(REG_UNDERRUN_COUNT, 32'hFFFF, 32'h0, "UNDERRUN_COUNT");
    check_reg(REG_DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT");
    check_reg(REG_CLAMP_COUNT, 32'hFFFF, 32'h0, "CLAMP_COUNT");
    check_reg(REG_FIT_LATENCY_MAX, 32'h1F, 32'h0, "FIT_LATENCY_MAX");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'h0, "BAND_COUNT");
  endtask

  task automatic check_unmapped();
    reg_write(8'h0A, 32'hFFFF_FFFF);
    check_reg(8'h0A, 32'hFFFF_FFFF, 32'h0, "unmapped register 0x0A");
    check_reg(8'hFF, 32'hFFFF_FFFF, 32'h0, "unmapped register 0xFF");
  endtask

  // counters and status after clean traffic
  task automatic check_clean(input int bands, input int clamps);
    int value;
    read_field(REG_STATUS, 32'hFF, value);
    if (value[3:0] != 0 || value[STATUS_REFUSED] || value[STATUS_FRAMING])
      fail($sformatf("STATUS %h after clean traffic", value));
    if (value[STATUS_DROPPED] != (missing_total > 0))
      fail($sformatf("STATUS dropped bit %b with %0d events missing", value[STATUS_DROPPED], missing_total));
    // a single frame has no clamp count of its own in the case files
    if (clamps >= 0 && value[STATUS_CLAMPED] != (clamps > 0))
      fail($sformatf("STATUS clamp bit %b with %0d clamps expected", value[STATUS_CLAMPED], clamps));
    check_reg(REG_UNDERRUN_COUNT, 32'hFFFF, 32'h0, "UNDERRUN_COUNT");
    check_reg(REG_DROP_COUNT, 32'hFFFF, missing_total, "DROP_COUNT");
    if (clamps >= 0)
      check_reg(REG_CLAMP_COUNT, 32'hFFFF, clamps, "CLAMP_COUNT");
    check_reg(REG_BAND_COUNT, 32'hFFFF, bands, "BAND_COUNT");
  endtask

  task automatic run_frames(input int first, input int count, input int camera_delay, input int reference_delay);
    expect_frames(first, count);
    start_streams(first * beats_per_frame, count * beats_per_frame, camera_delay,
                  first * beats_per_frame, count * beats_per_frame, reference_delay);
    wait_streams();
    wait_drain();
  endtask

  // tests
  task automatic test_workload();
    int latency;
    realtime idle_start;
    load_case("workload");
    check_reset_values();
    check_reg(REG_THRESHOLD, 32'hFF, THRESHOLD_RESET, "THRESHOLD");
    check_unmapped();
    configure(case_threshold, case_dthreshold);
    check_reg(REG_THRESHOLD, 32'hFF, case_threshold, "THRESHOLD");
    check_reg(REG_DTHRESHOLD, 32'hFFFF_FFFF, case_dthreshold, "DTHRESHOLD");
    arm();
    check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL");
    run_frames(0, frames, 0, 0);
    if (res_received != res_words)
      fail($sformatf("%0d residual words for %0d expected", res_received, res_words));
    if (res_received > 1)
      $display("FIGURE pixels_per_cycle %0.4f", 8.0 * res_received / real'(last_res_cycle - first_res_cycle + 1));
    $display("FIGURE load_start_ns %0.1f", first_res_time);
    $display("FIGURE load_end_ns %0.1f", last_res_time);
    check_clean(frames * bands_per_frame, case_clamps);
    read_field(REG_FIT_LATENCY_MAX, 32'h1F, latency);
    $display("FIGURE fit_round_trip_max %0d", latency);
    if (latency == 0 || latency > FIT_ROUND_TRIP_LIMIT)
      fail($sformatf("FIT_LATENCY_MAX %0d, expected 1 to %0d", latency, FIT_ROUND_TRIP_LIMIT));

    // counters clear on any write
    reg_write(REG_BAND_COUNT, 32'h0);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'h0, "BAND_COUNT after a write");
    reg_write(REG_CLAMP_COUNT, 32'h0);
    check_reg(REG_CLAMP_COUNT, 32'hFFFF, 32'h0, "CLAMP_COUNT after a write");
    reg_write(REG_STATUS, 32'hFF);
    check_reg(REG_STATUS, 32'hFF, 32'h0, "STATUS after clearing");

    // idle tail for power
    @(negedge clk);
    idle_start = $realtime;
    repeat (2100) @(negedge clk);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic test_lead();
    int latency;
    int phase_latency;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, frames, 56, 0);
    $display("reference stream held for %0d cycles", ref_held);
    check_clean(frames * bands_per_frame, case_clamps);

    // without contention every tile has the same round trip, whatever the phase of the streams
    read_field(REG_FIT_LATENCY_MAX, 32'h1F, latency);
    for (int phase = 0; phase < 32; phase += 4) begin
      while (cycle % 32 != phase)
        @(negedge clk);
      run_frames(0, 1, 0, 0);
      read_field(REG_FIT_LATENCY_MAX, 32'h1F, phase_latency);
      if (phase_latency != latency || latency > FIT_ROUND_TRIP_LIMIT)
        fail($sformatf("FIT_LATENCY_MAX %0d after a frame at phase %0d, %0d before", phase_latency, phase, latency));
    end
  endtask

  task automatic test_trail(input int trail);
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, frames, 0, trail);
    check_clean(frames * bands_per_frame, case_clamps);
  endtask

  task automatic test_trail_past(input int trail);
    int value;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    allow_bad = 1'b1;
    run_frames(0, frames, 0, trail);
    $display("%0d bands marked, %0d lane 0 events of marked words", marked_bands, wild_received);
    if (marked_bands == 0)
      fail("no residual word marked bad");
    read_field(REG_STATUS, 32'hFF, value);
    if (value[3:0] != 4'b0001)
      fail($sformatf("STATUS underrun bits %b, expected 0001", value[3:0]));
    read_field(REG_UNDERRUN_COUNT, 32'hFFFF, value);
    if (value != marked_bands)
      fail($sformatf("UNDERRUN_COUNT %0d, %0d bands marked", value, marked_bands));
  endtask

  task automatic test_cand(input int seed);
    int value;
    load_case("events");
    configure(case_threshold, case_dthreshold);
    arm();
    random_state = 32'h9E37_79B9 ^ seed;
    ready_left = 0;
    ready_mode = 1;
    expect_frames(0, frames);
    start_streams(0, total_beats, 0, 0, total_beats, 0);
    wait_streams();
    repeat (800) @(negedge clk);
    ready_mode = 0;
    wait_drain();
    $display("%0d candidate words received, %0d events dropped", cand_received, missing_total);
    if (missing_total == 0)
      fail("no event was dropped, so the run does not reach a full FIFO");
    read_field(REG_DROP_COUNT, 32'hFFFF, value);
    if (value != missing_total)
      fail($sformatf("DROP_COUNT %0d, %0d events missing", value, missing_total));
    read_field(REG_STATUS, 32'hFF, value);
    if (!value[STATUS_DROPPED] || value[3:0] != 0)
      fail($sformatf("STATUS %h after drops", value));
    reg_write(REG_DROP_COUNT, 32'h0);
    check_reg(REG_DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT after a write");
  endtask

  task automatic test_tiles(input string name);
    load_case(name);
    configure(case_threshold, case_dthreshold);
    check_reg(REG_DTHRESHOLD, 32'hFFFF_FFFF, case_dthreshold, "DTHRESHOLD");
    arm();
    run_frames(0, frames, 0, 0);
    check_clean(frames * bands_per_frame, case_clamps);
  endtask

  // in test_mode every read register takes the bypass word of its port, which is the same in the five
  // ports of a lane with this case, so the fits and residuals still come out exact
  task automatic test_bypass();
    load_case("bypass");
    configure(case_threshold, case_dthreshold);
    test_mode = 1'b1;
    run_frames(0, frames, 0, 0);
    test_mode = 1'b0;
    check_reg(REG_STATUS, 32'h2F, 32'h0, "STATUS after a frame in test_mode");
  endtask

  task automatic test_reset_core();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // core reset in the middle of the second frame
    expect_frames(0, frames);
    start_streams(0, total_beats, 0, 0, total_beats, 0);
    wait (cam_sent >= beats_per_frame + beats_per_frame / 2);
    core_reset(100, 1'b1);
    stop_streams();
    repeat (50) @(negedge clk);

    // access in the first cycle after a reset
    reset_then_write(100, 1'b0, "");

    // re-arm, a stream that starts mid-frame, then one whole frame
    reg_write(REG_DTHRESHOLD, case_dthreshold);
    arm();
    expect_frames(1, 1);
    start_streams(beats_per_frame - 300, beats_per_frame + 300, 0, beats_per_frame - 300, beats_per_frame + 300, 0);
    wait_streams();
    wait_drain();
    check_clean(bands_per_frame, -1);

    // a start of frame in the middle of a band discards the partial band, in every phase of the
    // four-slot schedule, so that the last partial word is still waiting for its write slot in some.
    // the lanes' clock stops while they are idle and they resume in the slot after their last, so the
    // bench's cycle count does not set their slot phase: each pass starts from stopped lanes, which
    // wake at the first beat. in passes 0 to 3 the reference stream trails the camera by 0 to 3
    // cycles, which moves its partial word through the phases, since the lanes stop a fixed time
    // after the camera's last beat. in passes 4 to 11 the camera trails the references by 0 (four
    // passes) or 1 cycle (four passes); its delay also moves the lanes' stop, so the phase of its
    // partial word goes up by an unknown constant from pass to pass, and the two series together meet
    // every phase for any such constant
    for (int pass = 0; pass < RESTART_PASSES; pass++) begin
      expect_nothing();
      expect_bands(0, 0, 1);
      expect_bands(1, 0, bands_per_frame);
      skip_after = WORDS_PER_BAND + WORDS_PER_BAND / 2;
      skip_beats = beats_per_frame - skip_after;
      wait_quiet(IDLE_CYCLES);
      start_streams(0, skip_after + beats_per_frame, pass >= 8 ? 1 : 0,
                    0, skip_after + beats_per_frame, pass < 4 ? pass : 0);
      wait_streams();
      wait_drain();
      skip_after = MAX_BEATS;
    end
    check_reg(REG_BAND_COUNT, 32'hFFFF, (RESTART_PASSES + 1) * bands_per_frame + RESTART_PASSES,
              "BAND_COUNT after frame restarts");
    check_reg(REG_STATUS, 32'h2F, 32'h0, "STATUS after a frame restart");
  endtask

  task automatic reg_reset_during(input logic write, input logic [7:0] address, input logic [31:0] data, input int delay,
                                  input logic [7:0] check_address, input logic [31:0] expected);
    logic [31:0] value;
    bit done;
    fork
      reg_access(write, address, data, 1'b0, value, done);
      begin
        @(negedge reg_clk);
        repeat (delay) @(negedge reg_clk);
        #1;
        reg_rst_n = 1'b0;
      end
    join
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_access(1'b0, check_address, '0, 1'b1, value, done);
    if (!done || value !== expected)
      fail($sformatf("register read in the first cycle after a register reset: done %b, %h, expected %h", done, value, expected));
  endtask

  task automatic test_reset_reg();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    expect_frames(0, frames);
    start_streams(0, total_beats, 0, 0, total_beats, 0);
    repeat (600) @(negedge clk);
    reg_reset_during(1'b0, REG_ID, '0, 2, REG_THRESHOLD, case_threshold & 32'hFF);
    repeat (700) @(negedge clk);
    reg_reset_during(1'b1, REG_DTHRESHOLD, case_dthreshold, 4, REG_DTHRESHOLD, case_dthreshold);
    repeat (300) @(negedge clk);
    reg_reset_during(1'b1, REG_CLAMP_COUNT, 32'h0, 1, REG_ID, ID_VALUE);
    wait_streams();
    wait_drain();
    check_reg(REG_THRESHOLD, 32'hFF, case_threshold, "THRESHOLD");
    check_reg(REG_STATUS, 32'h2F, 32'h0, "STATUS");
    check_reg(REG_BAND_COUNT, 32'hFFFF, frames * bands_per_frame, "BAND_COUNT");
  endtask

  task automatic test_bist();
    logic [23:0] status;
    int value;
    load_case("workload");
    tap_reset();
    check_idcode();
    check_bypass();
    shift_ir(4'b0101);
    begin
      logic [31:0] shifted;
      shift_dr(5, 32'h0000_0016, shifted);
      if (shifted[4:0] !== 5'b01100)
        fail($sformatf("unused instruction shifted %b, expected bypass 01100", shifted[4:0]));
    end
    shift_ir(IR_IDCODE);
    check_idcode();
    configure(case_threshold, case_dthreshold);
    arm();
    if (!ref_tready)
      fail("ref_tready low when armed and empty");

    bist_start();
    shift_ir(IR_BIST_STATUS);
    bist_wait_running(status);
    armed = 1'b0;
    if (status[BIST_DONE] || status[BIST_REFUSED])
      fail($sformatf("BIST status %h just after the start", status));
    if (ref_tready)
      fail("ref_tready high during BIST");
    read_field(REG_CTRL, 32'h1, value);
    if (value != 0)
      fail("CTRL.enable still set during BIST");
    watch_bist_ready = 1'b1;
    bist_wait_done(60, status);
    watch_bist_ready = 1'b0;
    bist_check_pass(status);
    bist_check_duration();
    check_reg(REG_STATUS, 32'hFF, 32'h0, "STATUS after BIST");

    arm();
    run_frames(0, 1, 0, 0);
    check_clean(bands_per_frame, -1);
  endtask

  task automatic test_reset_tap();
    logic [23:0] status;
    int value;
    load_case("stale");
    tap_reset();
    check_idcode();
    bist_start();
    shift_ir(IR_BIST_STATUS);
    bist_wait_running(status);
    repeat (2500) @(negedge clk);

    // tap reset in the middle of the run
    @(negedge tck);
    #1;
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;

    // the release is synchronised to tck, so tms stays high until the tap leaves reset
    begin
      logic unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
    check_idcode();
    shift_ir(IR_BIST_STATUS);
    bist_status(status);
    if (!status[BIST_RUNNING] || status[BIST_DONE])
      fail($sformatf("BIST status %h after a TAP reset, expected still running", status));
    bist_wait_done(60, status);
    bist_check_pass(status);

    // a frame left in the macros
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 1, 0, 0);

    // the tap reset cleared the start bit, so a new start is a rising edge
    // in test_mode every read register takes the bypass word, so every macro must fail
    test_mode = 1'b1;
    bist_start();
    shift_ir(IR_BIST_STATUS);
    bist_wait_running(status);
    armed = 1'b0;
    bist_wait_done(60, status);
    test_mode = 1'b0;
    if (status[BIST_DONE] !== 1'b1 || status[BIST_RUNNING] !== 1'b0 || status[BIST_ANY_FAIL] !== 1'b1 || status[23:4] !== 20'hFFFFF)
      fail($sformatf("BIST status %h in test_mode, expected every macro failed", status));

    // a capture as a core reset begins shows the failed run complete or shows nothing
    bist_status_at_core_reset(status);
    if (status[BIST_DONE] ? status !== {20'hFFFFF, 4'b1001} : status !== 24'd0)
      fail($sformatf("BIST status %h captured as a core reset begins", status));
    repeat (100) @(negedge clk);
    rst_n = 1'b1;
    watch_core_reset = 1'b0;
    bist_status(status);
    if (status !== 24'd0)
      fail($sformatf("BIST status %h after a core reset, expected cleared", status));

    // test_mode kept the macros off through that run, so a frame sent without its references underruns
    // in every lane and computes with the words of the frame before
    configure(case_threshold, case_dthreshold);
    arm();
    expect_frames(1, 1);
    expect_bad = 1'b1;
    start_streams(beats_per_frame, beats_per_frame, 0, 0, 0, 0);
    wait_streams();
    wait_drain();
    expect_bad = 1'b0;
    read_field(REG_STATUS, 32'hFF, value);
    if (value[3:0] != 4'hF)
      fail($sformatf("STATUS %h after a frame without references", value));
    check_reg(REG_UNDERRUN_COUNT, 32'hFFFF, 4 * bands_per_frame, "UNDERRUN_COUNT after a frame without references");
  endtask

  task automatic expect_refused(input string reason, input bit framing);
    logic [23:0] status;
    int value;
    bist_start();
    shift_ir(IR_BIST_STATUS);
    repeat (3) bist_status(status);
    if (status[BIST_RUNNING] || status[BIST_DONE] || !status[BIST_REFUSED])
      fail($sformatf("BIST status %h with %s, expected refused", status, reason));
    read_field(REG_STATUS, 32'hFF, value);
    if (!value[STATUS_REFUSED] || value[STATUS_FRAMING] != framing || value[3:0] != 0)
      fail($sformatf("STATUS %h with %s, expected refused and framing %b", value, reason, framing));
    check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL after a refused start");
    repeat (20) @(negedge clk);
    if (!ref_tready)
      fail($sformatf("ref_tready low after a start refused with %s", reason));
    reg_write(REG_STATUS, 32'h30);
    check_reg(REG_STATUS, 32'hFF, 32'h0, "STATUS after clearing");
  endtask

  task automatic test_bist_rules();
    logic [23:0] status;
    logic [31:0] unused;
    load_case("workload");
    tap_reset();
    configure(case_threshold, case_dthreshold);
    arm();

    // camera in the middle of a band
    start_streams(0, 200, 0, 0, 0, 0);
    wait_streams();
    repeat (50) @(negedge clk);
    expect_refused("a partial test band", 1'b0);
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd0, unused);

    // a re-arm discards the partial band, so the next start is taken and no longer reports the refusal
    reg_write(REG_CTRL, 32'd0);
    armed = 1'b0;
    arm();
    bist_start();
    shift_ir(IR_BIST_STATUS);
    bist_wait_running(status);
    armed = 1'b0;
    if (status[BIST_DONE] || status[BIST_REFUSED])
      fail($sformatf("BIST status %h while running after a refused start", status));
    watch_bist_ready = 1'b1;
    bist_wait_done(60, status);
    watch_bist_ready = 1'b0;
    bist_check_pass(status);
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd0, unused);
    core_reset(50, 1'b0);
    configure(case_threshold, case_dthreshold);
    arm();

    // references ahead of the camera, with a framing error
    tlast_flip_a = 127;
    tlast_flip_b = 140;
    start_streams(0, 0, 0, 0, 200, 0);
    wait_streams();
    tlast_flip_a = -1;
    tlast_flip_b = -1;
    repeat (50) @(negedge clk);
    expect_refused("references stored ahead", 1'b1);

    // the start bit stays 1 through a core reset
    core_reset(50, 1'b0);
    repeat (200) @(negedge clk);
    for (int poll = 0; poll < 3; poll++) begin
      bist_status(status);
      if (status[BIST_RUNNING] || status[BIST_DONE] || status[BIST_REFUSED])
        fail($sformatf("BIST status %h after a core reset with the start bit at 1", status));
    end
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 1, 0, 0);
    check_clean(bands_per_frame, -1);
  endtask

  // underrun bits and count of the lanes expected to underrun in each band of the run, cleared afterwards
  task automatic check_underrun_registers(input string name);
    int lanes;
    int count;
    int value;
    lanes = 0;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      if (underrun_tile[lane] < TILES_PER_BAND) begin
        lanes |= 1 << lane;
        count += underrun_bands;
      end
    read_field(REG_STATUS, 32'hF, value);
    if (value != lanes)
      fail($sformatf("%s: STATUS underrun bits %b, expected %b", name, value[3:0], lanes[3:0]));
    read_field(REG_UNDERRUN_COUNT, 32'hFFFF, value);
    if (value != count)
      fail($sformatf("%s: UNDERRUN_COUNT %0d, expected %0d", name, value, count));
    reg_write(REG_STATUS, 32'hF);
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
  endtask

  // register access across a core reset
  localparam logic [31:0] THRESHOLD_BEFORE = 32'hC7;
  localparam logic [31:0] THRESHOLD_WRITTEN = 32'h5A;
  bit watch_access_reset;
  string access_case;

  always @(reg_clk) begin
    if (checking && watch_access_reset && !rst_n && reg_ack) begin
      fail($sformatf("reset_access: reg_ack high at a reg_clk edge in a core reset, %s", access_case));
      watch_access_reset = 1'b0;
    end
  end

  // one read or write of THRESHOLD with a core reset start clk cycles after the request rises, or with
  // start below 0 at the first clk edge after reg_ack rises. both reset edges fall an odd picosecond
  // after a clk edge, which keeps them off every reg_clk edge, so the host's view of the order is
  // never a race
  task automatic access_across_reset(input logic write, input int start, output bit ack_waiting, output bit missed);
    logic [31:0] value;
    logic [31:0] after;
    bit done;
    realtime reset_time;
    string kind;
    string moment;
    kind = "read";
    if (write)
      kind = "write";
    moment = "as reg_ack rises";
    if (start >= 0)
      moment = $sformatf("%0d clk cycles after the request", start);
    reg_write(REG_THRESHOLD, THRESHOLD_BEFORE);
    access_case = $sformatf("%s of THRESHOLD at reg_clk %0.0f ns, core reset %s", kind, reg_clk_period, moment);
    fork
      reg_access(write, REG_THRESHOLD, THRESHOLD_WRITTEN, 1'b0, value, done);
      begin
        wait (reg_req);
        if (start < 0)
          wait (reg_ack);
        repeat (start < 0 ? 1 : start) @(negedge clk);
        #1.001;
        ack_waiting = reg_req && reg_ack;
        missed = !reg_req && !reg_ack;
        reset_time = $realtime;
        rst_n = 1'b0;
        armed = 1'b0;
        expect_nothing();
        watch_core_reset = 1'b1;
        watch_access_reset = 1'b1;
        repeat (start < 0 ? 7 : 2 + start % 11) @(negedge clk);
        #1.001;
        rst_n = 1'b1;
        watch_core_reset = 1'b0;
        watch_access_reset = 1'b0;
      end
    join
    if (!done)
      return;

    // the host took the acknowledge before the reset, so the access ended there. a write may still be
    // performed again after the reset, because its request had not yet fallen at the core
    if (reg_ack_seen_time < reset_time) begin
      if (!write && value !== THRESHOLD_BEFORE)
        fail($sformatf("reset_access: read returns %h, expected %h, %s", value, THRESHOLD_BEFORE, access_case));
      reg_read(REG_THRESHOLD, after);
      if (after !== THRESHOLD_RESET && !(write && after === THRESHOLD_WRITTEN))
        fail($sformatf("reset_access: THRESHOLD reads %h after the %s", after, access_case));
    end else begin
      if (!write && value !== THRESHOLD_RESET)
        fail($sformatf("reset_access: read returns %h, expected %h, %s", value, THRESHOLD_RESET, access_case));
      check_reg(REG_THRESHOLD, 32'hFF, write ? THRESHOLD_WRITTEN : THRESHOLD_RESET, {"reset_access: THRESHOLD after the ", access_case});
    end
  endtask

  // the reset moves one clk cycle later at each step until the whole handshake is over before it. the
  // access's own timing moves with the phase of the two clocks, so a step can pass over the few ns in
  // which reg_ack waits for the host, and a last access meets that case directly
  task automatic sweep_access_reset(input logic write);
    bit ack_waiting;
    bit ack_met;
    bit missed;
    bit unused;
    int start;
    int failed;
    int errors_before;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    ack_met = 1'b0;
    missed = 1'b0;
    failed = 0;
    for (start = 0; start < 200 && !missed; start++) begin
      errors_before = errors;
      access_across_reset(write, start, ack_waiting, missed);
      ack_met |= ack_waiting;
      if (errors != errors_before)
        failed++;
    end
    errors_before = errors;
    access_across_reset(write, -1, ack_waiting, unused);
    ack_met |= ack_waiting;
    $display("reset_access: %s at reg_clk %0.0f ns, core reset from 0 to %0d clk cycles after the request and as reg_ack rises, %0d of %0d failed",
             kind, reg_clk_period, start - 1, failed + (errors != errors_before), start + 1);
    if (!missed)
      fail($sformatf("reset_access: %s at reg_clk %0.0f ns still met the core reset %0d cycles after the request", kind,
                     reg_clk_period, start - 1));
    if (!ack_met)
      fail($sformatf("reset_access: %s at reg_clk %0.0f ns, no core reset began while reg_ack waited for the host", kind,
                     reg_clk_period));
  endtask

  task automatic test_reset_access();
    real periods [2];
    periods = '{20.0, 53.0};
    foreach (periods[index]) begin
      @(posedge reg_clk);
      reg_clk_period = periods[index];
      sweep_access_reset(1'b0);
      sweep_access_reset(1'b1);
    end
    @(posedge reg_clk);
    reg_clk_period = 20.0;
  endtask

  // band 0 with its references stopped for good before beat stop and the camera on into band 1, then
  // CTRL.enable written 0 and 1 rearm_wait cycles after the camera's last beat. with rest, the frame's
  // other references follow the re-arm without ref_tuser and are discarded
  task automatic rearm_pass(input int stop, input int trail, input int rearm_wait, input bit rest, input bit late);
    int tile;
    int word;
    int errors_before;
    longint last_test_cycle;
    longint band_cycle;
    longint lanes_cycle;
    longint missing_read;
    errors_before = errors;
    tile = first_missing_tile(stop);
    word = 6 + (stop % BEATS_PER_LINE / 4) % 2;
    expect_nothing();
    expect_bands(0, 0, 1);
    expect_underrun(0, tile);
    res_received = 0;
    start_streams(0, BEATS_PER_BAND + 16, 0, 0, stop, trail);
    while (cam_sent < cam_count)
      @(negedge clk);
    last_test_cycle = first_camera_cycle + BEATS_PER_BAND;
    repeat (rearm_wait) @(negedge clk);
    reg_write(REG_CTRL, 32'd0);
    reg_write(REG_CTRL, 32'd1);
    lanes_cycle = reference_ready_rise_cycle + 1;
    if (rest)
      ref_count = beats_per_frame;
    wait_streams();
    wait_drain();

    // lane 0 reads the first word that lacks references at B + 32j + 1 + 4w, and B is 109 cycles
    // before the band's first residual word
    band_cycle = first_res_cycle - 109;
    missing_read = band_cycle + 32 * tile + 1 + 4 * word;
    $display("rearm_underrun: references stop before beat %0d (tile %0d), trail %0d, after the last test beat of band 0 the re-arm reaches the lanes in %0d cycles and lane 0 reads the first missing word in %0d",
             stop, tile, trail, lanes_cycle - last_test_cycle, missing_read - last_test_cycle);
    if (late ? lanes_cycle < band_cycle + 640 : lanes_cycle <= band_cycle || lanes_cycle >= missing_read)
      fail($sformatf("rearm_underrun: re-arm at the lanes %0d cycles after the band's write cycle, outside the %s", lanes_cycle - band_cycle,
                     late ? "idle time after its passes" : "statistics pass ahead of the first missing word"));
    check_underrun_registers("rearm_underrun");
    $display("rearm_underrun: pass with the stop before beat %0d and a re-arm %0d cycles after the camera, %0d errors", stop,
             rearm_wait, errors - errors_before);
  endtask

  task automatic test_rearm_underrun();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // the re-arm after the passes have ended
    rearm_pass(461, 17, 1500, 1'b0, 1'b1);
    rearm_pass(508, 30, 1500, 1'b1, 1'b1);

    // the re-arm during the statistics pass
    rearm_pass(420, 0, 0, 1'b0, 1'b0);
    rearm_pass(461, 17, 40, 1'b0, 1'b0);
    rearm_pass(508, 30, 200, 1'b1, 1'b0);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd5, "rearm_underrun: BAND_COUNT");
  endtask

  // the streams start in one seventh of the reg_clk period, which is wider than any gap between the
  // phases of eight successive clk edges
  task automatic wait_reg_clk_phase(input int phase);
    while ($realtime - reg_clk_rise_time < phase * reg_clk_period / 7.0
           || $realtime - reg_clk_rise_time >= (phase + 1) * reg_clk_period / 7.0)
      @(negedge clk);
  endtask

  // CTRL.enable written 0 from stream time write_at while the band's trailing references arrive.
  // landed tells where the band's last reference beat met the edge E that performed the write: 0 at E,
  // 1 at E + 1, negative before E, and over 1 where ref_tready had fallen first
  localparam int DISABLE_TRAIL = 40;

  task automatic disable_pass(input int write_at, input int phase, output int landed);
    logic [31:0] unused;
    bit done;
    int taken;
    int errors_before;
    string beat;
    errors_before = errors;
    expect_nothing();
    expect_bands(0, 0, 1);
    expect_underrun(0, TILES_PER_BAND);
    res_received = 0;

    wait_reg_clk_phase(phase);
    start_streams(0, BEATS_PER_BAND, 0, 0, BEATS_PER_BAND, DISABLE_TRAIL);
    while (stream_time < write_at)
      @(negedge clk);
    reg_access(1'b1, REG_CTRL, 32'd0, 1'b1, unused, done);
    armed = 1'b0;
    stop_streams();

    // ref_tready is last high at edge E + 1, and the refused beats would have followed from E + 2
    taken = ref_sent;
    if (taken == BEATS_PER_BAND)
      landed = int'(reference_taken_cycle + 1 - reference_ready_cycle);
    else
      landed = BEATS_PER_BAND + 1 - taken;
    expect_underrun(0, first_missing_tile(taken));
    if (res_received != 0)
      fail("disable_trail: band 0 left before its underrun marks were known");
    beat = landed < 0 ? $sformatf("E - %0d", -landed) : $sformatf("E + %0d", landed);
    $display("disable_trail: write raised at stream cycle %0d, E at cycle %0d, %0d of %0d reference beats taken, the last beat at %s",
             write_at, reference_ready_cycle, taken, BEATS_PER_BAND, beat);
    wait_drain();
    check_underrun_registers("disable_trail");
    $display("disable_trail: pass with the band's last reference beat at %s, %0d errors", beat, errors - errors_before);
  endtask

  task automatic test_disable_trail();
    int landed;
    int write_at;
    int target;
    bit [1:0] met;
    load_case("workload");
    configure(case_threshold, case_dthreshold);

    // a write well after the band's last reference beat
    arm();
    write_at = BEATS_PER_BAND + DISABLE_TRAIL + 20;
    disable_pass(write_at, 0, landed);
    write_at += landed;

    // then one clk cycle at a time onto the last two edges with ref_tready high. the register port
    // samples the request on reg_clk, so a step can move E by two or three cycles, and each pass
    // starts the streams at another phase of reg_clk to fill the gaps
    met = '0;
    for (int pass = 0; pass < 16 && met != 2'b11; pass++) begin
      arm();
      disable_pass(write_at, pass % 7, landed);
      if (landed == 0 || landed == 1)
        met[landed] = 1'b1;
      target = met[0] ? 1 : 0;
      if (landed != target)
        write_at += landed > target ? 1 : -1;
    end
    if (!met[0])
      fail("disable_trail: no write placed the band's last reference beat at E");
    if (!met[1])
      fail("disable_trail: no write placed the band's last reference beat at E + 1");

    // one well before it, which refuses the band's last 24 or so beats
    arm();
    disable_pass(write_at - 24, 0, landed);
  endtask

  // CTRL.enable written 0 while the trailing references of band 0 of frame 1 arrive, with ref_tvalid low
  // for one cycle before beat BUBBLE_BEAT, the last beat of word column 23 of line 3 (tile 11). landed
  // tells where that bubble met the edge E after which the core's enable is 0, and placed is set when it
  // met E exactly, with beat BUBBLE_BEAT - 1 taken at E - 1 and beat BUBBLE_BEAT at E + 1
  localparam int BUBBLE_TRAIL = 60;
  localparam int BUBBLE_BEAT = 3 * BEATS_PER_LINE + 95;

  function automatic string edge_offset(input int offset);
    return offset < 0 ? $sformatf("E - %0d", -offset) : $sformatf("E + %0d", offset);
  endfunction

  task automatic bubble_pass(input int write_at, input int phase, output int landed, output bit placed);
    logic [31:0] unused;
    bit done;
    int taken;
    int errors_before;
    longint edge_cycle;
    string beat;
    errors_before = errors;
    expect_nothing();
    expect_bands(1, 0, 1);
    expect_underrun(bands_per_frame, TILES_PER_BAND);
    res_received = 0;
    reference_gap_at[0] = BUBBLE_BEAT;
    reference_gap_length[0] = 1;
    wait_reg_clk_phase(phase);
    start_streams(beats_per_frame, BEATS_PER_BAND, 0, beats_per_frame, BEATS_PER_BAND, BUBBLE_TRAIL);
    while (stream_time < write_at)
      @(negedge clk);
    reg_access(1'b1, REG_CTRL, 32'd0, 1'b1, unused, done);
    armed = 1'b0;
    stop_streams();
    clear_gaps();

    // ref_tready is last high at edge E + 1. a write too early for the bubble counts as landing it after E
    taken = ref_sent;
    edge_cycle = reference_ready_cycle - 1;
    if (taken < BUBBLE_BEAT)
      landed = BUBBLE_BEAT + 2 - taken;
    else
      landed = int'(reference_taken_at[BUBBLE_BEAT - 1] + 1 - edge_cycle);
    placed = landed == 0 && taken == BUBBLE_BEAT + 1 && reference_taken_at[BUBBLE_BEAT] == edge_cycle + 1;
    if (taken > BUBBLE_BEAT)
      beat = edge_offset(int'(reference_taken_at[BUBBLE_BEAT] - edge_cycle));
    else
      beat = "never";
    expect_underrun(bands_per_frame, first_missing_tile(taken));
    if (res_received != 0)
      fail("disable_bubble: the band left before its underrun marks were known");
    $display("disable_bubble: write raised at stream cycle %0d, E at cycle %0d, %0d of %0d reference beats taken, the bubble at %s, beat %0d taken at %s",
             write_at, edge_cycle, taken, BEATS_PER_BAND, edge_offset(landed), BUBBLE_BEAT, beat);
    wait_drain();
    check_underrun_registers("disable_bubble");
    $display("disable_bubble: pass with the bubble at %s, %0d errors", edge_offset(landed), errors - errors_before);
  endtask

  task automatic test_disable_bubble();
    int landed;
    int write_at;
    bit placed;
    load_case("workload");
    configure(case_threshold, case_dthreshold);

    // the first write is placed by the usual write latency, and each later one moves one clk cycle toward
    // the bubble, with the streams started at another phase of reg_clk
    write_at = BUBBLE_BEAT + BUBBLE_TRAIL - 6;
    placed = 1'b0;
    for (int pass = 0; pass < 16 && !placed; pass++) begin
      arm();
      bubble_pass(write_at, pass % 7, landed, placed);
      if (pass == 0)
        write_at += landed;
      else if (landed != 0)
        write_at += landed > 0 ? 1 : -1;
    end
    if (!placed)
      fail($sformatf("disable_bubble: no write placed the bubble at E and beat %0d at E + 1", BUBBLE_BEAT));
  endtask

  // frame A stops after CUT_BEATS camera and reference beats, in line 3 of band 0. frame B starts in the
  // same band a few hundred cycles later and sends two bands, with its references reference_delay cycles
  // behind, so B's band 0 is complete before any of its references arrive. A's reference words must not
  // count as written for B, so both of B's bands underrun from tile 0 in every lane, band 1 because its
  // references trail by far more than the bound
  localparam int CUT_BEATS = 490;

  task automatic cut_frame_pass(input int cut_frame, input int frame, input int cut_delay, input int reference_delay);
    int errors_before;
    errors_before = errors;
    expect_nothing();
    expect_bands(frame, 0, 2);
    expect_underruns(frame * bands_per_frame, 2, 0);
    start_streams(cut_frame * beats_per_frame, CUT_BEATS, 0, cut_frame * beats_per_frame, CUT_BEATS, cut_delay);
    wait_streams();
    repeat (300) @(negedge clk);

    start_streams(frame * beats_per_frame, 2 * BEATS_PER_BAND, 0, frame * beats_per_frame, 2 * BEATS_PER_BAND,
                  reference_delay);
    wait_streams();
    if (first_reference_cycle - first_camera_cycle <= BEATS_PER_BAND)
      fail($sformatf("cut_frame_late: frame B's references began %0d cycles after its camera, inside band 0",
                     first_reference_cycle - first_camera_cycle));
    wait_drain();
    check_underrun_registers("cut_frame_late");
    $display("cut_frame_late: frame %0d cut after %0d beats with its references %0d cycles behind, frame %0d with its references %0d cycles behind, %0d errors",
             cut_frame, CUT_BEATS, cut_delay, frame, first_reference_cycle - first_camera_cycle, errors - errors_before);
  endtask

  task automatic test_cut_frame_late();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    cut_frame_pass(0, 1, 0, 560);
    cut_frame_pass(1, 2, 10, 640);
    cut_frame_pass(2, 0, 20, 730);
    cut_frame_pass(0, 1, 30, 900);
  endtask

  // after a re-arm the camera starts frame 0 and runs into band 1, but its references are sent from beat 1,
  // so they never bring ref_tuser and are discarded, and band 0 underruns from tile 0 in every lane. a
  // re-arm between frames then forgets that frame, so the next one, whose references lead the camera, is
  // exact
  task automatic test_rearm_pairing();
    int leads [2];
    int errors_before;
    leads = '{30, 56};
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    foreach (leads[index]) begin
      errors_before = errors;
      reg_write(REG_CTRL, 32'd0);
      armed = 1'b0;
      arm();
      expect_nothing();
      expect_bands(0, 0, 1);
      expect_underrun(0, 0);
      start_streams(0, BEATS_PER_BAND + 100, 0, 1, BEATS_PER_BAND + 99, 0);
      wait_streams();
      wait_drain();
      check_underrun_registers("rearm_pairing");

      reg_write(REG_CTRL, 32'd0);
      armed = 1'b0;
      arm();
      expect_underrun(-1, TILES_PER_BAND);
      run_frames(1 + index, 1, leads[index], 0);
      check_underrun_registers("rearm_pairing");
      $display("rearm_pairing: frame %0d with its references %0d cycles ahead after a re-arm, %0d errors", 1 + index,
               leads[index], errors - errors_before);
    end
  endtask

  // a start of frame pairs with the oldest unpaired start of the other stream in its band, bands counted since
  // the last re-arm, so a reference start may come any number of starts ahead of its test start

  // one-band frames with the references as early as ref_tready allows, then three-band frames 56 cycles behind
  // their references
  task automatic test_lead_pairing();
    int errors_before;
    int pauses [4];
    errors_before = errors;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    res_received = 0;
    bad_received = 0;

    // one-band frames
    pauses = '{616, 712, 629, 1127};
    planned = 0;
    for (int frame = 0; frame < 5; frame++)
      plan_frame(frame, BEATS_PER_BAND);
    for (int frame = 1; frame < 5; frame++)
      pause_before(frame, pauses[frame - 1], 0);
    expect_nothing();
    for (int frame = 0; frame < 5; frame++)
      expect_planned(frame);
    expect_underrun(-1, TILES_PER_BAND);
    clear_starts();
    start_planned(739, 0);
    wait_streams();
    wait_drain();
    clear_gaps();
    show_starts("lead_pairing: frames 1 to 5 of one band, references as early as ref_tready allows");

    // reference starts ahead
    if (reference_starts != 5 || camera_starts != 5)
      fail($sformatf("lead_pairing: %0d reference and %0d test starts taken, expected 5 of each", reference_starts, camera_starts));
    for (int frame = 1; frame < 5 && frame < reference_starts && frame <= camera_starts; frame++)
      if (reference_start_edge[frame] >= camera_start_edge[frame - 1])
        fail($sformatf("lead_pairing: ref_tuser of frame %0d at edge %0d, not ahead of test_sof of frame %0d at %0d", frame + 1,
                       reference_start_edge[frame], frame, camera_start_edge[frame - 1]));

    // three-band frames
    planned = 0;
    for (int frame = 0; frame < 4; frame++)
      plan_frame(3 * frame + 1, 3 * BEATS_PER_BAND);
    for (int frame = 1; frame < 4; frame++)
      pause_before(frame, 964, 964);
    expect_nothing();
    for (int frame = 0; frame < 4; frame++)
      expect_planned(frame);
    clear_starts();
    start_planned(56, 0);
    wait_streams();
    wait_drain();
    clear_gaps();
    show_starts("lead_pairing: frames 6 to 9 of three bands, references 56 cycles ahead");
    check_underrun_registers("lead_pairing");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd17, "lead_pairing: BAND_COUNT");
    $display("lead_pairing: %0d of %0d residual words marked bad, %0d errors", bad_received, res_received, errors - errors_before);
  endtask

  // frames cut after 208, 3, 425 and 2 beats, then frames of three bands and one band, with the references 16
  // to 91 cycles ahead. every start but the last falls in band 0, and the reference starts of frames 2 and 3,
  // and of frames 4 and 5, both come before the earlier test start of the pair
  task automatic test_cut_lead_pairing();
    int errors_before;
    errors_before = errors;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    res_received = 0;
    bad_received = 0;
    planned = 0;
    plan_frame(4, 208);
    plan_frame(5, 3);
    plan_frame(4, 425);
    plan_frame(5, 2);
    plan_frame(0, 3 * BEATS_PER_BAND);
    plan_frame(3, BEATS_PER_BAND);
    pause_before(1, 38, 22);
    pause_before(2, 16, 0);
    pause_before(3, 0, 14);
    pause_before(4, 9, 0);
    pause_before(5, 64, 0);
    expect_nothing();
    expect_planned(4);
    expect_planned(5);
    expect_underrun(-1, TILES_PER_BAND);
    clear_starts();
    start_planned(0, 0);
    wait_streams();
    wait_drain();
    clear_gaps();
    show_starts("cut_lead_pairing: frames of 208, 3, 425, 2, 1536 and 512 beats");

    // start order
    if (reference_starts != 6 || camera_starts != 6)
      fail($sformatf("cut_lead_pairing: %0d reference and %0d test starts taken, expected 6 of each", reference_starts, camera_starts));
    else if (reference_start_edge[0] != camera_start_edge[0] || reference_start_edge[2] >= camera_start_edge[1]
             || reference_start_edge[4] >= camera_start_edge[3])
      fail("cut_lead_pairing: the starts were not taken in the order planned");
    check_underrun_registers("cut_lead_pairing");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd4, "cut_lead_pairing: BAND_COUNT");
    $display("cut_lead_pairing: %0d of %0d residual words marked bad, %0d errors", bad_received, res_received, errors - errors_before);
  endtask

  // ref_tuser of frame 2 at the edge of test_sof of frame 1, which is cut after 20 beats, then frame 2 of one
  // band and frames 3 and 4 in band 1, with the references 20 to 22 cycles ahead
  task automatic test_same_edge_pairing();
    int errors_before;
    errors_before = errors;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    res_received = 0;
    bad_received = 0;
    planned = 0;
    plan_frame(4, 20);
    plan_frame(1, BEATS_PER_BAND);
    plan_frame(5, 81);
    plan_frame(2, 2 * BEATS_PER_BAND);
    pause_before(3, 2, 0);
    expect_nothing();
    expect_planned(1);
    expect_planned(3);
    expect_underrun(-1, TILES_PER_BAND);
    clear_starts();
    start_planned(20, 0);
    wait_streams();
    wait_drain();
    clear_gaps();
    show_starts("same_edge_pairing: frames of 20, 512, 81 and 1024 beats");

    // start order
    if (reference_starts != 4 || camera_starts != 4)
      fail($sformatf("same_edge_pairing: %0d reference and %0d test starts taken, expected 4 of each", reference_starts, camera_starts));
    else if (reference_start_edge[1] != camera_start_edge[0])
      fail($sformatf("same_edge_pairing: ref_tuser of frame 2 at edge %0d, test_sof of frame 1 at %0d", reference_start_edge[1],
                     camera_start_edge[0]));
    check_underrun_registers("same_edge_pairing");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd3, "same_edge_pairing: BAND_COUNT");
    $display("same_edge_pairing: %0d of %0d residual words marked bad, %0d errors", bad_received, res_received, errors - errors_before);
  endtask

  // a ref_tuser beat held over CTRL.enable 0 and taken at the re-arm, then frame 2 of three bands, its
  // references 12 cycles behind, stopped in line 3 of band 2, where frame 3 starts with its references late_by
  // cycles behind. both earlier reference starts fall in band 0, so frame 3 waits for its own and both of its
  // bands underrun from tile 0 in every lane
  localparam int HELD_STOP = 1500;

  // CTRL.enable written 0, a ref_tuser beat of band presented and held, and the re-arm that takes it
  task automatic hold_reference_start(input string name, input int band, output longint presented);
    reg_write(REG_CTRL, 32'd0);
    armed = 1'b0;
    res_received = 0;
    bad_received = 0;
    clear_starts();
    planned = 0;
    plan_frame(band, 1);
    start_streams(0, 0, 0, 0, 1, 0);
    wait (ref_tvalid);
    presented = cycle + 1;
    repeat (180) @(negedge clk);
    arm();
    wait_streams();
    if (ref_held == 0 || reference_starts != 1)
      fail($sformatf("%s: the ref_tuser beat was held for %0d cycles and taken %0d times", name, ref_held, reference_starts));
    repeat (200) @(negedge clk);
  endtask

  task automatic held_start_pass(input int round, input int late_by);
    int errors_before;
    longint presented;
    longint lag;
    errors_before = errors;
    lag = 0;
    hold_reference_start("held_start_late", 2 * round + 2, presented);

    // frames 2 and 3
    planned = 0;
    plan_frame(2 * round, HELD_STOP);
    plan_frame(2 * round + 4, 2 * BEATS_PER_BAND);
    pause_before(1, 0, late_by - 12);
    expect_nothing();
    expect_planned(0);
    expect_planned(1);
    expect_underruns((2 * round + 4) % (frames * bands_per_frame), 2, 0);
    start_planned(0, 12);
    wait_streams();
    clear_gaps();
    wait_drain();
    show_starts($sformatf("held_start_late: held beat presented at edge %0d, then frames of %0d and %0d beats",
                          presented, HELD_STOP, 2 * BEATS_PER_BAND));

    // frame 3 lag
    if (reference_starts != 3 || camera_starts != 2) begin
      fail($sformatf("held_start_late: %0d reference and %0d test starts taken, expected 3 and 2", reference_starts, camera_starts));
    end else begin
      lag = reference_start_edge[2] - camera_start_edge[1];
      if (lag <= BEATS_PER_BAND)
        fail($sformatf("held_start_late: ref_tuser of frame 3 only %0d cycles after its test_sof, inside its first band", lag));
    end
    check_underrun_registers("held_start_late");
    $display("held_start_late: frame 3 with its references %0d cycles behind, %0d of %0d residual words marked bad, %0d errors",
             lag, bad_received, res_received, errors - errors_before);
  endtask

  task automatic test_held_start_late();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // from about 600 cycles behind, frame 3's reference start also comes after its band's first statistics reads
    held_start_pass(0, 620);
    held_start_pass(1, 700);
    held_start_pass(2, 800);
    held_start_pass(3, 900);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd16, "held_start_late: BAND_COUNT");
  endtask

  // a held reference start, then frame 5 of the crossed case cut in line 3 of band 0 and frame 6 of two bands,
  // whose ref_tuser, the third of band 0, comes late_by cycles after its test_sof and pairs with nothing. frame 6
  // pairs with frame 5's reference start, so the tiles of its band 0 that lane 3 reads before that ref_tuser are
  // exact from frame 5's references in both passes, the rest of the band is marked, and band 1 underruns from
  // tile 0 in every lane
  localparam int UNPAIRED_CUT = 488;
  localparam int UNPAIRED_TRAIL = 27;
  // the lanes see a ref_tuser beat as long after it is taken as a test beat, and B, the write of the band's last
  // test word, comes 1 to 4 cycles after that word completes. the bounds on the first marked tile keep this many
  // cycles more on either side
  localparam int READ_MARGIN = 12;

  task automatic unpaired_start_pass(input int late_by);
    int errors_before;
    longint presented;
    int late;
    int unmarked_to;
    int marked_from;
    int value;
    errors_before = errors;
    late = 0;
    unmarked_to = 0;
    marked_from = TILES_PER_BAND;
    hold_reference_start("unpaired_reference_start", 4, presented);

    // frames 5 and 6
    planned = 0;
    plan_frame(0, UNPAIRED_CUT);
    plan_frame(4, 2 * BEATS_PER_BAND);
    pause_before(1, 0, late_by - UNPAIRED_TRAIL);
    // the case's frame 1 is frame 6's test against frame 5's references
    expect_nothing();
    expect_bands(1, 0, 2);
    mark_band = 2;
    first_marked_tile = TILES_PER_BAND;
    expect_underruns(3, 1, 0);
    start_planned(0, UNPAIRED_TRAIL);
    wait_streams();
    clear_gaps();
    wait_drain();
    mark_band = -1;
    show_starts($sformatf("unpaired_reference_start: held beat presented at edge %0d, then frames of %0d and %0d beats",
                          presented, UNPAIRED_CUT, 2 * BEATS_PER_BAND));

    // first marked tile of band 0
    if (reference_starts != 3 || camera_starts != 2) begin
      fail($sformatf("unpaired_reference_start: %0d reference and %0d test starts taken, expected 3 and 2", reference_starts,
                     camera_starts));
    end else begin
      // lane 3 issues its last read of tile j at B + 32j + 52
      late = reference_start_edge[2] - camera_start_edge[1] - (BEATS_PER_BAND - 1);
      for (int tile = 0; tile < TILES_PER_BAND; tile++) begin
        if (32 * tile + 52 + READ_MARGIN < late - 4)
          unmarked_to = tile + 1;
        if (32 * tile + 52 > late - 1 + READ_MARGIN && marked_from == TILES_PER_BAND)
          marked_from = tile;
      end
      if (first_marked_tile < unmarked_to)
        fail($sformatf("unpaired_reference_start: band 0 of frame 6 marked from tile %0d, though every lane had read tiles 0 to %0d before frame 6's ref_tuser",
                       first_marked_tile, unmarked_to - 1));
      if (first_marked_tile > marked_from)
        fail($sformatf("unpaired_reference_start: band 0 of frame 6 marked from tile %0d, though lane 3 read tile %0d after frame 6's ref_tuser",
                       first_marked_tile, marked_from));
    end

    // both bands in every lane
    read_field(REG_STATUS, 32'hF, value);
    if (value != 4'hF)
      fail($sformatf("unpaired_reference_start: STATUS underrun bits %b, expected 1111", value[3:0]));
    read_field(REG_UNDERRUN_COUNT, 32'hFFFF, value);
    if (value != 8)
      fail($sformatf("unpaired_reference_start: UNDERRUN_COUNT %0d, expected 8", value));
    reg_write(REG_STATUS, 32'hF);
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
    $display("unpaired_reference_start: ref_tuser of frame 6 %0d cycles after its test_sof and %0d after its band 0, band 0 marked from tile %0d (expected from tile %0d to %0d), %0d of %0d residual words marked bad, %0d errors",
             late_by, late, first_marked_tile, unmarked_to, marked_from, bad_received, res_received, errors - errors_before);
  endtask

  task automatic test_unpaired_reference_start();
    int lags [7];
    load_case("crossed");
    configure(case_threshold, case_dthreshold);
    arm();

    // from band 0 marked whole to tiles 0 to 5 unmarked
    lags = '{540, 581, 615, 641, 669, 698, 730};
    foreach (lags[index])
      unpaired_start_pass(lags[index]);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 2 * $size(lags), "unpaired_reference_start: BAND_COUNT");
  endtask

  // a plan of frames sent and checked, the reference changes undone afterwards
  task automatic stream_plan(input int camera_delay, input int reference_delay);
    res_received = 0;
    bad_received = 0;
    clear_starts();
    start_planned(camera_delay, reference_delay);
    wait_streams();
    wait_drain();
    clear_gaps();
    clear_reference_changes();
  endtask

  // a frame cut here, in line 3, leaves tiles 0 to 4 of its band's references written, so a later frame of the
  // band paired with its reference start would underrun from tile 5 at the earliest
  localparam int CUT_IN_LINE_3 = 425;
  // a reference start this far behind its test start comes after the band's first statistics reads
  localparam int LATE_START = 720;
  // camera delay of the passes whose references lead, a little over what ref_tready lets through
  localparam int REFERENCE_LEAD = 50;

  // the reference of frame 2 brings no ref_tuser and goes on from frame 1 through frame 2's bands, then frame 3
  // starts in the next band in both streams. frame 2 never pairs, so each of its bands underruns from tile 0 in
  // every lane, and frame 3 pairs with its own reference start
  task automatic skipped_pass(input int first_bands, input int skipped_bands, input int camera_delay,
                              input int reference_delay);
    int errors_before;
    int lag;
    errors_before = errors;
    lag = 0;
    planned = 0;
    plan_frame(0, first_bands * BEATS_PER_BAND);
    plan_frame(4, skipped_bands * BEATS_PER_BAND);
    plan_frame(3, BEATS_PER_BAND);
    carried_reference = 1;
    expect_nothing();
    for (int frame = 0; frame < 3; frame++)
      expect_planned(frame);
    expect_underruns(4, skipped_bands, 0);
    stream_plan(camera_delay, reference_delay);
    show_starts($sformatf("skipped_reference: frames of %0d, %0d and 1 bands, no ref_tuser for frame 2", first_bands,
                          skipped_bands));

    // frame 3 starts
    if (reference_starts != 2 || camera_starts != 3) begin
      fail($sformatf("skipped_reference: %0d reference and %0d test starts taken, expected 2 and 3", reference_starts,
                     camera_starts));
    end else begin
      lag = reference_start_edge[1] - camera_start_edge[2];
      if (lag <= -BEATS_PER_BAND / 2 || lag > 144)
        fail($sformatf("skipped_reference: ref_tuser of frame 3 %0d cycles after its test_sof, not in its band", lag));
    end
    check_underrun_registers("skipped_reference");
    $display("skipped_reference: frame 3 with its references %0d cycles behind, %0d of %0d residual words marked bad, %0d errors",
             lag, bad_received, res_received, errors - errors_before);
  endtask

  task automatic test_skipped_reference();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // references ahead, then behind
    skipped_pass(2, 1, REFERENCE_LEAD, 0);
    skipped_pass(1, 2, 0, 60);

    // both test starts unpaired at frame 3's reference start
    skipped_pass(1, 1, 0, 60);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd11, "skipped_reference: BAND_COUNT");
  endtask

  // in band 1 the reference starts of frames 2 and 3 both come ahead of frame 2's test start, and frame 4, the
  // third test start there, waits for a reference start LATE_START cycles behind. then frame 1 of band 6 has two
  // reference starts, its reference cut after 3 beats and sent again, against one test start, and frame 4 of
  // band 10 has no ref_tuser at all. frames 5 to 7 and 2 to 5 wrap the start queue past both bands
  task automatic test_extra_test_start();
    int errors_before;
    int lag;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // three test starts in band 1
    errors_before = errors;
    lag = 0;
    planned = 0;
    plan_frame(0, BEATS_PER_BAND);
    plan_frame(2, 3);
    plan_frame(2, CUT_IN_LINE_3);
    plan_frame(2, BEATS_PER_BAND);
    plan_frame(3, BEATS_PER_BAND);
    plan_frame(4, 2 * BEATS_PER_BAND);
    plan_frame(1, BEATS_PER_BAND);
    pause_before(3, 0, LATE_START + REFERENCE_LEAD);
    pause_before(4, LATE_START + REFERENCE_LEAD, 0);
    expect_nothing();
    expect_planned(0);
    for (int frame = 3; frame < 7; frame++)
      expect_planned(frame);
    expect_underrun(2, 0);
    stream_plan(REFERENCE_LEAD, 0);
    show_starts($sformatf("extra_test_start: frames of 512, 3, %0d, 512, 512, 1024 and 512 beats", CUT_IN_LINE_3));

    // start order
    if (reference_starts != 7 || camera_starts != 7) begin
      fail($sformatf("extra_test_start: %0d reference and %0d test starts taken, expected 7 of each", reference_starts,
                     camera_starts));
    end else begin
      lag = reference_start_edge[3] - camera_start_edge[3];
      if (reference_start_edge[2] >= camera_start_edge[1])
        fail($sformatf("extra_test_start: ref_tuser of frame 3 at edge %0d, not ahead of test_sof of frame 2 at %0d",
                       reference_start_edge[2], camera_start_edge[1]));
      if (lag <= BEATS_PER_BAND)
        fail($sformatf("extra_test_start: ref_tuser of frame 4 only %0d cycles after its test_sof, inside its first band", lag));
    end
    check_underrun_registers("extra_test_start");
    $display("extra_test_start: frame 4 with its references %0d cycles behind, %0d of %0d residual words marked bad, %0d errors",
             lag, bad_received, res_received, errors - errors_before);

    // two reference starts in band 6
    errors_before = errors;
    planned = 0;
    plan_frame(0, BEATS_PER_BAND);
    plan_frame(1, BEATS_PER_BAND);
    plan_frame(2, 2 * BEATS_PER_BAND);
    plan_frame(4, BEATS_PER_BAND);
    plan_frame(5, BEATS_PER_BAND);
    restarted_reference = 0;
    restart_beats = 3;
    carried_reference = 3;
    expect_nothing();
    for (int frame = 0; frame < 5; frame++)
      expect_planned(frame);
    expect_underrun(4, 0);
    stream_plan(REFERENCE_LEAD, 0);
    show_starts("extra_test_start: frame 1's reference cut after 3 beats and sent again, no ref_tuser for frame 4");

    // start order
    if (reference_starts != 5 || camera_starts != 5)
      fail($sformatf("extra_test_start: %0d reference and %0d test starts taken, expected 5 of each", reference_starts,
                     camera_starts));
    else if (reference_start_edge[1] >= camera_start_edge[0])
      fail($sformatf("extra_test_start: second ref_tuser of frame 1 at edge %0d, not ahead of its test_sof at %0d",
                     reference_start_edge[1], camera_start_edge[0]));
    check_underrun_registers("extra_test_start");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd12, "extra_test_start: BAND_COUNT");
    $display("extra_test_start: two reference starts and one test start in band 6, %0d of %0d residual words marked bad, %0d errors",
             bad_received, res_received, errors - errors_before);
  endtask

  // frame 2, cut in line 3 of band 1, waits for its reference, whose ref_tuser is taken at the edge of frame 3's
  // test_sof. that start pairs with frame 2, so frame 3 waits for a reference start LATE_START cycles behind
  // and underruns from tile 0 in every lane, while frames 4 to 6, with their references ahead, are exact
  task automatic test_same_edge_waiting();
    int errors_before;
    int lag;
    errors_before = errors;
    lag = 0;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    planned = 0;
    plan_frame(0, BEATS_PER_BAND);
    plan_frame(2, CUT_IN_LINE_3);
    plan_frame(2, BEATS_PER_BAND);
    plan_frame(3, BEATS_PER_BAND);
    plan_frame(4, 2 * BEATS_PER_BAND);
    plan_frame(1, BEATS_PER_BAND);
    pause_before(1, 0, CUT_IN_LINE_3 + REFERENCE_LEAD);
    pause_before(2, 0, LATE_START - CUT_IN_LINE_3);
    pause_before(3, LATE_START + REFERENCE_LEAD, 0);
    expect_nothing();
    expect_planned(0);
    for (int frame = 2; frame < 6; frame++)
      expect_planned(frame);
    expect_underrun(2, 0);
    stream_plan(REFERENCE_LEAD, 0);
    show_starts($sformatf("same_edge_waiting: frames of 512, %0d, 512, 512, 1024 and 512 beats", CUT_IN_LINE_3));

    // shared edge and late start
    if (reference_starts != 6 || camera_starts != 6) begin
      fail($sformatf("same_edge_waiting: %0d reference and %0d test starts taken, expected 6 of each", reference_starts,
                     camera_starts));
    end else begin
      lag = reference_start_edge[2] - camera_start_edge[2];
      if (reference_start_edge[1] != camera_start_edge[2])
        fail($sformatf("same_edge_waiting: ref_tuser of frame 2 at edge %0d, test_sof of frame 3 at %0d",
                       reference_start_edge[1], camera_start_edge[2]));
      if (lag <= BEATS_PER_BAND)
        fail($sformatf("same_edge_waiting: ref_tuser of frame 3 only %0d cycles after its test_sof, inside its first band", lag));
    end
    check_underrun_registers("same_edge_waiting");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd6, "same_edge_waiting: BAND_COUNT");
    $display("same_edge_waiting: frame 3 with its references %0d cycles behind, %0d of %0d residual words marked bad, %0d errors",
             lag, bad_received, res_received, errors - errors_before);
  endtask

  // after one re-arm, rounds of three test starts in one band: frames cut after RING_CUT and CUT_IN_LINE_3
  // beats, then a band whose reference start comes LATE_START cycles behind. the reference of the first frame is
  // cut after RING_CUT beats and sent again, and that of the second runs on from it without ref_tuser, so two
  // reference starts lead and pair with the cut frames, and the band underruns from tile 0 in every lane. a
  // one-band frame with its reference ahead ends each round
  localparam int RING_ROUNDS = 4;
  localparam int RING_CUT = 3;

  task automatic ring_round(input int round);
    int errors_before;
    int band;
    int lag;
    errors_before = errors;
    band = 2 * round % (frames * bands_per_frame);
    lag = 0;
    planned = 0;
    plan_frame(band, RING_CUT);
    plan_frame(band, CUT_IN_LINE_3);
    plan_frame(band, BEATS_PER_BAND);
    plan_frame(band + 1, BEATS_PER_BAND);
    restarted_reference = 0;
    restart_beats = RING_CUT;
    carried_reference = 1;
    pause_before(2, 0, LATE_START + REFERENCE_LEAD);
    pause_before(3, LATE_START + 2 * REFERENCE_LEAD, 0);
    expect_nothing();
    expect_planned(2);
    expect_planned(3);
    expect_underrun(band, 0);
    stream_plan(REFERENCE_LEAD, 0);
    show_starts($sformatf("ring_rounds: round %0d, frames of %0d, %0d, 512 and 512 beats", round + 1, RING_CUT,
                          CUT_IN_LINE_3));

    // start order
    if (reference_starts != 4 || camera_starts != 4) begin
      fail($sformatf("ring_rounds: %0d reference and %0d test starts taken, expected 4 of each", reference_starts,
                     camera_starts));
    end else begin
      lag = reference_start_edge[2] - camera_start_edge[2];
      if (reference_start_edge[1] >= camera_start_edge[0])
        fail($sformatf("ring_rounds: second ref_tuser at edge %0d, not ahead of the first test_sof at %0d",
                       reference_start_edge[1], camera_start_edge[0]));
      if (lag <= BEATS_PER_BAND)
        fail($sformatf("ring_rounds: third ref_tuser only %0d cycles after its test_sof, inside its first band", lag));
      if (reference_start_edge[3] >= camera_start_edge[3])
        fail($sformatf("ring_rounds: ref_tuser of the last frame at edge %0d, not ahead of its test_sof at %0d",
                       reference_start_edge[3], camera_start_edge[3]));
    end
    check_underrun_registers("ring_rounds");
    $display("ring_rounds: round %0d, third frame with its references %0d cycles behind, %0d of %0d residual words marked bad, %0d errors",
             round + 1, lag, bad_received, res_received, errors - errors_before);
  endtask

  // then, with no re-arm, rounds of the same two leading reference starts and two cut frames in one band, but
  // with the third frame's reference start ahead of its test start. the band's count of two pairs both cut
  // frames, so the third frame pairs with its own start and is exact. a count of one would leave the second cut
  // frame waiting for that start and the third frame marked. a one-band frame with its reference ahead ends
  // each round
  task automatic ring_lead_round(input int round);
    int errors_before;
    int band;
    int lead;
    int value;
    errors_before = errors;
    band = (2 * round + 1) % (frames * bands_per_frame);
    lead = 0;
    planned = 0;
    plan_frame(band, RING_CUT);
    plan_frame(band, CUT_IN_LINE_3);
    plan_frame(band, BEATS_PER_BAND);
    plan_frame(band + 1, BEATS_PER_BAND);
    restarted_reference = 0;
    restart_beats = RING_CUT;
    carried_reference = 1;
    expect_nothing();
    expect_planned(2);
    expect_planned(3);
    expect_underrun(-1, TILES_PER_BAND);
    stream_plan(REFERENCE_LEAD, 0);
    show_starts($sformatf("ring_rounds: lead round %0d, frames of %0d, %0d, 512 and 512 beats", round + 1, RING_CUT,
                          CUT_IN_LINE_3));

    // start order
    if (reference_starts != 4 || camera_starts != 4) begin
      fail($sformatf("ring_rounds: %0d reference and %0d test starts taken, expected 4 of each", reference_starts,
                     camera_starts));
    end else begin
      lead = camera_start_edge[2] - reference_start_edge[2];
      if (reference_start_edge[1] >= camera_start_edge[0])
        fail($sformatf("ring_rounds: second ref_tuser at edge %0d, not ahead of the first test_sof at %0d",
                       reference_start_edge[1], camera_start_edge[0]));
      if (reference_start_edge[2] <= camera_start_edge[1])
        fail($sformatf("ring_rounds: third ref_tuser at edge %0d, not after the second test_sof at %0d",
                       reference_start_edge[2], camera_start_edge[1]));
      if (lead <= 0)
        fail($sformatf("ring_rounds: third ref_tuser %0d cycles after its test_sof, not ahead", -lead));
      if (reference_start_edge[3] >= camera_start_edge[3])
        fail($sformatf("ring_rounds: ref_tuser of the last frame at edge %0d, not ahead of its test_sof at %0d",
                       reference_start_edge[3], camera_start_edge[3]));
    end

    // both bands exact
    if (bad_received != 0)
      fail($sformatf("ring_rounds: lead round %0d, %0d residual words marked bad, expected none", round + 1,
                     bad_received));
    if (res_received != 2 * WORDS_PER_BAND)
      fail($sformatf("ring_rounds: lead round %0d, %0d residual words received, expected %0d", round + 1,
                     res_received, 2 * WORDS_PER_BAND));
    check_underrun_registers("ring_rounds");
    read_field(REG_BAND_COUNT, 32'hFFFF, value);
    if (value != 2 * (RING_ROUNDS + round + 1))
      fail($sformatf("ring_rounds: BAND_COUNT %0d after lead round %0d, expected %0d", value, round + 1,
                     2 * (RING_ROUNDS + round + 1)));
    $display("ring_rounds: lead round %0d, third frame with its reference start %0d cycles ahead, %0d of %0d residual words marked bad, %0d errors",
             round + 1, lead, bad_received, res_received, errors - errors_before);
  endtask

  // a round and the frame after it queue three bands, and the queue's place is kept over a re-arm, so each set
  // of four rounds starts at four different places of the four-band queue and each place holds a count of two
  // once in each set
  task automatic test_ring_rounds();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    for (int round = 0; round < RING_ROUNDS; round++)
      ring_round(round);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 2 * RING_ROUNDS, "ring_rounds: BAND_COUNT");
    for (int round = 0; round < RING_ROUNDS; round++)
      ring_lead_round(round);
  endtask

  // frame A's reference trails by APART_TRAIL and is cut in line 2, so its resend, a second ref_tuser in A's
  // band, is taken at the edge of frame B's test_sof in the next band. the camera then stops after B's first beat
  // for APART_PAUSE cycles, and B's ref_tuser comes in that stop. the resend pairs with nothing and A underruns
  // from tile 0 in every lane, while B pairs with its own start. as a frame of two bands B is exact. cut in line 3
  // it is followed in its band by frame C, whose reference start comes LATE_START cycles behind, so that C
  // underruns from tile 0 in every lane, and by a one-band frame with its reference ahead
  localparam int APART_TRAIL = 132;
  localparam int APART_PAUSE = 650;
  // frame 2 of the leading pass waits this long, so that its test_sof meets frame 3's ref_tuser
  localparam int APART_LEAD_PAUSE = 462;

  task automatic trailing_apart_pass(input bit follower);
    int errors_before;
    int lag;
    errors_before = errors;
    lag = 0;
    planned = 0;
    plan_frame(3, BEATS_PER_BAND);
    if (follower) begin
      plan_frame(0, CUT_IN_LINE_3);
      plan_frame(4, BEATS_PER_BAND);
      plan_frame(5, BEATS_PER_BAND);
      pause_before(2, 0, LATE_START + APART_PAUSE - BEATS_PER_BAND);
      pause_before(3, LATE_START + REFERENCE_LEAD, 0);
    end else begin
      plan_frame(0, 2 * BEATS_PER_BAND);
    end
    restarted_reference = 0;
    restart_beats = BEATS_PER_BAND - APART_TRAIL;
    camera_gap_at[0] = planned_start[1] + 1;
    camera_gap_length[0] = APART_PAUSE;
    expect_nothing();
    for (int frame = 0; frame < planned; frame++)
      expect_planned(frame);
    expect_underruns(3, follower ? 2 : 1, 0);
    stream_plan(0, APART_TRAIL);
    if (follower)
      show_starts($sformatf("same_edge_band_apart: frames of 512, %0d, 512 and 512 beats, frame 1's reference cut after %0d beats",
                            CUT_IN_LINE_3, BEATS_PER_BAND - APART_TRAIL));
    else
      show_starts($sformatf("same_edge_band_apart: frames of 512 and 1024 beats, frame 1's reference cut after %0d beats",
                            BEATS_PER_BAND - APART_TRAIL));

    // shared edge and the stop
    if (reference_starts != (follower ? 5 : 3) || camera_starts != (follower ? 4 : 2)) begin
      fail($sformatf("same_edge_band_apart: %0d reference and %0d test starts taken, expected %0d and %0d", reference_starts,
                     camera_starts, follower ? 5 : 3, follower ? 4 : 2));
    end else begin
      if (reference_start_edge[1] != camera_start_edge[1])
        fail($sformatf("same_edge_band_apart: second ref_tuser of frame 1 at edge %0d, test_sof of frame 2 at %0d",
                       reference_start_edge[1], camera_start_edge[1]));
      if (reference_start_edge[2] + REFERENCE_LEAD > camera_start_edge[1] + APART_PAUSE)
        fail($sformatf("same_edge_band_apart: ref_tuser of frame 2 at edge %0d, not ahead of the camera's stop ending at %0d",
                       reference_start_edge[2], camera_start_edge[1] + APART_PAUSE));
      if (follower) begin
        lag = reference_start_edge[3] - camera_start_edge[2];
        if (lag <= BEATS_PER_BAND)
          fail($sformatf("same_edge_band_apart: ref_tuser of frame 3 only %0d cycles after its test_sof, inside its first band",
                         lag));
        if (reference_start_edge[4] >= camera_start_edge[3])
          fail($sformatf("same_edge_band_apart: ref_tuser of frame 4 at edge %0d, not ahead of its test_sof at %0d",
                         reference_start_edge[4], camera_start_edge[3]));
      end
    end
    check_underrun_registers("same_edge_band_apart");
    $display("same_edge_band_apart: ref_tuser of frame 2 %0d cycles after its test_sof, of frame 3 %0d, %0d of %0d residual words marked bad, %0d errors",
             reference_start_edge[2] - camera_start_edge[1], lag, bad_received, res_received, errors - errors_before);
  endtask

  // frame 2's reference brings no ref_tuser and runs on from frame 1, and the camera waits before frame 2, so
  // that frame 3's ref_tuser, a band ahead, is taken at the edge of frame 2's test_sof. the reference has then
  // passed frame 2's band, so frame 2 never pairs and underruns from tile 0 in every lane, and frame 3 pairs
  // with the start taken at that edge and is exact
  task automatic leading_apart_pass();
    int errors_before;
    errors_before = errors;
    planned = 0;
    plan_frame(0, BEATS_PER_BAND);
    plan_frame(1, BEATS_PER_BAND);
    plan_frame(2, BEATS_PER_BAND);
    carried_reference = 1;
    pause_before(1, APART_LEAD_PAUSE, 0);
    expect_nothing();
    for (int frame = 0; frame < planned; frame++)
      expect_planned(frame);
    expect_underrun(1, 0);
    stream_plan(REFERENCE_LEAD, 0);
    show_starts("same_edge_band_apart: frames of 512 beats, no ref_tuser for frame 2");

    // shared edge
    if (reference_starts != 2 || camera_starts != 3)
      fail($sformatf("same_edge_band_apart: %0d reference and %0d test starts taken, expected 2 and 3", reference_starts,
                     camera_starts));
    else if (reference_start_edge[1] != camera_start_edge[1])
      fail($sformatf("same_edge_band_apart: ref_tuser of frame 3 at edge %0d, test_sof of frame 2 at %0d",
                     reference_start_edge[1], camera_start_edge[1]));
    check_underrun_registers("same_edge_band_apart");
    $display("same_edge_band_apart: frame 3's ref_tuser a band ahead, %0d of %0d residual words marked bad, %0d errors",
             bad_received, res_received, errors - errors_before);
  endtask

  task automatic test_same_edge_band_apart();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    trailing_apart_pass(1'b0);
    trailing_apart_pass(1'b1);
    leading_apart_pass();
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd9, "same_edge_band_apart: BAND_COUNT");
  endtask

  // 31 frames of one beat in one band, then a frame of one band there and a frame in the next band, with the
  // references REFERENCE_LEAD cycles ahead. the lanes hold the reference stream once a band has
  // HELD_REFERENCE_STARTS unpaired reference starts, so at least that many come before its first test start. the
  // 32nd test start pairs with the 32nd reference start, and both frames are exact
  localparam int BAND_STARTS_MAX = 31;
  localparam int HELD_REFERENCE_STARTS = 24;

  task automatic start_queue_round(input int round);
    int errors_before;
    int band;
    errors_before = errors;
    band = 2 * round % (frames * bands_per_frame);
    planned = 0;
    for (int frame = 0; frame < BAND_STARTS_MAX; frame++)
      plan_frame(band, 1);
    plan_frame(band, BEATS_PER_BAND);
    plan_frame(band + 1, BEATS_PER_BAND);
    expect_nothing();
    expect_planned(BAND_STARTS_MAX);
    expect_planned(BAND_STARTS_MAX + 1);
    expect_underrun(-1, TILES_PER_BAND);
    stream_plan(REFERENCE_LEAD, 0);

    // reference starts ahead up to the hold
    if (reference_taken_at[HELD_REFERENCE_STARTS - 1] >= first_camera_cycle)
      fail($sformatf("start_queue_full: reference beat %0d taken at cycle %0d, not ahead of the first test_sof at %0d",
                     HELD_REFERENCE_STARTS - 1, reference_taken_at[HELD_REFERENCE_STARTS - 1], first_camera_cycle));
    check_underrun_registers("start_queue_full");
    $display("start_queue_full: round %0d, %0d starts in one band in each stream, %0d of %0d residual words marked bad, %0d errors",
             round + 1, BAND_STARTS_MAX + 1, bad_received, res_received, errors - errors_before);
  endtask

  // each round moves the start queue on by three bands, so the four rounds fill each of its four places
  task automatic test_start_queue_full();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    for (int round = 0; round < 4; round++)
      start_queue_round(round);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd8, "start_queue_full: BAND_COUNT");
  endtask

  // after a re-arm, cuts - 1 frames of 2 beats and one of last_cut beats, every start of both streams in band 0,
  // then a frame of one band
  localparam int LEAD_LAST_CUT = 442;
  localparam int TRAIL_LAST_CUT = 445;
  // references this far ahead bring every reference start of the cut frames before the first test_sof
  localparam int STARTS_LEAD = 362;
  // the last frame's reference behind the trail of the cut frames, so it starts after its band is complete
  localparam int STARTS_LATE = 759;

  task automatic plan_band_starts(input int round, input int cuts, input int last_cut);
    int band;
    band = (2 * round + 1) % (frames * bands_per_frame);
    reg_write(REG_CTRL, 32'd0);
    armed = 1'b0;
    arm();
    planned = 0;
    for (int frame = 1; frame < cuts; frame++)
      plan_frame(band, 2);
    plan_frame(band, last_cut);
    plan_frame((band + 3) % (frames * bands_per_frame), BEATS_PER_BAND);
    expect_nothing();
    expect_planned(cuts);
  endtask

  task automatic show_band_starts(input string name, input int cuts);
    $display("%s: %0d cut frames, ref_tuser of frames %0d to %0d taken at edges %0d %0d %0d, their test_sof at %0d %0d %0d; frame %0d's ref_tuser at %0d, its test_sof at %0d",
             name, cuts, cuts - 2, cuts, reference_start_edge[cuts - 3], reference_start_edge[cuts - 2], reference_start_edge[cuts - 1],
             camera_start_edge[cuts - 3], camera_start_edge[cuts - 2], camera_start_edge[cuts - 1], cuts + 1,
             reference_start_edge[cuts], camera_start_edge[cuts]);
  endtask

  // the lanes keep every reference start of band 0 until its test start comes, and hold the stream once a band has
  // HELD_REFERENCE_STARTS of them, so the last frame pairs with its own and is exact
  task automatic band_starts_lead_pass(input int round, input int cuts);
    int errors_before;
    errors_before = errors;
    plan_band_starts(round, cuts, LEAD_LAST_CUT);
    expect_underrun(-1, TILES_PER_BAND);
    stream_plan(STARTS_LEAD, 0);
    if (reference_starts != cuts + 1 || camera_starts != cuts + 1) begin
      fail($sformatf("band_starts_lead: %0d reference and %0d test starts taken, expected %0d of each", reference_starts,
                     camera_starts, cuts + 1));
    end else begin
      show_band_starts("band_starts_lead", cuts);
      if (reference_start_edge[HELD_REFERENCE_STARTS - 1] >= camera_start_edge[0])
        fail($sformatf("band_starts_lead: ref_tuser of frame %0d at edge %0d, not ahead of the first test_sof at %0d",
                       HELD_REFERENCE_STARTS, reference_start_edge[HELD_REFERENCE_STARTS - 1], camera_start_edge[0]));
    end
    check_underrun_registers("band_starts_lead");
    $display("band_starts_lead: %0d starts of each stream in band 0, %0d of %0d residual words marked bad, %0d errors", cuts + 1,
             bad_received, res_received, errors - errors_before);
  endtask

  // the lanes hold every test start of band 0 until its reference start comes, so the last frame waits for its own,
  // which comes after its band is complete, and underruns from tile 0 in every lane
  task automatic band_starts_trail_pass(input int round, input int cuts, input int trail_by);
    int errors_before;
    errors_before = errors;
    plan_band_starts(round, cuts, TRAIL_LAST_CUT);
    pause_in(0, cuts, 0, STARTS_LATE);
    expect_underrun(planned_from[cuts] / BEATS_PER_BAND, 0);
    stream_plan(0, trail_by);
    if (reference_starts != cuts + 1 || camera_starts != cuts + 1) begin
      fail($sformatf("band_starts_trail: %0d reference and %0d test starts taken, expected %0d of each", reference_starts,
                     camera_starts, cuts + 1));
    end else begin
      show_band_starts("band_starts_trail", cuts);
      if (camera_start_edge[cuts - 1] >= reference_start_edge[0])
        fail($sformatf("band_starts_trail: test_sof of frame %0d at edge %0d, not ahead of the first ref_tuser at %0d", cuts,
                       camera_start_edge[cuts - 1], reference_start_edge[0]));
      if (reference_start_edge[cuts] - camera_start_edge[cuts] <= BEATS_PER_BAND)
        fail($sformatf("band_starts_trail: ref_tuser of frame %0d only %0d cycles after its test_sof, inside its band", cuts + 1,
                       reference_start_edge[cuts] - camera_start_edge[cuts]));
    end
    check_underrun_registers("band_starts_trail");
    $display("band_starts_trail: %0d starts of each stream in band 0 with the references %0d cycles behind, %0d of %0d residual words marked bad, %0d errors",
             cuts + 1, trail_by, bad_received, res_received, errors - errors_before);
  endtask

  // 33 cut frames, and more: the lanes keep any number of starts in a band
  task automatic test_band_starts_lead();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    band_starts_lead_pass(0, 33);
    band_starts_lead_pass(1, 39);
    band_starts_lead_pass(2, 69);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd3, "band_starts_lead: BAND_COUNT");
  endtask

  // at 140 cycles behind, all 70 test starts come before the first reference start
  task automatic test_band_starts_trail();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    band_starts_trail_pass(0, 33, 100);
    band_starts_trail_pass(1, 39, 100);
    band_starts_trail_pass(2, 69, 140);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd3, "band_starts_trail: BAND_COUNT");
  endtask

  // idle tests
  task automatic test_idle_restart();
    int latency;
    int restart_latency;
    bit [3:0] phases;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 2, 0, 0);
    read_field(REG_FIT_LATENCY_MAX, 32'h1F, latency);

    // a gap of 1,100 to 1,103 cycles, so the first beat after it meets each slot phase once
    phases = '0;
    for (int phase = 0; phase < 4; phase++) begin
      wait_quiet(IDLE_CYCLES + 300);
      while (cycle % 4 != phase)
        @(negedge clk);
      run_frames((phase + 2) % frames, 1, 0, 0);
      phases[first_camera_cycle % 4] = 1'b1;
    end
    if (phases != 4'hF)
      fail($sformatf("first beats after the gaps met slot phases %b only", phases));

    // six frames, each of the case's three twice
    check_clean(6 * bands_per_frame, 2 * case_clamps);
    check_reg(REG_STATUS, 32'h1FF, case_clamps > 0 ? 32'h80 : 32'h0, "STATUS after restarts from idle");
    read_field(REG_FIT_LATENCY_MAX, 32'h1F, restart_latency);
    if (restart_latency != latency || latency == 0 || latency > FIT_ROUND_TRIP_LIMIT)
      fail($sformatf("FIT_LATENCY_MAX %0d after restarts from idle, %0d before", restart_latency, latency));
  endtask

  // a band's passes end a fixed number of cycles after its last test word is written in slot 0, and the lanes
  // stop 32 cycles after that and resume in the next slot, so each band sent to stopped lanes leaves its first
  // residual word the same number of cycles after its first beat, whatever the length of the pause before it.
  // the first band follows the re-arm and is not compared
  localparam int PHASE_PASSES = 5;
  localparam int PHASE_PAUSE = 1000;

  task automatic test_idle_phase();
    longint latency [PHASE_PASSES];
    longint pause;
    longint last_beat;
    bit [3:0] residues;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    residues = '0;
    last_beat = 0;
    for (int pass = 0; pass < PHASE_PASSES; pass++) begin
      while (pass > 0 && cycle < last_beat + PHASE_PAUSE + pass)
        @(negedge clk);
      expect_nothing();
      expect_bands(pass / bands_per_frame, pass % bands_per_frame, 1);
      res_received = 0;
      start_streams(pass * BEATS_PER_BAND, BEATS_PER_BAND, 0, pass * BEATS_PER_BAND, BEATS_PER_BAND, 0);
      wait_streams();
      wait_drain();
      latency[pass] = first_res_cycle - first_camera_cycle;
      pause = first_camera_cycle - last_beat;
      last_beat = last_camera_cycle;
      if (pass > 0) begin
        residues[pause % 4] = 1'b1;
        $display("idle_phase: band %0d after a pause of %0d cycles, first residual word %0d cycles after its first beat",
                 pass, pause, latency[pass]);
        if (latency[pass] != latency[1])
          fail($sformatf("idle_phase: band %0d after a pause of %0d cycles left its first residual word %0d cycles after its first beat, band 1 after %0d",
                         pass, pause, latency[pass], latency[1]));
      end
    end
    if (residues != 4'hF)
      fail($sformatf("idle_phase: pauses met residues %b of four cycles only", residues));
    check_clean(PHASE_PASSES, -1);
  endtask

  task automatic test_idle_pause_band();
    bit [3:0] phases;
    load_case("tiles");
    configure(case_threshold, case_dthreshold);
    arm();

    // the camera stops after beat 700, inside the second band, and resumes 1,500 cycles later, so the
    // band's last word completes with the block idle and waits for its slot-0 write in each phase
    for (int aligned = 0; aligned < 2; aligned++) begin
      phases = '0;
      for (int phase = 0; phase < 4; phase++) begin
        wait_quiet(IDLE_CYCLES);
        while (cycle % 4 != phase)
          @(negedge clk);
        camera_gap_at[0] = 700;
        camera_gap_length[0] = 1500;
        if (aligned) begin
          reference_gap_at[0] = 700;
          reference_gap_length[0] = 1500;
        end
        run_frames(phase % frames, 1, 0, 0);
        clear_gaps();
        phases[last_camera_cycle % 4] = 1'b1;
      end
      if (phases != 4'hF)
        fail($sformatf("last beats of the paused bands met slot phases %b only, references aligned %b", phases, aligned));
    end

    check_clean(8 * bands_per_frame, 4 * case_clamps);
    check_reg(REG_STATUS, 32'h1FF, case_clamps > 0 ? 32'h80 : 32'h0, "STATUS after pauses inside a band");
  endtask

  task automatic test_idle_references();
    logic [31:0] status;
    int stopped_at;
    bit [3:0] phases;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 1, 0, 0);
    reg_read(REG_STATUS, status);
    if ((status & 32'h17F) != 0)
      fail($sformatf("STATUS %h after a clean frame", status));
    wait_quiet(IDLE_CYCLES);

    // references of frames 1 and 2 in bursts of 256 beats, 3,000 cycles ahead of the camera
    for (int gap = 0; gap < 3; gap++) begin
      reference_gap_at[gap] = 256 * (gap + 1);
      reference_gap_length[gap] = 301 + gap;
    end
    tlast_flip_a = 300;
    expect_frames(1, 2);
    start_streams(beats_per_frame, 2 * beats_per_frame, 3000, beats_per_frame, 2 * beats_per_frame, 0);

    // frame 1 replaces applied bands, so it is taken without a hold
    while (ref_sent < beats_per_frame - 8)
      @(negedge clk);
    if (ref_held != 0)
      fail($sformatf("ref_tready low for %0d cycles before beat %0d of the next frame", ref_held, ref_sent));
    phases = '0;
    phases[first_reference_cycle % 4] = 1'b1;
    for (int gap = 0; gap < 3; gap++)
      phases[reference_resume_cycle[gap] % 4] = 1'b1;
    if (phases != 4'hF)
      fail($sformatf("reference bursts started in slot phases %b only", phases));

    // frame 2 would overwrite frame 1, which is not applied yet, so the interlock holds it: the lane
    // takes no beat of a word that it may not write
    while (stream_time < 2600)
      @(negedge clk);
    stopped_at = ref_sent;
    $display("reference stream held at beat %0d for %0d cycles with the camera stopped", stopped_at, ref_held);
    if (stopped_at < beats_per_frame - 8 || stopped_at > beats_per_frame + 3 || ref_tready)
      fail($sformatf("reference stream at beat %0d with ref_tready %b, expected held at beat %0d to %0d",
                     stopped_at, ref_tready, beats_per_frame - 8, beats_per_frame + 3));

    // the framing error came more than 800 cycles after the last camera beat and access
    check_reg(REG_STATUS, 32'h1FF, status | 32'h20, "STATUS after a framing error with the camera stopped");
    reg_write(REG_STATUS, 32'h20);
    check_reg(REG_STATUS, 32'h1FF, status, "STATUS after clearing the framing bit");
    tlast_flip_a = -1;
    while (cam_sent == 0)
      @(negedge clk);
    if (ref_sent != stopped_at)
      fail($sformatf("reference stream moved from beat %0d to %0d before the camera started", stopped_at, ref_sent));

    wait_streams();
    wait_drain();
    clear_gaps();
    check_clean(3 * bands_per_frame, case_clamps);
  endtask

  task automatic test_idle_register();
    int latency;
    int value;
    load_case("tiles");
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, frames, 0, 0);
    read_field(REG_FIT_LATENCY_MAX, 32'h1F, latency);
    if (latency == 0 || latency > FIT_ROUND_TRIP_LIMIT)
      fail($sformatf("FIT_LATENCY_MAX %0d, expected 1 to %0d", latency, FIT_ROUND_TRIP_LIMIT));

    // reads from idle
    wait_quiet(IDLE_CYCLES);
    check_reg(REG_STATUS, 32'h1FF, 32'h80, "STATUS read from idle");
    wait_quiet(IDLE_CYCLES);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 2 * bands_per_frame, "BAND_COUNT read from idle");
    check_reg(REG_CLAMP_COUNT, 32'hFFFF, case_clamps, "CLAMP_COUNT read from idle");
    check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read from idle");
    check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL read from idle");
    check_reg(REG_THRESHOLD, 32'hFF, case_threshold, "THRESHOLD read from idle");
    check_reg(REG_DTHRESHOLD, 32'hFFFF_FFFF, case_dthreshold, "DTHRESHOLD read from idle");
    check_reg(REG_UNDERRUN_COUNT, 32'hFFFF, 32'h0, "UNDERRUN_COUNT read from idle");
    check_reg(REG_DROP_COUNT, 32'hFFFF, 32'h0, "DROP_COUNT read from idle");
    check_reg(REG_FIT_LATENCY_MAX, 32'h1F, latency, "FIT_LATENCY_MAX read from idle");

    // writes from idle
    wait_quiet(IDLE_CYCLES);
    reg_write(REG_STATUS, 32'h80);
    check_reg(REG_STATUS, 32'h1FF, 32'h0, "STATUS cleared from idle");
    wait_quiet(IDLE_CYCLES);
    reg_write(REG_CLAMP_COUNT, 32'h0);
    reg_write(REG_BAND_COUNT, 32'hFFFF);
    check_reg(REG_CLAMP_COUNT, 32'hFFFF, 32'h0, "CLAMP_COUNT cleared from idle");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'h0, "BAND_COUNT cleared from idle");

    // thresholds written from idle hold for the next frames
    wait_quiet(IDLE_CYCLES);
    load_case("tiles_thresholds");
    configure(case_threshold, case_dthreshold);
    check_reg(REG_THRESHOLD, 32'hFF, case_threshold, "THRESHOLD written from idle");
    check_reg(REG_DTHRESHOLD, 32'hFFFF_FFFF, case_dthreshold, "DTHRESHOLD written from idle");
    wait_quiet(IDLE_CYCLES);
    run_frames(0, frames, 0, 0);
    check_clean(2 * bands_per_frame, case_clamps);

    // the same from idle after a core reset
    core_reset(50, 1'b0);
    wait_quiet(IDLE_CYCLES);
    check_reg(REG_STATUS, 32'h1FF, 32'h0, "STATUS read from idle after a core reset");
    check_reset_values();
    check_reg(REG_THRESHOLD, 32'hFF, THRESHOLD_RESET, "THRESHOLD read from idle after a core reset");
    wait_quiet(IDLE_CYCLES);
    configure(case_threshold, case_dthreshold);
    check_reg(REG_THRESHOLD, 32'hFF, case_threshold, "THRESHOLD written from idle after a core reset");
    check_reg(REG_DTHRESHOLD, 32'hFFFF_FFFF, case_dthreshold, "DTHRESHOLD written from idle after a core reset");
    wait_quiet(IDLE_CYCLES);
    arm();
    check_reg(REG_CTRL, 32'h1, 32'h1, "CTRL written from idle after a core reset");
    run_frames(1, 1, 0, 0);
    wait_quiet(IDLE_CYCLES);
    read_field(REG_BAND_COUNT, 32'hFFFF, value);
    if (value != bands_per_frame)
      fail($sformatf("BAND_COUNT %0d read from idle after a frame, expected %0d", value, bands_per_frame));
    reg_write(REG_BAND_COUNT, 32'h0);
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'h0, "BAND_COUNT cleared from idle after a core reset");
    check_reg(REG_STATUS, 32'h17F, 32'h0, "STATUS after a frame from idle");
  endtask

  task automatic bist_expect_refused(input logic [31:0] status_expected, input string reason);
    logic [23:0] status;
    logic [31:0] unused;
    bist_start();
    shift_ir(IR_BIST_STATUS);
    repeat (3) bist_status(status);
    if (status[BIST_RUNNING] || status[BIST_DONE] || !status[BIST_REFUSED])
      fail($sformatf("BIST status %h with %s, expected refused", status, reason));
    check_reg(REG_STATUS, 32'h17F, status_expected, {"STATUS after a start refused with ", reason});
    check_reg(REG_CTRL, 32'h1, 32'h1, {"CTRL after a start refused with ", reason});
    repeat (20) @(negedge clk);
    if (!ref_tready)
      fail($sformatf("ref_tready low after a start refused with %s", reason));
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd0, unused);
  endtask

  task automatic test_idle_bist();
    logic [23:0] status;
    logic [31:0] unused;
    load_case("workload");
    tap_reset();
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 1, 0, 0);

    // test_mode run from idle after a core reset: every macro fails, and the macros keep frame 0
    core_reset(50, 1'b0);
    wait_quiet(IDLE_CYCLES);
    test_mode = 1'b1;
    bist_start();
    shift_ir(IR_BIST_STATUS);
    bist_wait_running(status);
    bist_wait_done(60, status);
    test_mode = 1'b0;
    if (status !== {20'hFFFFF, 4'b1001})
      fail($sformatf("BIST status %h of a run from idle in test_mode, expected every macro failed", status));
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd0, unused);

    // frame 0 again with its references 700 cycles behind, so every lane underruns in every band and
    // reads the words of the first frame 0, which are the same
    configure(case_threshold, case_dthreshold);
    arm();
    expect_frames(0, 1);
    expect_bad = 1'b1;
    start_streams(0, beats_per_frame, 0, 0, beats_per_frame, 700);
    while (cam_sent < cam_count)
      @(negedge clk);
    repeat (300) @(negedge clk);
    bist_expect_refused(32'h1F, "references trailing");
    wait_streams();
    wait_drain();
    expect_bad = 1'b0;
    if (ref_held == 0)
      fail("the trailing references were not held by the refused start");
    check_reg(REG_UNDERRUN_COUNT, 32'hFFFF, 4 * bands_per_frame, "UNDERRUN_COUNT after the trailing frame");
    reg_write(REG_UNDERRUN_COUNT, 32'h0);
    reg_write(REG_STATUS, 32'h1FF);

    // a clean run from idle after the trail, with no reset since the failed run
    wait_quiet(IDLE_CYCLES);
    bist_start();
    shift_ir(IR_BIST_STATUS);
    bist_wait_running(status);
    armed = 1'b0;
    watch_bist_ready = 1'b1;
    bist_wait_done(60, status);
    watch_bist_ready = 1'b0;
    bist_check_pass(status);
    bist_check_duration();
    check_reg(REG_CTRL, 32'h1, 32'h0, "CTRL after a run from idle");
    check_reg(REG_STATUS, 32'h1FF, 32'h0, "STATUS after a run from idle");
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd0, unused);

    // a refusal from idle, with 200 beats of frame 1 stored ahead
    arm();
    start_streams(0, 0, 0, beats_per_frame, 200, 0);
    wait_streams();
    wait_quiet(IDLE_CYCLES);
    bist_expect_refused(32'h10, "references stored ahead");
    reg_write(REG_STATUS, 32'h10);

    // nothing stored was lost, so frame 1 completes from beat 200 of its references
    expect_frames(1, 1);
    start_streams(beats_per_frame, beats_per_frame, 0, beats_per_frame + 200, beats_per_frame - 200, 0);
    wait_streams();
    wait_drain();
    check_clean(2 * bands_per_frame, -1);
  endtask

  // the first march element runs with test_mode high, which keeps every macro disabled, so the words below
  // about address BIST_WINDOW keep the flat band, and the next element reads them against background 0.
  // only lane 0's band is 0, so every macro of lanes 1 to 3 fails and the five of lane 0 pass
  localparam int BIST_WINDOW = 64;

  task automatic test_bist_window();
    logic [23:0] status;
    logic [31:0] unused;
    longint march_start;
    load_flat_case(32'h3CA5_5A00);
    tap_reset();
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 1, 0, 0);
    check_clean(1, 0);
    wait_quiet(IDLE_CYCLES);
    if (!ref_tready)
      fail("bist_window: ref_tready low when armed and idle");

    // start with the macros disabled
    test_mode = 1'b1;
    bist_start();
    while (ref_tready)
      @(negedge clk);
    armed = 1'b0;
    watch_bist_ready = 1'b1;

    // the check begins about when ref_tready falls and the march follows its 16 cycles
    march_start = reference_ready_cycle + 17;
    while (cycle < march_start + BIST_WINDOW)
      @(negedge clk);
    test_mode = 1'b0;
    shift_ir(IR_BIST_STATUS);
    bist_wait_done(60, status);
    watch_bist_ready = 1'b0;
    if (status !== {20'hFFFE0, 4'b1001})
      fail($sformatf("bist_window: BIST status %h, expected done with macros 5 to 19 failed and 0 to 4 passed", status));
    shift_ir(IR_BIST_CTRL);
    shift_dr(1, 32'd0, unused);
  endtask

  // cand_tready low from the first residual word of a band of the frame
  task automatic stall_from_band(input int frame, input int band, input int cycles, output int waiting);
    int first_word;
    expect_frames(frame, 1);
    start_streams(frame * beats_per_frame, beats_per_frame, 0, frame * beats_per_frame, beats_per_frame, 0);
    first_word = (frame * bands_per_frame + band) * WORDS_PER_BAND;
    while (res_next <= first_word)
      @(negedge clk);
    ready_hold = 1'b1;
    repeat (cycles) @(negedge clk);
    waiting = cand_received;
    ready_hold = 1'b0;
    wait_streams();
    wait_drain();
    waiting = cand_received - waiting;
  endtask

  task automatic test_idle_stall();
    int band;
    int band_words;
    int waiting;
    int value;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // a stall of 2,000 cycles from the last band of the frame spans the idle boundary, and the fifo
    // has room for every word of the band
    band = bands_per_frame - 1;
    band_words = band_cand_start[band + 1] - band_cand_start[band];
    if (band_words > 31)
      fail($sformatf("case workload: %0d candidate words in band %0d, more than the fifo holds", band_words, band));
    stall_from_band(0, band, 2000, waiting);
    $display("%0d candidate words waited through a stall of 2000 cycles", waiting);
    if (waiting < band_words)
      fail($sformatf("%0d candidate words waited through the stall, the band has %0d", waiting, band_words));
    if (missing_total != 0)
      fail($sformatf("%0d events lost in a stall that the fifo covers", missing_total));
    check_clean(bands_per_frame, -1);
    check_reg(REG_STATUS, 32'h17F, 32'h0, "STATUS after a stall across idle");

    // the same stall from the first band with the fifo full: the first close word takes the last entry
    // and the second waits in the close queue across the boundary
    load_case("events");
    configure(case_threshold, case_dthreshold);
    stall_from_band(0, 0, 2000, waiting);
    $display("%0d candidate words waited through a stall of 2000 cycles with the fifo full, %0d events dropped",
             waiting, missing_total);
    if (missing_total == 0 || waiting < 32)
      fail($sformatf("%0d events dropped and %0d words waited, so the fifo was never full", missing_total, waiting));
    read_field(REG_DROP_COUNT, 32'hFFFF, value);
    if (value != missing_total)
      fail($sformatf("DROP_COUNT %0d, %0d events missing", value, missing_total));
    check_reg(REG_STATUS, 32'h17F, 32'h40, "STATUS after a stall across idle with the fifo full");
  endtask

  task automatic test_idle_references_ahead();
    int ahead;
    int stopped_at;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // the camera stops after frame 0 while the references run on, to the end of band 0 of frame 1,
    // then on through frame 1 into frame 2 until the interlock holds them
    for (int held = 0; held < 2; held++) begin
      ahead = held ? 2 * beats_per_frame : beats_per_frame / 2;
      expect_frames(0, 2 + held);
      start_streams(0, beats_per_frame, 0, 0, beats_per_frame + ahead, 0);
      while (ref_sent < ref_count && ref_held == 0)
        @(negedge clk);
      stopped_at = ref_sent;
      $display("reference stream stopped at beat %0d, %0d beats ahead of the camera", stopped_at, stopped_at - cam_sent);
      if (held && (stopped_at < 2 * beats_per_frame - 8 || stopped_at > 2 * beats_per_frame + 3))
        fail($sformatf("reference stream held at beat %0d, expected %0d to %0d", stopped_at, 2 * beats_per_frame - 8,
                       2 * beats_per_frame + 3));
      if (!held && ref_held != 0)
        fail($sformatf("reference stream held at beat %0d, before its end at beat %0d", stopped_at, ref_count));
      repeat (1000) @(negedge clk);
      if (ref_sent != stopped_at || (held && ref_tready))
        fail($sformatf("reference stream at beat %0d with ref_tready %b, held at beat %0d", ref_sent, ref_tready, stopped_at));

      // the camera restarts with frame 1, and the references go on with it
      cam_count = (2 + held) * beats_per_frame;
      ref_count = (2 + held) * beats_per_frame;
      wait_streams();
      wait_drain();
    end
    check_clean(5 * bands_per_frame, -1);
  endtask

  task automatic test_idle_reset();
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();
    run_frames(0, 1, 0, 0);

    // a core reset from idle, an access right after the release, then a frame
    wait_quiet(IDLE_CYCLES);
    reset_then_write(20, 1'b1, " from idle");
    wait_quiet(IDLE_CYCLES);
    reg_write(REG_DTHRESHOLD, case_dthreshold);
    arm();
    run_frames(1, 1, 0, 0);
    check_clean(bands_per_frame, -1);
  endtask

  task automatic test_idle_disable();
    int disabled_at;
    load_case("workload");
    configure(case_threshold, case_dthreshold);
    arm();

    // enable falls early in band 1, before band 0 is applied: band 0 is still processed and sent, the
    // partial band 1 sends nothing and is discarded at the re-arm
    expect_nothing();
    expect_bands(0, 0, 1);
    start_streams(0, beats_per_frame, 0, 0, beats_per_frame, 0);
    while (cam_sent < 4 * BEATS_PER_LINE + 16)
      @(negedge clk);
    reg_write(REG_CTRL, 32'd0);
    armed = 1'b0;
    disabled_at = cam_sent;
    if (disabled_at >= 8 * BEATS_PER_LINE)
      fail($sformatf("CTRL.enable written 0 at camera beat %0d, after band 1", disabled_at));
    while (cam_sent < cam_count)
      @(negedge clk);
    stop_streams();
    wait_drain();
    wait_quiet(IDLE_CYCLES);
    check_reg(REG_CTRL, 32'h1, 32'h0, "CTRL after a disable inside a band");
    check_reg(REG_BAND_COUNT, 32'hFFFF, 32'd1, "BAND_COUNT after a disable inside band 1");

    arm();
    run_frames(1, 1, 0, 0);
    check_clean(1 + bands_per_frame, -1);
  endtask

  // watchdog, 450 us for each test of the run
  int test_count;

  initial begin
    wait (test_count > 0);
    repeat (test_count) #450us;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // a later test of the run starts from a core reset and a tap reset
  task automatic restart_bench();
    core_reset(50, 1'b0);
    tap_reset();
    test_mode = 1'b0;
    ready_mode = 0;
    ready_hold = 1'b0;
    allow_bad = 1'b0;
    expect_bad = 1'b0;
    underrun_band = -1;
    underrun_bands = 1;
    mark_band = -1;
    skip_after = MAX_BEATS;
    planned = 0;
    clear_reference_changes();
    tlast_flip_a = -1;
    tlast_flip_b = -1;
    clear_gaps();
    clear_starts();
    marked_bands = 0;
    missing_total = 0;
    wild_received = 0;
    cand_received = 0;
    res_received = 0;
    bad_received = 0;
    repeat (10) @(negedge clk);
  endtask

  string test_name;
  string tests [$];
  int trail;
  int seed;

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "lead": test_lead();
      "trail": test_trail(trail);
      "trail_past": test_trail_past(trail + 8);
      "cand": test_cand(seed);
      "tiles": test_tiles("tiles");
      "tiles_dzero": begin
        test_tiles("tiles_dzero");
        test_bypass();
      end
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_tap": test_reset_tap();
      "bist": test_bist();
      "bist_rules": test_bist_rules();
      "idle_restart": test_idle_restart();
      "idle_pause_band": test_idle_pause_band();
      "idle_references": test_idle_references();
      "idle_register": test_idle_register();
      "idle_bist": test_idle_bist();
      "idle_stall": test_idle_stall();
      "idle_references_ahead": test_idle_references_ahead();
      "idle_reset": test_idle_reset();
      "idle_disable": test_idle_disable();
      "reset_access": test_reset_access();
      "rearm_underrun": test_rearm_underrun();
      "disable_trail": test_disable_trail();
      "disable_bubble": test_disable_bubble();
      "cut_frame_late": test_cut_frame_late();
      "rearm_pairing": test_rearm_pairing();
      "lead_pairing": test_lead_pairing();
      "cut_lead_pairing": test_cut_lead_pairing();
      "same_edge_pairing": test_same_edge_pairing();
      "held_start_late": test_held_start_late();
      "skipped_reference": test_skipped_reference();
      "extra_test_start": test_extra_test_start();
      "same_edge_waiting": test_same_edge_waiting();
      "ring_rounds": test_ring_rounds();
      "same_edge_band_apart": test_same_edge_band_apart();
      "start_queue_full": test_start_queue_full();
      "idle_phase": test_idle_phase();
      "bist_window": test_bist_window();
      "unpaired_reference_start": test_unpaired_reference_start();
      "band_starts_lead": test_band_starts_lead();
      "band_starts_trail": test_band_starts_trail();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    errors = 0;
    stream_on = 1'b0;
    stream_time = 0;
    cam_first = 0;
    cam_count = 0;
    cam_sent = 0;
    cam_delay = 0;
    ref_first = 0;
    ref_count = 0;
    ref_sent = 0;
    ref_delay = 0;
    ref_held = 0;
    tlast_flip_a = -1;
    tlast_flip_b = -1;
    total_beats = 1;
    beats_per_frame = 1;
    runs = 0;
    res_run = 0;
    cand_run = 0;
    skip_after = MAX_BEATS;
    skip_beats = 0;
    planned = 0;
    clear_reference_changes();
    camera_starts = 0;
    reference_starts = 0;
    for (int run = 0; run < MAX_RUNS; run++)
      run_shift[run] = 0;
    res_next = 0;
    res_end = 0;
    allow_bad = 1'b0;
    expect_bad = 1'b0;
    underrun_band = -1;
    underrun_bands = 1;
    mark_band = -1;
    first_marked_tile = TILES_PER_BAND;
    band_marked = 1'b0;
    marked_bands = 0;
    res_received = 0;
    bad_received = 0;
    first_res_cycle = 0;
    last_res_cycle = 0;
    first_res_time = 0.0;
    last_res_time = 0.0;
    cand_next = 0;
    cand_end = 0;
    band_missing = 0;
    missing_total = 0;
    cand_received = 0;
    wild_received = 0;
    ready_mode = 0;
    random_state = 32'h1;
    ready_left = 0;
    ready_kind = 0;
    cand_stalled = 1'b0;
    cand_stalled_word = '0;
    watch_core_reset = 1'b0;
    watch_access_reset = 1'b0;
    reg_ack_seen_time = 0.0;
    reference_ready_before = 1'b0;
    reference_ready_cycle = 0;
    reference_ready_rise_cycle = 0;
    reference_taken_cycle = 0;
    checking = 1'b0;
    watch_bist_ready = 1'b0;
    armed = 1'b0;
    test_valid = 1'b0;
    test_sof = 1'b0;
    test_data = '0;
    ref_tvalid = 1'b0;
    ref_tdata = '0;
    ref_tlast = 1'b0;
    ref_tuser = 1'b0;
    cand_tready = 1'b1;
    ready_hold = 1'b0;
    clear_gaps();
    first_camera_cycle = 0;
    first_reference_cycle = 0;
    last_camera_cycle = 0;
    last_reference_cycle = 0;
    last_access_cycle = 0;
    last_reset_cycle = 0;
    test_count = 0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trail = 144;
    void'($value$plusargs("trail=%d", trail));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // +test takes a list of tests separated by commas, run one after the other
    begin
      int from;
      from = 0;
      for (int position = 0; position <= test_name.len(); position++)
        if (position == test_name.len() || test_name[position] == ",") begin
          tests.push_back(test_name.substr(from, position - 1));
          from = position + 1;
        end
    end
    test_count = tests.size();

    power_on();
    foreach (tests[index]) begin
      if (index > 0)
        restart_bench();
      run_test(tests[index]);
    end
    finish_run();
  end

endmodule
