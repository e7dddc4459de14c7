module lane_apply (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [17:0] median,
  input  logic [15:0] test,
  input  logic [7:0]  cfg_threshold,
  input  logic        fit_sum_valid,
  input  logic        fit_coef_valid,
  input  logic [16:0] fit_coef_data,
  input  logic        apply_half,
  input  logic        apply_first,
  input  logic [1:0]  underrun_found,
  input  logic [7:0]  underrun_tile,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_sob,
  output logic        out_bad,
  output logic [19:0] out_data
);

  import mrm_pkg::*;

  // boundary registers
  logic        coef_valid;
  logic [16:0] coef_data;
  logic [7:0]  threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_data <= '0;
      threshold <= '0;
    end else begin
      coef_valid <= fit_coef_valid;
      coef_data <= fit_coef_data;
      threshold <= cfg_threshold;
    end
  end

  // coefficient pairs, gain first
  logic                  coef_second;
  logic [GAIN_BITS-1:0]  coef_gain;
  logic                  coef_push;
  logic signed [17:0]    coef_offset_term;

  assign coef_push = coef_valid && coef_second;

  // the offset is kept as 32 - offset so that the rounding constant rides along
  assign coef_offset_term = 18'sd32 - 18'(signed'(coef_data));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_second <= 1'b0;
      coef_gain <= '0;
    end else if (coef_valid) begin
      coef_second <= !coef_second;
      coef_gain <= coef_data[GAIN_BITS-1:0];
    end
  end

  // coefficient queue in tile order, head at entry 0
  logic [GAIN_BITS-1:0] queue_gain [4];
  logic signed [17:0]   queue_offset [4];
  logic [2:0]           queue_count;
  logic [2:0]           queue_fill;
  logic                 queue_pop;
  logic                 queue_clk;

  assign queue_fill = queue_pop ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_fill + {2'd0, coef_push};
    end
  end

  mrm_clock_gate u_queue_gate (
    .clk(clk),
    .enable(coef_push || queue_pop),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_gain <= '{default: '0};
      queue_offset <= '{default: '0};
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (coef_push && queue_fill == 3'(e)) begin
          queue_gain[e] <= coef_gain;
          queue_offset[e] <= coef_offset_term;
        end else if (queue_pop && e < 3) begin
          queue_gain[e] <= queue_gain[e+1];
          queue_offset[e] <= queue_offset[e+1];
        end
      end
    end
  end

  // residual word position in the band
  logic [8:0] pair_index;
  logic       band_start;
  logic       tile_start;
  logic       marker_half;
  logic       marker_half_held;
  logic       marker_bad;

  assign band_start = pair_index == 9'd0;
  assign tile_start = pair_index[4:0] == 5'd0;
  assign queue_pop = valid && pair_index[4:0] == 5'd31;
  assign marker_half = band_start ? apply_half : marker_half_held;
  assign marker_bad = underrun_found[marker_half] && pair_index[8:5] >= (marker_half ? underrun_tile[7:4] : underrun_tile[3:0]);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
      marker_half_held <= 1'b0;
    end else if (valid) begin
      pair_index <= pair_index + 9'd1;
      marker_half_held <= marker_half;
    end
  end

  // gain times median, test moved to the same scale
  logic               product_valid;
  logic               product_sof;
  logic               product_sob;
  logic               product_bad;
  logic [24:0]        product [2];
  logic signed [17:0] base [2];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_sof <= 1'b0;
      product_sob <= 1'b0;
      product_bad <= 1'b0;
      product <= '{default: '0};
      base <= '{default: '0};
    end else begin
      product_valid <= valid;
      product_sof <= valid && band_start && apply_first;
      product_sob <= valid && band_start;
      product_bad <= valid && marker_bad;
      for (int p = 0; p < 2; p++) begin
        product[p] <= queue_gain[0] * median[9*p +: 9];
        base[p] <= signed'({4'd0, test[8*p +: 8], 6'd0}) + queue_offset[0];
      end
    end
  end

  // residual before saturation, floor((t * 2^15 - gain * m - offset * 2^9 + 2^14) / 2^15)
  logic               rounded_valid;
  logic               rounded_sof;
  logic               rounded_sob;
  logic               rounded_bad;
  logic signed [27:0] remainder [2];
  logic signed [12:0] rounded [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      remainder[p] = signed'({base[p], 9'd0}) - signed'({3'd0, product[p]});
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_sof <= 1'b0;
      rounded_sob <= 1'b0;
      rounded_bad <= 1'b0;
      rounded <= '{default: '0};
    end else begin
      rounded_valid <= product_valid;
      rounded_sof <= product_sof;
      rounded_sob <= product_sob;
      rounded_bad <= product_bad;
      for (int p = 0; p < 2; p++) begin
        rounded[p] <= 13'(remainder[p] >>> 15);
      end
    end
  end

  // saturation to nine bits
  logic                           residual_valid;
  logic                           residual_sof;
  logic                           residual_sob;
  logic                           residual_bad;
  logic signed [RESIDUAL_BITS-1:0] residual [2];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_sof <= 1'b0;
      residual_sob <= 1'b0;
      residual_bad <= 1'b0;
      residual <= '{default: '0};
    end else begin
      residual_valid <= rounded_valid;
      residual_sof <= rounded_sof;
      residual_sob <= rounded_sob;
      residual_bad <= rounded_bad;
      for (int p = 0; p < 2; p++) begin
        if (rounded[p] > 13'sd255) begin
          residual[p] <= 9'sd255;
        end else if (rounded[p] < -13'sd256) begin
          residual[p] <= -9'sd256;
        end else begin
          residual[p] <= rounded[p][8:0];
        end
      end
    end
  end

  // flag and output registers
  logic [9:0]             magnitude [2];
  logic [RESULT_BITS-1:0] result [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      magnitude[p] = residual[p] < 0 ? 10'(-11'(residual[p])) : 10'(residual[p]);
      result[p] = {magnitude[p] > {2'd0, threshold}, residual[p]};
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_sob <= 1'b0;
      out_bad <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= residual_valid;
      out_sof <= residual_sof;
      out_sob <= residual_sob;
      out_bad <= residual_bad;
      out_data <= {result[1], result[0]};
    end
  end

  // fit round trip, from the first sum beat leaving the lane to the offset beat registered here
  logic       sum_valid_seen;
  logic       trip_active;
  logic [4:0] trip_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_seen <= 1'b0;
      trip_active <= 1'b0;
      trip_cycles <= '0;
    end else begin
      sum_valid_seen <= fit_sum_valid;
      if (fit_sum_valid && !sum_valid_seen) begin
        trip_active <= 1'b1;
        trip_cycles <= 5'd1;
      end else if (coef_push) begin
        trip_active <= 1'b0;
      end else if (trip_active) begin
        trip_cycles <= trip_cycles + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && coef_push) begin
      assert (trip_active && trip_cycles <= 5'(FIT_ROUND_TRIP_MAX)) else $error("fit round trip above %0d cycles", FIT_ROUND_TRIP_MAX);
    end
  end

  always @(posedge datapath_clk) begin
    if (rst_n && valid && tile_start) begin
      assert (queue_count != 3'd0) else $error("no coefficients for tile %0d", pair_index[8:5]);
    end
  end

endmodule
