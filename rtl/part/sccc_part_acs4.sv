module sccc_part_acs4
  import sccc_part_pkg::*;
(
  input  logic [16*CAND_W-1:0] cand,
  output logic [STATE_W-1:0]   metric_next
);

  logic signed [CAND_W-1:0] sum [4][4];
  logic signed [CAND_W-1:0] pair_low [4];
  logic signed [CAND_W-1:0] pair_high [4];
  logic signed [CAND_W-1:0] best [4];

  // candidate index is source * 4 + destination
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        sum[k][n] = cand[(4*k+n)*CAND_W +: CAND_W];
      end
    end
  end

  // four-way maximum for every destination
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      pair_low[n] = (sum[0][n] >= sum[1][n]) ? sum[0][n] : sum[1][n];
      pair_high[n] = (sum[2][n] >= sum[3][n]) ? sum[2][n] : sum[3][n];
      best[n] = (pair_low[n] >= pair_high[n]) ? pair_low[n] : pair_high[n];
    end
  end

  // normalize to state 0 and saturate
  always_comb begin
    for (int n = 1; n < 4; n++) begin
      metric_next[(n-1)*METRIC_W +: METRIC_W] = sat8((CAND_W+1)'(best[n]) - (CAND_W+1)'(best[0]));
    end
  end

endmodule
