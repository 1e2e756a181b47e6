module sccc_adv_ctl #(
  parameter int COLLISION_DEPTH = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  // frame control, all from registers
  input  logic               frame_active,
  input  logic signed [13:0] tau,
  input  logic [12:0]        fwd_last_step,
  // advance decision of this cycle, combinational
  output logic               adv,
  output logic               queues_idle
);

  import sccc_dither_pkg::BANK;

  localparam int Q = COLLISION_DEPTH;
  localparam int PREFETCH = 20;
  localparam int WRITE_DELAY = 3;
  localparam int CW = $clog2(Q + 5);

  // the most requests that one step sends to one bank
  function automatic int busiest_bank();
    int most;
    int count;
    most = 0;
    for (int t = 0; t < 32; t++) begin
      for (int b = 0; b < 4; b++) begin
        count = 0;
        for (int p = 0; p < 4; p++) begin
          if (int'(BANK[32 * p + t]) == b) begin
            count = count + 1;
          end
        end
        if (count > most) begin
          most = count;
        end
      end
    end
    return most;
  endfunction

  // a queue shallower than one step's requests to a bank never admits that step
  if (Q < busiest_bank()) begin : g_depth_check
    $error("COLLISION_DEPTH is below the requests one step sends to one bank, so the advance would never pass");
  end

  // At depth 8 an outer response that waits in its bank queue and then in its return queue reaches its partition
  // after the step that uses it, 20 steps after the read. The timing depends on the bank tables only, and at depth 7
  // the latest response still comes 3 cycles early.
  if (Q > 7) begin : g_deadline_check
    $error("COLLISION_DEPTH above 7 lets an outer read response arrive after the step that uses it");
  end

  // banks hit at step tau, indexed by tau mod 32 so that no adder sits in
  // front of the tables
  typedef logic [1:0] bank_table_t [128];

  function automatic bank_table_t read_banks();
    bank_table_t banks;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 32; t++) begin
        banks[32 * p + t] = BANK[32 * p + ((t + PREFETCH) % 32)];
      end
    end
    return banks;
  endfunction

  function automatic bank_table_t write_banks();
    bank_table_t banks;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 32; t++) begin
        banks[32 * p + t] = BANK[32 * p + 31 - ((t + 32 - WRITE_DELAY) % 32)];
      end
    end
    return banks;
  endfunction

  localparam bank_table_t READ_BANK = read_banks();
  localparam bank_table_t WRITE_BANK = write_banks();

  // last steps with reads and writes, registered because fwd_last_step
  // settles long before it matters
  logic signed [14:0] read_limit;
  logic signed [14:0] write_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_limit <= '0;
      write_limit <= '0;
    end else begin
      read_limit <= $signed({2'b00, fwd_last_step}) - 15'sd20;
      write_limit <= $signed({2'b00, fwd_last_step}) + 15'sd35;
    end
  end

  logic read_valid;
  logic write_valid;

  assign read_valid = (15'(tau) >= -15'sd20) && (15'(tau) <= read_limit);
  assign write_valid = (15'(tau) >= 15'sd35) && (15'(tau) <= write_limit);

  // requests per queue, 0..3 read queues of array B, 4..7 write queues of array A
  logic [7:0][CW-1:0] arrivals;

  always_comb begin
    arrivals = '0;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (read_valid && READ_BANK[{2'(p), tau[4:0]}] == 2'(b)) begin
          arrivals[b] = arrivals[b] + CW'(1);
        end
        if (write_valid && WRITE_BANK[{2'(p), tau[4:0]}] == 2'(b)) begin
          arrivals[4 + b] = arrivals[4 + b] + CW'(1);
        end
      end
    end
  end

  // virtual queue counters, each the occupancy of its queue six cycles later
  logic [7:0][CW-1:0] count;
  logic [7:0][CW-1:0] kept;
  logic [7:0][CW-1:0] room;
  logic [7:0]         fits;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      kept[q] = (count[q] != '0) ? count[q] - CW'(1) : count[q];
      room[q] = CW'(Q) - kept[q];
      fits[q] = arrivals[q] <= room[q];
    end
  end

  assign adv = run && frame_active && (&fits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (run) begin
      for (int q = 0; q < 8; q++) begin
        count[q] <= adv ? kept[q] + arrivals[q] : kept[q];
      end
    end
  end

  assign queues_idle = (count == '0);

`ifndef SYNTHESIS
  for (genvar q = 0; q < 8; q++) begin : g_check
    a_count_range: assert property (@(posedge clk) disable iff (!rst_n) count[q] <= CW'(Q));
  end
`endif

endmodule
