module sccc_part_result (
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
  output logic [5:0]  hd_window,
  output logic [31:0] hd_data,
  output logic        stat_valid,
  output logic [7:0]  stat_min,
  output logic [16:0] stat_sum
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

  // port registers
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid <= 1'b0;
      stat_valid <= 1'b0;
    end else begin
      hd_valid <= step_valid && word_done && final_window;
      stat_valid <= step_valid && iteration_done;
    end
  end

  always_ff @(posedge step_clk) begin
    if (word_done) begin
      hd_window <= {out_slot[3:0], part_id};
      hd_data <= {word, decision};
    end
    if (iteration_done) begin
      stat_min <= min_next;
      stat_sum <= sum_next;
    end
  end

endmodule
