module mrm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  lane_id,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_restart,
  input  logic        in_test_valid,
  input  logic        in_test_sof,
  input  logic [15:0] in_test_data,
  input  logic        in_ref_valid,
  input  logic        in_ref_sof,
  input  logic [63:0] in_ref_data,
  output logic        in_ref_ready,
  output logic        fit_sum_valid,
  output logic [18:0] fit_sum_data,
  input  logic        fit_coef_valid,
  input  logic [16:0] fit_coef_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sob,
  output logic        out_bad,
  output logic [19:0] out_data,
  input  logic [7:0]  cfg_threshold,
  output logic        sts_underrun,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail,
  output logic        bist_ready
);

  import mrm_pkg::*;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  logic lane_rst_n;

  mrm_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(lane_rst_n)
  );

  // write side
  logic         restart;
  logic         write_slot;
  logic         ref_window_allowed;
  logic [10:0]  test_position;
  logic         test_pending;
  logic         test_completing;
  logic         test_frame_start;
  logic         test_band_first;
  logic [63:0]  test_word;
  logic         test_idle;
  logic [10:0]  ref_position;
  logic         ref_pending;
  logic         ref_completing;
  logic         ref_frame_start;
  logic [255:0] ref_words;
  logic         ref_idle;

  lane_ingest u_ingest (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .in_restart(in_restart),
    .restart(restart),
    .in_test_valid(in_test_valid),
    .in_test_sof(in_test_sof),
    .in_test_data(in_test_data),
    .in_ref_valid(in_ref_valid),
    .in_ref_sof(in_ref_sof),
    .in_ref_data(in_ref_data),
    .in_ref_ready(in_ref_ready),
    .write_slot(write_slot),
    .ref_window_allowed(ref_window_allowed),
    .test_position(test_position),
    .test_pending(test_pending),
    .test_completing(test_completing),
    .test_frame_start(test_frame_start),
    .test_band_first(test_band_first),
    .test_word(test_word),
    .test_idle(test_idle),
    .ref_position(ref_position),
    .ref_pending(ref_pending),
    .ref_completing(ref_completing),
    .ref_frame_start(ref_frame_start),
    .ref_words(ref_words),
    .ref_idle(ref_idle)
  );

  // bank schedule
  logic       test_access_enable;
  logic       test_access_write;
  logic [7:0] test_access_address;
  logic       ref_access_enable;
  logic       ref_access_write;
  logic [7:0] ref_access_address;
  logic       access_read;
  logic       stats_load_next;
  logic       stats_valid;
  logic       apply_load_next;
  logic       apply_valid;
  logic       apply_half;
  logic       apply_first;
  logic [1:0] underrun_found;
  logic [7:0] underrun_tile;
  logic       pass_busy;

  lane_sched u_sched (
    .clk(clk),
    .rst_n(lane_rst_n),
    .lane_id(lane_id),
    .restart(restart),
    .test_position(test_position),
    .test_pending(test_pending),
    .test_completing(test_completing),
    .test_frame_start(test_frame_start),
    .test_band_first(test_band_first),
    .test_idle(test_idle),
    .ref_position(ref_position),
    .ref_pending(ref_pending),
    .ref_completing(ref_completing),
    .ref_frame_start(ref_frame_start),
    .ref_idle(ref_idle),
    .write_slot(write_slot),
    .ref_window_allowed(ref_window_allowed),
    .test_access_enable(test_access_enable),
    .test_access_write(test_access_write),
    .test_access_address(test_access_address),
    .ref_access_enable(ref_access_enable),
    .ref_access_write(ref_access_write),
    .ref_access_address(ref_access_address),
    .access_read(access_read),
    .stats_load_next(stats_load_next),
    .stats_valid(stats_valid),
    .apply_load_next(apply_load_next),
    .apply_valid(apply_valid),
    .apply_half(apply_half),
    .apply_first(apply_first),
    .underrun_found(underrun_found),
    .underrun_tile(underrun_tile),
    .pass_busy(pass_busy),
    .sts_underrun(sts_underrun),
    .bist_ready(bist_ready)
  );

  // memory test inputs, and the first stage of their copy two cycles later for the compare; each port holds
  // the second stage beside its compare
  logic       bist_enable_q;
  logic       bist_mem_enable_q;
  logic       bist_write_enable_q;
  logic       bist_read_enable_q;
  logic [7:0] bist_address_q;
  logic [1:0] bist_background_q;
  logic       bist_invert_q;
  logic       bist_clear_q;
  logic       bist_check;
  logic       bist_check_address;
  logic       bist_check_invert;
  logic [1:0] bist_check_background;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      bist_enable_q <= 1'b0;
      bist_mem_enable_q <= 1'b0;
      bist_write_enable_q <= 1'b0;
      bist_read_enable_q <= 1'b0;
      bist_address_q <= '0;
      bist_background_q <= '0;
      bist_invert_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_check <= '0;
      bist_check_address <= '0;
      bist_check_invert <= '0;
      bist_check_background <= '0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_mem_enable_q <= bist_mem_enable;
      bist_write_enable_q <= bist_write_enable;
      bist_read_enable_q <= bist_read_enable;
      bist_address_q <= bist_address;
      bist_background_q <= bist_background;
      bist_invert_q <= bist_invert;
      bist_clear_q <= bist_clear;
      bist_check <= bist_enable_q && bist_mem_enable_q && bist_read_enable_q;
      bist_check_address <= bist_address_q[0];
      bist_check_invert <= bist_invert_q;
      bist_check_background <= bist_background_q;
    end
  end

  // macro ports, 0 to 3 references and 4 test
  logic [15:0] stats_pixels [MACROS];
  logic [15:0] apply_pixels [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_port
    logic is_test;
    assign is_test = m == TEST_MACRO;

    lane_port u_port (
      .clk(clk),
      .rst_n(lane_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .access_enable(is_test ? test_access_enable : ref_access_enable),
      .access_write(is_test ? test_access_write : ref_access_write),
      .access_read(access_read),
      .access_address(is_test ? test_access_address : ref_access_address),
      .write_data(is_test ? test_word : ref_words[64*(m % NREF) +: 64]),
      .stats_load_next(stats_load_next),
      .stats_pixels(stats_pixels[m]),
      .apply_load_next(apply_load_next),
      .apply_pixels(apply_pixels[m]),
      .bist_enable(bist_enable_q),
      .bist_mem_enable(bist_mem_enable_q),
      .bist_write_enable(bist_write_enable_q),
      .bist_read_enable(bist_read_enable_q),
      .bist_address(bist_address_q),
      .bist_background(bist_background_q),
      .bist_invert(bist_invert_q),
      .bist_check_next(bist_check),
      .bist_check_background_next(bist_check_background),
      .bist_check_address_next(bist_check_address),
      .bist_check_invert_next(bist_check_invert),
      .bist_clear(bist_clear_q),
      .bist_fail(bist_fail[m])
    );
  end

  // pass datapath clock
  logic datapath_clk;

  mrm_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(pass_busy),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // statistics pass
  logic        stats_median_valid;
  logic [17:0] stats_median;
  logic [15:0] stats_test;

  lane_median u_stats_median (
    .clk(datapath_clk),
    .rst_n(lane_rst_n),
    .valid_in(stats_valid),
    .references({stats_pixels[3], stats_pixels[2], stats_pixels[1], stats_pixels[0]}),
    .test_in(stats_pixels[TEST_MACRO]),
    .valid_out(stats_median_valid),
    .median(stats_median),
    .test_out(stats_test)
  );

  lane_stats u_stats (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .valid(stats_median_valid),
    .median(stats_median),
    .test(stats_test),
    .fit_sum_valid(fit_sum_valid),
    .fit_sum_data(fit_sum_data)
  );

  // apply pass
  logic        apply_median_valid;
  logic [17:0] apply_median;
  logic [15:0] apply_test;

  lane_median u_apply_median (
    .clk(datapath_clk),
    .rst_n(lane_rst_n),
    .valid_in(apply_valid),
    .references({apply_pixels[3], apply_pixels[2], apply_pixels[1], apply_pixels[0]}),
    .test_in(apply_pixels[TEST_MACRO]),
    .valid_out(apply_median_valid),
    .median(apply_median),
    .test_out(apply_test)
  );

  lane_apply u_apply (
    .clk(clk),
    .datapath_clk(datapath_clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .valid(apply_median_valid),
    .median(apply_median),
    .test(apply_test),
    .cfg_threshold(cfg_threshold),
    .fit_sum_valid(fit_sum_valid),
    .fit_coef_valid(fit_coef_valid),
    .fit_coef_data(fit_coef_data),
    .apply_half(apply_half),
    .apply_first(apply_first),
    .underrun_found(underrun_found),
    .underrun_tile(underrun_tile),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_sob(out_sob),
    .out_bad(out_bad),
    .out_data(out_data)
  );

endmodule
