module sccc_part_outer
  import sccc_part_pkg::*;
(
  input  logic                step_clk,
  input  logic                rst_n,
  input  logic [4:0]          step,
  input  logic [PRIOR_W-1:0]  prior_fwd,
  input  logic [PRIOR_W-1:0]  prior_rev,
  input  logic [STATE_W-1:0]  alpha_init,
  input  logic [STATE_W-1:0]  beta_init,
  input  logic [STATE_W-1:0]  alpha_back,
  output logic [PRIOR_W-1:0]  prior_store,
  output logic [STATE_W-1:0]  alpha_state,
  output logic [STATE_W-1:0]  alpha_end,
  output logic [STATE_W-1:0]  beta_end,
  output logic [6:0]          ext0,
  output logic [6:0]          ext1,
  output logic                decision,
  output logic [7:0]          magnitude
);

  localparam int PAIR_W = GAMMA_W;

  logic signed [PAIR_W-1:0] pair_fwd [4];
  logic signed [PAIR_W-1:0] pair_bwd [4];
  logic signed [PAIR_W-1:0] pair_fwd_next [4];
  logic signed [PAIR_W-1:0] pair_bwd_next [4];
  logic [PRIOR_W-1:0]       prior_bwd_next;
  logic [PRIOR_W-1:0]       prior_bwd;
  logic [PRIOR_W-1:0]       prior_group;
  logic [STATE_W-1:0]       alpha;
  logic [STATE_W-1:0]       alpha_next;
  logic [STATE_W-1:0]       beta;
  logic [STATE_W-1:0]       beta_next;
  logic signed [METRIC_W-1:0] alpha_m [4];
  logic signed [METRIC_W-1:0] beta_m [4];
  logic signed [METRIC_W-1:0] back_m [4];
  logic signed [CAND_W-1:0] fwd_best [4];
  logic signed [CAND_W-1:0] bwd_cand [4][2];
  logic signed [CAND_W-1:0] bwd_best [4];
  logic signed [SUM_W-1:0]  total [4][2];
  logic signed [SUM_W-1:0]  code_group [2][2];
  logic signed [SUM_W-1:0]  info_group [2];
  logic signed [SUM_W-1:0]  code_group_q [2][2];
  logic signed [SUM_W-1:0]  info_group_q [2];
  logic signed [SUM_W:0]    diff0;
  logic signed [SUM_W:0]    diff1;
  logic signed [SUM_W:0]    app;
  logic signed [EXT_SUM_W-1:0]       extrinsic0;
  logic signed [EXT_SUM_W-1:0]       extrinsic1;
  logic signed [EXT_SUM_W-1:0]       extrinsic0_q;
  logic signed [EXT_SUM_W-1:0]       extrinsic1_q;
  logic signed [SUM_W:0]    app_q;
  logic [SUM_W:0]           app_abs;

  // branch metric table, index = 2 * c1 + c0
  function automatic void pair_metrics(input logic [PRIOR_W-1:0] prior,
                                       output logic signed [PAIR_W-1:0] pair [4]);
    pair[0] = '0;
    pair[1] = -PAIR_W'($signed(prior[6:0]));
    pair[2] = -PAIR_W'($signed(prior[13:7]));
    pair[3] = pair[1] + pair[2];
  endfunction

  function automatic int code_index(input int state, input int bit_u);
    int m1;
    int m2;
    m1 = state >> 1;
    m2 = state & 1;
    return 2 * (bit_u ^ m2) + (bit_u ^ m1 ^ m2);
  endfunction

  function automatic logic signed [METRIC_W-1:0] state_metric(input logic [STATE_W-1:0] packed_metric,
                                                              input int state);
    if (state == 0) begin
      return '0;
    end
    return packed_metric[(state-1)*METRIC_W +: METRIC_W];
  endfunction

  // precompute for the next forward step and the next backward step
  always_comb begin
    pair_metrics(prior_fwd, pair_fwd_next);
  end

  assign prior_bwd_next = (step == 5'd31) ? prior_store : prior_rev;

  always_comb begin
    pair_metrics(prior_bwd_next, pair_bwd_next);
  end

  always_ff @(posedge step_clk) begin
    pair_fwd <= pair_fwd_next;
    pair_bwd <= pair_bwd_next;
    prior_store <= prior_fwd;
    prior_bwd <= prior_bwd_next;
  end

  // forward recursion, next state = 2u + m1 from states 2*m1 and 2*m1 + 1
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      alpha_m[s] = state_metric(alpha, s);
    end
    for (int n = 0; n < 4; n++) begin
      logic signed [CAND_W-1:0] from_even;
      logic signed [CAND_W-1:0] from_odd;
      int u;
      int m1;
      u = n >> 1;
      m1 = n & 1;
      from_even = CAND_W'(alpha_m[2*m1]) + CAND_W'(pair_fwd[code_index(2*m1, u)]);
      from_odd = CAND_W'(alpha_m[2*m1+1]) + CAND_W'(pair_fwd[code_index(2*m1+1, u)]);
      fwd_best[n] = (from_even >= from_odd) ? from_even : from_odd;
    end
    for (int n = 1; n < 4; n++) begin
      alpha_next[(n-1)*METRIC_W +: METRIC_W] = sat8((CAND_W+1)'(fwd_best[n]) - (CAND_W+1)'(fwd_best[0]));
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
    end else if (step == 5'd31) begin
      alpha <= alpha_init;
    end else begin
      alpha <= alpha_next;
    end
  end

  assign alpha_state = alpha;
  assign alpha_end = alpha_next;

  // backward recursion over u, the start of the next window loads after step 31
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beta_m[s] = state_metric(beta, s);
    end
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 2; u++) begin
        bwd_cand[s][u] = CAND_W'(beta_m[2*u + (s >> 1)]) + CAND_W'(pair_bwd[code_index(s, u)]);
      end
      bwd_best[s] = (bwd_cand[s][0] >= bwd_cand[s][1]) ? bwd_cand[s][0] : bwd_cand[s][1];
    end
    for (int s = 1; s < 4; s++) begin
      beta_next[(s-1)*METRIC_W +: METRIC_W] = sat8((CAND_W+1)'(bwd_best[s]) - (CAND_W+1)'(bwd_best[0]));
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      beta <= '0;
    end else if (step == 5'd31) begin
      beta <= beta_init;
    end else begin
      beta <= beta_next;
    end
  end

  assign beta_end = beta_next;

  // output sums
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      back_m[s] = state_metric(alpha_back, s);
      for (int u = 0; u < 2; u++) begin
        total[s][u] = SUM_W'(back_m[s]) + SUM_W'(bwd_cand[s][u]);
      end
    end
  end

  // maxima per coded pair and per information bit
  always_comb begin
    for (int c0 = 0; c0 < 2; c0++) begin
      for (int c1 = 0; c1 < 2; c1++) begin
        int m1;
        m1 = c0 ^ c1;
        code_group[c0][c1] = max2(total[2*m1][c1], total[2*m1+1][c1 ^ 1]);
      end
    end
    for (int u = 0; u < 2; u++) begin
      info_group[u] = max2(max2(total[0][u], total[1][u]), max2(total[2][u], total[3][u]));
    end
  end

  always_ff @(posedge step_clk) begin
    code_group_q <= code_group;
    info_group_q <= info_group;
    prior_group <= prior_bwd;
  end

  assign diff0 = (SUM_W+1)'(max2(code_group_q[0][0], code_group_q[0][1])) - (SUM_W+1)'(max2(code_group_q[1][0], code_group_q[1][1]));
  assign diff1 = (SUM_W+1)'(max2(code_group_q[0][0], code_group_q[1][0])) - (SUM_W+1)'(max2(code_group_q[0][1], code_group_q[1][1]));
  assign app = (SUM_W+1)'(info_group_q[0]) - (SUM_W+1)'(info_group_q[1]);
  assign extrinsic0 = EXT_SUM_W'(diff0) - EXT_SUM_W'($signed(prior_group[6:0]));
  assign extrinsic1 = EXT_SUM_W'(diff1) - EXT_SUM_W'($signed(prior_group[13:7]));

  always_ff @(posedge step_clk) begin
    extrinsic0_q <= extrinsic0;
    extrinsic1_q <= extrinsic1;
    app_q <= app;
  end

  // extrinsics, decision and magnitude, one step before the port register
  assign app_abs = app_q[SUM_W] ? -app_q : app_q;

  always_ff @(posedge step_clk) begin
    ext0 <= scale_clamp(extrinsic0_q);
    ext1 <= scale_clamp(extrinsic1_q);
    decision <= app_q[SUM_W];
    magnitude <= (app_abs > 255) ? 8'd255 : app_abs[7:0];
  end

endmodule
