module top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 4 * RING_PERIOD_NS;
  localparam int CHECK_FROM = 3;
  localparam int CYCLES = 1000;
  localparam int RING_CYCLES = 160;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // first rising edges at 1 ns and 13 ns, so the release falls between edges of both clocks
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  initial begin
    #13.0;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2);
    end
  end

  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        llr_tready;
  logic [31:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tlast;
  logic [7:0]  scan_out;

  // functional mode, every input idle, the decision sink ready
  sccc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .llr_tdata      (48'd0),
    .llr_tvalid     (1'b0),
    .llr_tlast      (1'b0),
    .llr_tready     (llr_tready),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tlast      (dec_tlast),
    .dec_tready     (1'b1),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int core_done = 0;
  int ring_done = 0;
  real tready_known = -1.0;
  real tvalid_known = -1.0;
  real ring_known = -1.0;
  real tready_rise = -1.0;

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("gatesim reset: both resets released at %0.3f ns, checks from rising edge %0d of each clock after it",
             $realtime, CHECK_FROM);
  end

  // core outputs: llr_tready and dec_tvalid, with dec_tdata and dec_tlast under dec_tvalid
  initial begin
    wait (rst_n === 1'b1);
    repeat (CHECK_FROM) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if ($isunknown(llr_tready)) report("llr_tready", llr_tready);
      if ($isunknown(dec_tvalid)) report("dec_tvalid", dec_tvalid);
      else if (dec_tvalid && $isunknown({dec_tdata, dec_tlast})) report("dec_tdata/dec_tlast under dec_tvalid", 1'bx);
      if (llr_tready === 1'b1 && tready_rise < 0.0) tready_rise = $realtime;
    end
    core_done = 1;
  end

  // ring output: ring_out_valid, with ring_out_data under it
  initial begin
    wait (ring_rst_n === 1'b1);
    repeat (CHECK_FROM) @(posedge ring_clk);
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      if ($isunknown(ring_out_valid)) report("ring_out_valid", ring_out_valid);
      else if (ring_out_valid && $isunknown(ring_out_data)) report("ring_out_data under ring_out_valid", 1'bx);
    end
    ring_done = 1;
  end

  task automatic report(input string name, input logic value);
    errors++;
    if (errors <= 5) $display("gatesim reset: %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  always @(llr_tready) if (tready_known < 0.0 && !$isunknown(llr_tready)) tready_known = $realtime;
  always @(dec_tvalid) if (tvalid_known < 0.0 && !$isunknown(dec_tvalid)) tvalid_known = $realtime;
  always @(ring_out_valid) if (ring_known < 0.0 && !$isunknown(ring_out_valid)) ring_known = $realtime;

  initial begin
    wait (core_done && ring_done);
    $display("gatesim reset: llr_tready     known from %0.3f ns, ends at %b, first high at %0.3f ns",
             tready_known, llr_tready, tready_rise);
    $display("gatesim reset: dec_tvalid     known from %0.3f ns, ends at %b", tvalid_known, dec_tvalid);
    $display("gatesim reset: ring_out_valid known from %0.3f ns, ends at %b", ring_known, ring_out_valid);
    $display("gatesim reset: scan_out ends at %b", scan_out);
    if (errors == 0) begin
      $display("gatesim reset: PASS 3 control outputs known in %0d core and %0d ring cycles", CYCLES, RING_CYCLES);
    end else begin
      $display("gatesim reset: FAIL %0d unknown samples", errors);
      $error("gatesim reset: unknown control output");
    end
    $finish;
  end

endmodule
