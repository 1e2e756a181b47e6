module sccc_part_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sccc_part_pkg::*;

  localparam real PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 8;
  localparam int RESPONSE_CYCLES = 64;
  localparam int READ_CHUNKS = CFG_READ_W / CFG_CHUNK_W;
  localparam int REQUEST_CHUNKS = (CFG_WORD_W + CFG_CHUNK_W - 1) / CFG_CHUNK_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  logic [1:0]             part_id = 2'd0;
  logic                   cfg_valid = 1'b0;
  logic [CFG_CHUNK_W-1:0] cfg_data = '0;
  logic                   cfg_rvalid;
  logic [CFG_CHUNK_W-1:0] cfg_rdata;

  // verilator lint_off UNUSEDSIGNAL
  logic                    llrw_ready;
  logic                    inr_valid;
  logic [8:0]              inr_addr;
  logic [4:0]              inr_tag;
  logic                    inw_valid;
  logic [8:0]              inw_addr;
  logic [15:0]             inw_data;
  logic                    otr_valid;
  logic [10:0]             otr_step;
  logic                    otw_valid;
  logic [10:0]             otw_addr;
  logic [15:0]             otw_data;
  logic                    nii_valid;
  logic [NII_CHUNK_W-1:0]  nii_data;
  logic                    hd_valid;
  logic [HD_CHUNK_W-1:0]   hd_data;
  logic                    fc_stat_valid;
  logic [STAT_CHUNK_W-1:0] fc_stat_data;
  logic [1:0]              scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // functional mode, every other input idle
  sccc_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .part_id       (part_id),
    .llrw_valid    (1'b0),
    .llrw_ready    (llrw_ready),
    .llrw_data     ('0),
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
    .nii_in_data   ('0),
    .hd_valid      (hd_valid),
    .hd_data       (hd_data),
    .fc_run        (1'b0),
    .fc_adv        (1'b0),
    .fc_start      (1'b0),
    .fc_parity     (1'b0),
    .fc_final      (1'b0),
    .fc_stat_valid (fc_stat_valid),
    .fc_stat_data  (fc_stat_data),
    .cfg_valid     (cfg_valid),
    .cfg_data      (cfg_data),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata)
  );

  logic [15:0] version;
  int          reads = 0;
  int          errors = 0;

  // reset with part_id changed while it is held, released between clock edges
  task automatic reset_partition(input logic [1:0] id);
    @(negedge clk);
    rst_n = 1'b0;
    part_id = id;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // request word {wdata, addr, write} in chunks on consecutive cycles, low chunk first
  task automatic read_register(input logic [3:0] addr, output logic [31:0] rdata);
    logic [CFG_WORD_W-1:0]                request;
    logic [READ_CHUNKS*CFG_CHUNK_W-1:0]   response;
    int                                   wait_cycles;

    request = {32'h0, addr, 1'b0};
    for (int chunk = 0; chunk < REQUEST_CHUNKS; chunk++) begin
      @(negedge clk);
      if (cfg_rvalid !== 1'b0) $fatal(1, "part regs: cfg_rvalid is %b while a request is sent", cfg_rvalid);
      cfg_valid = 1'b1;
      cfg_data = request[chunk*CFG_CHUNK_W +: CFG_CHUNK_W];
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = '0;

    wait_cycles = 0;
    while (cfg_rvalid !== 1'b1) begin
      if (cfg_rvalid !== 1'b0) $fatal(1, "part regs: cfg_rvalid is %b at %0.3f ns", cfg_rvalid, $realtime);
      if (wait_cycles == RESPONSE_CYCLES)
        $fatal(1, "part regs: no read response to address %0d within %0d cycles", addr, RESPONSE_CYCLES);
      wait_cycles++;
      @(negedge clk);
    end

    // response chunks on consecutive cycles, then valid falls
    for (int chunk = 0; chunk < READ_CHUNKS; chunk++) begin
      if (chunk > 0) @(negedge clk);
      if (cfg_rvalid !== 1'b1)
        $fatal(1, "part regs: read response to address %0d broke off after %0d chunks", addr, chunk);
      response[chunk*CFG_CHUNK_W +: CFG_CHUNK_W] = cfg_rdata;
    end
    @(negedge clk);
    if (cfg_rvalid !== 1'b0)
      $fatal(1, "part regs: read response to address %0d longer than %0d chunks", addr, READ_CHUNKS);
    rdata = response[CFG_READ_W-1:0];
    reads++;
  endtask

  // a mismatch is counted and the run goes on, so that every read is printed before the verdict
  task automatic check(input logic [3:0] addr, input logic [31:0] actual, input logic [31:0] expected);
    string verdict;
    verdict = "ok";
    if (actual[31:16] !== expected[31:16]) verdict = "MISMATCH in bits 31:16";
    if (actual[15:0] !== expected[15:0])
      verdict = (verdict == "ok") ? "MISMATCH in bits 15:0" : "MISMATCH in both halves";
    if (verdict != "ok") errors++;
    $display("part regs: part_id %0d, register %0d read 0x%08h, expected 0x%08h, %s", part_id, addr, actual,
             expected, verdict);
  endtask

  initial begin
    logic [31:0] rdata;

    if (!$value$plusargs("version=%h", version)) version = 16'h0001;
    $display("part regs: expected version 0x%04h", version);

    for (int id = 0; id < 4; id++) begin
      reset_partition(2'(id));
      read_register(4'd4, rdata);
      check(4'd4, rdata, {version, 14'h0, 2'(id)});

      // status with no bist run, then an unused address
      if (id == 0) begin
        read_register(4'd0, rdata);
        check(4'd0, rdata, 32'h0);
        read_register(4'd5, rdata);
        check(4'd5, rdata, 32'h0);
      end
    end

    if (errors != 0) $fatal(1, "part regs: FAIL %0d mismatches in %0d reads", errors, reads);
    $display("part regs: PASS %0d reads", reads);
    $display("BENCH PASS");
    $finish;
  end

  // the whole run takes a few microseconds
  initial begin
    #50us;
    $fatal(1, "part regs: time-out at %0.3f ns", $realtime);
  end

endmodule
