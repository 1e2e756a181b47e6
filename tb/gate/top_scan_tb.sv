module top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        start = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        done;
  logic        failed;
  logic        shifting;

  always #(PERIOD_NS / 2) clk = !clk;

  // both clocks come from one tester clock in shift; functional inputs idle
  sccc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .llr_tdata      (48'd0),
    .llr_tvalid     (1'b0),
    .llr_tlast      (1'b0),
    .llr_tready     (),
    .dec_tdata      (),
    .dec_tvalid     (),
    .dec_tlast      (),
    .dec_tready     (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  gate_scan_shift #(.CHAINS(8)) u_shift (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed)
  );

  // shift window for the SRAM enable checks
  assign shifting = start === 1'b1 && done === 1'b0 && scan_en === 1'b1 && test_mode === 1'b1;

  `include "gatesim_macros.svh"

  // reset pulse in test mode, where the pins drive every register's reset
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    #1;
    if (failed) $error("gatesim scan: a chain failed");
    $finish;
  end

endmodule
