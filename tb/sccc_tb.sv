module sccc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_RECORDS = 512;
  localparam logic [3:0] NODE = 4'h1;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0001_1828;
  localparam logic [31:0] ID_VALUE = 32'h5CCC_0002;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_MIN_NS = 4 * RING_PERIOD_NS;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_BIST = 8'h02;
  localparam logic [7:0] REG_STATUS0 = 8'h03;
  localparam logic [7:0] REG_STATUS1 = 8'h04;
  localparam logic [7:0] REG_STATUS2 = 8'h05;
  localparam logic [7:0] REG_COUNTS = 8'h06;
  localparam logic [7:0] REG_FRAMES = 8'h07;
  localparam logic [7:0] REG_BANK_MISR = 8'h10;
  localparam logic [7:0] REG_PART = 8'h20;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  // ports
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [47:0] llr_tdata;
  logic        llr_tvalid;
  logic        llr_tlast;
  logic        llr_tready;
  logic [31:0] dec_tdata;
  logic        dec_tvalid;
  logic        dec_tlast;
  logic        dec_tready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // a second testbench of the sign-off runs the top at another collision depth
`ifdef SCCC_COLLISION_DEPTH
  sccc_top #(.COLLISION_DEPTH(`SCCC_COLLISION_DEPTH)) dut (
`else
  sccc_top dut (
`endif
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run selection
  string test_name;
  string case_name;
  int unsigned seed;
  real period_ns = 0.0;
  real ring_period_ns = 0.0;
  real ring_phase_ns;
  int unsigned random_state;

  // model vectors
  logic [47:0] llr_vectors [MAX_FRAMES*512];
  logic [31:0] dec_vectors [MAX_FRAMES*64];
  logic [63:0] status_vectors [MAX_FRAMES];
  logic [31:0] ctrl_vectors [MAX_FRAMES];
  logic [31:0] meta_vector [1];
  int frame_total;
  int model_period;

  // frame records, one for each frame sent whole
  int record_count = 0;
  int record_vector [MAX_RECORDS];
  longint record_load_start [MAX_RECORDS];
  longint record_load_start_ns [MAX_RECORDS];
  longint record_load_end [MAX_RECORDS];
  longint record_load_stall [MAX_RECORDS];
  longint record_tlast [MAX_RECORDS];
  bit record_status_seen [MAX_RECORDS][3];
  int expected_frames [$];
  int sent_since_reset [$];

  // bench state
  longint cycle = 0;
  longint ring_cycle = 0;
  int core_epoch = 0;
  int ring_epoch = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  logic [31:0] ctrl_current = CTRL_DEFAULT;
  int output_word = 0;
  int completions = 0;
  int malformed_sent = 0;
  int bist_discards = 0;
  int status_reads = 0;
  bit backpressure = 1'b0;
  int backpressure_pct = 0;
  int gap_pct = 0;
  bit llr_accepted = 1'b0;
  bit hold_last_beat = 1'b0;
  int beats_accepted = 0;
  bit trace = 1'b0;
  longint last_ready_cycle = -1;
  longint first_beat_cycle;
  longint first_beat_ns;
  longint last_beat_cycle;
  longint longest_stall;
  bit ring_busy = 1'b0;
  bit status_poll = 1'b0;
  bit status_after_frame = 1'b0;
  int pending_status_checks = 0;
  longint watchdog_ns = 0;

  // ring receive side
  logic [55:0] ring_responses [$];
  longint ring_response_cycle [$];
  logic [55:0] ring_shift;
  int ring_byte_count = 0;
  longint ring_start_cycle;
  longint ring_request_cycle;

  // random numbers, the same in every simulator
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  bit failed = 1'b0;

  // a sweep keeps the first miss of each trial and goes on after a core reset
  bit collect_misses = 1'b0;
  string trial_miss = "";

  task automatic fail(string reason);
    if (collect_misses) begin
      if (trial_miss.len() == 0) begin
        trial_miss = reason;
        $display("miss: %s (at %0t, cycle %0d)", reason, $time, cycle);
      end
      return;
    end
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL %s (at %0t, cycle %0d)", reason, $time, cycle);
    $finish;
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (ring_period_ns > 0.0);
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // watchdog
  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1.0ns);
    collect_misses = 1'b0;
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
  end

  // a register whose reset was already low at power-up clears only at its first clock edge,
  // so outputs in reset are judged from the second edge on
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk)
    core_reset_edges <= (rst_n === 1'b1) ? 0 : core_reset_edges + 1;

  always @(posedge ring_clk)
    ring_reset_edges <= (ring_rst_n === 1'b1) ? 0 : ring_reset_edges + 1;

  // outputs must be known once a reset has acted
  always @(posedge clk) begin
    if (core_released) begin
      if ($isunknown(dec_tvalid) || $isunknown(llr_tready))
        fail("dec_tvalid or llr_tready unknown after reset");
      if (dec_tvalid === 1'b1 && ($isunknown(dec_tdata) || $isunknown(dec_tlast)))
        fail("dec_tdata or dec_tlast unknown while dec_tvalid is high");
    end
    if (rst_n === 1'b0 && core_reset_edges >= 2) begin
      if (llr_tready === 1'b1)
        fail("llr_tready high while the core is in reset");
      if (dec_tvalid === 1'b1)
        fail("dec_tvalid high while the core is in reset");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown after reset");
    if (ring_released && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail("ring_out_data unknown while ring_out_valid is high");
    if (ring_rst_n === 1'b0 && ring_reset_edges >= 2 && ring_out_valid === 1'b1)
      fail("ring_out_valid high while the ring is in reset");
  end

  // llr handshake, seen at the falling edge after it happened
  always @(posedge clk)
    if (llr_tready === 1'b1)
      last_ready_cycle <= cycle;

  always @(posedge clk) llr_accepted <= (llr_tvalid === 1'b1) && (llr_tready === 1'b1) && (rst_n === 1'b1);

  // decision sink
  // short random toggles, and now and then a stall long enough to fill the packer
  int stall_left = 0;

  always @(negedge clk) begin
    if (!backpressure) begin
      dec_tready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      dec_tready = 1'b0;
    end else if (random_range(0, 1999) == 0) begin
      stall_left = random_range(100, 1500);
      dec_tready = 1'b0;
    end else if (random_range(0, 99) < backpressure_pct) begin
      dec_tready = ~dec_tready;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && core_released && dec_tvalid === 1'b1 && dec_tready === 1'b1) begin
      int record;
      int vector;
      if (expected_frames.size() == 0) begin
        fail($sformatf("decision word %0d with no frame outstanding", output_word));
      end else begin
        record = expected_frames[0];
        vector = record_vector[record];
        if (dec_tdata !== dec_vectors[vector*64 + output_word]) begin
          string hint;
          hint = "";
          for (int other = 0; other < frame_total; other++)
            if (other != vector && dec_tdata === dec_vectors[other*64 + output_word])
              hint = $sformatf(", the word of case frame %0d (a frame lost or out of order?)", other);
          fail($sformatf("frame %0d (case frame %0d) word %0d: decisions %08h, model %08h%s",
                         record, vector, output_word, dec_tdata, dec_vectors[vector*64 + output_word], hint));
        end
        if (dec_tlast !== (output_word == 63))
          fail($sformatf("frame %0d word %0d: dec_tlast %b", record, output_word, dec_tlast));
        if (output_word == 63) begin
          output_word = 0;
          void'(expected_frames.pop_front());
          record_tlast[record] = cycle;
          completions++;
          pending_status_checks++;
        end else begin
          output_word++;
        end
      end
    end
  end

  // ring receive side
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_byte_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (trace)
        $display("ring out %02h at ring cycle %0d", ring_out_data, ring_cycle);
      if (ring_byte_count == 0)
        ring_start_cycle = ring_cycle;
      ring_shift[8*ring_byte_count +: 8] = ring_out_data;
      ring_byte_count++;
      if (ring_byte_count == 7) begin
        ring_responses.push_back(ring_shift);
        ring_response_cycle.push_back(ring_start_cycle);
        ring_byte_count = 0;
      end
    end else if (ring_byte_count != 0) begin
      fail($sformatf("ring_out_valid fell after %0d bytes of a packet", ring_byte_count));
    end
  end

  // ring master: one packet at a time
  task automatic ring_send(input logic [55:0] packet);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      if (i == 0)
        ring_request_cycle = ring_cycle;
      ring_in_valid = 1'b1;
      ring_in_data = packet[8*i +: 8];
      if (trace)
        $display("ring in %02h at ring cycle %0d", ring_in_data, ring_cycle);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // each waiter looks again after it resumes, so two callers never both take the ring
  task automatic claim_ring();
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
  endtask

  // got = 0 when no response came within the time allowed
  task automatic ring_transfer(input logic [3:0] op, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output logic [7:0] status, output bit got,
                               input int timeout_cycles = 400);
    logic [55:0] request;
    logic [55:0] response;
    int waited;
    int epoch;
    claim_ring();
    epoch = ring_epoch;
    request = {8'h00, data, address, NODE, op};
    ring_responses.delete();
    ring_response_cycle.delete();
    ring_send(request);
    waited = 0;
    while (ring_responses.size() == 0 && waited < timeout_cycles) begin
      @(negedge ring_clk);
      waited++;
    end
    got = 1'b0;
    read_data = 32'h0;
    status = 8'hff;
    if (ring_responses.size() != 0) begin
      response = ring_responses.pop_front();
      void'(ring_response_cycle.pop_front());
      got = 1'b1;
      status = response[55:48];
      read_data = response[47:16];
      if (response[7:0] !== {NODE, op | 4'd8} || response[15:8] !== address)
        fail($sformatf("ring response %014h does not answer request %014h", response, request));
      if (op == OP_WRITE && response[47:16] !== data)
        fail($sformatf("ring write response %014h does not echo its data %08h", response, data));
      if (ring_responses.size() != 0)
        fail("ring answered one request twice");
    end else if (epoch == ring_epoch && ring_released) begin
      fail($sformatf("no ring response to request %014h", request));
    end
    ring_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit got;
    ring_transfer(OP_READ, address, 32'h0, value, status, got);
    if (status !== 8'h00)
      fail($sformatf("read of register %02h: status %0d", address, status));
    if ($isunknown(value))
      fail($sformatf("read of register %02h: data %08h unknown", address, value));
  endtask

  // the node may still see the core in reset for a few ring cycles after its reset ends
  task automatic read_after_reset(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit got;
    int tries;
    tries = 0;
    do begin
      ring_transfer(OP_READ, address, 32'h0, value, status, got);
      tries++;
      if (status == 8'h01)
        repeat (4) @(negedge ring_clk);
    end while (status == 8'h01 && tries < 20);
    if (status !== 8'h00)
      fail($sformatf("read of register %02h after reset: status %0d after %0d tries", address, status, tries));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    logic [7:0] status;
    bit got;
    ring_transfer(OP_WRITE, address, value, read_data, status, got);
    if (status !== 8'h00)
      fail($sformatf("write of register %02h: status %0d", address, status));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // status snapshot, matched by its frame count
  function automatic logic [31:0] status_expected(input int index, input int completion);
    logic [63:0] model;
    model = status_vectors[record_vector[sent_since_reset[completion - 1]]];
    case (index)
      0: return {19'h0, model[40], model[47:44], completion[7:0]};
      1: return {16'h0, model[39:32], completion[7:0]};
      default: return {5'h0, model[18:0], completion[7:0]};
    endcase
  endfunction

  task automatic check_status(input int frames_before = -1);
    logic [31:0] value;
    int count;
    for (int index = 0; index < 3; index++) begin
      reg_read(REG_STATUS0 + index, value);
      status_reads++;
      count = value[7:0];
      if (frames_before >= 0 && count != (frames_before % 256))
        fail($sformatf("STATUS%0d during a frame: frame count %0d, expected %0d", index, count, frames_before));
      if (count == 0) begin
        if (value !== 32'h0 && sent_since_reset.size() == 0)
          fail($sformatf("STATUS%0d before the first frame reads %08h", index, value));
      end else begin
        if (count > sent_since_reset.size() || count > completions + 1)
          fail($sformatf("STATUS%0d frame count %0d, only %0d frames sent", index, count, sent_since_reset.size()));
        if (value !== status_expected(index, count))
          fail($sformatf("STATUS%0d of frame %0d (case frame %0d): %08h, model %08h", index, count,
                         record_vector[sent_since_reset[count - 1]], value, status_expected(index, count)));
        record_status_seen[sent_since_reset[count - 1]][index] = 1'b1;
      end
    end
  endtask

  // reads the status after each frame, or all the time
  initial begin
    wait (test_name.len() != 0);
    forever begin
      @(negedge clk);
      if (core_released && ring_released && rst_n === 1'b1 && ring_rst_n === 1'b1
          && (status_poll || (status_after_frame && pending_status_checks > 0))) begin
        pending_status_checks = 0;
        check_status();
      end
    end
  end

  // llr source
  task automatic llr_idle();
    llr_tvalid = 1'b0;
    llr_tlast = 1'b0;
    llr_tdata = '0;
  endtask

  // sends beats 0..length-1 of a case frame, tlast on the beat given; aborted when a core reset comes
  task automatic send_beats(input int vector, input int length, input int last_beat, output bit aborted);
    int epoch;
    epoch = core_epoch;
    aborted = 1'b0;
    beats_accepted = 0;
    for (int beat = 0; beat < length; beat++) begin
      while (gap_pct > 0 && random_range(0, 99) < gap_pct) begin
        llr_tvalid = 1'b0;
        @(negedge clk);
        if (epoch != core_epoch) begin
          aborted = 1'b1;
          return;
        end
      end
      while (hold_last_beat && beat == length - 1) begin
        llr_tvalid = 1'b0;
        @(negedge clk);
        if (epoch != core_epoch) begin
          aborted = 1'b1;
          return;
        end
      end
      llr_tvalid = 1'b1;
      llr_tdata = llr_vectors[vector*512 + (beat % 512)];
      llr_tlast = (beat == last_beat);
      do begin
        @(negedge clk);
        if (epoch != core_epoch) begin
          aborted = 1'b1;
          return;
        end
      end while (!llr_accepted);
      if (beat == 0) begin
        first_beat_cycle = cycle - 1;
        first_beat_ns = longint'($realtime - period_ns / 2.0);
        longest_stall = 0;
      end else if (cycle - 2 - last_beat_cycle > longest_stall) begin
        longest_stall = cycle - 2 - last_beat_cycle;
      end
      last_beat_cycle = cycle - 1;
      beats_accepted = beat + 1;
    end
    llr_idle();
  endtask

  // sends one good case frame and expects its decisions
  // a frame whose 512 beats were accepted, expected back whole
  task automatic register_frame(input int vector);
    int record;
    record = record_count;
    if (record_count >= MAX_RECORDS)
      fail("too many frames for the bench's records");
    record_count++;
    record_vector[record] = vector;
    record_load_start[record] = first_beat_cycle;
    record_load_start_ns[record] = first_beat_ns;
    record_load_end[record] = last_beat_cycle;
    record_load_stall[record] = longest_stall;
    expected_frames.push_back(record);
    sent_since_reset.push_back(record);
  endtask

  task automatic send_frame(input int vector, output bit aborted);
    send_beats(vector, 512, 511, aborted);
    if (!aborted)
      register_frame(vector);
  endtask

  task automatic send_malformed(input int vector, input int length, input int last_beat);
    bit aborted;
    send_beats(vector, length, last_beat, aborted);
    if (!aborted)
      malformed_sent++;
  endtask

  task automatic wait_outputs(input int outstanding, input int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (expected_frames.size() > outstanding) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("%0d frames still undecoded after %0d cycles", expected_frames.size(), timeout_cycles));
    end
  endtask

  // settings are copied at frame start, so a new value waits until the frame before has started
  task automatic set_ctrl_for(input int vector);
    int epoch;
    int ring_before;
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    epoch = core_epoch;
    if (ctrl_vectors[vector] !== ctrl_current) begin
      wait_outputs(1, 200000);
      repeat (200) @(negedge clk);
      // a transfer in progress can outlast a core reset, so look at the epoch once the ring is free
      while (ring_busy)
        @(negedge ring_clk);
      if (epoch != core_epoch)
        return;
      // a ring reset loses the packet or its answer, so the write is sent again
      do begin
        ring_before = ring_epoch;
        ring_transfer(OP_WRITE, REG_CTRL, ctrl_vectors[vector], value, status, got);
        if (epoch != core_epoch)
          return;
        if (ring_before != ring_epoch)
          wait (ring_released);
      end while (ring_before != ring_epoch);
      if (status !== 8'h00)
        fail($sformatf("write of register 01: status %0d", status));
      ctrl_current = ctrl_vectors[vector];
    end
  endtask

  // a core reset ends the sequence
  task automatic send_frames(input int first, input int count);
    bit aborted;
    int epoch;
    epoch = core_epoch;
    for (int i = 0; i < count; i++) begin
      set_ctrl_for((first + i) % frame_total);
      if (epoch != core_epoch)
        return;
      send_frame((first + i) % frame_total, aborted);
      if (aborted)
        return;
    end
  endtask

  task automatic wait_llr_ready(input int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (llr_tready !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit)
        fail($sformatf("llr_tready still low %0d cycles after reset or BIST", timeout_cycles));
    end
  endtask

  // resets
  task automatic core_reset_assert();
    if (trace)
      $display("core reset at %0t, ring cycle %0d", $time, ring_cycle);
    core_released = 1'b0;
    rst_n = 1'b0;
    core_epoch++;
    llr_idle();
    expected_frames.delete();
    sent_since_reset.delete();
    output_word = 0;
    completions = 0;
    malformed_sent = 0;
    bist_discards = 0;
    pending_status_checks = 0;
    ctrl_current = CTRL_DEFAULT;
  endtask

  task automatic core_reset_release();
    if (trace)
      $display("core reset ends at %0t, ring cycle %0d", $time, ring_cycle);
    rst_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge clk);
        if (rst_n === 1'b1)
          core_released = 1'b1;
      end
    join_none
  endtask

  task automatic ring_reset_assert();
    if (trace)
      $display("ring reset at %0t, ring cycle %0d", $time, ring_cycle);
    ring_released = 1'b0;
    ring_rst_n = 1'b0;
    ring_epoch++;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic ring_reset_release();
    if (trace)
      $display("ring reset ends at %0t, ring cycle %0d", $time, ring_cycle);
    ring_rst_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        if (ring_rst_n === 1'b1)
          ring_released = 1'b1;
      end
    join_none
  endtask

  // asserts at a random point of a clock period, holds for the time given
  task automatic pulse_core_reset(input real length_ns);
    #(random_range(0, 999) * period_ns / 1000.0);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    #(random_range(0, 999) * ring_period_ns / 1000.0);
    ring_reset_assert();
    #(length_ns);
    ring_reset_release();
  endtask

  task automatic pulse_both_resets(input real length_ns);
    #(random_range(0, 999) * period_ns / 1000.0);
    core_reset_assert();
    ring_reset_assert();
    #(length_ns);
    core_reset_release();
    ring_reset_release();
  endtask

  task automatic start_up(input real length_ns);
    #1;
    core_reset_assert();
    ring_reset_assert();
    #(length_ns);
    core_reset_release();
    ring_reset_release();
    wait (core_released && ring_released);
  endtask

  // restores the settings after a reset and waits for the input to open
  task automatic resume_after_reset();
    wait (core_released && ring_released);
    wait_llr_ready(20000);
  endtask

  task automatic finish_frames(input int timeout_cycles);
    wait_outputs(0, timeout_cycles);
    repeat (20) @(negedge clk);
    wait (pending_status_checks == 0 && ring_busy == 1'b0);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    reg_read(REG_FRAMES, value);
    if (value != completions)
      fail($sformatf("%s: FRAMES reads %0d, %0d frames decoded", what, value, completions));
    reg_read(REG_COUNTS, value);
    if (value[15:0] != malformed_sent || value[31:16] != bist_discards)
      fail($sformatf("%s: COUNTS reads %08h, expected %0d malformed and %0d for BIST", what, value,
                     malformed_sent, bist_discards));
  endtask

  task automatic require_status_seen(input int first_record);
    for (int record = first_record; record < record_count; record++)
      if (record_tlast[record] != 0 && !(record_status_seen[record][0] && record_status_seen[record][1]
                                         && record_status_seen[record][2]))
        fail($sformatf("status of frame %0d was never read back", record));
  endtask

  // register checks over the ring
  task automatic ring_register_checks();
    logic [31:0] value;
    logic [31:0] read_data;
    logic [7:0] status;
    bit got;
    logic [55:0] packet;
    longint latency;
    longint first_latency;

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, ctrl_current, "CTRL");

    // unknown registers
    ring_transfer(OP_READ, 8'h08, 32'h0, read_data, status, got);
    if (status !== 8'd2)
      fail($sformatf("read of unknown register 08: status %0d", status));
    ring_transfer(OP_WRITE, 8'h3f, 32'h1234_5678, read_data, status, got);
    if (status !== 8'd2)
      fail($sformatf("write of unknown register 3f: status %0d", status));

    // clamping of max_iter
    reg_write(REG_CTRL, 32'h0001_2530);
    reg_expect(REG_CTRL, 32'h0001_2531, "CTRL with max_iter 0");
    reg_write(REG_CTRL, 32'h0000_001f);
    reg_expect(REG_CTRL, 32'h0000_0018, "CTRL with max_iter 15");
    reg_write(REG_CTRL, ctrl_current);

    // packets for other nodes pass with a fixed latency
    for (int i = 0; i < 3; i++) begin
      claim_ring();
      packet = {random_next(), random_next()};
      packet[3:0] = 4'd1 + i;
      packet[7:4] = 4'd2 + i;
      ring_responses.delete();
      ring_response_cycle.delete();
      ring_send(packet);
      repeat (100) begin
        if (ring_responses.size() == 0)
          @(negedge ring_clk);
      end
      if (ring_responses.size() == 0)
        fail($sformatf("packet %014h for node %0d was not passed on", packet, packet[7:4]));
      if (ring_responses[0] !== packet)
        fail($sformatf("packet %014h for node %0d came out as %014h", packet, packet[7:4], ring_responses[0]));
      latency = ring_response_cycle[0] - ring_request_cycle;
      if (i == 0)
        first_latency = latency;
      else if (latency != first_latency)
        fail($sformatf("pass-through latency %0d, earlier %0d ring cycles", latency, first_latency));
      ring_busy = 1'b0;
    end
    $display("ring pass-through latency %0d ring cycles", first_latency);
  endtask

  // frame timing
  task automatic report_loads(input int first_record);
    for (int record = first_record; record < record_count; record++)
      $display("frame %0d: load %0d cycles from first to last beat (cycle %0d to %0d), %0d without its longest wait for llr_tready, decisions done at cycle %0d",
               record, record_load_end[record] - record_load_start[record] + 1, record_load_start[record],
               record_load_end[record], record_load_end[record] - record_load_start[record] + 1 - record_load_stall[record],
               record_tlast[record]);
  endtask

  // runs
  task automatic run_workload();
    int frames;
    longint sum;
    int steady;
    frames = 6;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    send_frames(0, frames);
    finish_frames(20000);
    report_loads(0);

    // every load must end before its frame can start, which is when the frame before leaves
    for (int record = 1; record < frames; record++) begin
      if (record_load_end[record] >= record_tlast[record - 1])
        fail($sformatf("frame %0d: load ended at cycle %0d, after frame %0d was done at cycle %0d",
                       record, record_load_end[record], record - 1, record_tlast[record - 1]));
      $display("frame %0d: load done %0d cycles before the frame before it was", record,
               record_tlast[record - 1] - record_load_end[record]);
    end

    // steady state: from the second frame's tlast on
    sum = 0;
    steady = 0;
    for (int record = 2; record < frames; record++) begin
      if (record_tlast[record] - record_tlast[record - 1] != model_period)
        fail($sformatf("frame %0d: %0d cycles from the tlast before, model period %0d", record,
                       record_tlast[record] - record_tlast[record - 1], model_period));
      sum += record_tlast[record] - record_tlast[record - 1];
      steady++;
    end
    if (steady == 0)
      fail("workload case has too few frames for a steady state");
    $display("frame period measured from tlast to tlast over %0d frames", steady);
    $display("FIGURE frame_cycles %0d", sum / steady);

    // power window: whole frame periods of the steady state, from the first beat of frame 2 to that of the
    // last frame. The source never drops llr_tvalid, so each first beat is taken at the same point of its period.
    for (int record = 3; record < frames; record++)
      if (record_load_start[record] - record_load_start[record - 1] != record_load_start[3] - record_load_start[2])
        fail($sformatf("frame %0d: first beat %0d cycles after the one before, frame 3 %0d", record,
                       record_load_start[record] - record_load_start[record - 1],
                       record_load_start[3] - record_load_start[2]));
    if (record_count >= frames) begin
      $display("FIGURE power_from_ns %0d", record_load_start_ns[2]);
      $display("FIGURE power_to_ns %0d", record_load_start_ns[frames - 1]);
    end
    require_status_seen(0);
    check_counters("workload");
  endtask

  task automatic run_early();
    logic [31:0] value;
    logic [31:0] bogus;
    longint offset;
    longint offset_min;
    longint offset_max;
    int writes;
    bit aborted;
    int frames;
    int record;
    frames = frame_total < 8 ? frame_total : 8;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    ring_register_checks();
    wait_llr_ready(20000);
    offset_min = 1 << 30;
    offset_max = 0;
    for (int vector = 0; vector < frames; vector++) begin
      wait_outputs(0, 200000);
      wait (pending_status_checks == 0 && ring_busy == 1'b0);
      reg_write(REG_CTRL, ctrl_vectors[vector]);
      ctrl_current = ctrl_vectors[vector];
      record = record_count;
      send_frame(vector, aborted);
      repeat (64) @(negedge clk);

      // settings written all through the frame take effect at the next frame only
      status_after_frame = 1'b0;
      check_status(completions);
      writes = 0;
      while (expected_frames.size() != 0) begin
        writes++;
        bogus = random_next();
        reg_write(REG_CTRL, bogus);
        reg_read(REG_CTRL, value);
        if (value[16:0] !== {bogus[16:4], (bogus[3:0] == 0) ? 4'd1 : (bogus[3:0] > 8) ? 4'd8 : bogus[3:0]})
          fail($sformatf("CTRL written %08h reads %08h", bogus, value));
        repeat (random_range(20, 120)) @(negedge clk);
      end
      reg_write(REG_CTRL, ctrl_vectors[vector]);
      status_after_frame = 1'b1;
      wait (pending_status_checks == 0 && ring_busy == 1'b0);
      if (pending_status_checks == 0)
        check_status();
      offset = record_tlast[record] - record_load_end[record] - status_vectors[vector][63:48];
      $display("frame %0d: %0d iterations, early %0d, decisions done %0d cycles after the last beat, model run cycles %0d, %0d settings written during it",
               record, status_vectors[vector][47:44], status_vectors[vector][40],
               record_tlast[record] - record_load_end[record], status_vectors[vector][63:48], writes);
      if (offset < offset_min)
        offset_min = offset;
      if (offset > offset_max)
        offset_max = offset;
    end
    $display("decision latency beyond the model's run cycles: %0d to %0d cycles", offset_min, offset_max);
    finish_frames(20000);
    require_status_seen(0);
    check_counters("early");
  endtask

  task automatic run_backpressure();
    int frames;
    frames = 5;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    backpressure = 1'b1;
    backpressure_pct = 8;
    gap_pct = 10;
    wait_llr_ready(20000);
    send_frames(0, frames);

    // a long stall at the end
    backpressure_pct = 0;
    dec_tready = 1'b0;
    repeat (3000) @(negedge clk);
    backpressure_pct = 8;
    finish_frames(200000);
    require_status_seen(0);
    check_counters("backpressure");

    // a core reset while the decisions of a frame hold the pipeline frozen, then frames from the reset state
    backpressure_pct = 0;
    dec_tready = 1'b0;
    send_frames(1 % frame_total, 1);
    repeat (8000) @(negedge clk);
    if (expected_frames.size() == 0)
      fail("the frame was decoded through a stall of 8000 cycles");
    pulse_core_reset(RESET_MIN_NS);
    backpressure_pct = 8;
    resume_after_reset();
    send_frames(2 % frame_total, 2);
    finish_frames(200000);
    require_status_seen(0);
    check_counters("backpressure after a core reset");
  endtask

  task automatic read_signature_registers(output logic [31:0] signatures [20]);
    logic [31:0] value;
    for (int bank = 0; bank < 8; bank++)
      reg_read(REG_BANK_MISR + bank, signatures[bank]);
    for (int part = 0; part < 4; part++) begin
      reg_read(REG_PART + 4*part, value);
      if (value[1] !== 1'b1 || value[5:2] !== 4'h0 || value[0] !== 1'b0)
        fail($sformatf("partition %0d BIST status %08h", part, value));
      for (int macro = 0; macro < 3; macro++)
        reg_read(REG_PART + 4*part + 1 + macro, signatures[8 + 3*part + macro]);
    end
  endtask

  task automatic check_part_signatures(input logic [31:0] signatures [20]);
    for (int part = 1; part < 4; part++)
      for (int macro = 0; macro < 3; macro++)
        if (signatures[8 + 3*part + macro] !== signatures[8 + macro])
          fail($sformatf("partition %0d macro %0d signature %08h, partition 0 %08h", part, macro,
                         signatures[8 + 3*part + macro], signatures[8 + macro]));
    if (signatures[9] !== signatures[10])
      fail("the two alpha macros of partition 0 give different signatures");
  endtask

  task automatic read_signatures(output logic [31:0] signatures [20]);
    read_signature_registers(signatures);
    // a 64-bit word folded to 32 bits cancels under all-zero and all-one backgrounds, so only the
    // 16-bit banks must give a nonzero signature
    for (int bank = 0; bank < 8; bank++)
      if (signatures[bank] == 32'h0)
        fail($sformatf("BIST signature of bank %0d is zero", bank));
    for (int bank = 1; bank < 8; bank++)
      if (signatures[bank] !== signatures[0])
        fail($sformatf("bank %0d signature %08h, bank 0 %08h", bank, signatures[bank], signatures[0]));
    check_part_signatures(signatures);
    $display("BIST signatures: banks %08h, llr %08h, alpha %08h", signatures[0], signatures[8], signatures[9]);
  endtask

  // starts BIST and polls its register until done. In a run without a faulty macro fail must read 0 throughout.
  task automatic bist_until_done(input bit fault_free, output logic [31:0] value);
    longint limit;
    bit busy_seen;
    longint started;
    longint ready_at_request;
    reg_write(REG_BIST, 32'h1);
    started = cycle;
    limit = cycle + 400000;
    busy_seen = 1'b0;
    do begin
      ready_at_request = last_ready_cycle;
      reg_read(REG_BIST, value);
      if (value[0])
        busy_seen = 1'b1;
      if (fault_free && value[1] === 1'b0 && value[2] !== 1'b0)
        fail($sformatf("BIST register %08h: fail set before done in a run without a faulty macro", value));
      if (value[0] && ready_at_request >= started)
        fail($sformatf("llr_tready high in cycle %0d while BIST runs", ready_at_request));
      if (cycle > limit)
        fail("BIST did not finish");
      // leave the ring free for a while, so that the status reads of frames decoded meanwhile get through
      repeat (4) @(negedge ring_clk);
    end while (value[1] !== 1'b1);
    if (!busy_seen)
      $display("note: BIST done before its first status read");
  endtask

  task automatic run_bist_once(output logic [31:0] signatures [20]);
    logic [31:0] value;
    bist_until_done(1'b1, value);
    if (value[2] !== 1'b0)
      fail($sformatf("BIST reports a failure: %08h", value));
    read_signatures(signatures);
  endtask

  // after a core reset no BIST has run: every status bit and signature reads zero
  task automatic expect_bist_cleared(input string what);
    logic [31:0] value;
    read_after_reset(REG_BIST, value);
    if (value !== 32'h0)
      fail($sformatf("%s: BIST register %08h", what, value));
    for (int bank = 0; bank < 8; bank++) begin
      reg_read(REG_BANK_MISR + bank, value);
      if (value !== 32'h0)
        fail($sformatf("%s: bank %0d signature %08h", what, bank, value));
    end
    for (int part = 0; part < 4; part++)
      for (int index = 0; index < 4; index++) begin
        reg_read(REG_PART + 4*part + index, value);
        if (value !== 32'h0)
          fail($sformatf("%s: partition %0d BIST register %0d reads %08h", what, part, index, value));
      end
  endtask

  task automatic run_bist();
    logic [31:0] first [20];
    logic [31:0] second [20];
    logic [31:0] third [20];
    bit aborted;
    bit whole;
    int vector;
    int low;
    int high;
    int middle;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);

    // first frame after reset
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    send_frames(0, 1);
    finish_frames(200000);

    // BIST with the decoder idle, then the first frame after it
    run_bist_once(first);
    wait_llr_ready(20000);
    send_frames(1, 2);
    finish_frames(200000);

    // BIST while a frame decodes and the next is half loaded
    vector = 4 % frame_total;
    set_ctrl_for(vector);
    send_frame(vector, aborted);
    vector = 5 % frame_total;
    set_ctrl_for(vector);
    send_beats(vector, 256, 511, aborted);
    llr_idle();
    if (expected_frames.size() == 0)
      fail("the frame before BIST was done before BIST could start");
    bist_discards++;

    // the decisions of that frame back up behind dec_tready, and BIST waits until they are out
    backpressure = 1'b1;
    backpressure_pct = 0;
    dec_tready = 1'b0;
    fork
      begin
        repeat (9000) @(negedge clk);
        backpressure = 1'b0;
      end
    join_none
    run_bist_once(second);
    for (int i = 0; i < 20; i++)
      if (second[i] !== first[i])
        fail($sformatf("BIST signature %0d %08h differs from the first run's %08h", i, second[i], first[i]));
    if (expected_frames.size() != 0)
      fail("the frame in decode did not finish before BIST ended");
    wait_llr_ready(20000);
    send_frames(6, 3);
    finish_frames(200000);
    require_status_seen(0);
    check_counters("bist");

    // BIST while a frame decodes and the next one is wholly received: both are decoded and sent
    // before BIST takes the macros, and neither is discarded
    send_frames(9, 2);
    if (expected_frames.size() != 2 || output_word != 0)
      fail("bench: the frame in decode was done before BIST could start behind the loaded one");
    run_bist_once(third);
    for (int i = 0; i < 20; i++)
      if (third[i] !== first[i])
        fail($sformatf("BIST signature %0d %08h differs from the first run's %08h", i, third[i], first[i]));
    if (expected_frames.size() != 0)
      fail($sformatf("%0d of the two frames received before the BIST start were not decoded before BIST ended",
                     expected_frames.size()));
    $display("BIST behind a loaded frame: its decisions done at cycle %0d, BIST done by cycle %0d",
             record_tlast[record_count - 1], cycle);
    wait_llr_ready(20000);
    send_frames(11, 1);
    finish_frames(200000);
    require_status_seen(0);
    check_counters("bist behind a loaded frame");

    // the start reaches the input some tens of cycles after the write begins: a search for the number of
    // beats left at which a frame is just received whole places the start on its last beats
    bist_at_frame_end(64, first, whole);
    if (whole)
      fail("BIST started 64 beats before the end of a frame, and the frame was received whole");
    low = 0;
    high = 64;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      bist_at_frame_end(middle, first, whole);
      if (whole)
        low = middle;
      else
        high = middle;
    end
    $display("a BIST start written %0d beats before the end of a frame keeps it, %0d beats before cuts it short", low, high);
    wait_llr_ready(20000);
    send_frames(0, 1);
    finish_frames(200000);
    check_counters("bist after the starts near a frame's end");
    part_bist_checks();
  endtask

  // needs a stuck bit in one bank macro for the first BIST run (+sram_fault and its companions)
  task automatic run_bist_fault();
    logic [31:0] faulty [20];
    logic [31:0] repaired [20];
    logic [31:0] value;
    int faulty_bank;
    int agree;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    send_frames(0, 1);
    finish_frames(200000);

    // first run fails in exactly one bank
    bist_until_done(1'b0, value);
    if (value[2:0] !== 3'b110)
      fail($sformatf("BIST with a stuck bank bit: register %08h, expected done and fail", value));
    read_signature_registers(faulty);
    check_part_signatures(faulty);
    faulty_bank = -1;
    for (int bank = 0; bank < 8; bank++) begin
      agree = 0;
      for (int other = 0; other < 8; other++)
        if (faulty[other] === faulty[bank])
          agree++;
      if (agree == 1 && faulty_bank < 0)
        faulty_bank = bank;
      else if (agree != 7)
        fail($sformatf("BIST with a stuck bank bit: bank %0d signature %08h, %0d banks agree", bank, faulty[bank],
                       agree));
    end
    if (faulty_bank < 0)
      fail("BIST with a stuck bank bit: every bank signature is equal");
    $display("BIST with a stuck bit: fail set, bank %0d signature %08h, the others %08h", faulty_bank,
             faulty[faulty_bank], faulty[(faulty_bank + 1) % 8]);
    wait_llr_ready(20000);
    send_frames(1, 1);
    finish_frames(200000);

    // the model has repaired the bit, so fail reads 0 throughout the second run, which gives the signatures
    // of the good banks
    run_bist_once(repaired);
    for (int i = 0; i < 20; i++)
      if (i != faulty_bank && repaired[i] !== faulty[i])
        fail($sformatf("BIST after the repair: signature %0d %08h, first run %08h", i, repaired[i], faulty[i]));
    if (repaired[faulty_bank] !== faulty[(faulty_bank + 1) % 8])
      fail($sformatf("BIST after the repair: bank %0d signature %08h, expected %08h", faulty_bank,
                     repaired[faulty_bank], faulty[(faulty_bank + 1) % 8]));
    wait_llr_ready(20000);
    send_frames(2, 1);
    finish_frames(200000);
    require_status_seen(0);
    check_counters("bist after a failed one");
  endtask

  // BIST started near the last beats of a frame. A frame whose 512 beats were all accepted is decoded before
  // BIST, one cut short is discarded and counted, and the rest of its beats then arrive as a malformed frame.
  // The long wait for llr_tready that BIST causes tells the two apart.
  task automatic bist_at_frame_end(input int beats_left, input logic [31:0] reference [20], output bit whole);
    logic [31:0] signatures [20];
    bit aborted;
    int vector;
    vector = beats_left % frame_total;
    set_ctrl_for(vector);
    beats_accepted = 0;
    fork
      begin
        send_beats(vector, 512, 511, aborted);
        whole = longest_stall < 2000;
        if (whole) begin
          register_frame(vector);
          $display("BIST start with %0d beats left: the frame was received whole", beats_left);
        end else begin
          malformed_sent++;
          bist_discards++;
          $display("BIST start with %0d beats left: the frame was cut short", beats_left);
        end
      end
      begin
        wait (beats_accepted >= 512 - beats_left);
        run_bist_once(signatures);
      end
    join
    for (int i = 0; i < 20; i++)
      if (signatures[i] !== reference[i])
        fail($sformatf("BIST with %0d beats left: signature %0d %08h, first run %08h", beats_left, i, signatures[i],
                       reference[i]));
    finish_frames(200000);
    check_counters($sformatf("BIST start with %0d beats of a frame left", beats_left));
  endtask

  // checks one access made right after a reset: answered correctly, or not at all
  task automatic access_after_reset(input string what);
    string outcome;
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    ring_transfer(OP_READ, REG_ID, 32'h0, value, status, got, 200);
    if (got && status == 8'h00 && value !== ID_VALUE)
      fail($sformatf("%s: ID read right after reset gives %08h", what, value));
    if (got && status != 8'h00 && status != 8'h01)
      fail($sformatf("%s: ID read right after reset gives status %0d", what, status));
    outcome = !got ? "not answered" : status == 0 ? "answered" : "answered core in reset";
    $display("%s: ring access in the first cycle after reset: %s", what, outcome);
  endtask

  // a ring read that the core reset meets in the given ring cycle; the node must always answer
  task automatic ring_transfer_under_core_reset(input int offset, input logic [3:0] op);
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    fork
      ring_transfer(op, op == OP_READ ? REG_ID : REG_CTRL, 32'h0001_0453, value, status, got, 400);
      begin
        @(negedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        pulse_core_reset(RESET_MIN_NS);
      end
    join
    if (!got)
      fail($sformatf("no ring response when the core reset came %0d ring cycles into a packet", offset));
    if (status != 8'h00 && status != 8'h01)
      fail($sformatf("core reset %0d ring cycles into a packet: status %0d", offset, status));
    if (op == OP_READ && status == 8'h00 && value !== ID_VALUE)
      fail($sformatf("core reset %0d ring cycles into a packet: ID reads %08h", offset, value));
    wait (core_released);
    read_after_reset(REG_CTRL, value);
    if (value !== CTRL_DEFAULT && !(op == OP_WRITE && offset < 8 && status == 8'h00 && value === 32'h0001_0453))
      fail($sformatf("core reset %0d ring cycles into a %s: CTRL %08h afterwards, status %0d", offset,
                     op == OP_WRITE ? "write" : "read", value, status));
    ctrl_current = value;
  endtask

  // a ring write that the ring reset meets; the register then holds the old or the new value
  task automatic ring_transfer_under_ring_reset(input int offset);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    logic [7:0] status;
    bit got;
    previous = ctrl_current;
    written = {15'h0, 1'b1, 8'(random_next()), 4'(random_range(1, 8)), 4'(random_range(1, 8))};
    fork
      ring_transfer(OP_WRITE, REG_CTRL, written, value, status, got, 60);
      begin
        @(negedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        pulse_ring_reset(RESET_MIN_NS);
      end
    join
    wait (ring_released);
    @(negedge ring_clk);
    reg_read(REG_CTRL, value);
    if (value !== previous && value !== written)
      fail($sformatf("ring reset %0d ring cycles into a write: CTRL %08h, neither %08h nor %08h", offset,
                     value, previous, written));
    ctrl_current = value;
  endtask

  // ring cycles from a request's first byte to its response's last
  task automatic measure_transfer(output int length);
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    longint start;
    start = ring_cycle;
    ring_transfer(OP_READ, REG_ID, 32'h0, value, status, got);
    length = int'(ring_cycle - start);
    $display("ring transfer takes %0d ring cycles", length);
  endtask

  task automatic traffic_with_reset(input int kind);
    int first;
    int first_record;
    first_record = record_count;
    first = random_range(0, frame_total - 1);
    fork
      send_frames(first, 3);
      begin
        // a frame decoding, the next loading, a ring packet in flight
        wait (record_count >= first_record + 1);
        repeat (random_range(100, 300)) @(negedge clk);
        fork
          begin
            logic [31:0] value;
            logic [7:0] status;
            bit got;
            ring_transfer(OP_READ, REG_STATUS0, 32'h0, value, status, got, 400);
          end
          begin
            repeat (random_range(1, 8)) @(posedge ring_clk);
            if (kind == 0)
              pulse_core_reset(RESET_MIN_NS);
            else if (kind == 1)
              pulse_ring_reset(RESET_MIN_NS);
            else
              pulse_both_resets(RESET_MIN_NS);
          end
        join
      end
    join
  endtask

  // the frame offered in the first cycle after a core reset needs its settings back before it is loaded
  task automatic restore_ctrl(input int vector);
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    int tries;
    tries = 0;
    do begin
      ring_transfer(OP_WRITE, REG_CTRL, ctrl_vectors[vector], value, status, got, 400);
      tries++;
      if (status == 8'h01)
        repeat (4) @(negedge ring_clk);
      else if (status != 8'h00)
        fail($sformatf("CTRL write after reset: status %0d", status));
    end while (status != 8'h00 && tries < 20);
    if (status != 8'h00)
      fail("the core still answers in reset 20 ring packets after its reset ended");
    if (beats_accepted == 512)
      fail("bench: the frame was loaded before its settings could be written");
    ctrl_current = ctrl_vectors[vector];
  endtask

  // clk cycles from the release of rst_n, half a cycle before a rising edge, to llr_tready high:
  // 2 in the reset synchronizer, 512 clearing writes and 3 to start them and reopen the input
  localparam int RESET_TO_READY = 517;

  task automatic check_reset_to_ready();
    int cycles;
    @(negedge clk);
    core_reset_assert();
    repeat (30) @(negedge clk);
    core_reset_release();
    cycles = 0;
    while (llr_tready !== 1'b1 && cycles < 2 * RESET_TO_READY) begin
      @(negedge clk);
      cycles++;
    end
    $display("llr_tready high %0d cycles after the core reset ends", cycles);
    if (cycles != RESET_TO_READY)
      fail($sformatf("llr_tready high %0d cycles after the core reset ends, expected %0d", cycles, RESET_TO_READY));
  endtask

  // a ring write whose request is still up when a core reset of 60 ns ends: the core must ignore it and
  // the node answers status 1. the reset is below the 200 ns minimum, because a longer one lets the node
  // see the core in reset and drop the request first
  task automatic stale_request_after_short_reset();
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    fork
      ring_transfer(OP_WRITE, REG_CTRL, 32'h0001_0453, value, status, got, 400);
      begin
        // the node raises the request at the ninth rising edge after the first byte is driven
        @(negedge ring_clk);
        repeat (9) @(posedge ring_clk);
        #1;
        core_reset_assert();
        #60;
        core_reset_release();
      end
    join
    if (!got || status !== 8'h01)
      fail($sformatf("write request held across a short core reset: answered %0d, status %0d", got, status));
    wait (core_released);
    read_after_reset(REG_CTRL, value);
    if (value !== CTRL_DEFAULT)
      fail($sformatf("write request held across a short core reset was made: CTRL %08h", value));
    reg_write(REG_CTRL, 32'h0001_0453);
    reg_expect(REG_CTRL, 32'h0001_0453, "CTRL written after a short core reset");
    reg_write(REG_CTRL, CTRL_DEFAULT);
    ctrl_current = CTRL_DEFAULT;
  endtask

  // a core reset at four points of a BIST run: BIST stops, its status and signatures read zero, the banks
  // are cleared, and a later BIST gives the signatures of an undisturbed one
  task automatic reset_during_bist();
    logic [31:0] reference [20];
    logic [31:0] again [20];
    logic [31:0] value;
    longint started;
    longint length;
    int cycles;
    started = cycle;
    run_bist_once(reference);
    length = cycle - started;
    wait_llr_ready(20000);
    for (int point = 0; point < 4; point++) begin
      reg_write(REG_BIST, 32'h1);
      started = cycle;
      reg_read(REG_BIST, value);
      if (value[0] !== 1'b1 || value[2] !== 1'b0)
        fail($sformatf("BIST register %08h right after a start", value));
      repeat (int'(length * (2 * point + 1) / 8)) @(negedge clk);
      if (trace)
        $display("core reset %0d cycles into BIST", cycle - started);
      #(random_range(0, 999) * period_ns / 1000.0);
      core_reset_assert();
      #(RESET_MIN_NS);
      @(negedge clk);
      core_reset_release();
      cycles = 0;
      while (llr_tready !== 1'b1 && cycles < 2 * RESET_TO_READY) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles != RESET_TO_READY)
        fail($sformatf("core reset %0d/8 into BIST: llr_tready high %0d cycles after it ends, expected %0d",
                       2 * point + 1, cycles, RESET_TO_READY));
      wait (core_released);
      expect_bist_cleared($sformatf("core reset %0d/8 into BIST", 2 * point + 1));
      reg_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after a core reset during BIST");
      check_status();
      check_counters("right after a core reset during BIST");
      reg_write(REG_CTRL, ctrl_vectors[point % frame_total]);
      ctrl_current = ctrl_vectors[point % frame_total];
      send_frames(point % frame_total, 1);
      finish_frames(200000);
      check_counters("core reset during BIST");
    end
    run_bist_once(again);
    for (int i = 0; i < 20; i++)
      if (again[i] !== reference[i])
        fail($sformatf("BIST after the resets: signature %0d %08h, undisturbed run %08h", i, again[i], reference[i]));
    wait_llr_ready(20000);
    send_frames(0, 2);
    finish_frames(200000);
    check_counters("BIST after core resets during BIST");
  endtask

  task automatic run_reset_core();
    int length;
    logic [31:0] value;
    logic [7:0] status;
    bit got;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    measure_transfer(length);
    check_reset_to_ready();
    stale_request_after_short_reset();
    resume_after_reset();
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];

    // in mid-traffic, at the minimum length, with accesses in the first cycle after it
    for (int round = 0; round < 2; round++) begin
      fork
        traffic_with_reset(0);
        begin
          int vector;
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          vector = random_range(0, frame_total - 1);
          @(negedge clk);
          fork
            begin
              bit aborted;
              send_frame(vector, aborted);
            end
            begin
              @(negedge ring_clk);
              access_after_reset("core reset");
              restore_ctrl(vector);
            end
          join
        end
      join
      resume_after_reset();
      send_frames(random_range(0, frame_total - 1), 2);
      finish_frames(200000);
    end

    // a packet while the core is in reset gets status 1
    fork
      begin
        #(random_range(0, 999) * period_ns / 1000.0);
        core_reset_assert();
        repeat (3 * length) @(posedge ring_clk);
        core_reset_release();
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_transfer(OP_WRITE, REG_CTRL, 32'h0000_0011, value, status, got, 400);
        if (status !== 8'h01)
          fail($sformatf("ring write while the core is in reset: status %0d", status));
        ring_transfer(OP_READ, REG_ID, 32'h0, value, status, got, 400);
        if (status !== 8'h01)
          fail($sformatf("ring read while the core is in reset: status %0d", status));
      end
    join
    resume_after_reset();
    reg_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after core reset");

    // the reset in each ring cycle of a transfer
    for (int offset = 0; offset <= length; offset++) begin
      ring_transfer_under_core_reset(offset, offset % 2 ? OP_WRITE : OP_READ);
      wait (core_released);
      if (offset % 8 == 7) begin
        resume_after_reset();
        send_frames(random_range(0, frame_total - 1), 1);
        finish_frames(200000);
      end
    end
    resume_after_reset();
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    send_frames(0, 2);
    finish_frames(200000);
    check_counters("reset_core");
    reset_during_bist();
    reset_values_after_core_reset();
  endtask

  // a packet whose first byte is driven this many ring cycles after ring_rst_n rises, both on a falling
  // edge, is the first one the node takes: 2 in the reset synchronizer and 1 for the gap it waits for
  localparam int RING_RELEASE_TO_PACKET = 3;

  task automatic check_ring_release();
    logic [55:0] request;
    bit answered;
    string outcome;
    request = {8'h00, 32'h0, REG_ID, NODE, OP_READ};
    for (int offset = 1; offset <= RING_RELEASE_TO_PACKET + 1; offset++) begin
      claim_ring();
      @(negedge ring_clk);
      ring_reset_assert();
      repeat (5) @(negedge ring_clk);
      ring_reset_release();
      repeat (offset - 1) @(negedge ring_clk);
      ring_responses.delete();
      ring_response_cycle.delete();
      ring_send(request);
      repeat (60) @(negedge ring_clk);
      answered = ring_responses.size() != 0;
      outcome = answered ? "answered" : "not taken";
      $display("packet %0d ring cycles after the ring reset: %s", offset, outcome);
      if (answered != (offset >= RING_RELEASE_TO_PACKET))
        fail($sformatf("packet %0d ring cycles after the ring reset %s, the first taken should be at %0d", offset,
                       outcome, RING_RELEASE_TO_PACKET));
      if (answered && ring_responses[0] !== {8'h00, ID_VALUE, REG_ID, NODE, OP_READ | 4'd8})
        fail($sformatf("packet %0d ring cycles after the ring reset: answer %014h", offset, ring_responses[0]));
      ring_busy = 1'b0;
    end
  endtask

  task automatic run_reset_ring();
    int length;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    measure_transfer(length);

    // in mid-traffic: the frames go on untouched
    for (int round = 0; round < 2; round++) begin
      fork
        traffic_with_reset(1);
        begin
          wait (ring_rst_n === 1'b0);
          wait (ring_rst_n === 1'b1);
          @(negedge ring_clk);
          access_after_reset("ring reset");
        end
      join
      finish_frames(200000);
    end

    // a packet sent while the ring is in reset is neither answered nor passed on
    ring_reset_assert();
    repeat (2) @(negedge ring_clk);
    ring_responses.delete();
    ring_send({8'h00, 32'h0, REG_ID, NODE, OP_READ});
    ring_send({8'h00, 32'h0, REG_ID, 4'h3, OP_READ});
    ring_reset_release();
    repeat (60) @(negedge ring_clk);
    if (ring_responses.size() != 0)
      fail($sformatf("ring gave %014h for a packet sent during its reset", ring_responses[0]));
    reg_expect(REG_ID, ID_VALUE, "ID after a packet during ring reset");
    check_ring_release();

    // the reset in each ring cycle of a write
    for (int offset = 0; offset <= length; offset++)
      ring_transfer_under_ring_reset(offset);
    ring_register_checks();
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    send_frames(0, 2);
    finish_frames(200000);
    check_counters("reset_ring");
  endtask

  task automatic run_reset_both();
    real offset_ns;
    int length;

    // from the start state of power-up, both at their minimum length
    status_after_frame = 1'b1;
    start_up(RESET_MIN_NS);
    expect_bist_cleared("power-up");
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    send_frames(0, 1);
    finish_frames(200000);
    measure_transfer(length);

    // together in mid-traffic, then overlapping either way
    for (int round = 0; round < 3; round++) begin
      if (round == 0) begin
        fork
          traffic_with_reset(2);
          begin
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
            @(negedge ring_clk);
            access_after_reset("both resets");
          end
        join
      end else begin
        offset_ns = random_range(1, 3) * RING_PERIOD_NS;
        fork
          begin
            if (round == 2)
              #(offset_ns);
            pulse_core_reset(RESET_MIN_NS);
          end
          begin
            if (round == 1)
              #(offset_ns);
            pulse_ring_reset(RESET_MIN_NS);
          end
        join
      end
      resume_after_reset();
      reg_expect(REG_CTRL, CTRL_DEFAULT, "CTRL after both resets");
      reg_write(REG_CTRL, ctrl_vectors[0]);
      ctrl_current = ctrl_vectors[0];
      send_frames(random_range(0, frame_total - 1), 2);
      finish_frames(200000);
    end
    check_counters("reset_both");
  endtask

  task automatic run_malformed();
    bit aborted;
    int frames;
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    gap_pct = 5;
    wait_llr_ready(20000);

    // a good frame decodes while the broken ones arrive
    send_frames(0, 1);
    send_malformed(1 % frame_total, 300, 299);
    send_frames(1, 1);
    send_malformed(2 % frame_total, 700, 699);
    send_frames(2, 1);
    send_malformed(3 % frame_total, 1, 0);
    send_malformed(3 % frame_total, 511, 510);
    send_frames(3, 1);
    send_malformed(4 % frame_total, 1100, 1099);
    send_malformed(4 % frame_total, 513, 512);
    send_frames(4, 2);
    finish_frames(200000);
    require_status_seen(0);
    check_counters("malformed");
    input_hold_checks();
  endtask

  task automatic run_short();
    int frames;
    frames = 12;
    status_poll = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    wait_llr_ready(20000);
    send_frames(0, frames);
    finish_frames(200000);
    status_poll = 1'b0;
    check_status();
    $display("%0d status reads over %0d frames", status_reads, frames);
    check_counters("short");
    if ($test$plusargs("settings_change"))
      sweep_settings_change();
  endtask

  task automatic run_part_bist();
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    wait_llr_ready(20000);
    part_bist_checks();
  endtask

  task automatic run_input_hold();
    status_after_frame = 1'b1;
    start_up(10 * RING_PERIOD_NS);
    wait_llr_ready(20000);
    input_hold_checks();
  endtask

  // the three status registers after the given number of frames since reset, which must be the newest
  task automatic expect_status(input int frames);
    logic [31:0] value;
    for (int index = 0; index < 3; index++) begin
      reg_read(REG_STATUS0 + index, value);
      status_reads++;
      if (value[7:0] != frames % 256)
        fail($sformatf("STATUS%0d after frame %0d: frame count %0d (%08h)", index, frames, value[7:0], value));
      else if (value !== status_expected(index, frames))
        fail($sformatf("STATUS%0d of frame %0d (case frame %0d): %08h, model %08h", index, frames,
                       record_vector[sent_since_reset[frames - 1]], value, status_expected(index, frames)));
      else
        record_status_seen[sent_since_reset[frames - 1]][index] = 1'b1;
    end
  endtask

  // A frame of one iteration is held by dec_tready while the next frame, with other settings, loads behind
  // it. The last beat of the second frame is held back too and released release_at cycles after dec_tready
  // rises, or 200 cycles after the first frame's tlast when measure is set. Each trial starts from a core
  // reset, so every trial decodes the same way.
  task automatic settings_change_trial(input int first, input int second, input bit measure,
                                       input longint release_at, output longint tlast_at,
                                       output longint last_beat_after, output longint second_done_after);
    bit aborted;
    int record;
    longint released;
    longint limit;
    trial_miss = "";
    tlast_at = 0;
    last_beat_after = 0;
    second_done_after = 0;
    pulse_core_reset(RESET_MIN_NS);
    resume_after_reset();
    reg_write(REG_CTRL, ctrl_vectors[first]);
    ctrl_current = ctrl_vectors[first];

    // the first frame's decisions wait in the packer and freeze the decoder
    backpressure = 1'b1;
    backpressure_pct = 0;
    dec_tready = 1'b0;
    record = record_count;
    send_frame(first, aborted);
    repeat (100) @(negedge clk);
    reg_write(REG_CTRL, ctrl_vectors[second]);
    ctrl_current = ctrl_vectors[second];

    // all but the last beat of the second frame, then both frames released
    hold_last_beat = 1'b1;
    beats_accepted = 0;
    fork
      send_frame(second, aborted);
      begin
        limit = cycle + 20000;
        while (beats_accepted < 511 && cycle < limit)
          @(negedge clk);
        if (beats_accepted < 511 || output_word != 0 || record_tlast[record] != 0) begin
          collect_misses = 1'b0;
          fail($sformatf("bench: %0d beats of the second frame taken, %0d decision words out while the first was held",
                         beats_accepted, output_word));
        end
        backpressure = 1'b0;
        released = cycle;
        limit = cycle + 20000;
        if (measure) begin
          while (record_tlast[record] == 0 && trial_miss.len() == 0 && cycle < limit)
            @(negedge clk);
          repeat (200) @(negedge clk);
        end else begin
          while (cycle < released + release_at)
            @(negedge clk);
        end
        hold_last_beat = 1'b0;
      end
    join

    // both frames against the model, and the status of each while the next holds
    limit = cycle + 40000;
    while (record_tlast[record] == 0 && trial_miss.len() == 0 && cycle < limit)
      @(negedge clk);
    if (trial_miss.len() == 0 && record_tlast[record] != 0) begin
      repeat (64) @(negedge clk);
      expect_status(1);
    end
    while (record_tlast[record + 1] == 0 && trial_miss.len() == 0 && cycle < limit)
      @(negedge clk);
    if (record_tlast[record] != 0)
      tlast_at = record_tlast[record] - released;
    if (record_count > record + 1 && record_tlast[record] != 0)
      last_beat_after = record_load_end[record + 1] - record_tlast[record];
    if (trial_miss.len() == 0 && record_tlast[record + 1] != 0) begin
      second_done_after = record_tlast[record + 1] - record_load_end[record + 1];
      repeat (64) @(negedge clk);
      expect_status(2);
      check_counters("settings change");
      require_status_seen(record);
    end
    if (trial_miss.len() == 0 && cycle >= limit)
      fail($sformatf("%0d frames still undecoded after 40000 cycles", expected_frames.size()));
    wait (ring_busy == 1'b0);
  endtask

  // the second frame's last beat swept across the end of the first frame, from a core reset in every trial
  task automatic sweep_settings_change();
    int first;
    int second;
    int offset_from;
    int offset_to;
    longint tlast_at;
    longint measured_tlast;
    longint last_beat_after;
    longint second_done_after;
    string misses;
    int miss_count;
    int trials;
    first = -1;
    second = -1;
    for (int vector = 0; vector < frame_total; vector++) begin
      if (first < 0 && ctrl_vectors[vector][3:0] == 4'd1)
        first = vector;
      if (second < 0 && ctrl_vectors[vector][3:0] != 4'd1)
        second = vector;
    end
    if (first < 0 || second < 0)
      fail($sformatf("case %s needs a frame with max_iter 1 and one with another max_iter", case_name));
    if (!$value$plusargs("offset_from=%d", offset_from))
      offset_from = -24;
    if (!$value$plusargs("offset_to=%d", offset_to))
      offset_to = 8;
    $display("settings change: first frame case frame %0d (CTRL %08h), second case frame %0d (CTRL %08h)", first,
             ctrl_vectors[first], second, ctrl_vectors[second]);
    collect_misses = 1'b1;

    // the first frame's tlast, in cycles after dec_tready rises
    settings_change_trial(first, second, 1'b1, 0, measured_tlast, last_beat_after, second_done_after);
    if (trial_miss.len() != 0) begin
      collect_misses = 1'b0;
      fail({"settings change with the second frame loaded after the first: ", trial_miss});
    end
    $display("second frame loaded after the first: first tlast %0d cycles after dec_tready rises, last beat %0d cycles after it, decisions %0d cycles after the last beat",
             measured_tlast, last_beat_after, second_done_after);

    // the second frame whole before dec_tready rises, then its last beat offset_from to offset_to cycles after
    // the first frame's tlast
    misses = "";
    miss_count = 0;
    trials = 0;
    for (int offset = offset_from - 1; offset <= offset_to; offset++) begin
      settings_change_trial(first, second, 1'b0, (offset < offset_from) ? 0 : measured_tlast + offset, tlast_at,
                            last_beat_after, second_done_after);
      trials++;

      // decoding does not wait for input writes, so the first frame ends as in the first trial
      if (tlast_at != 0 && tlast_at != measured_tlast) begin
        collect_misses = 1'b0;
        fail($sformatf("bench: first tlast %0d cycles after dec_tready rises, %0d in the first trial", tlast_at,
                       measured_tlast));
      end
      if (trial_miss.len() != 0) begin
        miss_count++;
        misses = {misses, $sformatf(" %0d", last_beat_after)};
        $display("last beat %0d cycles after the first frame's tlast: miss", last_beat_after);
      end else begin
        $display("last beat %0d cycles after the first frame's tlast: pass, decisions %0d cycles after the last beat",
                 last_beat_after, second_done_after);
      end
    end
    collect_misses = 1'b0;
    if (miss_count != 0)
      fail($sformatf("settings change: %0d of %0d trials miss, last beat at%s cycles after the first frame's tlast",
                     miss_count, trials, misses));
  endtask

  task automatic run_settings_change();
    start_up(10 * RING_PERIOD_NS);
    wait_llr_ready(20000);
    sweep_settings_change();
  endtask

  // every field of CTRL, and ID, read back after a reset
  task automatic expect_reset_values(input string what);
    logic [31:0] value;
    read_after_reset(REG_CTRL, value);
    if (value[3:0] !== 4'd8)
      fail($sformatf("%s: CTRL max_iter %0d, expected 8", what, value[3:0]));
    if (value[7:4] !== 4'd2)
      fail($sformatf("%s: CTRL min_iter %0d, expected 2", what, value[7:4]));
    if (value[15:8] !== 8'd24)
      fail($sformatf("%s: CTRL threshold %0d, expected 24", what, value[15:8]));
    if (value[16] !== 1'b1)
      fail($sformatf("%s: CTRL early_en %0d, expected 1", what, value[16]));
    if (value !== CTRL_DEFAULT)
      fail($sformatf("%s: CTRL %08h, expected %08h", what, value, CTRL_DEFAULT));
    reg_expect(REG_ID, ID_VALUE, {what, ": ID"});

    $display("%s: CTRL %08h, ID %08h", what, CTRL_DEFAULT, ID_VALUE);
  endtask

  // frames at the settings after reset, with no CTRL write since the reset
  task automatic frames_at_reset_values(input string what);
    int first_record;
    first_record = record_count;
    for (int vector = 0; vector < frame_total; vector++)
      if (ctrl_vectors[vector] !== CTRL_DEFAULT)
        fail($sformatf("case %s frame %0d has CTRL %08h, not the value after reset", case_name, vector,
                       ctrl_vectors[vector]));
    if (ctrl_current !== CTRL_DEFAULT)
      fail("bench: CTRL written since the reset");
    send_frames(0, frame_total);
    finish_frames(200000);
    require_status_seen(first_record);
    for (int record = first_record; record < record_count; record++)
      $display("%s: frame %0d, %0d iterations, early %0d, as the model gives", what, record,
               status_vectors[record_vector[record]][47:44], status_vectors[record_vector[record]][40]);
    check_counters(what);
  endtask

  // the frames of case reset_ctrl, taken in place of the run's own case once its frames are done
  task automatic reset_values_after_core_reset();
    reg_write(REG_CTRL, 32'h0000_0018);
    reg_expect(REG_CTRL, 32'h0000_0018, "CTRL before the core reset");
    ctrl_current = 32'h0000_0018;
    pulse_core_reset(RESET_MIN_NS);
    case_name = "reset_ctrl";
    load_case();
    resume_after_reset();
    expect_reset_values("after a core reset");
    frames_at_reset_values("after a core reset");

    // a second core reset in the same run
    reg_write(REG_CTRL, 32'h0001_0453);
    ctrl_current = 32'h0001_0453;
    pulse_core_reset(RESET_MIN_NS);
    resume_after_reset();
    expect_reset_values("after a second core reset");
    frames_at_reset_values("after a second core reset");
  endtask

  // a partition's own BIST, started by a ring write of 1 to its register 0, or refused with status 3
  task automatic part_bist_request(input int part, input logic [7:0] expected, input string what);
    logic [31:0] read_data;
    logic [7:0] status;
    bit got;
    ring_transfer(OP_WRITE, REG_PART + 4*part, 32'h1, read_data, status, got);
    if (status !== expected)
      fail($sformatf("%s: start of partition %0d BIST answered with status %0d, expected %0d", what, part, status,
                     expected));
  endtask

  // signatures first, then register 0, so a register 0 short of done means the signatures were read before done
  task automatic read_part_bist(input int part, input string what, output logic [31:0] status_value,
                                output logic [31:0] signatures [3], inout int early_reads);
    for (int macro = 0; macro < 3; macro++)
      reg_read(REG_PART + 4*part + 1 + macro, signatures[macro]);
    reg_read(REG_PART + 4*part, status_value);
    if (status_value[1] !== 1'b1) begin
      early_reads++;
      for (int macro = 0; macro < 3; macro++)
        if (signatures[macro] !== 32'h0)
          fail($sformatf("%s: partition %0d signature %0d reads %08h before its BIST is done (register 0 %08h)",
                         what, part, macro + 1, signatures[macro], status_value));
    end
  endtask

  // BIST of the whole block with every partition's signatures read while it runs
  task automatic bist_with_signature_reads(output logic [31:0] signatures [20]);
    logic [31:0] value;
    logic [31:0] part_status;
    logic [31:0] part_signatures [3];
    int early_reads;
    int rounds;
    longint limit;
    early_reads = 0;
    rounds = 0;
    reg_write(REG_BIST, 32'h1);
    limit = cycle + 400000;
    do begin
      for (int part = 0; part < 4; part++)
        read_part_bist(part, "BIST running", part_status, part_signatures, early_reads);
      reg_read(REG_BIST, value);

      // a partition's own start during the top's BIST is refused
      if (rounds == 0)
        part_bist_request(1, 8'h03, "BIST running");
      rounds++;
      if (cycle > limit)
        fail("BIST did not finish");
    end while (value[1] !== 1'b1);
    if (value !== 32'h2)
      fail($sformatf("BIST register %08h at the end of BIST, expected 00000002", value));
    if (early_reads == 0)
      fail("bench: every partition was done at its first read, so no signature was read during BIST");
    $display("BIST: %0d partition signature reads before that partition was done, all zero", early_reads);
    read_signatures(signatures);
  endtask

  // a partition's own BIST in an idle block: busy until done, the input closed meanwhile, then the signatures
  task automatic own_bist(input int part, input string what, output logic [31:0] signatures [3]);
    logic [31:0] value;
    int early_reads;
    longint started;
    longint limit;
    longint ready_at_request;
    part_bist_request(part, 8'h00, what);
    started = cycle;
    limit = cycle + 100000;
    early_reads = 0;
    do begin
      ready_at_request = last_ready_cycle;
      read_part_bist(part, what, value, signatures, early_reads);
      if (value[1:0] === 2'b00)
        fail($sformatf("%s: partition %0d register 0 reads %08h after its BIST start, neither busy nor done", what,
                       part, value));
      if (value[0] === 1'b1 && ready_at_request >= started)
        fail($sformatf("%s: llr_tready high in cycle %0d while partition %0d BIST runs", what, ready_at_request,
                       part));
      if (cycle > limit)
        fail($sformatf("%s: partition %0d BIST did not finish", what, part));
    end while (value[1] !== 1'b1);
    if (value !== 32'h2)
      fail($sformatf("%s: partition %0d register 0 reads %08h at the end of its BIST, expected 00000002", what,
                     part, value));
    if (early_reads == 0)
      fail($sformatf("%s: partition %0d BIST done at its first read, busy never seen", what, part));
    $display("%s: partition %0d BIST done by %0d cycles after its start, %0d reads while busy", what, part,
             cycle - started, early_reads);
  endtask

  // frames that must be taken and decoded within the time given; a closed input fails instead of hanging
  task automatic frames_within(input int first, input int count, input int timeout_cycles, input string what);
    bit sent;
    longint limit;
    sent = 1'b0;
    limit = cycle + timeout_cycles;
    fork
      begin
        send_frames(first, count);
        sent = 1'b1;
      end
      begin
        while (!sent && cycle < limit)
          @(negedge clk);
        if (!sent)
          fail($sformatf("%s: %0d beats of the frame taken in %0d cycles, llr_tready last high in cycle %0d", what,
                         beats_accepted, timeout_cycles, last_ready_cycle));
      end
    join
    finish_frames(timeout_cycles);
  endtask

  task automatic part_bist_checks();
    logic [31:0] reference [20];
    logic [31:0] again [20];
    logic [31:0] own [4][3];
    logic [31:0] value;
    logic [31:0] previous;
    longint limit;

    // own BIST in an idle block after an odd and after an even number of frames, a frame after each
    pulse_core_reset(RESET_MIN_NS);
    resume_after_reset();
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    frames_within(0, 1, 40000, "first frame after reset");
    own_bist(1, "after one frame", own[1]);
    frames_within(1 % frame_total, 1, 40000, "frame after partition 1 BIST");
    own_bist(2, "after two frames", own[2]);
    frames_within(0, 2, 60000, "frames after partition 2 BIST");

    // refused while a frame decodes
    reg_read(REG_PART + 12, previous);
    send_frames(1 % frame_total, 1);
    part_bist_request(3, 8'h03, "frame in decode");
    if (expected_frames.size() == 0)
      fail("bench: the frame was decoded before the start was answered");
    reg_expect(REG_PART + 12, previous, "partition 3 register 0 after a refused start");
    finish_frames(40000);

    // refused while a frame is partly received
    reg_read(REG_PART, previous);
    beats_accepted = 0;
    fork
      send_frames(0, 1);
      begin
        wait (beats_accepted >= 64);
        part_bist_request(0, 8'h03, "frame partly received");
        if (beats_accepted == 512)
          fail("bench: the frame was received whole before the start was answered");
      end
    join
    reg_expect(REG_PART, previous, "partition 0 register 0 after a refused start");
    finish_frames(40000);
    check_counters("partition BIST");

    // the top's BIST from reset refuses a partition's own start, and its signatures read zero until done
    pulse_core_reset(RESET_MIN_NS);
    resume_after_reset();
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];
    bist_with_signature_reads(reference);
    for (int part = 1; part < 3; part++)
      for (int macro = 0; macro < 3; macro++)
        if (own[part][macro] !== reference[8 + 3*part + macro])
          fail($sformatf("partition %0d own BIST: signature %0d %08h, BIST of the block %08h", part, macro + 1,
                         own[part][macro], reference[8 + 3*part + macro]));
    wait_llr_ready(20000);
    frames_within(0, 1, 40000, "frame after BIST");

    // a top BIST start waits for a partition's own BIST, then runs as usual
    part_bist_request(2, 8'h00, "before a BIST start");
    reg_write(REG_BIST, 32'h1);
    reg_read(REG_BIST, value);
    if (value[1:0] !== 2'b01)
      fail($sformatf("BIST register %08h right after a start during partition 2 BIST", value));
    limit = cycle + 400000;
    do begin
      reg_read(REG_BIST, value);
      if (value[2] !== 1'b0)
        fail($sformatf("BIST register %08h during a BIST behind partition 2 BIST", value));
      if (cycle > limit)
        fail("BIST behind partition 2 BIST did not finish");
      repeat (4) @(negedge ring_clk);
    end while (value[1] !== 1'b1);
    read_signatures(again);
    for (int i = 0; i < 20; i++)
      if (again[i] !== reference[i])
        fail($sformatf("BIST behind partition 2 BIST: signature %0d %08h, BIST from reset %08h", i, again[i],
                       reference[i]));
    wait_llr_ready(20000);
    frames_within(1 % frame_total, 1, 40000, "frame after BIST behind partition 2 BIST");
    require_status_seen(0);
    check_counters("BIST behind partition 2 BIST");
  endtask

  // a short frame at full rate, and the cycle in which each beat was taken
  task automatic send_short(input int vector, input int length, output longint taken [16]);
    for (int beat = 0; beat < length; beat++) begin
      llr_tvalid = 1'b1;
      llr_tdata = llr_vectors[vector*512 + beat];
      llr_tlast = (beat == length - 1);
      do
        @(negedge clk);
      while (!llr_accepted);
      taken[beat] = cycle - 1;
    end
    llr_idle();
  endtask

  // A short frame whose tlast is taken while the input is still open is malformed, also when its beats are still
  // in the skid buffer as the BIST start arrives, and a frame cut short is partial. The start reaches the core
  // some cycles after its write begins, with the jitter of the ring crossing, so the frame is swept across it.
  task automatic short_frames_at_bist_start();
    logic [31:0] value;
    longint taken [16];
    longint offered;
    longint write_cycle;
    int close_after;
    int tlast_delay [16];
    int length;
    int delay;
    int early_beats;
    int near_misses;
    string outcome;

    // cycles from the write's first byte to the input closing, with no frame offered
    wait (ring_busy == 1'b0 && pending_status_checks == 0);
    fork
      bist_until_done(1'b1, value);
      begin
        wait (ring_in_valid === 1'b1);
        write_cycle = cycle;
        while (llr_tready === 1'b1)
          @(negedge clk);
        close_after = int'(cycle - write_cycle);
      end
    join
    wait_llr_ready(20000);

    // cycles from offering beat 0 to taking each beat, the same for every frame length
    offered = cycle;
    send_short(0, 13, taken);
    malformed_sent++;
    for (int beat = 0; beat < 13; beat++)
      tlast_delay[beat + 1] = int'(taken[beat] - offered);
    $display("BIST write closes the input %0d cycles after its first byte, tlast of a 13-beat frame taken after %0d cycles",
             close_after, tlast_delay[13]);

    near_misses = 0;
    for (int target = -6; target <= 3; target++) begin
      length = 4 + (target + 6) % 10;
      delay = close_after + target - tlast_delay[length];
      if (delay < 0)
        fail("bench: the input closes too soon after the write for the sweep");
      fork
        bist_until_done(1'b1, value);
        begin
          wait (ring_in_valid === 1'b1);
          write_cycle = cycle;
          while (cycle < write_cycle + delay)
            @(negedge clk);
          send_short((target & 1) % frame_total, length, taken);
        end
      join

      // a beat taken before the input closed for BIST is taken within some tens of cycles of the write
      early_beats = 0;
      for (int beat = 0; beat < length; beat++)
        if (taken[beat] < write_cycle + close_after + 1000)
          early_beats++;
      malformed_sent++;
      if (early_beats > 0 && early_beats < length)
        bist_discards++;
      outcome = (early_beats == length) ? "malformed" : (early_beats > 0) ? "partial, then the rest malformed" : "malformed after BIST";
      if (early_beats == length && taken[length - 1] >= write_cycle + close_after - 4)
        near_misses++;
      $display("short frame of %0d beats, %0d taken before BIST, tlast %0d cycles after the write began: %s", length,
               early_beats, taken[length - 1] - write_cycle, outcome);
      wait_llr_ready(20000);
      check_counters($sformatf("short frame of %0d beats, %0d of them taken before a BIST start", length, early_beats));
    end
    if (near_misses == 0)
      fail("bench: no short frame had its tlast taken in the last cycles before the input closed");
    $display("%0d short frames had their tlast taken in the last 4 cycles before the input closed", near_misses);
  endtask

  task automatic input_hold_checks();
    logic [31:0] signatures [20];
    int first;
    longint lead;
    longint taken;
    for (int vector = 0; vector < frame_total; vector++)
      if (ctrl_vectors[vector][16] !== 1'b0 || ctrl_vectors[vector][3:0] !== 4'd8)
        fail($sformatf("case %s frame %0d has CTRL %08h, the input checks need 8 iterations without early stop",
                       case_name, vector, ctrl_vectors[vector]));
    gap_pct = 0;
    pulse_core_reset(RESET_MIN_NS);
    resume_after_reset();
    reg_write(REG_CTRL, ctrl_vectors[0]);
    ctrl_current = ctrl_vectors[0];

    // three frames back to back: the third waits until the second starts, close to the first one's last word
    first = record_count;
    send_frames(0, 3);
    finish_frames(60000);
    lead = record_tlast[first] - record_load_start[first + 2];
    $display("third frame: first beat taken %0d cycles before the last decision word of the first", lead);
    if (lead > 100)
      fail($sformatf("third frame: first beat taken %0d cycles before the last decision word of the first, the second frame still waiting to start",
                     lead));

    // a one-beat frame offered behind two: counted once its beat is taken, and not again by a BIST start
    first = record_count;
    send_frames(0, 2);
    repeat (100) @(negedge clk);
    send_malformed(0, 1, 0);
    taken = last_beat_cycle;
    reg_expect(REG_COUNTS, {bist_discards[15:0], malformed_sent[15:0]}, "one-beat frame just taken");
    finish_frames(60000);
    $display("one-beat frame taken %0d cycles before the last decision word of the first frame",
             record_tlast[first] - taken);
    run_bist_once(signatures);
    wait_llr_ready(20000);
    check_counters("BIST after a one-beat frame");

    short_frames_at_bist_start();
    require_status_seen(first);
  endtask

  function automatic string default_case(input string name);
    case (name)
      "workload": return "workload";
      "early": return "early";
      "short": return "short";
      "reset_core", "reset_ring", "reset_both", "settings_change": return "short";
      default: return "noisy";
    endcase
  endfunction

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    // unused bits set in the last entries show a file that is missing or short
    meta_vector[0] = '1;
    $readmemh({folder, "meta.hex"}, meta_vector);
    if ($isunknown(meta_vector[0]) || meta_vector[0] == '1)
      fail({"cannot read ", folder, "meta.hex"});
    frame_total = meta_vector[0][31:16];
    model_period = meta_vector[0][15:0];
    if (frame_total < 1 || frame_total > MAX_FRAMES)
      fail($sformatf("case %s has %0d frames, the bench takes 1 to %0d", case_name, frame_total, MAX_FRAMES));
    ctrl_vectors[frame_total - 1] = '1;
    llr_vectors[frame_total*512 - 1] = 'x;
    dec_vectors[frame_total*64 - 1] = 'x;
    status_vectors[frame_total - 1] = '1;
    $readmemh({folder, "ctrl.hex"}, ctrl_vectors, 0, frame_total - 1);
    $readmemh({folder, "llr.hex"}, llr_vectors, 0, frame_total*512 - 1);
    $readmemh({folder, "dec.hex"}, dec_vectors, 0, frame_total*64 - 1);
    $readmemh({folder, "status.hex"}, status_vectors, 0, frame_total - 1);
    if ($isunknown(ctrl_vectors[frame_total - 1]) || $isunknown(llr_vectors[frame_total*512 - 1])
        || $isunknown(dec_vectors[frame_total*64 - 1]) || $isunknown(status_vectors[frame_total - 1])
        || ctrl_vectors[frame_total - 1] == '1 || status_vectors[frame_total - 1] == '1)
      fail({"case ", case_name, " is shorter than its meta.hex says"});
    $display("case %s: %0d frames, model period %0d cycles", case_name, frame_total, model_period);
  endtask

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    llr_tvalid = 1'b0;
    llr_tlast = 1'b0;
    llr_tdata = '0;
    dec_tready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    for (int record = 0; record < MAX_RECORDS; record++) begin
      record_tlast[record] = 0;
      record_status_seen[record][0] = 1'b0;
      record_status_seen[record][1] = 1'b0;
      record_status_seen[record][2] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    void'(random_next());

    // the ring clock runs a little off 50 ns, so its edges move across the core clock's
    ring_period_ns = RING_PERIOD_NS + random_range(100, 450) / 1000.0;
    ring_phase_ns = random_range(0, 49999) / 1000.0;
    begin
      real requested;
      if ($value$plusargs("period_ns=%f", requested))
        period_ns = requested;
      else
        period_ns = 8.333;
    end
    watchdog_ns = (test_name == "bist" || test_name == "settings_change" || $test$plusargs("settings_change")
                   || test_name == "malformed" || test_name == "part_bist" || test_name == "input_hold")
                  ? 5_000_000 : 2_000_000;
    $display("test %s, case %s, seed %0d, clk %.3f ns, ring_clk %.3f ns", test_name, case_name, seed,
             period_ns, ring_period_ns);
    load_case();

    case (test_name)
      "workload": run_workload();
      "early": run_early();
      "backpressure": run_backpressure();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "malformed": run_malformed();
      "short": run_short();
      "settings_change": run_settings_change();
      "part_bist": run_part_bist();
      "input_hold": run_input_hold();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d frames decoded and compared, %0d status reads", record_count, status_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
