module sccc_part_llr
  import sccc_part_pkg::*;
(
  input  logic        clk,
  input  logic        run_clk,
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        step_valid,
  input  logic        frame_start,
  input  logic [4:0]  step,
  input  logic [3:0]  fwd_window,
  input  logic [3:0]  next_window,
  input  logic [3:0]  bwd_window,
  input  logic        active_half,
  // input beats
  input  logic                    llrw_valid,
  output logic                    llrw_ready,
  input  logic [LLRW_CHUNK_W-1:0] llrw_data,
  // boundary values received
  input  logic        bound_valid,
  input  logic        bound_kind,
  input  logic [3:0]  bound_window,
  input  logic [47:0] bound_value,
  input  logic        alpha_used,
  input  logic        beta_used,
  // channel values and stored boundaries
  output logic [11:0] fwd_pair,
  output logic [11:0] bwd_pair,
  output logic [47:0] alpha_bound,
  output logic [47:0] beta_bound,
  // macro port
  output logic        mem_enable,
  output logic        mem_write,
  output logic        mem_read,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_mask,
  input  logic [63:0] mem_rdata
);

  logic        read_now;
  logic [3:0]  read_window;
  logic [2:0]  read_beat;
  logic [47:0] fwd_word;
  logic [47:0] bwd_word;
  logic [47:0] bwd_stage;
  logic [1:0]  fwd_select;
  logic [1:0]  bwd_select;

  logic [1:0]  bound_busy;
  logic [3:0]  bound_local [2];
  logic [47:0] bound_data [2];
  logic [1:0]  bound_count [2];
  logic        bound_write;
  logic        bound_pick;
  logic [2:0]  bound_beat;
  logic [3:0]  bound_target;
  logic [15:0] bound_chunk;

  logic        input_held;
  logic        input_write;
  logic [7:0]  input_addr;
  logic [47:0] input_data;

  // decode reads: odd steps carry channel words, steps 2 and 6 the rest of the next alpha boundary
  always_comb begin
    read_now = step_valid && (step[0] || step == 5'd2 || step == 5'd6);
    read_window = fwd_window;
    read_beat = 3'(step[4:2] + 3'd1);
    if (step == 5'd29 || step == 5'd2 || step == 5'd6) begin
      read_window = next_window;
      read_beat = (step == 5'd29) ? 3'd0 : ((step == 5'd2) ? 3'd1 : 3'd2);
    end else if (step[1:0] == 2'd3) begin
      if (step == 5'd27) begin
        read_beat = 3'd7;
      end else if (step == 5'd31) begin
        read_beat = 3'd6;
      end else begin
        read_window = bwd_window;
        read_beat = 3'(3'd5 - step[4:2]);
      end
    end
  end

  // captures one step after each read
  always_ff @(posedge step_clk) begin
    if (step[1:0] == 2'd2) begin
      fwd_word <= mem_rdata[47:0];
      bwd_word <= bwd_stage;
    end
    if (step[1:0] == 2'd0) begin
      bwd_stage <= mem_rdata[47:0];
    end
    if (step == 5'd10) begin
      beta_bound[15:0] <= mem_rdata[63:48];
    end
    if (step == 5'd14) begin
      beta_bound[31:16] <= mem_rdata[63:48];
    end
    if (step == 5'd18) begin
      beta_bound[47:32] <= mem_rdata[63:48];
    end
    if (step == 5'd3) begin
      alpha_bound[31:16] <= mem_rdata[63:48];
    end
    if (step == 5'd7) begin
      alpha_bound[47:32] <= mem_rdata[63:48];
    end
    if (step == 5'd30) begin
      alpha_bound[15:0] <= mem_rdata[63:48];
    end
  end

  // pair for the precompute of the next forward and backward step
  assign fwd_select = 2'(step[1:0] + 2'd1);
  assign bwd_select = 2'(2'd2 - step[1:0]);
  assign fwd_pair = fwd_word[12*fwd_select +: 12];
  assign bwd_pair = bwd_word[12*bwd_select +: 12];

  // boundary values wait here until the port is free
  assign bound_write = run && !read_now && (bound_busy != 2'b00);
  assign bound_pick = !bound_busy[0];
  assign bound_target = bound_local[bound_pick];
  assign bound_beat = bound_pick ? 3'(3'd3 + {1'b0, bound_count[1]}) : {1'b0, bound_count[0]};
  assign bound_chunk = bound_data[bound_pick][16*bound_count[bound_pick] +: 16];

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_busy <= 2'b00;
      bound_count[0] <= 2'd0;
      bound_count[1] <= 2'd0;
    end else begin
      if (bound_write) begin
        bound_count[bound_pick] <= 2'(bound_count[bound_pick] + 2'd1);
        if (bound_count[bound_pick] == 2'd2) begin
          bound_busy[bound_pick] <= 1'b0;
        end
      end
      if (bound_valid) begin
        bound_busy[bound_kind] <= 1'b1;
        bound_count[bound_kind] <= 2'd0;
      end
      if (step_valid && frame_start) begin
        bound_busy <= 2'b00;
      end
    end
  end

  always_ff @(posedge run_clk) begin
    if (bound_valid) begin
      bound_local[bound_kind] <= bound_window;
      bound_data[bound_kind] <= bound_value;
    end
  end

  logic checks_off;

  assign checks_off = !rst_n;

  a_bound_overrun: assert property (@(posedge run_clk) disable iff (checks_off)
      !bound_valid || !bound_busy[bound_kind] || (bound_write && bound_pick == bound_kind && bound_count[bound_kind] == 2'd2))
    else $error("boundary value arrived before the previous one was stored");

  // input beats: two chunks each, up to two held, a credit back on llrw_ready for every beat written
  logic                             beat_valid;
  logic [LLRW_WORD_W-1:0]           beat;
  logic [1:0][LLRW_WORD_W-1:0]      beat_buffer;
  logic [1:0]                       beat_count;
  logic                             beat_head;

  // verilator lint_off PINCONNECTEMPTY
  sccc_deserializer #(
    .WORD_W  (LLRW_WORD_W),
    .CHUNK_W (LLRW_CHUNK_W)
  ) u_beat_receiver (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .valid      (llrw_valid),
    .data       (llrw_data),
    .word_valid (beat_valid),
    .word       (beat),
    .busy       ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign {input_data, input_addr} = beat_buffer[beat_head];
  assign input_held = beat_count != 2'd0;

  // a beat for the half still being decoded waits until the frame start swaps the halves
  assign input_write = input_held && !read_now && !bound_write && input_addr[7] != active_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      beat_head <= 1'b0;
      llrw_ready <= 1'b0;
    end else begin
      beat_count <= 2'(beat_count + 2'(beat_valid) - 2'(input_write));
      if (input_write) begin
        beat_head <= !beat_head;
      end
      llrw_ready <= input_write;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_buffer[beat_head ^ beat_count[0]] <= beat;
    end
  end

  // macro port: decode reads, then boundary writes, then input writes
  always_comb begin
    mem_enable = read_now || bound_write || input_write;
    mem_read = read_now;
    mem_write = !read_now && (bound_write || input_write);
    mem_addr = {active_half, read_window, read_beat};
    mem_wdata = {16'h0000, input_data};
    mem_mask = {16'h0000, {48{1'b1}}};
    if (!read_now && bound_write) begin
      mem_addr = {active_half, bound_target, bound_beat};
      mem_wdata = {bound_chunk, 48'h0};
      mem_mask = {{16{1'b1}}, 48'h0};
    end else if (!read_now && input_write) begin
      mem_addr = input_addr;
    end
  end

  // every stored boundary is read for its window before the next value replaces it
  logic [1:0][15:0] bound_read;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_read[0] <= '1;
      bound_read[1] <= '1;
    end else if (step_valid && frame_start) begin
      bound_read[0] <= '1;
      bound_read[1] <= '1;
    end else begin
      if (bound_write && bound_count[bound_pick] == 2'd0) begin
        bound_read[bound_pick][bound_target] <= 1'b0;
      end
      if (step_valid && step == 5'd29) begin
        bound_read[0][next_window] <= 1'b1;
      end
      if (step_valid && step == 5'd17) begin
        bound_read[1][fwd_window] <= 1'b1;
      end
    end
  end

  // a stored value that a window will use arrived after the read before it, so at least one slot ahead
  logic [1:0][15:0] bound_fresh;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_fresh <= '0;
    end else if (step_valid && frame_start) begin
      bound_fresh <= '0;
    end else begin
      if (bound_write && bound_count[bound_pick] == 2'd2) begin
        bound_fresh[bound_pick][bound_target] <= 1'b1;
      end
      if (step_valid && step == 5'd29) begin
        bound_fresh[0][next_window] <= 1'b0;
      end
      if (step_valid && step == 5'd17) begin
        bound_fresh[1][fwd_window] <= 1'b0;
      end
    end
  end

  a_bound_in_time: assert property (@(posedge run_clk) disable iff (checks_off)
      !(step_valid && step == 5'd2 && alpha_used && !bound_fresh[0][next_window])
      && !(step_valid && step == 5'd9 && beta_used && !bound_fresh[1][fwd_window]))
    else $error("boundary value read before it arrived");

  a_bound_read_first: assert property (@(posedge run_clk) disable iff (checks_off)
      !(bound_write && bound_count[bound_pick] == 2'd0) || bound_read[bound_pick][bound_target])
    else $error("boundary value replaced before it was read");

  a_port_single: assert property (@(posedge clk) disable iff (checks_off)
      !(mem_read && mem_write) && !(input_write && bound_write))
    else $error("two accesses on the llr macro port in one cycle");

  a_beat_room: assert property (@(posedge clk) disable iff (checks_off)
      !(beat_valid && beat_count == 2'd2))
    else $error("input beat arrived with both beat buffers full");

  a_input_half: assert property (@(posedge clk) disable iff (checks_off)
      !input_write || input_addr[7] != active_half)
    else $error("input beat written into the half being decoded");

endmodule
