// The index of the lane ports' pixel select with its sign bit set, as sign-off's mutant 32 of the lane makes
// it (w[$signed({1'b1, slot, 4'h0}) +: 16]). Under Verilog's rules that index lies outside the word and the
// read gives unknown bits; Verilator folds it back into the word and prints the same pixels on both lines.
// Run with: verilator --binary --timing -Wno-fatal tests/cases/checks/index_sign.sv && obj_dir/Vindex_sign
module index_sign;
  logic [63:0] w = 64'h4444_3333_2222_1111;
  logic [1:0] slot;
  logic sign;
  logic [15:0] y;
  initial begin
    for (int s = 0; s < 4; s++) begin
      slot = s[1:0];
      sign = 1'b0; #1 y = w[$signed({sign, slot, 4'h0}) +: 16]; $display("slot %0d index %0d: %h", s, 16 * s, y);
      sign = 1'b1; #1 y = w[$signed({sign, slot, 4'h0}) +: 16]; $display("slot %0d index %0d: %h", s, 16 * s - 64, y);
    end
    $finish;
  end
endmodule
