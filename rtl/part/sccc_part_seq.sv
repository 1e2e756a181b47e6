module sccc_part_seq
  import sccc_part_pkg::*;
(
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        frame_start,
  input  logic        final_iteration,
  output logic [4:0]  step,
  output logic        slot_odd,
  output logic [3:0]  fwd_window,
  output logic [3:0]  next_window,
  output logic [3:0]  bwd_window,
  output logic        read_valid,
  output logic [8:0]  read_step,
  output logic [4:0]  fetch_mod,
  output logic [4:0]  prior_index,
  output logic [4:0]  reverse_index,
  output logic        fwd_valid,
  output logic        fwd_next_valid,
  output logic        bwd_valid,
  output logic [7:0]  bwd_slot,
  output logic [1:0]  inner_alpha_init,
  output logic        outer_alpha_init,
  output logic        inner_beta_init,
  output logic        outer_beta_init,
  output logic        last_iteration,
  output logic [3:0]  iterations,
  output logic        decoding,
  output logic        next_slot_valid
);

  localparam logic [13:0] TAU_FIRST = -14'sd20;

  logic [13:0] tau;
  logic [13:0] tau_next;
  logic [13:0] fetch;
  logic [4:0]  fwd_next;
  logic [8:0]  slot;
  logic [7:0]  slot_next;
  logic [8:0]  slot_prev;
  logic        frame_end;
  logic        final_seen;
  logic [3:0]  final_count;

  // the counter rests at the first step between frames
  assign step = tau[4:0];
  assign slot_odd = tau[5];
  assign slot = tau[13:5];
  assign slot_next = 8'(slot + 9'd1);
  assign slot_prev = slot - 9'd1;
  assign fwd_window = slot[3:0];
  assign next_window = slot_next[3:0];
  assign bwd_window = slot_prev[3:0];
  assign bwd_slot = slot_prev[7:0];

  // iteration bound, open until the final iteration is known
  assign fetch = tau + 14'd20;
  assign fwd_next = 5'((tau + 14'd1) >> 9);
  assign read_step = fetch[8:0];

  // buffer read positions of the next step, registered: the reorder entry of the
  // forward step after it, 19 behind the fetch, and the reversal entry of the backward step after it
  logic [4:0] fetch_mod_next;
  logic [4:0] prior_index_next;
  logic [4:0] reverse_index_next;

  always_comb begin
    if (frame_end) begin
      fetch_mod_next = '0;
    end else if (frame_start) begin
      fetch_mod_next = 5'd1;
    end else if (fetch_mod == 5'(REORDER_DEPTH - 1)) begin
      fetch_mod_next = '0;
    end else begin
      fetch_mod_next = 5'(fetch_mod + 5'd1);
    end
  end

  assign prior_index_next = (fetch_mod_next >= 5'(REORDER_DEPTH - 5)) ? 5'(fetch_mod_next - 5'(REORDER_DEPTH - 5)) : 5'(fetch_mod_next + 5'd5);
  assign reverse_index_next = tau_next[5] ? 5'(5'd30 - tau_next[4:0]) : 5'(tau_next[4:0] + 5'd1);
  assign read_valid = !fetch[13] && (!final_seen || fetch[12:9] < final_count);
  assign fwd_valid = !tau[13] && (!final_seen || tau[12:9] < final_count);
  assign fwd_next_valid = !fwd_next[4] && (!final_seen || fwd_next[3:0] < final_count);
  assign bwd_valid = !slot_prev[8] && (!final_seen || slot_prev[7:4] < final_count);
  assign last_iteration = final_seen;
  assign decoding = !tau[13];
  assign next_slot_valid = !final_seen || slot_next[7:4] < final_count;
  assign iterations = final_count;

  // boundary selection by iteration count: inner alpha 0 equal, 1 memory, 2 known start
  always_comb begin
    if (part_id == 2'd0 && slot_next[3:0] == 4'd0) begin
      inner_alpha_init = 2'd2;
    end else if (slot_next[7:4] == 4'd0) begin
      inner_alpha_init = 2'd0;
    end else begin
      inner_alpha_init = 2'd1;
    end
  end

  assign outer_alpha_init = (part_id == 2'd0 && slot_next[3:0] == 4'd0) ? (slot_next[7:4] >= 4'd2) : (slot_next[7:4] != 4'd0);
  assign inner_beta_init = (slot[7:4] != 4'd0) && !(part_id == 2'd3 && slot[3:0] == 4'd15);
  assign outer_beta_init = (slot[7:4] != 4'd0);

  // step counter, final latch at frame start and at step 64 of every later iteration
  assign frame_end = final_seen && tau[12:9] == final_count && tau[8:0] == 9'd34;
  assign tau_next = frame_end ? TAU_FIRST : 14'(tau + 14'd1);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= TAU_FIRST;
      fetch_mod <= '0;
      prior_index <= 5'd5;
      reverse_index <= 5'd18;
      final_seen <= 1'b0;
      final_count <= 4'd1;
    end else begin
      tau <= tau_next;
      fetch_mod <= fetch_mod_next;
      prior_index <= prior_index_next;
      reverse_index <= reverse_index_next;
      if (frame_start) begin
        final_seen <= final_iteration;
        final_count <= 4'd1;
      end else if (!tau[13] && tau[12:9] != 4'd0 && tau[8:0] == 9'd64 && !final_seen) begin
        final_seen <= final_iteration;
        final_count <= 4'(tau[12:9] + 4'd1);
      end
    end
  end

  logic checks_off;

  assign checks_off = !rst_n;

  a_start_position: assert property (@(posedge step_clk) disable iff (checks_off) !frame_start || tau == TAU_FIRST)
    else $error("frame start while the step counter is inside a frame");

endmodule
