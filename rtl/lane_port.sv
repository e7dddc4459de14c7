module lane_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        access_enable,
  input  logic        access_write,
  input  logic        access_read,
  input  logic [7:0]  access_address,
  input  logic [63:0] write_data,
  input  logic        stats_load_next,
  output logic [15:0] stats_pixels,
  input  logic        apply_load_next,
  output logic [15:0] apply_pixels,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_background,
  input  logic        bist_invert,
  input  logic        bist_check_next,
  input  logic [1:0]  bist_check_background_next,
  input  logic        bist_check_address_next,
  input  logic        bist_check_invert_next,
  input  logic        bist_clear,
  output logic        bist_fail
);

  function automatic logic [63:0] bist_pattern(input logic [1:0] background, input logic address_bit, input logic invert);
    logic [63:0] pattern;
    case (background)
      2'd0: pattern = 64'h0000_0000_0000_0000;
      2'd1: pattern = 64'h5555_5555_5555_5555 ^ {64{address_bit}};
      2'd2: pattern = 64'h3333_3333_3333_3333;
      default: pattern = 64'h0F0F_0F0F_0F0F_0F0F;
    endcase
    return pattern ^ {64{invert}};
  endfunction

  // functional port registers at the macro pins
  logic       mem_enable;
  logic       write_enable;
  logic       read_enable;
  logic [7:0] address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      address <= '0;
    end else begin
      mem_enable <= access_enable;
      write_enable <= access_write;
      read_enable <= access_read;
      address <= access_address;
    end
  end

  logic [63:0] read_data;

  mrm_sram u_sram (
    .clk(clk),
    .mem_enable(mem_enable && !test_mode),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_mem_enable(bist_mem_enable && !test_mode),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_pattern(bist_background, bist_address[0], bist_invert))
  );

  // read register, only the scan bypass in front of it to keep the access path short
  logic [63:0] bypass_word;
  logic [63:0] read_word;

  assign bypass_word = write_data ^ {53'd0, address, mem_enable, write_enable, read_enable};

  always_ff @(posedge clk) begin
    read_word <= test_mode ? bypass_word : read_data;
  end

  // the port's own copies of the lane's load strobes, slot count and last compare stage, so that the hold
  // registers' clock gates and pixel selects, and the compare, are driven from beside them and not from one
  // register that reaches all five ports. each equals the lane's register of the same name
  logic       stats_load;
  logic       apply_load;
  logic [1:0] slot;
  logic       bist_check;
  logic [1:0] bist_check_background;
  logic       bist_check_address;
  logic       bist_check_invert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_load <= 1'b0;
      apply_load <= 1'b0;
      slot <= 2'd0;
      bist_check <= 1'b0;
      bist_check_background <= '0;
      bist_check_address <= 1'b0;
      bist_check_invert <= 1'b0;
    end else begin
      stats_load <= stats_load_next;
      apply_load <= apply_load_next;
      slot <= slot + 2'd1;
      bist_check <= bist_check_next;
      bist_check_background <= bist_check_background_next;
      bist_check_address <= bist_check_address_next;
      bist_check_invert <= bist_check_invert_next;
    end
  end

  // one hold register per pass, served two pixels per cycle
  logic        stats_clk;
  logic        apply_clk;
  logic [63:0] stats_word;
  logic [63:0] apply_word;

  mrm_clock_gate u_stats_gate (
    .clk(clk),
    .enable(stats_load),
    .test_enable(scan_en),
    .gated_clk(stats_clk)
  );

  always_ff @(posedge stats_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_word <= '0;
    end else begin
      stats_word <= read_word;
    end
  end

  mrm_clock_gate u_apply_gate (
    .clk(clk),
    .enable(apply_load),
    .test_enable(scan_en),
    .gated_clk(apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_word <= '0;
    end else begin
      apply_word <= read_word;
    end
  end

  // the apply pass reads the pair one slot behind, wrapping within the two bits of the slot
  logic [1:0] apply_slot;

  assign apply_slot = slot - 2'd1;
  assign stats_pixels = stats_word[16*slot +: 16];
  assign apply_pixels = apply_word[16*apply_slot +: 16];

  // memory test compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && read_word != bist_pattern(bist_check_background, bist_check_address, bist_check_invert)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
