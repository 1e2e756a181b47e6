module sccc_queue_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 5;
  localparam int WIDTH = 16;
  localparam real PERIOD_NS = 8.333;
  localparam int RANDOM_CYCLES = 20000;
  localparam int MAX_REPORTS = 10;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b1;
  logic [3:0]                  push_valid = '0;
  logic [3:0][1:0]             push_rank = '0;
  logic [3:0][WIDTH-1:0]       push_data = '0;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;

  sccc_bank_queue #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_valid  (push_valid),
    .push_rank   (push_rank),
    .push_data   (push_data),
    .entry_valid (entry_valid),
    .entry_data  (entry_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // reference queue of tags, and what the queue has issued
  logic [WIDTH-1:0] expected [$];
  byte unsigned     issued [1 << WIDTH];
  bit               dropped [1 << WIDTH];
  int               next_tag = 1;
  longint           pushes = 0;
  longint           pops = 0;
  longint           issues = 0;
  longint           lost = 0;
  longint           cycles = 0;
  longint           level_cycles [DEPTH + 1];
  int               errors = 0;
  string            phase = "reset";

  task automatic report_error(string reason);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("queue: %s, cycle %0d: %s", phase, cycles, reason);
  endtask

  // random numbers, the same in every simulator
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int ones(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  // room for arrivals in the next cycle: the head leaves whenever the queue holds a word
  function automatic int room();
    int size;
    size = expected.size();
    return DEPTH - (size > 0 ? size - 1 : 0);
  endfunction

  // state after the last edge, then the head that leaves at the next one
  task automatic check_state();
    int size;
    int occupancy;
    logic [DEPTH-1:0] thermometer;
    size = expected.size();
    thermometer = '0;
    for (int i = 0; i < DEPTH; i++)
      thermometer[i] = i < size;
    if ($isunknown(entry_valid)) begin
      report_error($sformatf("entry_valid %b unknown", entry_valid));
      return;
    end
    occupancy = $countones(entry_valid);
    if (longint'(occupancy) != pushes - pops)
      report_error($sformatf("%0d entries valid, pushes less pops %0d", occupancy, pushes - pops));
    if (entry_valid !== thermometer)
      report_error($sformatf("entry_valid %b, expected %b", entry_valid, thermometer));
    for (int i = 0; i < size && i < DEPTH; i++)
      if (entry_data[i] !== expected[i])
        report_error($sformatf("entry %0d holds tag %0d, expected tag %0d", i, entry_data[i], expected[i]));
    level_cycles[size > DEPTH ? DEPTH : size]++;

    if (entry_valid[0] === 1'b1) begin
      if ($isunknown(entry_data[0])) begin
        report_error("head data unknown");
      end else begin
        if (issued[entry_data[0]] != 0)
          report_error($sformatf("tag %0d issued again", entry_data[0]));
        if (entry_data[0] == '0 || int'(entry_data[0]) >= next_tag)
          report_error($sformatf("tag %0d issued, never pushed", entry_data[0]));
        if (issued[entry_data[0]] != 8'hff)
          issued[entry_data[0]]++;
      end
      issues++;
      pops++;
    end
    if (size > 0)
      void'(expected.pop_front());
  endtask

  // one cycle with arrivals on the ports of the mask, ranked in port order
  task automatic step(input logic [3:0] mask);
    int rank;
    @(negedge clk);
    check_state();
    if (ones(mask) > room())
      $fatal(1, "bench: %0d arrivals with room for %0d", ones(mask), room());
    rank = 0;
    for (int p = 0; p < 4; p++) begin
      push_valid[p] = mask[p];
      push_rank[p] = 2'(random_range(0, 3));
      push_data[p] = WIDTH'(random_next());
      if (mask[p]) begin
        if (next_tag >= (1 << WIDTH))
          $fatal(1, "bench: more words than tags");
        push_rank[p] = 2'(rank);
        push_data[p] = WIDTH'(next_tag);
        expected.push_back(WIDTH'(next_tag));
        next_tag++;
        rank++;
      end
    end
    pushes += longint'(rank);
    cycles++;
  endtask

  task automatic idle(input int count);
    repeat (count) step(4'b0000);
  endtask

  // a random set of n ports
  function automatic logic [3:0] ports(input int count);
    logic [3:0] mask;
    mask = '0;
    while (ones(mask) < count)
      mask[random_range(0, 3)] = 1'b1;
    return mask;
  endfunction

  // two arrivals add one word, none takes one away
  task automatic reach(input int level);
    while (expected.size() != level) begin
      if (expected.size() > level)
        step(4'b0000);
      else if (expected.size() == 0)
        step(ports(level >= 2 ? 2 : 1));
      else
        step(ports(2));
    end
  endtask

  // fill to the depth, hold it full with one arrival a cycle, then drain with none
  task automatic fill_and_drain(input int hold);
    reach(DEPTH);
    repeat (hold) step(ports(1));
    if (expected.size() != DEPTH)
      report_error($sformatf("bench: fill reached %0d entries", expected.size()));
    idle(DEPTH + 3);
  endtask

  // reset with words inside, asserted between edges: they are lost
  task automatic reset_pulse();
    @(negedge clk);
    push_valid = '0;
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    foreach (expected[i])
      dropped[expected[i]] = 1'b1;
    lost += longint'(expected.size());
    expected.delete();
    pops = pushes;
    repeat (2) @(negedge clk);
    if (entry_valid !== '0)
      report_error($sformatf("entry_valid %b during reset", entry_valid));
    rst_n = 1'b1;
    cycles += 2;
  endtask

  initial begin
    int unsigned seed;
    int mode;
    int count;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    for (int tag = 0; tag < (1 << WIDTH); tag++) begin
      issued[tag] = 0;
      dropped[tag] = 1'b0;
    end
    for (int level = 0; level <= DEPTH; level++)
      level_cycles[level] = 0;

    #1.0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // two words, then no arrival: the second moves up and issues once
    phase = "two words";
    idle(2);
    for (int first = 0; first < 4; first++)
      for (int second = first + 1; second < 4; second++) begin
        step(4'((1 << first) | (1 << second)));
        idle(DEPTH + 1);
      end

    // a single word on each port, and one behind a word in the head
    phase = "single words";
    for (int p = 0; p < 4; p++) begin
      step(4'(1 << p));
      idle(2);
      step(4'(1 << p));
      step(4'(1 << ((p + 1) % 4)));
      idle(3);
    end

    // every set of ports at every level that leaves room for it
    phase = "port sets";
    for (int mask = 1; mask < 16; mask++)
      for (int level = 0; level < DEPTH; level++) begin
        reach(level);
        if (ones(4'(mask)) <= room()) begin
          step(4'(mask));
          idle(DEPTH + 1);
        end
      end

    // full to the depth, held full, then empty for several cycles
    phase = "fill and drain";
    fill_and_drain(0);
    fill_and_drain(20);
    step(4'b1111);
    step(4'b0011);
    idle(DEPTH + 3);

    // a reset with words inside empties the queue
    phase = "reset while full";
    fill_and_drain(3);
    step(4'b1111);
    step(4'b0101);
    reset_pulse();
    idle(DEPTH + 1);

    // random arrivals in phases of idle, balanced and crowded traffic
    phase = "random";
    mode = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (random_range(0, 63) == 0)
        mode = random_range(0, 2);
      case (mode)
        0: count = (random_range(0, 3) == 0) ? 1 : 0;
        1: count = random_range(0, 2);
        default: count = random_range(1, 4);
      endcase
      if (count > room())
        count = room();
      step(ports(count));
    end
    idle(DEPTH + 3);

    // every word pushed left exactly once
    phase = "end";
    @(negedge clk);
    check_state();
    if (expected.size() != 0)
      report_error($sformatf("%0d words never issued", expected.size()));
    for (int tag = 1; tag < next_tag; tag++)
      if (issued[tag] != (dropped[tag] ? 0 : 1))
        report_error($sformatf("tag %0d issued %0d times%s", tag, issued[tag],
                               dropped[tag] ? ", lost in a reset" : ""));
    for (int tag = next_tag; tag < (1 << WIDTH); tag++)
      if (issued[tag] != 0)
        report_error($sformatf("tag %0d issued, never pushed", tag));

    $display("queue: %0d words pushed, %0d lost in a reset, %0d issued, %0d cycles", pushes, lost, issues, cycles);
    $display("queue: cycles by occupancy 0 to %0d: %0d %0d %0d %0d %0d %0d", DEPTH, level_cycles[0],
             level_cycles[1], level_cycles[2], level_cycles[3], level_cycles[4], level_cycles[5]);
    if (errors != 0) begin
      $display("BENCH FAIL queue: %0d errors", errors);
      $fatal(1, "queue: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL queue: time-out");
    $fatal(1, "queue: time-out");
  end

endmodule
