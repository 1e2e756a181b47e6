module part_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 50.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        start = 1'b0;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic        done;
  logic        failed;
  logic        shifting;

  always #(PERIOD_NS / 2) clk = !clk;

  // functional inputs idle, test mode on
  sccc_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .part_id       (2'd0),
    .llrw_valid    (1'b0),
    .llrw_ready    (),
    .llrw_data     (28'd0),
    .inr_valid     (),
    .inr_addr      (),
    .inr_tag       (),
    .inr_rvalid    (1'b0),
    .inr_rtag      (5'd0),
    .inr_rdata     (16'd0),
    .inw_valid     (),
    .inw_addr      (),
    .inw_data      (),
    .otr_valid     (),
    .otr_step      (),
    .otr_rvalid    (1'b0),
    .otr_rtag      (5'd0),
    .otr_raddr     (11'd0),
    .otr_rdata     (16'd0),
    .otw_valid     (),
    .otw_addr      (),
    .otw_data      (),
    .nii_valid     (),
    .nii_data      (),
    .nii_in_valid  (1'b0),
    .nii_in_data   (12'd0),
    .hd_valid      (),
    .hd_data       (),
    .fc_run        (1'b0),
    .fc_adv        (1'b0),
    .fc_start      (1'b0),
    .fc_parity     (1'b0),
    .fc_final      (1'b0),
    .fc_stat_valid (),
    .fc_stat_data  (),
    .cfg_valid     (1'b0),
    .cfg_data      (8'd0),
    .cfg_rvalid    (),
    .cfg_rdata     ()
  );

  gate_scan_shift #(.CHAINS(2)) u_shift (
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

  // reset pulse in test mode, where the pin drives every register's reset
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
