module top_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_valid,
  input  logic         test_sof,
  input  logic [63:0]  test_data,
  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [255:0] ref_tdata,
  input  logic         ref_tlast,
  input  logic         ref_tuser,
  input  logic         enable,
  input  logic         bist_hold,
  input  logic         bist_run,
  input  logic [3:0]   lane_ref_ready,
  output logic         lane_restart,
  output logic         lane_test_valid,
  output logic         lane_test_sof,
  output logic [63:0]  lane_test_data,
  output logic         lane_ref_valid,
  output logic         lane_ref_sof,
  output logic [255:0] lane_ref_data,
  output logic         test_active,
  output logic         framing_error,
  output logic         lane_test_wake,
  output logic         lane_ref_wake
);

  logic         test_valid_q;
  logic         test_sof_q;
  logic [63:0]  test_data_q;
  logic         ref_tvalid_q;
  logic         ref_tlast_q;
  logic         ref_tuser_q;
  logic [255:0] ref_tdata_q;
  logic         ref_tready_q;
  logic [3:0]   lane_ready_q;
  logic         enable_q;
  logic         test_locked;
  logic         ref_locked;
  logic [6:0]   ref_beat;
  logic         ref_taken;
  logic         ref_pass;
  logic [6:0]   ref_position;
  logic         test_clk;
  logic         ref_clk;
  logic         test_lane_clk;
  logic         ref_lane_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid_q <= 1'b0;
      test_sof_q <= 1'b0;
      ref_tvalid_q <= 1'b0;
      ref_tlast_q <= 1'b0;
      ref_tuser_q <= 1'b0;
      ref_tready_q <= 1'b0;
      lane_ready_q <= '0;
    end else begin
      test_valid_q <= test_valid;
      test_sof_q <= test_sof;
      ref_tvalid_q <= ref_tvalid;
      ref_tlast_q <= ref_tlast;
      ref_tuser_q <= ref_tuser;
      ref_tready_q <= ref_tready;
      lane_ready_q <= lane_ref_ready;
    end
  end

  mrm_clock_gate u_test_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(test_clk)
  );

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_data_q <= '0;
    end else begin
      test_data_q <= test_data;
    end
  end

  // the reference word can only change while tready is high
  mrm_clock_gate u_ref_gate (
    .clk(clk),
    .enable(ref_tready),
    .test_enable(scan_en),
    .gated_clk(ref_clk)
  );

  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tdata_q <= '0;
    end else begin
      ref_tdata_q <= ref_tdata;
    end
  end

  // frame lock after re-arm
  assign ref_taken = ref_tvalid_q & ref_tready_q;
  assign test_active = test_valid_q & enable & enable_q & !bist_run & (test_sof_q | test_locked);
  assign ref_pass = ref_taken & (ref_tuser_q | ref_locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      test_locked <= 1'b0;
      ref_locked <= 1'b0;
    end else begin
      enable_q <= enable;
      if (!enable) begin
        test_locked <= 1'b0;
      end else begin
        test_locked <= test_locked | test_active;
      end

      // tready is registered from enable, so beats are still taken for two edges after enable falls. they
      // pass under the lock, which is dropped only once tready is low and no further beat can be taken
      if (!enable && !ref_tready) begin
        ref_locked <= 1'b0;
      end else begin
        ref_locked <= ref_locked | ref_pass;
      end
    end
  end

  // the lanes take four more beats after in_ref_ready falls, which covers the
  // beats still in flight here, so no skid buffer is needed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tready <= 1'b0;
    end else begin
      ref_tready <= enable & !bist_hold & (&lane_ready_q);
    end
  end

  // line framing check
  assign ref_position = ref_tuser_q ? 7'd0 : ref_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_beat <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= ref_pass & (ref_tlast_q != (ref_position == 7'd127));
      if (ref_pass) begin
        ref_beat <= ref_position + 7'd1;
      end
    end
  end

  // a beat or a restart reaches the lanes at the next clock edge
  assign lane_test_wake = test_active | (enable & !enable_q);
  assign lane_ref_wake = ref_pass;

  // distribution to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_restart <= 1'b0;
      lane_test_valid <= 1'b0;
      lane_test_sof <= 1'b0;
      lane_ref_valid <= 1'b0;
      lane_ref_sof <= 1'b0;
    end else begin
      lane_restart <= enable & !enable_q;
      lane_test_valid <= test_active;
      lane_test_sof <= test_active & test_sof_q;
      lane_ref_valid <= ref_pass;
      lane_ref_sof <= ref_pass & ref_tuser_q;
    end
  end

  mrm_clock_gate u_test_lane_gate (
    .clk(clk),
    .enable(test_active),
    .test_enable(scan_en),
    .gated_clk(test_lane_clk)
  );

  always_ff @(posedge test_lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_test_data <= '0;
    end else begin
      lane_test_data <= test_data_q;
    end
  end

  mrm_clock_gate u_ref_lane_gate (
    .clk(clk),
    .enable(ref_pass),
    .test_enable(scan_en),
    .gated_clk(ref_lane_clk)
  );

  // regroup the references by lane
  always_ff @(posedge ref_lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_ref_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int ref_index = 0; ref_index < 4; ref_index++) begin
          lane_ref_data[64 * lane + 16 * ref_index +: 16] <= ref_tdata_q[64 * ref_index + 16 * lane +: 16];
        end
      end
    end
  end

endmodule
