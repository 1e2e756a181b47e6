module sccc_adv_ctl #(
  parameter int COLLISION_DEPTH = 4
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

  // emissions of step tau
  logic signed [14:0] read_step;
  logic signed [14:0] write_step;
  logic               read_valid;
  logic               write_valid;
  logic [4:0]         read_offset;
  logic [4:0]         write_offset;

  assign read_step = 15'(tau) + 15'(PREFETCH);
  assign write_step = 15'(tau) - 15'(WRITE_DELAY);
  assign read_valid = (read_step >= 0) && (read_step <= $signed({2'b00, fwd_last_step}));
  assign write_valid = (write_step >= 32) && (write_step <= $signed({2'b00, fwd_last_step}) + 15'sd32);
  assign read_offset = read_step[4:0];
  assign write_offset = ~write_step[4:0];

  // requests per queue, 0..3 read queues of array B, 4..7 write queues of array A
  logic [7:0][CW-1:0] arrivals;

  always_comb begin
    arrivals = '0;
    for (int p = 0; p < 4; p++) begin
      if (read_valid) begin
        arrivals[BANK[{2'(p), read_offset}]] = arrivals[BANK[{2'(p), read_offset}]] + CW'(1);
      end
      if (write_valid) begin
        arrivals[4 + BANK[{2'(p), write_offset}]] = arrivals[4 + BANK[{2'(p), write_offset}]] + CW'(1);
      end
    end
  end

  // virtual queue counters, each the occupancy of its queue six cycles later
  logic [7:0][CW-1:0] count;
  logic [7:0][CW-1:0] kept;
  logic [7:0]         fits;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      kept[q] = (count[q] != '0) ? count[q] - CW'(1) : count[q];
      fits[q] = kept[q] + arrivals[q] <= CW'(Q);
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
    a_count_range: assert property (@(posedge clk) count[q] <= CW'(Q));
  end
`endif

endmodule
