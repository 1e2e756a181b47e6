module sccc_part_inner
  import sccc_part_pkg::*;
(
  input  logic                step_clk,
  input  logic                rst_n,
  input  logic [4:0]          step,
  input  logic [PRIOR_W-1:0]  prior_fwd,
  input  logic [11:0]         llr_fwd,
  input  logic [PRIOR_W-1:0]  prior_rev,
  input  logic [11:0]         llr_bwd,
  input  logic [STATE_W-1:0]  alpha_init,
  input  logic [STATE_W-1:0]  beta_init,
  input  logic [STATE_W-1:0]  alpha_back,
  output logic [PRIOR_W-1:0]  prior_store,
  output logic [STATE_W-1:0]  alpha_state,
  output logic [STATE_W-1:0]  alpha_end,
  output logic [STATE_W-1:0]  beta_end,
  output logic [6:0]          ext0,
  output logic [6:0]          ext1
);

  logic [16*GAMMA_W-1:0] gamma_fwd;
  logic [16*GAMMA_W-1:0] gamma_bwd;
  logic [16*GAMMA_W-1:0] gamma_bwd_next;
  logic [16*GAMMA_W-1:0] gamma_fwd_next;
  logic [16*GAMMA_W-1:0] gamma_transposed;
  logic [PRIOR_W-1:0]    prior_bwd_next;
  logic [PRIOR_W-1:0]    prior_bwd;
  logic [PRIOR_W-1:0]    prior_group;
  logic [STATE_W-1:0]    alpha;
  logic [STATE_W-1:0]    alpha_next;
  logic [STATE_W-1:0]    beta;
  logic [STATE_W-1:0]    beta_next;
  logic [16*CAND_W-1:0]  cand_fwd;
  logic [16*CAND_W-1:0]  cand_bwd;
  logic signed [SUM_W-1:0] total [4][4];
  logic signed [SUM_W-1:0] group [2][2];
  logic signed [SUM_W-1:0] group_q [2][2];
  logic signed [SUM_W:0]   diff0;
  logic signed [SUM_W:0]   diff1;
  logic signed [EXT_SUM_W-1:0]      extrinsic0;
  logic signed [EXT_SUM_W-1:0]      extrinsic1;
  logic signed [EXT_SUM_W-1:0]      extrinsic0_q;
  logic signed [EXT_SUM_W-1:0]      extrinsic1_q;

  // radix-4 branch metrics, index = prev state * 4 + next state
  function automatic logic [16*GAMMA_W-1:0] branch(input logic [PRIOR_W-1:0] prior,
                                                   input logic [11:0] llr);
    logic signed [GAMMA_W-1:0] sys [4];
    logic signed [GAMMA_W-1:0] par [4];
    logic [16*GAMMA_W-1:0] result;
    sys[0] = '0;
    sys[1] = -GAMMA_W'($signed(prior[6:0]));
    sys[2] = -GAMMA_W'($signed(prior[13:7]));
    sys[3] = sys[1] + sys[2];
    par[0] = '0;
    par[1] = -GAMMA_W'($signed(llr[5:0]));
    par[2] = -GAMMA_W'($signed(llr[11:6]));
    par[3] = par[1] + par[2];
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        for (int y1 = 0; y1 < 2; y1++) begin
          for (int y0 = 0; y0 < 2; y0++) begin
            int x0;
            int x1;
            x0 = y0 ^ a ^ b;
            x1 = y1 ^ y0 ^ a;
            result[((2*a+b)*4 + 2*y1+y0)*GAMMA_W +: GAMMA_W] = sys[2*x1+x0] + par[2*y1+y0];
          end
        end
      end
    end
    return result;
  endfunction

  // candidates metric(k) + gamma(k, n), index k * 4 + n
  function automatic logic [16*CAND_W-1:0] candidates(input logic [STATE_W-1:0] metric,
                                                      input logic [16*GAMMA_W-1:0] gamma);
    logic [16*CAND_W-1:0] result;
    for (int k = 0; k < 4; k++) begin
      logic signed [METRIC_W-1:0] source;
      source = (k == 0) ? '0 : metric[(k-1)*METRIC_W +: METRIC_W];
      for (int n = 0; n < 4; n++) begin
        result[(4*k+n)*CAND_W +: CAND_W] = CAND_W'(source) + CAND_W'($signed(gamma[(4*k+n)*GAMMA_W +: GAMMA_W]));
      end
    end
    return result;
  endfunction

  // forward precompute for step s+1
  assign gamma_fwd_next = branch(prior_fwd, llr_fwd);

  always_ff @(posedge step_clk) begin
    gamma_fwd <= gamma_fwd_next;
    prior_store <= prior_fwd;
  end

  // backward precompute, step 31 takes the forward value directly
  assign prior_bwd_next = (step == 5'd31) ? prior_store : prior_rev;
  assign gamma_bwd_next = branch(prior_bwd_next, llr_bwd);

  always_ff @(posedge step_clk) begin
    gamma_bwd <= gamma_bwd_next;
    prior_bwd <= prior_bwd_next;
  end

  // forward recursion
  assign cand_fwd = candidates(alpha, gamma_fwd);

  sccc_part_acs4 u_acs_fwd (
    .cand        (cand_fwd),
    .metric_next (alpha_next)
  );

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

  // backward recursion over transposed branch metrics, the start of the next window loads after step 31
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        gamma_transposed[(4*k+n)*GAMMA_W +: GAMMA_W] = gamma_bwd[(4*n+k)*GAMMA_W +: GAMMA_W];
      end
    end
  end

  assign cand_bwd = candidates(beta, gamma_transposed);

  sccc_part_acs4 u_acs_bwd (
    .cand        (cand_bwd),
    .metric_next (beta_next)
  );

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

  // output sums alpha(s) + gamma(s, n) + beta(n)
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic signed [METRIC_W-1:0] alpha_s;
      alpha_s = (s == 0) ? '0 : alpha_back[(s-1)*METRIC_W +: METRIC_W];
      for (int n = 0; n < 4; n++) begin
        total[s][n] = SUM_W'(alpha_s) + SUM_W'($signed(cand_bwd[(4*n+s)*CAND_W +: CAND_W]));
      end
    end
  end

  // maximum per input pair (x0, x1)
  always_comb begin
    for (int x0 = 0; x0 < 2; x0++) begin
      for (int x1 = 0; x1 < 2; x1++) begin
        logic signed [SUM_W-1:0] member [4];
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            int y0;
            int y1;
            y0 = x0 ^ a ^ b;
            y1 = x1 ^ y0 ^ a;
            member[2*a+b] = total[2*a+b][2*y1+y0];
          end
        end
        group[x0][x1] = max2(max2(member[0], member[1]), max2(member[2], member[3]));
      end
    end
  end

  always_ff @(posedge step_clk) begin
    group_q <= group;
    prior_group <= prior_bwd;
  end

  // bit differences less the a-priori
  assign diff0 = (SUM_W+1)'(max2(group_q[0][0], group_q[0][1])) - (SUM_W+1)'(max2(group_q[1][0], group_q[1][1]));
  assign diff1 = (SUM_W+1)'(max2(group_q[0][0], group_q[1][0])) - (SUM_W+1)'(max2(group_q[0][1], group_q[1][1]));
  assign extrinsic0 = EXT_SUM_W'(diff0) - EXT_SUM_W'($signed(prior_group[6:0]));
  assign extrinsic1 = EXT_SUM_W'(diff1) - EXT_SUM_W'($signed(prior_group[13:7]));

  always_ff @(posedge step_clk) begin
    extrinsic0_q <= extrinsic0;
    extrinsic1_q <= extrinsic1;
  end

  // scaled and clamped, one step before the port register
  always_ff @(posedge step_clk) begin
    ext0 <= scale_clamp(extrinsic0_q);
    ext1 <= scale_clamp(extrinsic1_q);
  end

endmodule
