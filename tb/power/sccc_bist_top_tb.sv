module sccc_bist_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 50.17;
  localparam real RESET_NS = 200.0;
  localparam logic [3:0] NODE = 4'h1;
  localparam int MAX_FRAMES = 16;
  localparam int BIST_CYCLES = 100000;
  localparam int READY_CYCLES = 2000;
  localparam int FRAME_CYCLES = 20000;

  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_BIST = 8'h02;
  localparam logic [7:0] REG_FRAMES = 8'h07;
  localparam logic [7:0] REG_BANK_MISR = 8'h10;
  localparam logic [7:0] REG_PART = 8'h20;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  // the macro that +sram_fault names: bank B2, signature register 0x16
  localparam int FAULT_BANK = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [47:0] llr_tdata = '0;
  logic        llr_tvalid = 1'b0;
  logic        llr_tlast = 1'b0;
  logic        llr_tready;
  logic [31:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tlast;
  logic        dec_tready = 1'b1;
  logic [7:0]  scan_out;

  sccc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .llr_tdata      (llr_tdata),
    .llr_tvalid     (llr_tvalid),
    .llr_tlast      (llr_tlast),
    .llr_tready     (llr_tready),
    .dec_tdata      (dec_tdata),
    .dec_tvalid     (dec_tvalid),
    .dec_tlast      (dec_tlast),
    .dec_tready     (dec_tready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD_NS / 3.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic report_error(string reason);
    errors++;
    $display("top bist: cycle %0d: %s", cycle, reason);
  endtask

  task automatic give_up(string reason);
    $display("BENCH FAIL top bist: %s (cycle %0d, %0d errors before)", reason, cycle, errors);
    $fatal(1, "top bist: %s", reason);
  endtask

  // BIST pins of the 20 macros: each bank port's enable and memory enable, then each partition macro's
  logic [31:0] bank_bist;
  logic [23:0] part_bist;

  for (genvar b = 0; b < 4; b++) begin : g_bank_pins
    assign bank_bist[8*b +: 8] = {
      dut.u_ext_memory.g_bank[b].u_bank.u_array_a.u_macro.A_BIST_EN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_a.u_macro.A_BIST_MEN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_a.u_macro.B_BIST_EN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_a.u_macro.B_BIST_MEN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_b.u_macro.A_BIST_EN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_b.u_macro.A_BIST_MEN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_b.u_macro.B_BIST_EN,
      dut.u_ext_memory.g_bank[b].u_bank.u_array_b.u_macro.B_BIST_MEN};
  end

`define PART_PINS(part) \
  {part.u_llr_mem.u_macro.A_BIST_EN, part.u_llr_mem.u_macro.A_BIST_MEN, \
   part.u_inner_alpha_mem.u_macro.A_BIST_EN, part.u_inner_alpha_mem.u_macro.A_BIST_MEN, \
   part.u_outer_alpha_mem.u_macro.A_BIST_EN, part.u_outer_alpha_mem.u_macro.A_BIST_MEN}

  assign part_bist = {`PART_PINS(dut.u_part3), `PART_PINS(dut.u_part2), `PART_PINS(dut.u_part1),
                      `PART_PINS(dut.u_part0)};

`undef PART_PINS

  // model vectors of a case
  logic [47:0] llr_vectors [MAX_FRAMES*512];
  logic [31:0] dec_vectors [MAX_FRAMES*64];
  logic [31:0] ctrl_vectors [MAX_FRAMES];
  logic [31:0] meta_vector [1];
  int          frame_total;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    meta_vector[0] = '1;
    $readmemh({folder, "meta.hex"}, meta_vector);
    if ($isunknown(meta_vector[0]) || meta_vector[0] == '1)
      give_up({"cannot read ", folder, "meta.hex"});
    frame_total = meta_vector[0][31:16];
    if (frame_total < 1 || frame_total > MAX_FRAMES)
      give_up($sformatf("case %s has %0d frames, the bench takes 1 to %0d", name, frame_total, MAX_FRAMES));
    ctrl_vectors[frame_total - 1] = '1;
    llr_vectors[frame_total*512 - 1] = 'x;
    dec_vectors[frame_total*64 - 1] = 'x;
    $readmemh({folder, "ctrl.hex"}, ctrl_vectors, 0, frame_total - 1);
    $readmemh({folder, "llr.hex"}, llr_vectors, 0, frame_total*512 - 1);
    $readmemh({folder, "dec.hex"}, dec_vectors, 0, frame_total*64 - 1);
    if (ctrl_vectors[frame_total - 1] == '1 || $isunknown(llr_vectors[frame_total*512 - 1])
        || $isunknown(dec_vectors[frame_total*64 - 1]))
      give_up({"case ", name, " is shorter than its meta.hex says"});
  endtask

  // ring: one packet at a time, answers collected at the output
  logic [55:0] ring_responses [$];
  logic [55:0] ring_shift;
  int          ring_bytes = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_shift[8*ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 7) begin
        ring_responses.push_back(ring_shift);
        ring_bytes = 0;
      end
    end else if (ring_bytes != 0) begin
      report_error($sformatf("ring_out_valid fell after %0d bytes of a packet", ring_bytes));
      ring_bytes = 0;
    end
  end

  task automatic ring_transfer(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic [7:0] status);
    logic [55:0] request;
    logic [55:0] response;
    int          waited;
    request = {8'h00, data, address, NODE, op};
    ring_responses.delete();
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = request[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (ring_responses.size() == 0) begin
      if (waited == 400)
        give_up($sformatf("no ring response to request %014h", request));
      @(negedge ring_clk);
      waited++;
    end
    response = ring_responses.pop_front();
    if (response[7:0] !== {NODE, op | 4'd8} || response[15:8] !== address)
      give_up($sformatf("ring response %014h does not answer request %014h", response, request));
    read_data = response[47:16];
    status = response[55:48];
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    ring_transfer(OP_READ, address, 32'h0, value, status);
    if (status !== 8'h00 || $isunknown(value))
      give_up($sformatf("read of register %02h: status %0d, data %08h", address, status, value));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] echo;
    logic [7:0]  status;
    ring_transfer(OP_WRITE, address, value, echo, status);
    if (status !== 8'h00)
      give_up($sformatf("write of register %02h: status %0d", address, status));
  endtask

  // the node answers status 1 until the core is out of reset
  task automatic read_after_reset(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    int         tries;
    tries = 0;
    do begin
      ring_transfer(OP_READ, address, 32'h0, value, status);
      tries++;
    end while (status == 8'h01 && tries < 20);
    if (status !== 8'h00)
      give_up($sformatf("read of register %02h after reset: status %0d", address, status));
  endtask

  // decision sink: every word against the model's
  int expected_frames [$];
  int output_word = 0;
  int frames_done = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dec_tvalid === 1'b1 && dec_tready === 1'b1) begin
      if (expected_frames.size() == 0) begin
        report_error($sformatf("decision word %08h with no frame outstanding", dec_tdata));
      end else begin
        if (dec_tdata !== dec_vectors[expected_frames[0]*64 + output_word])
          report_error($sformatf("case frame %0d word %0d: decisions %08h, model %08h", expected_frames[0],
                                 output_word, dec_tdata, dec_vectors[expected_frames[0]*64 + output_word]));
        if (dec_tlast !== (output_word == 63))
          report_error($sformatf("case frame %0d word %0d: dec_tlast %b", expected_frames[0], output_word,
                                 dec_tlast));
        if (output_word == 63) begin
          output_word = 0;
          void'(expected_frames.pop_front());
          frames_done++;
        end else begin
          output_word++;
        end
      end
    end
  end

  // llr source
  bit llr_accepted = 1'b0;

  always @(posedge clk) llr_accepted <= (llr_tvalid === 1'b1) && (llr_tready === 1'b1);

  task automatic wait_llr_ready();
    longint limit;
    limit = cycle + READY_CYCLES;
    while (llr_tready !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit)
        give_up($sformatf("llr_tready still low after %0d cycles", READY_CYCLES));
    end
  endtask

  // the settings are taken at frame start, and the decoder is idle here
  task automatic decode_frame(input int vector);
    longint limit;
    reg_write(REG_CTRL, ctrl_vectors[vector]);
    wait_llr_ready();
    expected_frames.push_back(vector);
    @(negedge clk);
    for (int beat = 0; beat < 512; beat++) begin
      llr_tvalid = 1'b1;
      llr_tdata = llr_vectors[vector*512 + beat];
      llr_tlast = (beat == 511);
      do
        @(negedge clk);
      while (!llr_accepted);
    end
    llr_tvalid = 1'b0;
    llr_tlast = 1'b0;
    llr_tdata = '0;
    limit = cycle + FRAME_CYCLES;
    while (expected_frames.size() != 0) begin
      @(negedge clk);
      if (cycle > limit)
        give_up($sformatf("case frame %0d not decoded within %0d cycles", vector, FRAME_CYCLES));
    end
    $display("top bist: case frame %0d decoded, equal to the model", vector);
  endtask

  // a BIST that has ended or been stopped leaves the bank units idle and every macro's BIST port released
  task automatic expect_released(input string what);
    repeat (4) @(negedge clk);
    if (dut.bank_bist_busy !== 8'h00)
      report_error($sformatf("%s: bank BIST units busy %08b", what, dut.bank_bist_busy));
    if (dut.bist_en !== 1'b0 || bank_bist !== '0 || part_bist !== '0)
      report_error($sformatf("%s: BIST_EN %b, bank macro BIST pins %08h, partition macro BIST pins %06h", what,
                             dut.bist_en, bank_bist, part_bist));
  endtask

  // register [0] busy, [1] done, [2] fail; without a fault, fail reads 0 at every poll
  task automatic bist_until_done(input string what, input bit fault_free, output logic [31:0] value,
                                 output longint length);
    longint started;
    started = cycle;
    reg_write(REG_BIST, 32'h1);
    reg_read(REG_BIST, value);
    if (value[2:0] !== 3'b001)
      report_error($sformatf("%s: BIST register %08h right after the start, expected busy alone", what, value));
    while (value[1] !== 1'b1) begin
      reg_read(REG_BIST, value);
      if (fault_free && value[2] !== 1'b0)
        report_error($sformatf("%s: BIST register %08h, fail set in a run without a fault", what, value));
      if (cycle - started > BIST_CYCLES)
        give_up($sformatf("%s did not finish within %0d cycles", what, BIST_CYCLES));
    end
    length = cycle - started;
  endtask

  // bank signatures 0 to 7, then three for each partition
  task automatic read_signatures(input string what, output logic [31:0] signatures [20]);
    logic [31:0] value;
    for (int bank = 0; bank < 8; bank++)
      reg_read(REG_BANK_MISR + 8'(bank), signatures[bank]);
    for (int part = 0; part < 4; part++) begin
      reg_read(REG_PART + 8'(4*part), value);
      if (value[5:0] !== 6'b000010)
        report_error($sformatf("%s: partition %0d BIST status %08h, expected done without fail", what, part,
                               value));
      for (int macro = 0; macro < 3; macro++)
        reg_read(REG_PART + 8'(4*part + 1 + macro), signatures[8 + 3*part + macro]);
    end
  endtask

  task automatic expect_cleared(input string what);
    logic [31:0] value;
    read_after_reset(REG_BIST, value);
    if (value !== 32'h0)
      report_error($sformatf("%s: BIST register %08h", what, value));
    for (int bank = 0; bank < 8; bank++) begin
      reg_read(REG_BANK_MISR + 8'(bank), value);
      if (value !== 32'h0)
        report_error($sformatf("%s: bank %0d signature %08h", what, bank, value));
    end
    for (int index = 0; index < 16; index++) begin
      reg_read(REG_PART + 8'(index), value);
      if (value !== 32'h0)
        report_error($sformatf("%s: partition %0d BIST register %0d reads %08h", what, index / 4, index % 4,
                               value));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] first [20];
    logic [31:0] faulty [20];
    logic [31:0] last [20];
    longint      length;
    longint      stop_at;
    int          frames_before;

    load_case("short");

    // the model reads its stuck bit from the plusargs; the bench holds it off until the second run
    #1.0;
    if (dut.u_ext_memory.g_bank[2].u_bank.u_array_b.u_macro.fault_on !== 1'b1)
      give_up("the +sram_fault plusargs select no stuck bit in bank B2 (g_bank[2].u_bank.u_array_b)");
    dut.u_ext_memory.g_bank[2].u_bank.u_array_b.u_macro.fault_on = 1'b0;
    $display("top bist: the stuck bit of bank B2 is held off until the second BIST");

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    wait_llr_ready();
    decode_frame(0);

    // first run: no fault
    bist_until_done("first BIST", 1'b1, value, length);
    if (value[2:0] !== 3'b010)
      report_error($sformatf("first BIST: register %08h, expected done without fail", value));
    read_signatures("first BIST", first);
    for (int bank = 1; bank < 8; bank++)
      if (first[bank] !== first[0] || first[0] == 32'h0)
        report_error($sformatf("first BIST: bank %0d signature %08h, bank 0 %08h", bank, first[bank], first[0]));
    $display("top bist: first BIST, %0d cycles, signatures banks %08h, llr %08h, alpha %08h", length, first[0],
             first[8], first[9]);
    expect_released("first BIST");

    // second run, straight after: the stuck bit in bank B2 fails it
    dut.u_ext_memory.g_bank[2].u_bank.u_array_b.u_macro.fault_used = 1'b0;
    dut.u_ext_memory.g_bank[2].u_bank.u_array_b.u_macro.fault_on = 1'b1;
    bist_until_done("second BIST", 1'b0, value, length);
    if (value[2:0] !== 3'b110)
      report_error($sformatf("second BIST: register %08h, expected done with fail", value));
    read_signatures("second BIST", faulty);
    for (int i = 0; i < 20; i++)
      if ((i == FAULT_BANK) == (faulty[i] === first[i]))
        report_error($sformatf("second BIST: signature %0d %08h, first run %08h, only bank B2 may differ", i,
                               faulty[i], first[i]));
    expect_released("second BIST");
    if (dut.u_ext_memory.g_bank[2].u_bank.u_array_b.u_macro.fault_used !== 1'b1)
      report_error("second BIST: no BIST read reached the stuck bit");
    $display("top bist: second BIST with a stuck bit in bank B2: register %08h, B2 signature %08h", value,
             faulty[FAULT_BANK]);
    decode_frame(1);

    // third run, stopped by a core reset an eighth of the way in: BIST_EN drops while the bank engines
    // and the partitions' LLR engines are busy
    frames_before = frames_done;
    reg_write(REG_BIST, 32'h1);
    stop_at = cycle + length / 8;
    while (cycle < stop_at)
      @(negedge clk);
    if (dut.bist_en !== 1'b1 || dut.bank_bist_busy !== 8'hff || (part_bist & {4{6'b111010}}) !== {4{6'b111010}})
      report_error($sformatf("third BIST: BIST_EN %b, bank BIST busy %08b, partition macro BIST pins %06h, %0d %s",
                             dut.bist_en, dut.bank_bist_busy, part_bist, length / 8, "cycles after the start"));
    #(PERIOD_NS / 3.0);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD_NS / 4.0);
    if (dut.bist_en !== 1'b0 || bank_bist !== '0 || part_bist !== '0)
      report_error($sformatf("third BIST: BIST_EN %b, macro BIST pins %08h %06h four edges into the reset",
                             dut.bist_en, bank_bist, part_bist));
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    wait_llr_ready();
    expect_cleared("after a core reset during BIST");
    expect_released("core reset during BIST");
    $display("top bist: third BIST stopped by a core reset %0d cycles after its start", length / 8);
    decode_frame(2);

    // fourth run in full: a passing run with the signatures of the first
    bist_until_done("fourth BIST", 1'b1, value, length);
    if (value[2:0] !== 3'b010)
      report_error($sformatf("fourth BIST: register %08h, expected done without fail", value));
    read_signatures("fourth BIST", last);
    for (int i = 0; i < 20; i++)
      if (last[i] !== first[i])
        report_error($sformatf("fourth BIST: signature %0d %08h, first run %08h", i, last[i], first[i]));
    expect_released("fourth BIST");
    decode_frame(3);

    reg_read(REG_FRAMES, value);
    if (value !== 32'(frames_done - frames_before))
      report_error($sformatf("FRAMES reads %0d, %0d frames decoded since the reset", value,
                             frames_done - frames_before));
    if (errors != 0) begin
      $display("BENCH FAIL top bist: %0d errors", errors);
      $fatal(1, "top bist: %0d errors", errors);
    end
    $display("top bist: four BIST runs and %0d frames", frames_done);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #4ms;
    give_up("time-out");
  end

endmodule
