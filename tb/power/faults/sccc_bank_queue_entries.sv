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

  logic [CW-1:0] occupancy;
  logic [CW-1:0] kept;
  logic [CW-1:0] filled;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + CW'(entry_valid[i]);
    end
    kept = (occupancy != '0) ? occupancy - 1'b1 : occupancy;
    filled = kept;
    for (int p = 0; p < 4; p++) begin
      filled = filled + CW'(push_valid[p]);
    end
  end

  // an entry receives a word when the one behind it moves up or an arrival lands in it
  logic [DEPTH-1:0][3:0]       land;
  logic [DEPTH-1:0]            moved;
  logic [DEPTH-1:0]            receive;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            valid_load;
  logic [DEPTH-1:0]            data_load;
  logic [DEPTH-1:0][WIDTH-1:0] data_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p < 4; p++) begin
        land[i][p] = push_valid[p] && (kept + CW'(push_rank[p]) == CW'(i));
      end
      moved[i] = (i + 1 < DEPTH) && entry_valid[(i + 1) % DEPTH];
      receive[i] = moved[i] || land[i] != '0;
      valid_next[i] = filled > CW'(i);
      data_next[i] = moved[i] ? entry_data[(i + 1) % DEPTH] : '0;
      for (int p = 0; p < 4; p++) begin
        data_next[i] = data_next[i] | ({WIDTH{land[i][p]}} & push_data[p]);
      end
`ifdef QUEUE_FAULT_VALID_ON_RECEIPT
      valid_load[i] = receive[i];
`elsif QUEUE_FAULT_COUNT_ON_ARRIVAL
      valid_load[i] = push_valid != '0;
`else
      valid_load[i] = 1'b1;
`endif
`ifdef QUEUE_FAULT_DATA_ON_ARRIVAL
      data_load[i] = land[i] != '0;
`else
      data_load[i] = receive[i];
`endif
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (valid_load[i]) begin
          entry_valid[i] <= valid_next[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (data_load[i]) begin
        entry_data[i] <= data_next[i];
      end
    end
  end

endmodule
