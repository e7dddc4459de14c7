`timescale 1ns/1ps

module idle_case_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic [7:0] data_in = '0;
  logic [7:0] data_out;
  bit open_gate;
  bit stop_clock;
  bit clock_held;
  realtime load_start;
  realtime idle_start;

  idle_case dut (.clk(clk), .rst_n(rst_n), .enable(enable), .data_in(data_in), .data_out(data_out));

  always #5 if (!clock_held) clk = ~clk;

  initial begin
    // +open_gate leaves the clock gate open while idle, which the idle power check must fail
    open_gate = $test$plusargs("open_gate");
    // +stop_clock stops the part's clock port itself while idle, as a gate ahead of the part does, with its own
    // gate left open: the check must read the stopped clock from the simulation, not the SDC's clock
    stop_clock = $test$plusargs("stop_clock");
    #22 rst_n = 1'b1;
    @(negedge clk);

    // load
    enable = 1'b1;
    repeat (10) @(negedge clk);
    load_start = $realtime;
    repeat (210) begin
      @(negedge clk);
      data_in = $urandom;
    end
    $display("FIGURE load_start_ns %0.1f", load_start);
    $display("FIGURE load_end_ns %0.1f", $realtime);

    // idle, with the data held
    data_in = 8'ha5;
    enable = open_gate | stop_clock;
    repeat (10) @(negedge clk);
    clock_held = stop_clock;
    #2;
    idle_start = $realtime;
    // one data change halfway, so that the window of a stopped clock holds a time step
    repeat (110) #10;
    if (stop_clock)
      data_in = 8'h5a;
    repeat (110) #10;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
