module sccc_boundary_xchg (
  input  logic             run_clk,
  input  logic             rst_n,
  input  logic [3:0]       nii_valid,
  input  logic [3:0]       nii_kind,
  input  logic [3:0][5:0]  nii_window,
  input  logic [3:0][47:0] nii_value,
  output logic [3:0]       nii_in_valid,
  output logic [3:0]       nii_in_kind,
  output logic [3:0][5:0]  nii_in_window,
  output logic [3:0][47:0] nii_in_value
);

  // alpha travels to partition p+1, beta to partition p-1
  logic [3:0] from_left;
  logic [3:0] from_right;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      from_left[p] = nii_valid[(p + 3) % 4] && !nii_kind[(p + 3) % 4];
      from_right[p] = nii_valid[(p + 1) % 4] && nii_kind[(p + 1) % 4];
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
        nii_in_kind[p] <= 1'b0;
        nii_in_window[p] <= nii_window[(p + 3) % 4];
        nii_in_value[p] <= nii_value[(p + 3) % 4];
      end else if (from_right[p]) begin
        nii_in_kind[p] <= 1'b1;
        nii_in_window[p] <= nii_window[(p + 1) % 4];
        nii_in_value[p] <= nii_value[(p + 1) % 4];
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
      nii_valid[p] |-> (nii_window[p][1:0] == (nii_kind[p] ? 2'(p + 3) : 2'(p + 1))));
  end

endmodule
