module sccc_part_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sccc_part_pkg::*;

  localparam real PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 8;
  localparam int RESPONSE_CYCLES = 64;
  localparam int BIST_CYCLES = 20000;
  localparam int READ_CHUNKS = CFG_READ_W / CFG_CHUNK_W;
  localparam int REQUEST_CHUNKS = (CFG_WORD_W + CFG_CHUNK_W - 1) / CFG_CHUNK_W;

  localparam int BUSY_READ_CYCLES = 1024;

  // stuck cell of the inner alpha macro in the second run. It is placed so that bit 31 of the faulty signature
  // is set, which a stuck-at-0 bit of the signature read would clear.
  localparam int FAULT_ROW = 37;
  localparam int FAULT_BIT = 42;
  localparam logic FAULT_VALUE = 1'b1;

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

  // BIST pins at the three macros: enable and memory enable of each
  logic [5:0] macro_bist;

  assign macro_bist = {dut.u_llr_mem.u_macro.A_BIST_EN, dut.u_llr_mem.u_macro.A_BIST_MEN,
                       dut.u_inner_alpha_mem.u_macro.A_BIST_EN, dut.u_inner_alpha_mem.u_macro.A_BIST_MEN,
                       dut.u_outer_alpha_mem.u_macro.A_BIST_EN, dut.u_outer_alpha_mem.u_macro.A_BIST_MEN};

  // signature registers of the three engines
  logic [31:0] engine_signature [3];

  assign engine_signature[0] = dut.u_bist.u_bist_llr.signature;
  assign engine_signature[1] = dut.u_bist.u_bist_inner.signature;
  assign engine_signature[2] = dut.u_bist.u_bist_outer.signature;

  // the stuck cell is written back after every edge, so that every read of the row sees it
  bit stuck = 1'b0;

  always @(negedge clk)
    if (stuck)
      dut.u_inner_alpha_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ROW][FAULT_BIT] = FAULT_VALUE;

  longint cycle = 0;
  int     errors = 0;
  int     reads = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report_error(string reason);
    errors++;
    $display("part bist: cycle %0d: %s", cycle, reason);
  endtask

  task automatic send_request(input logic [CFG_WORD_W-1:0] request);
    for (int chunk = 0; chunk < REQUEST_CHUNKS; chunk++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_data = request[chunk*CFG_CHUNK_W +: CFG_CHUNK_W];
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = '0;
  endtask

  // request word {wdata, addr, write}, low chunk first; the answer in chunks on consecutive cycles
  task automatic read_register(input logic [3:0] addr, output logic [31:0] rdata);
    logic [READ_CHUNKS*CFG_CHUNK_W-1:0] response;
    int                                 wait_cycles;
    send_request({32'h0, addr, 1'b0});
    wait_cycles = 0;
    while (cfg_rvalid !== 1'b1) begin
      if (cfg_rvalid !== 1'b0 || wait_cycles == RESPONSE_CYCLES)
        $fatal(1, "part bist: no read response to register %0d (cfg_rvalid %b)", addr, cfg_rvalid);
      wait_cycles++;
      @(negedge clk);
    end
    for (int chunk = 0; chunk < READ_CHUNKS; chunk++) begin
      if (chunk > 0) @(negedge clk);
      if (cfg_rvalid !== 1'b1)
        $fatal(1, "part bist: read response to register %0d broke off after %0d chunks", addr, chunk);
      response[chunk*CFG_CHUNK_W +: CFG_CHUNK_W] = cfg_rdata;
    end
    @(negedge clk);
    rdata = response[CFG_READ_W-1:0];
    if ($isunknown(rdata))
      report_error($sformatf("register %0d reads %08h", addr, rdata));
    reads++;
  endtask

  task automatic start_bist();
    send_request({32'h1, 4'd0, 1'b1});
    repeat (2) @(negedge clk);
  endtask

  // after done every register reads its engine's signature
  task automatic read_signatures(input string what, output logic [31:0] signatures [3]);
    for (int macro = 0; macro < 3; macro++) begin
      read_register(4'(macro + 1), signatures[macro]);
      if (signatures[macro] !== engine_signature[macro])
        report_error($sformatf("%s: register %0d reads %08h, engine signature %08h", what, macro + 1,
                               signatures[macro], engine_signature[macro]));
    end
  endtask

  // while busy every signature register reads 0. The read is made once the alpha engines are done and the llr
  // engine still runs, so that all three engine signatures are nonzero and the check can fail.
  task automatic expect_hidden_signatures(input string what);
    logic [31:0] value;
    logic [31:0] status;
    for (int macro = 0; macro < 3; macro++) begin
      if (engine_signature[macro] === 32'h0)
        report_error($sformatf("%s: engine signature %0d is 0 during the busy read", what, macro + 1));
      read_register(4'(macro + 1), value);
      if (value !== 32'h0)
        report_error($sformatf("%s: register %0d reads %08h while busy, expected 0", what, macro + 1, value));
    end
    read_register(4'd0, status);
    if (status[1:0] !== 2'b01)
      report_error($sformatf("%s: status %08h after the busy read of the signatures, expected busy", what,
                             status));
  endtask

  // status [0] busy, [1] done, [2] any fail, [3] llr, [4] inner alpha, [5] outer alpha
  task automatic bist_until_done(input string what, input bit fault_free, output logic [31:0] status,
                                 output longint length);
    longint started;
    bit     hidden_checked;
    started = cycle;
    hidden_checked = 1'b0;
    start_bist();
    read_register(4'd0, status);
    if (status[1:0] !== 2'b01 || status[5:2] !== 4'h0)
      report_error($sformatf("%s: status %08h right after the start, expected busy alone", what, status));
    do begin
      if (!hidden_checked && cycle - started >= BUSY_READ_CYCLES) begin
        expect_hidden_signatures(what);
        hidden_checked = 1'b1;
      end
      read_register(4'd0, status);
      if (fault_free && status[5:2] !== 4'h0)
        report_error($sformatf("%s: status %08h, fail set in a run without a fault", what, status));
      if (cycle - started > BIST_CYCLES)
        $fatal(1, "part bist: %s did not finish within %0d cycles (status %08h)", what, BIST_CYCLES, status);
    end while (status[1:0] !== 2'b10);
    length = cycle - started;
    if (!hidden_checked)
      report_error($sformatf("%s: done after %0d cycles, before the busy read of the signatures", what, length));
  endtask

  // a BIST that has ended leaves bist_en low and every macro's BIST port idle
  task automatic expect_released(input string what);
    repeat (4) @(negedge clk);
    if (macro_bist !== '0)
      report_error($sformatf("%s: macro BIST pins %b (enable and memory enable of llr, inner, outer)", what,
                             macro_bist));
  endtask

  task automatic reset_partition();
    @(negedge clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] first [3];
    logic [31:0] faulty [3];
    logic [31:0] last [3];
    logic [31:0] value;
    longint      length;
    longint      stop_at;

    reset_partition();
    expect_released("after reset");

    // first run: no fault
    bist_until_done("first BIST", 1'b1, status, length);
    if (status[5:0] !== 6'b000010)
      report_error($sformatf("first BIST: status %08h, expected done without fail", status));
    read_signatures("first BIST", first);
    $display("part bist: first BIST, %0d cycles, signatures llr %08h inner %08h outer %08h", length, first[0],
             first[1], first[2]);
    expect_released("first BIST");

    // second run, straight after: a stuck cell in the inner alpha macro fails it
    stuck = 1'b1;
    bist_until_done("second BIST", 1'b0, status, length);
    stuck = 1'b0;
    if (status[5:0] !== 6'b010110)
      report_error($sformatf("second BIST: status %08h, expected done with fail of the inner alpha macro alone",
                             status));
    read_signatures("second BIST", faulty);
    if (engine_signature[1][31] !== 1'b1)
      report_error($sformatf("second BIST: inner alpha signature %08h has bit 31 clear, move the stuck cell to set it",
                             engine_signature[1]));
    if (faulty[1] === first[1])
      report_error($sformatf("second BIST: inner alpha signature %08h equals that of the first run", faulty[1]));
    if (faulty[0] !== first[0] || faulty[2] !== first[2])
      report_error($sformatf("second BIST: llr %08h and outer %08h signatures, first run %08h and %08h",
                             faulty[0], faulty[2], first[0], first[2]));
    $display("part bist: second BIST with bit %0d of row %0d stuck at %0d: status %08h, inner signature %08h",
             FAULT_BIT, FAULT_ROW, FAULT_VALUE, status, faulty[1]);
    expect_released("second BIST");

    // third run, stopped by a reset half way: bist_en drops while the engines are busy
    start_bist();
    stop_at = cycle + length / 2;
    while (cycle < stop_at)
      @(negedge clk);
    if (dut.bist_en !== 1'b1 || dut.u_llr_mem.u_macro.A_BIST_MEN !== 1'b1)
      report_error($sformatf("third BIST: not running %0d cycles after its start (macro BIST pins %b)",
                             length / 2, macro_bist));
    @(negedge clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD_NS / 4);
    if (macro_bist !== '0)
      report_error($sformatf("third BIST: macro BIST pins %b three edges into the reset", macro_bist));
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int index = 0; index < 4; index++) begin
      read_register(4'(index), value);
      if (value !== 32'h0)
        report_error($sformatf("after a reset during BIST: register %0d reads %08h", index, value));
    end
    expect_released("reset during BIST");
    $display("part bist: third BIST stopped by a reset after %0d cycles", length / 2);

    // fourth run in full: a passing run with the signatures of the first
    bist_until_done("fourth BIST", 1'b1, status, length);
    if (status[5:0] !== 6'b000010)
      report_error($sformatf("fourth BIST: status %08h, expected done without fail", status));
    read_signatures("fourth BIST", last);
    for (int macro = 0; macro < 3; macro++)
      if (last[macro] !== first[macro])
        report_error($sformatf("fourth BIST: signature %0d %08h, first run %08h", macro + 1, last[macro],
                               first[macro]));
    expect_released("fourth BIST");

    if (errors != 0) begin
      $display("BENCH FAIL part bist: %0d errors in %0d reads", errors, reads);
      $fatal(1, "part bist: %0d errors", errors);
    end
    $display("part bist: four BIST runs, %0d reads", reads);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL part bist: time-out");
    $fatal(1, "part bist: time-out");
  end

endmodule
