module sccc_part_alpha
  import sccc_part_pkg::*;
(
  input  logic               step_clk,
  input  logic               step_valid,
  input  logic [4:0]         step,
  input  logic               slot_odd,
  input  logic [STATE_W-1:0] alpha_state,
  output logic [STATE_W-1:0] alpha_back,
  output logic               mem_enable,
  output logic               mem_write,
  output logic               mem_read,
  output logic [5:0]         mem_addr,
  output logic [63:0]        mem_wdata,
  input  logic [2*STATE_W-1:0] mem_rdata
);

  logic [STATE_W-1:0]   alpha_even;
  logic [2*STATE_W-1:0] last_pair;
  logic [2*STATE_W-1:0] read_pair;
  logic [2*STATE_W-1:0] back_pair;
  logic [3:0]           read_word;

  // forward pass writes {alpha(2k+1), alpha(2k)} at step 2k+1, the last pair stays in flops
  always_ff @(posedge step_clk) begin
    alpha_even <= alpha_state;
    if (step == 5'd31) begin
      last_pair <= {alpha_state, alpha_even};
    end
  end

  // backward pass reads pair k at step 28 - 2k and takes it one step later
  always_ff @(posedge step_clk) begin
    if (step[0]) begin
      read_pair <= mem_rdata;
    end
  end

  assign read_word = 4'(5'd14 - {1'b0, step[4:1]});
  assign mem_write = step[0] && (step != 5'd31);
  assign mem_read = !step[0] && (step != 5'd30);
  assign mem_enable = step_valid && (mem_write || mem_read);
  assign mem_addr = mem_write ? {1'b0, slot_odd, step[4:1]} : {1'b0, !slot_odd, read_word};
  assign mem_wdata = {{(64-2*STATE_W){1'b0}}, alpha_state, alpha_even};

  assign back_pair = (step[4:1] == 4'd0) ? last_pair : read_pair;
  assign alpha_back = step[0] ? back_pair[STATE_W-1:0] : back_pair[2*STATE_W-1:STATE_W];

endmodule
