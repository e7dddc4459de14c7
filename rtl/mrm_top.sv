module mrm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_valid,
  input  logic         test_sof,
  input  logic [63:0]  test_data,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [255:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tuser,
  output logic         res_valid,
  output logic         res_sof,
  output logic         res_sob,
  output logic         res_bad,
  output logic [79:0]  res_data,
  output logic         cand_tvalid,
  input  logic         cand_tready,
  output logic [31:0]  cand_tdata,
  output logic         cand_tlast,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  logic          core_rst_n;
  logic          reg_domain_rst_n;
  logic          reg_core_rst_n;
  logic          tap_rst_n;

  logic          lane_restart;
  logic          lane_test_valid;
  logic          lane_test_sof;
  logic [63:0]   lane_test_data;
  logic          lane_ref_valid;
  logic          lane_ref_sof;
  logic [255:0]  lane_ref_data;
  logic [3:0]    lane_ref_ready;
  logic [3:0]    lane_sum_valid;
  logic [75:0]   lane_sum_data;
  logic [3:0]    lane_coef_valid;
  logic [67:0]   lane_coef_data;
  logic [3:0]    lane_out_valid;
  logic [3:0]    lane_out_sof;
  logic [3:0]    lane_out_sob;
  logic [3:0]    lane_out_bad;
  logic [79:0]   lane_out_data;
  logic [3:0]    lane_underrun;
  logic [19:0]   lane_bist_fail;
  logic [3:0]    lane_bist_ready;
  logic [15:0]   lane_scan_out;

  logic          test_active;
  // the lanes' clock stops after this many cycles with nothing for them
  localparam logic [4:0] LANE_QUIET_LAST = 5'd31;
  // a band's passes end within 640 cycles of its last test beat
  localparam logic [9:0] LANE_PASS_LAST = 10'd700;
  logic          lane_test_wake;
  logic          lane_ref_wake;
  logic          lane_busy;
  logic [9:0]    lane_pass_time;
  logic [4:0]    lane_quiet;
  logic          lane_clock_on;
  logic          lane_clk;
  logic          framing_error;
  logic          enable;
  logic [7:0]    threshold;
  logic [31:0]   dthreshold;
  logic          clamp_pulse;
  logic [4:0]    latency_max;
  logic [3:0]    drop_count;
  logic          close_lost;
  logic          band_done;

  logic          request;
  logic          request_we;
  logic [7:0]    request_addr;
  logic [31:0]   request_wdata;
  logic          core_ack;
  logic          core_alive;
  logic [31:0]   core_rdata;

  logic          bist_start;
  logic          bist_hold;
  logic          bist_refused_pulse;
  logic          bist_done;
  logic          bist_running;
  logic          bist_refused;
  logic [20:0]   bist_fail;
  logic          bist_enable;
  logic          bist_mem_enable;
  logic          bist_write_enable;
  logic          bist_read_enable;
  logic [7:0]    bist_address;
  logic [1:0]    bist_background;
  logic          bist_invert;
  logic          bist_clear;

  // resets
  mrm_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  mrm_reset_sync u_reg_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_domain_rst_n)
  );

  // the core reset as seen by the register port's handshake
  mrm_reset_sync u_reg_core_reset (
    .clk(reg_clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_core_rst_n)
  );

  mrm_reset_sync u_tap_reset (
    .clk(tck),
    .async_rst_n(trst_n),
    .test_mode(test_mode),
    .sync_rst_n(tap_rst_n)
  );

  // input stage
  top_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_valid(test_valid),
    .test_sof(test_sof),
    .test_data(test_data),
    .ref_tvalid(ref_tvalid),
    .ref_tready(ref_tready),
    .ref_tdata(ref_tdata),
    .ref_tlast(ref_tlast),
    .ref_tuser(ref_tuser),
    .enable(enable),
    .bist_hold(bist_hold),
    .bist_run(bist_running),
    .lane_ref_ready(lane_ref_ready),
    .lane_restart(lane_restart),
    .lane_test_valid(lane_test_valid),
    .lane_test_sof(lane_test_sof),
    .lane_test_data(lane_test_data),
    .lane_ref_valid(lane_ref_valid),
    .lane_ref_sof(lane_ref_sof),
    .lane_ref_data(lane_ref_data),
    .test_active(test_active),
    .framing_error(framing_error),
    .lane_test_wake(lane_test_wake),
    .lane_ref_wake(lane_ref_wake)
  );

  // idle clock gate of the four lanes. a lane that is not idle only waits once its last pass has ended,
  // such as with references stored ahead of the camera, so it is stopped then too
  assign lane_busy = lane_test_wake | lane_ref_wake | bist_hold
                     | (!(&lane_bist_ready) & (lane_pass_time != LANE_PASS_LAST));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_pass_time <= '0;
      lane_quiet <= '0;
      lane_clock_on <= 1'b1;
    end else begin
      if (lane_test_wake) begin
        lane_pass_time <= '0;
      end else if (lane_pass_time != LANE_PASS_LAST) begin
        lane_pass_time <= lane_pass_time + 10'd1;
      end
      if (lane_busy) begin
        lane_quiet <= '0;
      end else if (lane_quiet != LANE_QUIET_LAST) begin
        lane_quiet <= lane_quiet + 5'd1;
      end
      lane_clock_on <= lane_busy | (lane_quiet != LANE_QUIET_LAST);
    end
  end

  mrm_clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(lane_clock_on),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // lanes
  mrm_lane u_lane0 (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_id(2'd0),
    .scan_in(scan_in[3:0]),
    .scan_out(lane_scan_out[3:0]),
    .in_restart(lane_restart),
    .in_test_valid(lane_test_valid),
    .in_test_sof(lane_test_sof),
    .in_test_data(lane_test_data[15:0]),
    .in_ref_valid(lane_ref_valid),
    .in_ref_sof(lane_ref_sof),
    .in_ref_data(lane_ref_data[63:0]),
    .in_ref_ready(lane_ref_ready[0]),
    .fit_sum_valid(lane_sum_valid[0]),
    .fit_sum_data(lane_sum_data[18:0]),
    .fit_coef_valid(lane_coef_valid[0]),
    .fit_coef_data(lane_coef_data[16:0]),
    .out_valid(lane_out_valid[0]),
    .out_sof(lane_out_sof[0]),
    .out_sob(lane_out_sob[0]),
    .out_bad(lane_out_bad[0]),
    .out_data(lane_out_data[19:0]),
    .cfg_threshold(threshold),
    .sts_underrun(lane_underrun[0]),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[4:0]),
    .bist_ready(lane_bist_ready[0])
  );

  mrm_lane u_lane1 (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_id(2'd1),
    .scan_in(scan_in[7:4]),
    .scan_out(lane_scan_out[7:4]),
    .in_restart(lane_restart),
    .in_test_valid(lane_test_valid),
    .in_test_sof(lane_test_sof),
    .in_test_data(lane_test_data[31:16]),
    .in_ref_valid(lane_ref_valid),
    .in_ref_sof(lane_ref_sof),
    .in_ref_data(lane_ref_data[127:64]),
    .in_ref_ready(lane_ref_ready[1]),
    .fit_sum_valid(lane_sum_valid[1]),
    .fit_sum_data(lane_sum_data[37:19]),
    .fit_coef_valid(lane_coef_valid[1]),
    .fit_coef_data(lane_coef_data[33:17]),
    .out_valid(lane_out_valid[1]),
    .out_sof(lane_out_sof[1]),
    .out_sob(lane_out_sob[1]),
    .out_bad(lane_out_bad[1]),
    .out_data(lane_out_data[39:20]),
    .cfg_threshold(threshold),
    .sts_underrun(lane_underrun[1]),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[9:5]),
    .bist_ready(lane_bist_ready[1])
  );

  mrm_lane u_lane2 (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_id(2'd2),
    .scan_in(scan_in[11:8]),
    .scan_out(lane_scan_out[11:8]),
    .in_restart(lane_restart),
    .in_test_valid(lane_test_valid),
    .in_test_sof(lane_test_sof),
    .in_test_data(lane_test_data[47:32]),
    .in_ref_valid(lane_ref_valid),
    .in_ref_sof(lane_ref_sof),
    .in_ref_data(lane_ref_data[191:128]),
    .in_ref_ready(lane_ref_ready[2]),
    .fit_sum_valid(lane_sum_valid[2]),
    .fit_sum_data(lane_sum_data[56:38]),
    .fit_coef_valid(lane_coef_valid[2]),
    .fit_coef_data(lane_coef_data[50:34]),
    .out_valid(lane_out_valid[2]),
    .out_sof(lane_out_sof[2]),
    .out_sob(lane_out_sob[2]),
    .out_bad(lane_out_bad[2]),
    .out_data(lane_out_data[59:40]),
    .cfg_threshold(threshold),
    .sts_underrun(lane_underrun[2]),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[14:10]),
    .bist_ready(lane_bist_ready[2])
  );

  mrm_lane u_lane3 (
    .clk(lane_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_id(2'd3),
    .scan_in(scan_in[15:12]),
    .scan_out(lane_scan_out[15:12]),
    .in_restart(lane_restart),
    .in_test_valid(lane_test_valid),
    .in_test_sof(lane_test_sof),
    .in_test_data(lane_test_data[63:48]),
    .in_ref_valid(lane_ref_valid),
    .in_ref_sof(lane_ref_sof),
    .in_ref_data(lane_ref_data[255:192]),
    .in_ref_ready(lane_ref_ready[3]),
    .fit_sum_valid(lane_sum_valid[3]),
    .fit_sum_data(lane_sum_data[75:57]),
    .fit_coef_valid(lane_coef_valid[3]),
    .fit_coef_data(lane_coef_data[67:51]),
    .out_valid(lane_out_valid[3]),
    .out_sof(lane_out_sof[3]),
    .out_sob(lane_out_sob[3]),
    .out_bad(lane_out_bad[3]),
    .out_data(lane_out_data[79:60]),
    .cfg_threshold(threshold),
    .sts_underrun(lane_underrun[3]),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear),
    .bist_fail(lane_bist_fail[19:15]),
    .bist_ready(lane_bist_ready[3])
  );

  // datapath
  fit_solver u_fit_solver (
    .clk(clk),
    .rst_n(core_rst_n),
    .sum_valid(lane_sum_valid),
    .sum_data(lane_sum_data),
    .coef_valid(lane_coef_valid),
    .coef_data(lane_coef_data),
    .dthreshold(dthreshold),
    .clamp_pulse(clamp_pulse),
    .latency_max(latency_max),
    .scan_en(scan_en)
  );

  res_output u_res_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_valid(lane_out_valid),
    .lane_sof(lane_out_sof),
    .lane_sob(lane_out_sob),
    .lane_bad(lane_out_bad),
    .lane_data(lane_out_data),
    .res_valid(res_valid),
    .res_sof(res_sof),
    .res_sob(res_sob),
    .res_bad(res_bad),
    .res_data(res_data)
  );

  event_packer u_event_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .word_valid(res_valid),
    .word_sof(res_sof),
    .word_sob(res_sob),
    .word_bad(res_bad),
    .word_data(res_data),
    .cand_tvalid(cand_tvalid),
    .cand_tready(cand_tready),
    .cand_tdata(cand_tdata),
    .cand_tlast(cand_tlast),
    .drop_count(drop_count),
    .band_done(band_done),
    .scan_en(scan_en),
    .close_lost(close_lost)
  );

  // register port
  reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(reg_domain_rst_n),
    .core_rst_n(reg_core_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_alive(core_alive),
    .core_rdata(core_rdata)
  );

  regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_we(request_we),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .core_ack(core_ack),
    .core_alive(core_alive),
    .core_rdata(core_rdata),
    .lane_underrun(lane_underrun),
    .bist_refused(bist_refused_pulse),
    .bist_run(bist_running),
    .framing_error(framing_error),
    .drop_count(drop_count),
    .close_lost(close_lost),
    .clamp_pulse(clamp_pulse),
    .band_done(band_done),
    .latency_max(latency_max),
    .enable(enable),
    .threshold(threshold),
    .dthreshold(dthreshold)
  );

  // test access
  jtag_tap u_jtag_tap (
    .tck(tck),
    .rst_n(tap_rst_n),
    .scan_en(scan_en),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail)
  );

  bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .test_active(test_active),
    .lane_ready(lane_bist_ready),
    .lane_fail(lane_bist_fail),
    .hold(bist_hold),
    .refused_pulse(bist_refused_pulse),
    .done(bist_done),
    .running(bist_running),
    .refused(bist_refused),
    .fail(bist_fail),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_invert(bist_invert),
    .bist_clear(bist_clear)
  );

  // top chains are stitched after synthesis
  assign scan_out = {9'd0, lane_scan_out};

endmodule
