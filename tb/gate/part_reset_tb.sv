module part_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.333;
  localparam real RESET_NS = 200.0;
  localparam int CHECK_FROM = 1;
  localparam int CYCLES = 400;
  localparam int CONTROLS = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // first rising edge at 1 ns, so the release falls between edges
  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  logic        llrw_ready;
  logic        inr_valid;
  logic [8:0]  inr_addr;
  logic [4:0]  inr_tag;
  logic        inw_valid;
  logic [8:0]  inw_addr;
  logic [15:0] inw_data;
  logic        otr_valid;
  logic [10:0] otr_step;
  logic        otw_valid;
  logic [10:0] otw_addr;
  logic [15:0] otw_data;
  logic        nii_valid;
  logic [11:0] nii_data;
  logic        hd_valid;
  logic [7:0]  hd_data;
  logic        fc_stat_valid;
  logic [4:0]  fc_stat_data;
  logic        cfg_rvalid;
  logic [7:0]  cfg_rdata;
  logic [1:0]  scan_out;

  // functional mode, every input idle, run high and no advance
  sccc_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .part_id       (2'd1),
    .llrw_valid    (1'b0),
    .llrw_ready    (llrw_ready),
    .llrw_data     (28'd0),
    .inr_valid     (inr_valid),
    .inr_addr      (inr_addr),
    .inr_tag       (inr_tag),
    .inr_rvalid    (1'b0),
    .inr_rtag      (5'd0),
    .inr_rdata     (16'd0),
    .inw_valid     (inw_valid),
    .inw_addr      (inw_addr),
    .inw_data      (inw_data),
    .otr_valid     (otr_valid),
    .otr_step      (otr_step),
    .otr_rvalid    (1'b0),
    .otr_rtag      (5'd0),
    .otr_raddr     (11'd0),
    .otr_rdata     (16'd0),
    .otw_valid     (otw_valid),
    .otw_addr      (otw_addr),
    .otw_data      (otw_data),
    .nii_valid     (nii_valid),
    .nii_data      (nii_data),
    .nii_in_valid  (1'b0),
    .nii_in_data   (12'd0),
    .hd_valid      (hd_valid),
    .hd_data       (hd_data),
    .fc_run        (1'b1),
    .fc_adv        (1'b0),
    .fc_start      (1'b0),
    .fc_parity     (1'b0),
    .fc_final      (1'b0),
    .fc_stat_valid (fc_stat_valid),
    .fc_stat_data  (fc_stat_data),
    .cfg_valid     (1'b0),
    .cfg_data      (8'd0),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata)
  );

  // control outputs, and the data each one qualifies
  logic [CONTROLS-1:0] controls;
  logic [CONTROLS-1:0] data_unknown;
  string names [CONTROLS] = '{"llrw_ready", "inr_valid", "inw_valid", "otr_valid", "otw_valid", "nii_valid",
                              "hd_valid", "fc_stat_valid", "cfg_rvalid"};

  assign controls = {cfg_rvalid, fc_stat_valid, hd_valid, nii_valid, otw_valid, otr_valid, inw_valid, inr_valid,
                     llrw_ready};
  assign data_unknown = {$isunknown(cfg_rdata), $isunknown(fc_stat_data),
                         $isunknown(hd_data), $isunknown(nii_data),
                         $isunknown({otw_addr, otw_data}), $isunknown(otr_step), $isunknown({inw_addr, inw_data}),
                         $isunknown({inr_addr, inr_tag}), 1'b0};

  int errors = 0;
  real known_at [CONTROLS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) known_at[i] = -1.0;
    #(RESET_NS);
    rst_n = 1'b1;
    $display("gatesim reset: reset released at %0.3f ns, checks from rising edge %0d after it", $realtime, CHECK_FROM);
    repeat (CHECK_FROM) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          errors++;
          if (errors <= 5) $display("gatesim reset: %s is %b at %0.3f ns", names[i], controls[i], $realtime);
        end else if (controls[i] === 1'b1 && data_unknown[i]) begin
          errors++;
          if (errors <= 5) $display("gatesim reset: data of %s unknown while valid at %0.3f ns", names[i], $realtime);
        end
      end
    end
    for (int i = 0; i < CONTROLS; i++)
      $display("gatesim reset: %-14s known from %0.3f ns, ends at %b", names[i], known_at[i], controls[i]);
    $display("gatesim reset: scan_out ends at %b", scan_out);
    if (errors == 0) begin
      $display("gatesim reset: PASS %0d control outputs known in %0d cycles", CONTROLS, CYCLES);
    end else begin
      $display("gatesim reset: FAIL %0d unknown samples", errors);
      $error("gatesim reset: unknown control output");
    end
    $finish;
  end

  // first time each control output is known, for the record
  always @(controls) begin
    for (int i = 0; i < CONTROLS; i++)
      if (known_at[i] < 0.0 && !$isunknown(controls[i])) known_at[i] = $realtime;
  end

endmodule
