module sccc_bank_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0]                  push_valid,
  input  logic [3:0][1:0]             push_rank,
  input  logic [3:0][WIDTH-1:0]       push_data,
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data
);

  localparam int CW = $clog2(DEPTH + 5);

  logic [CW-1:0] count;
  logic [CW-1:0] kept;
  logic [CW-1:0] count_next;
  logic [DEPTH-1:0][WIDTH-1:0] data_next;
  logic [DEPTH-1:0] data_load;

  // the head leaves in every cycle in which the queue is not empty
  assign kept = (count != '0) ? count - 1'b1 : count;

  always_comb begin
    count_next = kept;
    for (int p = 0; p < 4; p++) begin
      count_next = count_next + CW'(push_valid[p]);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid[i] = count > CW'(i);
    end
  end

  // entries move towards the head, arrivals land behind the kept ones in
  // the order of their rank, and an entry that receives no word holds
  logic [DEPTH-1:0][3:0] land;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p < 4; p++) begin
        land[i][p] = push_valid[p] && (kept + CW'(push_rank[p]) == CW'(i));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      data_load[i] = CW'(i) < kept || land[i] != '0;
      data_next[i] = '0;
      if (i + 1 < DEPTH && land[i] == '0) begin
        data_next[i] = entry_data[(i + 1) % DEPTH];
      end
      for (int p = 0; p < 4; p++) begin
        data_next[i] = data_next[i] | ({WIDTH{land[i][p]}} & push_data[p]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (data_load[i]) begin
        entry_data[i] <= data_next[i];
      end
    end
  end

`ifndef SYNTHESIS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    count_next <= CW'(DEPTH));
`endif

endmodule
