module lane_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_restart,
  output logic         restart,
  input  logic         in_test_valid,
  input  logic         in_test_sof,
  input  logic [15:0]  in_test_data,
  input  logic         in_ref_valid,
  input  logic         in_ref_sof,
  input  logic [63:0]  in_ref_data,
  output logic         in_ref_ready,
  input  logic         write_slot,
  input  logic         ref_window_allowed,
  output logic [10:0]  test_position,
  output logic         test_pending,
  output logic         test_completing,
  output logic         test_frame_start,
  output logic         test_band_first,
  output logic [63:0]  test_word,
  output logic         test_idle,
  output logic [10:0]  ref_position,
  output logic         ref_pending,
  output logic         ref_completing,
  output logic         ref_frame_start,
  output logic [255:0] ref_words,
  output logic         ref_idle
);

  // boundary registers
  logic        test_valid;
  logic        test_sof;
  logic [15:0] test_beat;
  logic        ref_valid;
  logic        ref_sof;
  logic [63:0] ref_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      test_valid <= 1'b0;
      test_sof <= 1'b0;
      test_beat <= '0;
      ref_valid <= 1'b0;
      ref_sof <= 1'b0;
      ref_beat <= '0;
    end else begin
      restart <= in_restart;
      test_valid <= in_test_valid;
      test_sof <= in_test_sof;
      test_beat <= in_test_data;
      ref_valid <= in_ref_valid;
      ref_sof <= in_ref_sof;
      ref_beat <= in_ref_data;
    end
  end

  // test word assembly
  logic [1:0]  test_beats;
  logic [47:0] test_assembly;
  logic        test_first;
  logic        test_pending_first;
  logic        test_take;
  logic        test_band_start;
  logic        test_last_word;
  logic        test_keep_pending;
  logic        test_assembly_clk;
  logic        test_word_clk;

  assign test_take = test_valid && !restart;
  assign test_completing = test_take && !test_sof && test_beats == 2'd3;
  assign test_frame_start = test_take && test_sof;
  assign test_band_start = test_position[6:0] == 7'd0;
  assign test_last_word = test_position[6:0] == 7'd127;

  // a start of frame or a restart drops the partial band, but a pending last word of the previous band is kept
  assign test_keep_pending = test_band_start || !(restart || (test_take && test_sof));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_beats <= 2'd0;
      test_position <= '0;
      test_pending <= 1'b0;
      test_first <= 1'b0;
      test_pending_first <= 1'b0;
    end else begin
      test_pending <= test_completing || (test_pending && !write_slot && test_keep_pending);
      if (restart) begin
        test_beats <= 2'd0;
        test_position[6:0] <= 7'd0;
      end else if (test_take && test_sof) begin
        test_beats <= 2'd1;
        test_position[6:0] <= 7'd0;
        test_first <= 1'b1;
      end else if (test_completing) begin
        test_beats <= 2'd0;
        test_position <= test_position + 11'd1;
        test_pending_first <= test_first;
        test_first <= test_first && !test_last_word;
      end else if (test_take) begin
        test_beats <= test_beats + 2'd1;
      end
    end
  end

  mrm_clock_gate u_test_assembly_gate (
    .clk(clk),
    .enable(test_take),
    .test_enable(scan_en),
    .gated_clk(test_assembly_clk)
  );

  always_ff @(posedge test_assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_assembly <= '0;
    end else begin
      test_assembly <= {test_beat, test_assembly[47:16]};
    end
  end

  mrm_clock_gate u_test_word_gate (
    .clk(clk),
    .enable(test_completing),
    .test_enable(scan_en),
    .gated_clk(test_word_clk)
  );

  always_ff @(posedge test_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_word <= '0;
    end else begin
      test_word <= {test_beat, test_assembly};
    end
  end

  assign test_band_first = test_pending ? test_pending_first : test_first;
  assign test_idle = !test_valid && test_beats == 2'd0 && test_band_start && !test_pending;

  // reference word assembly, all four references at once
  logic [1:0]   ref_beats;
  logic         ref_take;
  logic         ref_band_start;
  logic         ref_keep_pending;

  assign ref_take = ref_valid && !restart;
  assign ref_completing = ref_take && !ref_sof && ref_beats == 2'd3;
  assign ref_frame_start = ref_take && ref_sof;
  assign ref_band_start = ref_position[6:0] == 7'd0;
  assign ref_keep_pending = !restart && (ref_band_start || !(ref_take && ref_sof));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_beats <= 2'd0;
      ref_position <= '0;
      ref_pending <= 1'b0;
    end else begin
      ref_pending <= ref_completing || (ref_pending && !write_slot && ref_keep_pending);
      if (restart) begin
        ref_beats <= 2'd0;
        ref_position <= {test_position[10:7], 7'd0};
      end else if (ref_take && ref_sof) begin
        ref_beats <= 2'd1;
        ref_position[6:0] <= 7'd0;
      end else if (ref_completing) begin
        ref_beats <= 2'd0;
        ref_position <= ref_position + 11'd1;
      end else if (ref_take) begin
        ref_beats <= ref_beats + 2'd1;
      end
    end
  end

  // each reference has its own gates, so that its gated registers stay beside its macro port
  for (genvar r = 0; r < 4; r++) begin : g_ref
    logic        assembly_clk;
    logic        word_clk;
    logic [47:0] assembly;
    logic [63:0] word;

    mrm_clock_gate u_assembly_gate (
      .clk(clk),
      .enable(ref_take),
      .test_enable(scan_en),
      .gated_clk(assembly_clk)
    );

    always_ff @(posedge assembly_clk or negedge rst_n) begin
      if (!rst_n) begin
        assembly <= '0;
      end else begin
        assembly <= {ref_beat[16*r +: 16], assembly[47:16]};
      end
    end

    mrm_clock_gate u_word_gate (
      .clk(clk),
      .enable(ref_completing),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {ref_beat[16*r +: 16], assembly};
      end
    end

    assign ref_words[64*r +: 64] = word;
  end

  assign ref_idle = !ref_valid && ref_beats == 2'd0 && ref_band_start && !ref_pending;

  // the scheduler checks every word that beats accepted after this cycle can reach
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ref_ready <= 1'b0;
    end else begin
      in_ref_ready <= ref_window_allowed;
    end
  end

endmodule
