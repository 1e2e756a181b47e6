module sccc_interleaver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       step_valid,
  input  logic [3:0][10:0] step,
  output logic [3:0]       addr_valid,
  output logic [3:0][10:0] addr,
  output logic [3:0][4:0]  addr_tag
);

  import sccc_dither_pkg::P;
  import sccc_dither_pkg::D;

  // with k = 128*n + r, pi(k) = 128*(P*n mod 16) + pi(r) mod 2048, so a
  // table of pi(r) and a 4-bit add give the address
  typedef logic [10:0] offset_table_t [128];

  function automatic offset_table_t offsets();
    offset_table_t table_value;
    for (int r = 0; r < 128; r++) begin
      table_value[r] = 11'((P * r) % 2048) + D[r];
    end
    return table_value;
  endfunction

  localparam offset_table_t OFFSET = offsets();
  localparam logic [3:0] STRIDE = 4'(P);

  // a partition only issues steps of its own windows, so k[6:5] is the
  // lane index and each lane needs 32 entries
  logic [3:0][10:0] position;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [10:0] base;
      base = OFFSET[{2'(p), step[p][4:0]}];
      position[p] = {base[10:7] + 4'(STRIDE * step[p][10:7]), base[6:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= '0;
    end else begin
      addr_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (step_valid[p]) begin
        addr[p] <= position[p];
        addr_tag[p] <= step[p][4:0];
      end
    end
  end

`ifndef SYNTHESIS
  for (genvar p = 0; p < 4; p++) begin : g_check
    a_own_window: assert property (@(posedge clk) disable iff (!rst_n)
      step_valid[p] |-> step[p][6:5] == 2'(p));
  end
`endif

endmodule
