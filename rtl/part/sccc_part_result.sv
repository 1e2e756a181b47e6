module sccc_part_result
  import sccc_part_pkg::*;
(
  input  logic        run_clk,
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic        step_valid,
  input  logic [1:0]  part_id,
  input  logic        out_valid,
  input  logic [4:0]  out_index,
  input  logic [7:0]  out_slot,
  input  logic        decision,
  input  logic [7:0]  magnitude,
  input  logic        last_iteration,
  input  logic [3:0]  iterations,
  output logic        hd_valid,
  output logic [HD_CHUNK_W-1:0] hd_data,
  output logic        stat_valid,
  output logic [STAT_CHUNK_W-1:0] stat_data
);

  logic [30:0] word;
  logic [7:0]  min_mag;
  logic [16:0] sum_mag;
  logic [7:0]  min_next;
  logic [16:0] sum_next;
  logic        first_step;
  logic        word_done;
  logic        iteration_done;
  logic        final_window;

  assign first_step = out_index == 5'd31 && out_slot[3:0] == 4'd0;
  assign word_done = out_valid && out_index == 5'd0;
  assign iteration_done = word_done && out_slot[3:0] == 4'd15;
  assign final_window = last_iteration && 4'(out_slot[7:4] + 4'd1) == iterations;

  // statistics over the iteration
  assign min_next = (first_step || magnitude < min_mag) ? magnitude : min_mag;
  assign sum_next = first_step ? 17'(magnitude) : 17'(sum_mag + 17'(magnitude));

  always_ff @(posedge step_clk) begin
    if (out_valid) begin
      word <= {word[29:0], decision};
      min_mag <= min_next;
      sum_mag <= sum_next;
    end
  end

  // decision word {data, window} and statistics {sum, min}, sent in chunks from the cycle after the step
  logic hd_send;
  logic stat_send;

  assign hd_send = step_valid && word_done && final_window;
  assign stat_send = step_valid && iteration_done;

  // verilator lint_off PINCONNECTEMPTY
  sccc_serializer #(
    .WORD_W  (HD_WORD_W),
    .CHUNK_W (HD_CHUNK_W)
  ) u_hd_sender (
    .clk    (run_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .load   (hd_send),
    .length (3'd5),
    .word   ({word, decision, out_slot[3:0], part_id}),
    .busy   (),
    .valid  (hd_valid),
    .data   (hd_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // verilator lint_off PINCONNECTEMPTY
  sccc_serializer #(
    .WORD_W  (STAT_WORD_W),
    .CHUNK_W (STAT_CHUNK_W)
  ) u_stat_sender (
    .clk    (run_clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .load   (stat_send),
    .length (3'd5),
    .word   ({sum_next, min_next}),
    .busy   (),
    .valid  (stat_valid),
    .data   (stat_data)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
