module sccc_queue_props #(
  parameter int DEPTH = 5,
  parameter int WIDTH = 16
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [3:0]            push_valid,
  input logic [3:0][1:0]       idle_rank,
  input logic [3:0][WIDTH-1:0] idle_data
);

  logic [3:0][1:0]             push_rank;
  logic [3:0][WIDTH-1:0]       push_data;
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

  // tag model: the n-th word pushed since reset carries tag n, modulo 2**WIDTH
  logic [WIDTH-1:0] pushes;
  logic [WIDTH-1:0] pops;
  logic [WIDTH-1:0] occupancy;
  logic [2:0]       arrivals;

  always_comb begin
    arrivals = '0;
    for (int p = 0; p < 4; p++) begin
      push_rank[p] = push_valid[p] ? arrivals[1:0] : idle_rank[p];
      push_data[p] = push_valid[p] ? pushes + WIDTH'(arrivals) : idle_data[p];
      arrivals = arrivals + 3'(push_valid[p]);
    end
  end

  assign occupancy = pushes - pops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushes <= '0;
      pops <= '0;
    end else begin
      pushes <= pushes + WIDTH'(arrivals);
      pops <= pops + WIDTH'(entry_valid[0]);
    end
  end

  // reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (rst_n);
    end
  end

  // no overflow: the head leaves whenever the queue holds a word
  always_comb begin
    if (started) begin
      assume (occupancy - WIDTH'(occupancy != '0) + WIDTH'(arrivals) <= WIDTH'(DEPTH));
    end
  end

  // the head that leaves carries tag pops, so every word leaves once and in order, and the
  // valid entries are exactly pushes less pops
  logic [WIDTH-1:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      valid_count = valid_count + WIDTH'(entry_valid[i]);
    end
  end

  always_comb begin
    if (started) begin
      a_occupancy: assert (valid_count == occupancy);
      a_bound: assert (occupancy <= WIDTH'(DEPTH));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_comb begin
      if (started) begin
        a_contiguous: assert (entry_valid[i] == (occupancy > WIDTH'(i)));
        if (entry_valid[i]) begin
          a_order: assert (entry_data[i] == pops + WIDTH'(i));
        end
      end
    end
  end

  // the assumptions leave a full queue with an arrival, and a drain to empty
  always_comb begin
    if (started) begin
      c_full: cover (occupancy == WIDTH'(DEPTH) && arrivals == 3'd1);
      c_drained: cover (occupancy == '0 && pops == WIDTH'(2 * DEPTH));
    end
  end

endmodule
