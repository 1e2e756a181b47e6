module sccc_boundary_xchg
  import sccc_part_pkg::*;
(
  input  logic                        run_clk,
  input  logic                        rst_n,
  input  logic [3:0]                  nii_valid,
  input  logic [3:0][NII_CHUNK_W-1:0] nii_data,
  output logic [3:0]                  nii_in_valid,
  output logic [3:0][NII_CHUNK_W-1:0] nii_in_data
);

  localparam int CHUNKS = (NII_WORD_W + NII_CHUNK_W - 1) / NII_CHUNK_W;

  // kind of the word on each sender's lane, from bit 0 of its first chunk
  logic [3:0][2:0] count;
  logic [3:0]      kind_held;
  logic [3:0]      kind;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      kind[p] = (count[p] == 3'd0) ? nii_data[p][0] : kind_held[p];
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      kind_held <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (nii_valid[p]) begin
          count[p] <= (count[p] == 3'(CHUNKS - 1)) ? 3'd0 : 3'(count[p] + 3'd1);
          kind_held[p] <= kind[p];
        end
      end
    end
  end

  // alpha travels to partition p+1, beta to partition p-1; every partition sends its alpha and
  // beta words in the same cycles, so the two never meet on one receiving lane
  logic [3:0] from_left;
  logic [3:0] from_right;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      from_left[p] = nii_valid[(p + 3) % 4] && !kind[(p + 3) % 4];
      from_right[p] = nii_valid[(p + 1) % 4] && kind[(p + 1) % 4];
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      nii_in_valid <= '0;
    end else begin
      nii_in_valid <= from_left | from_right;
    end
  end

  always_ff @(posedge run_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (from_left[p]) begin
        nii_in_data[p] <= nii_data[(p + 3) % 4];
      end else if (from_right[p]) begin
        nii_in_data[p] <= nii_data[(p + 1) % 4];
      end
    end
  end

  // checks
  logic checks_off;

  assign checks_off = !rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_check
    a_one_arrival: assert property (@(posedge run_clk) disable iff (checks_off)
      !(from_left[p] && from_right[p]));

    a_window_owner: assert property (@(posedge run_clk) disable iff (checks_off)
      (nii_valid[p] && count[p] == 3'd0) |-> (nii_data[p][2:1] == (nii_data[p][0] ? 2'(p + 3) : 2'(p + 1))));
  end

endmodule
