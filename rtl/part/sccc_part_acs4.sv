module sccc_part_acs4
  import sccc_part_pkg::*;
(
  input  logic [16*CAND_W-1:0] cand,
  output logic [STATE_W-1:0]   metric_next
);

  logic signed [CAND_W-1:0] sum [4][4];
  logic signed [CAND_W-1:0] best [4];

  // candidate index is source * 4 + destination
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        sum[k][n] = cand[(4*k+n)*CAND_W +: CAND_W];
      end
    end
  end

  // four-way maximum for every destination: all six comparisons side by side,
  // then a one-hot pick of the lowest-index maximum
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic ge01;
      logic ge02;
      logic ge03;
      logic ge12;
      logic ge13;
      logic ge23;
      logic [3:0] pick;
      ge01 = sum[0][n] >= sum[1][n];
      ge02 = sum[0][n] >= sum[2][n];
      ge03 = sum[0][n] >= sum[3][n];
      ge12 = sum[1][n] >= sum[2][n];
      ge13 = sum[1][n] >= sum[3][n];
      ge23 = sum[2][n] >= sum[3][n];
      pick[0] = ge01 && ge02 && ge03;
      pick[1] = !ge01 && ge12 && ge13;
      pick[2] = !ge02 && !ge12 && ge23;
      pick[3] = !ge03 && !ge13 && !ge23;
      best[n] = '0;
      for (int k = 0; k < 4; k++) begin
        best[n] = best[n] | (sum[k][n] & {CAND_W{pick[k]}});
      end
    end
  end

  // normalize to state 0 and saturate
  always_comb begin
    for (int n = 1; n < 4; n++) begin
      metric_next[(n-1)*METRIC_W +: METRIC_W] = sat8((CAND_W+1)'(best[n]) - (CAND_W+1)'(best[0]));
    end
  end

endmodule
