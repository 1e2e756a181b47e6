module sccc_frame_ctl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              freeze_request,
  output logic              run_early,
  output logic              run,
  input  logic              frame_loaded,
  output logic              frame_taken,
  input  logic              llr_idle,
  input  logic              llr_no_frame,
  output logic              llr_hold,
  output logic              llr_discard,
  input  logic              adv,
  input  logic              queues_idle,
  output logic              frame_active,
  output logic signed [13:0] tau,
  output logic [12:0]       fwd_last_step,
  output logic              fc_adv,
  output logic              fc_start,
  output logic              fc_parity,
  output logic              fc_final,
  input  logic [3:0]        stat_valid,
  input  logic [3:0][7:0]   stat_min,
  input  logic [3:0][16:0]  stat_sum,
  input  logic [3:0]        max_iter,
  input  logic [3:0]        min_iter,
  input  logic [7:0]        threshold,
  input  logic              early_en,
  input  logic              bist_request,
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_fail,
  output logic              status_valid,
  output logic [3:0]        status_iterations,
  output logic              status_early,
  output logic [7:0]        status_min,
  output logic [18:0]       status_sum,
  output logic              clear_start,
  input  logic              clear_busy,
  output logic              clearing,
  output logic              bist_en,
  output logic [7:0]        bank_bist_start,
  input  logic [7:0]        bank_bist_busy,
  input  logic [7:0]        bank_bist_done,
  input  logic [7:0]        bank_bist_fail,
  output logic              part_bist_start,
  input  logic              part_bist_busy,
  input  logic              part_bist_fail,
  input  logic              own_request,
  output logic              own_grant,
  output logic              own_refuse,
  input  logic              packer_empty
);

  localparam logic signed [13:0] TAU_FIRST = -14'sd20;
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef enum logic [3:0] {
    B_IDLE,
    B_DRAIN,
    B_FLUSH,
    B_EMPTY,
    B_ENABLE,
    B_START,
    B_RUN,
    B_QUIET,
    B_DISABLE,
    B_CLEAR,
    B_OWN_CHECK,
    B_OWN_RUN
  } bist_state_t;

  bist_state_t bist_state;

  // freeze: request, fc_run register, then the pipeline enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_early <= 1'b1;
      run <= 1'b1;
    end else begin
      run_early <= !freeze_request;
      run <= run_early;
    end
  end

  // bank clearing after reset and after self-test
  logic clear_pending;
  logic bist_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_start <= 1'b0;
    end else begin
      clear_start <= clear_pending || bist_clear;
      clear_pending <= 1'b0;
    end
  end

  assign clearing = clear_pending || clear_start || clear_busy;

  // frame start and step counter
  logic       active;
  logic       start_now;
  logic       parity;
  logic [3:0] iterations;
  logic [3:0] frame_max;
  logic [3:0] frame_min;
  logic [7:0] frame_threshold;
  logic       frame_early_en;
  logic       last_step;
  logic             stat_in_valid;
  logic [3:0][7:0]  stat_in_min;
  logic [3:0][16:0] stat_in_sum;
  logic             verdict_valid;
  logic [7:0]       iteration_min;
  logic [18:0]      iteration_sum;
  logic [3:0] stats_iteration;
  logic       stats_final;
  logic       stats_load;
  logic       stats_early;
  logic [3:0] stats_max;
  logic [3:0] stats_min_iter;
  logic [7:0] stats_threshold;
  logic       stats_early_en;
  logic       rule;
  logic       next_final;

  // a frame received whole before a BIST start is still decoded while BIST waits
  assign start_now = run && !active && frame_loaded && queues_idle && !clearing
                     && (bist_state == B_IDLE || bist_state == B_DRAIN) && !bist_request;
  assign frame_active = active || start_now;
  assign last_step = tau == ($signed({1'b0, iterations, 9'd0}) + 14'sd34);
  assign fwd_last_step = {iterations, 9'd0} - 13'd1;
  assign frame_taken = start_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tau <= TAU_FIRST;
      parity <= 1'b0;
      iterations <= 4'd8;
      frame_max <= 4'd8;
      frame_min <= 4'd1;
      frame_threshold <= '0;
      frame_early_en <= 1'b0;
    end else if (run) begin
      if (start_now) begin
        active <= 1'b1;
        parity <= !parity;
        iterations <= max_iter;
        frame_max <= max_iter;
        frame_min <= min_iter;
        frame_threshold <= threshold;
        frame_early_en <= early_en;
      end
      if (adv) begin
        if (last_step) begin
          active <= 1'b0;
          tau <= TAU_FIRST;
        end else begin
          tau <= tau + 14'sd1;
        end
      end
      if (verdict_valid && !stats_final && rule) begin
        iterations <= stats_iteration + 4'd1;
      end
    end
  end

  // statistics: input register, sum over partitions, verdict

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_in_valid <= 1'b0;
      verdict_valid <= 1'b0;
    end else if (run) begin
      stat_in_valid <= stat_valid[0];
      verdict_valid <= stat_in_valid;
    end
  end

  logic [7:0] min_low;
  logic [7:0] min_high;

  assign min_low = (stat_in_min[1] < stat_in_min[0]) ? stat_in_min[1] : stat_in_min[0];
  assign min_high = (stat_in_min[3] < stat_in_min[2]) ? stat_in_min[3] : stat_in_min[2];

  always_ff @(posedge clk) begin
    if (run) begin
      stat_in_min <= stat_min;
      stat_in_sum <= stat_sum;
      if (stat_in_valid) begin
        iteration_min <= (min_high < min_low) ? min_high : min_low;
        iteration_sum <= {2'd0, stat_in_sum[0]} + {2'd0, stat_in_sum[1]} + {2'd0, stat_in_sum[2]} + {2'd0, stat_in_sum[3]};
      end
    end
  end

  // the last statistics of a frame arrive after the next frame may have started, so the verdict keeps its own settings
  // they are taken once a frame has started and the frame before has had its final verdict, which for a frame of
  // one iteration is still due while stats_iteration is 1

  assign rule = stats_early_en && (stats_iteration >= stats_min_iter) && (iteration_min >= stats_threshold);
  assign next_final = rule || (stats_iteration + 4'd1 == stats_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_iteration <= 4'd1;
      stats_final <= 1'b0;
      stats_load <= 1'b0;
      stats_early <= 1'b0;
      stats_max <= 4'd8;
      stats_min_iter <= 4'd1;
      stats_threshold <= '0;
      stats_early_en <= 1'b0;
      status_valid <= 1'b0;
      status_iterations <= '0;
      status_early <= 1'b0;
      status_min <= '0;
      status_sum <= '0;
    end else begin
      status_valid <= 1'b0;
      if (run) begin
        if (verdict_valid) begin
          if (stats_final) begin
            status_valid <= 1'b1;
            status_iterations <= stats_iteration;
            status_early <= stats_early;
            status_min <= iteration_min;
            status_sum <= iteration_sum;
            stats_iteration <= 4'd1;
            stats_final <= 1'b0;
            stats_early <= 1'b0;
          end else begin
            stats_iteration <= stats_iteration + 4'd1;
            stats_final <= next_final;
            stats_early <= rule;
          end
        end else if (stats_load && stats_iteration == 4'd1 && !stats_final) begin
          stats_load <= 1'b0;
          stats_final <= frame_max == 4'd1;
          stats_max <= frame_max;
          stats_min_iter <= frame_min;
          stats_threshold <= frame_threshold;
          stats_early_en <= frame_early_en;
        end
        if (start_now) begin
          stats_load <= 1'b1;
        end
      end
    end
  end

  // partition controls, registered once here and once at the partition input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_adv <= 1'b0;
      fc_start <= 1'b0;
      fc_parity <= 1'b0;
      fc_final <= 1'b0;
    end else if (run) begin
      fc_adv <= adv;
      fc_start <= adv && (tau == TAU_FIRST);
      fc_parity <= start_now ? !parity : parity;
      if (start_now) begin
        fc_final <= max_iter == 4'd1;
      end else if (verdict_valid && !stats_final) begin
        fc_final <= next_final;
      end
    end
  end

  // self-test sequence. A partition's own BIST, started from the ring, runs only in a block that is idle: no frame
  // in decode, loaded or partly received, DRAIN_CYCLES run cycles since the decoder last stepped, so that the
  // partitions' pipelines and senders are empty, no bank clearing and no other BIST. The input closes for the check,
  // and stays closed while that BIST runs, so the LLR halves and the frame parity stay as they are. A top BIST
  // started meanwhile waits for it.
  logic [4:0] bist_timer;
  logic       stats_idle;
  logic       bist_pending;
  logic [4:0] quiet;
  logic       block_idle;

  assign stats_idle = (stats_iteration == 4'd1) && !stat_in_valid && !verdict_valid;
  assign block_idle = !active && !frame_loaded && llr_no_frame && queues_idle && !clearing && stats_idle
                      && quiet == DRAIN_CYCLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (active || start_now) begin
      quiet <= '0;
    end else if (run && quiet != DRAIN_CYCLES) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state <= B_IDLE;
      bist_timer <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bank_bist_start <= '0;
      part_bist_start <= 1'b0;
      bist_clear <= 1'b0;
      llr_discard <= 1'b0;
      bist_pending <= 1'b0;
      own_grant <= 1'b0;
      own_refuse <= 1'b0;
    end else begin
      bank_bist_start <= '0;
      part_bist_start <= 1'b0;
      bist_clear <= 1'b0;
      llr_discard <= 1'b0;
      own_grant <= 1'b0;
      own_refuse <= 1'b0;
      if (bist_timer != 5'd0) begin
        bist_timer <= bist_timer - 5'd1;
      end
      // a partition's own BIST start is answered in the check state alone
      if (own_request && bist_state != B_IDLE) begin
        own_refuse <= 1'b1;
      end
      // a top BIST start while a partition's own BIST is checked or runs waits for it
      if (bist_request && (bist_state == B_OWN_CHECK || bist_state == B_OWN_RUN)) begin
        bist_pending <= 1'b1;
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end

      case (bist_state)
        B_IDLE: begin
          if (bist_request || bist_pending) begin
            bist_pending <= 1'b0;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            llr_discard <= 1'b1;
            bist_state <= B_DRAIN;
            if (own_request) begin
              own_refuse <= 1'b1;
            end
          end else if (own_request) begin
            bist_timer <= 5'd2;
            bist_state <= B_OWN_CHECK;
          end
        end
        B_OWN_CHECK: begin
          // the input has been closed for two cycles, so a beat taken before it closed shows in llr_no_frame
          if (bist_timer == 5'd0) begin
            if (block_idle && !bist_pending && !bist_request) begin
              own_grant <= 1'b1;
              bist_timer <= 5'd3;
              bist_state <= B_OWN_RUN;
            end else begin
              own_refuse <= 1'b1;
              bist_state <= B_IDLE;
            end
          end
        end
        B_OWN_RUN: begin
          if (bist_timer == 5'd0 && !part_bist_busy) begin
            bist_state <= B_IDLE;
          end
        end
        B_DRAIN: begin
          if (!active && queues_idle && !clearing && llr_idle) begin
            bist_timer <= DRAIN_CYCLES;
            bist_state <= B_FLUSH;
          end
        end
        B_FLUSH: begin
          if (!run) begin
            bist_timer <= DRAIN_CYCLES;
          end else if (bist_timer == 5'd0) begin
            bist_state <= B_EMPTY;
          end
        end
        B_EMPTY: begin
          if (packer_empty && stats_idle) begin
            bist_timer <= 5'd2;
            bist_state <= B_ENABLE;
          end
        end
        B_ENABLE: begin
          if (bist_timer == 5'd0) begin
            bist_timer <= 5'd2;
            bist_state <= B_START;
          end
        end
        B_START: begin
          if (bist_timer == 5'd0) begin
            bank_bist_start <= '1;
            part_bist_start <= 1'b1;
            bist_timer <= 5'd3;
            bist_state <= B_RUN;
          end
        end
        B_RUN: begin
          if (bist_timer == 5'd0 && bank_bist_busy == '0 && !part_bist_busy) begin
            bist_fail <= (bank_bist_fail != '0) || (bank_bist_done != '1) || part_bist_fail;
            bist_timer <= 5'd2;
            bist_state <= B_QUIET;
          end
        end
        B_QUIET: begin
          if (bist_timer == 5'd0) begin
            bist_timer <= 5'd2;
            bist_state <= B_DISABLE;
          end
        end
        B_DISABLE: begin
          if (bist_timer == 5'd0) begin
            bist_clear <= 1'b1;
            bist_state <= B_CLEAR;
          end
        end
        B_CLEAR: begin
          if (!clearing && !bist_clear) begin
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
            bist_state <= B_IDLE;
          end
        end
        default: bist_state <= B_IDLE;
      endcase
    end
  end

  assign llr_hold = clearing || (bist_state != B_IDLE) || bist_request || bist_pending || own_request;

  // BIST_EN is high from the end of B_ENABLE to the end of B_QUIET. A core reset takes every macro enable low
  // at once, but BIST_EN only on the third clock edge, after two stages have seen the reset, so that the macros
  // are idle on the edges around its change even then. For that hold the register has no reset.
  logic       bist_en_next;
  logic [1:0] out_of_reset;

  assign bist_en_next = (bist_state == B_ENABLE && bist_timer == 5'd0) || bist_state == B_START || bist_state == B_RUN
                        || (bist_state == B_QUIET && bist_timer != 5'd0);

  always_ff @(posedge clk) begin
    out_of_reset <= {out_of_reset[0], rst_n};
    if (!out_of_reset[1]) begin
      bist_en <= 1'b0;
    end else if (rst_n) begin
      bist_en <= bist_en_next;
    end
  end

  // checks
  logic checks_off;
  logic bist_en_before;

  assign checks_off = !rst_n;

  always_ff @(posedge clk) begin
    bist_en_before <= bist_en;
  end

  a_verdict_in_time: assert property (@(posedge clk) disable iff (checks_off)
    (run && adv && active && tau >= 14'sd512 && tau[8:0] == 9'd64 && tau[12:9] < iterations)
      |-> (stats_iteration == tau[12:9] + 4'd1));

  a_bist_en_quiet: assert property (@(posedge clk) disable iff (checks_off)
    (bist_en != bist_en_before) |-> (!active && !clearing && bank_bist_busy == '0));

  a_start_advances: assert property (@(posedge clk) disable iff (checks_off)
    start_now |-> adv);

  a_stats_together: assert property (@(posedge clk) disable iff (checks_off)
    run |-> (stat_valid == 4'h0 || stat_valid == 4'hF));

  // while a partition's own BIST runs no frame is loaded, decoded or received
  a_own_quiet: assert property (@(posedge clk) disable iff (checks_off)
    (bist_state == B_OWN_RUN) |-> (!active && !frame_loaded && llr_no_frame && !clearing && !bist_en));

`ifndef SYNTHESIS
  // the regfile waits for the answer, which comes four cycles after the request at the latest
  logic [3:0] own_asked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_asked <= '0;
    end else begin
      own_asked <= {own_asked[2:0], own_request && bist_state == B_IDLE};
    end
  end

  a_own_answer: assert property (@(posedge clk) disable iff (checks_off)
    own_asked[3] |-> (own_grant || own_refuse));
`endif

  a_own_refused: assert property (@(posedge clk) disable iff (checks_off)
    own_request && bist_state != B_IDLE |=> own_refuse);

endmodule
