module sccc_llr_input
  import sccc_part_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tvalid,
  input  logic        llr_tlast,
  output logic        llr_tready,
  input  logic        hold,
  input  logic        discard,
  input  logic        frame_taken,
  output logic        frame_loaded,
  output logic        idle,
  output logic        no_frame,
  output logic [3:0]  llrw_valid,
  input  logic [3:0]  llrw_ready,
  output logic [LLRW_CHUNK_W-1:0] llrw_data,
  output logic [15:0] malformed_count,
  output logic [15:0] discard_count
);

  // skid buffer
  logic        accept_enable;
  logic        head_valid;
  logic [47:0] head_data;
  logic        head_last;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_last;
  logic        accept;
  logic        pop;
  logic        keep;
  logic        held;

  // a frame whose 512th beat carried tlast holds the load half from that beat until it starts, so no beat of a
  // further frame is taken before then
  assign llr_tready = accept_enable && !skid_valid && !held;
  assign accept = llr_tvalid && llr_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      accept_enable <= !hold;
      if (discard) begin
        head_valid <= keep && head_valid;
        skid_valid <= keep && skid_valid;
      end else if (pop) begin
        head_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        if (head_valid) begin
          skid_valid <= 1'b1;
        end else begin
          head_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= skid_valid ? skid_data : llr_tdata;
      head_last <= skid_valid ? skid_last : llr_tlast;
    end else if (accept && !head_valid) begin
      head_data <= llr_tdata;
      head_last <= llr_tlast;
    end
    if (accept && head_valid && !pop) begin
      skid_data <= llr_tdata;
      skid_last <= llr_tlast;
    end
  end

  // frame length check at the input: a frame is received when its tlast is taken, and is counted as malformed
  // then unless that tlast was on beat 511
  logic [8:0] in_beat;
  logic       in_overrun;
  logic       whole;
  logic       partial;

  assign whole = llr_tlast && in_beat == 9'd511 && !in_overrun;
  // a frame has begun and its tlast has not been taken
  assign partial = in_beat != 9'd0 || in_overrun;
  // at a discard the beats still in the buffer stay only if they end a whole frame
  assign keep = held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beat <= '0;
      in_overrun <= 1'b0;
      held <= 1'b0;
      malformed_count <= '0;
      discard_count <= '0;
    end else begin
      if (accept) begin
        if (llr_tlast) begin
          in_beat <= '0;
          in_overrun <= 1'b0;
          if (!whole) begin
            malformed_count <= malformed_count + 16'd1;
          end
        end else if (in_beat == 9'd511) begin
          in_overrun <= 1'b1;
        end else if (!in_overrun) begin
          in_beat <= in_beat + 9'd1;
        end
      end
      if (accept && whole) begin
        held <= 1'b1;
      end else if (frame_taken) begin
        held <= 1'b0;
      end
      if (discard) begin
        discard_count <= discard_count + 16'(partial);
        in_beat <= '0;
        in_overrun <= 1'b0;
      end
    end
  end

  // beat counter of the partition writes
  logic [8:0] beat;
  logic       overrun;
  logic       load_half;
  logic       write_last;
  logic       waiting;
  logic       stored;
  logic       send;
  logic       send_busy;
  logic [1:0] target;
  logic [3:0][1:0] credit;
  logic       all_written;

  assign stored = !overrun;
  assign target = beat[4:3];
  assign pop = head_valid && !discard && !frame_loaded && !write_last && (!stored || (!send_busy && credit[target] != 2'd0));
  assign send = pop && stored;
  assign waiting = frame_loaded || write_last;

  // at a discard a frame whose 512 beats were all accepted stays and is decoded, and every other beat in the
  // buffer goes: those of a partial frame, and those of a short frame, which was counted when its tlast was taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      overrun <= 1'b0;
      load_half <= 1'b0;
      frame_loaded <= 1'b0;
    end else begin
      if (pop) begin
        if (head_last) begin
          beat <= '0;
          overrun <= 1'b0;
        end else if (beat == 9'd511) begin
          overrun <= 1'b1;
        end else if (!overrun) begin
          beat <= beat + 9'd1;
        end
      end

      if (write_last && all_written) begin
        frame_loaded <= 1'b1;
      end
      if (frame_taken) begin
        frame_loaded <= 1'b0;
        load_half <= !load_half;
      end

      if (discard && !keep) begin
        beat <= '0;
        overrun <= 1'b0;
      end
    end
  end

  // partition write port: a beat {data, address} in two chunks on the lane that all partitions share,
  // at most two beats outstanding per partition, and one credit back on llrw_ready for each beat written
  logic [3:0] ready_in;

  assign all_written = credit == {4{2'(LLRW_CREDITS)}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in <= '0;
      credit <= {4{2'(LLRW_CREDITS)}};
      llrw_valid <= '0;
      write_last <= 1'b0;
    end else begin
      ready_in <= llrw_ready;
      for (int p = 0; p < 4; p++) begin
        credit[p] <= 2'(credit[p] - 2'(send && target == 2'(p)) + 2'(ready_in[p]));
      end
      if (send) begin
        llrw_valid <= 4'b0001 << target;
      end else if (!send_busy) begin
        llrw_valid <= '0;
      end
      if (write_last && all_written) begin
        write_last <= 1'b0;
      end
      if (send) begin
        write_last <= head_last && beat == 9'd511;
      end
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  sccc_serializer #(
    .WORD_W  (LLRW_WORD_W),
    .CHUNK_W (LLRW_CHUNK_W)
  ) u_beat_sender (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (1'b1),
    .load   (send),
    .length (2'd2),
    .word   ({head_data, load_half, beat[8:5], beat[2:0]}),
    .busy   (send_busy),
    .valid  (),
    .data   (llrw_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // nothing accepted is left to write or to decode
  assign idle = all_written && !waiting && !head_valid && !skid_valid;
  // and no beat of a further frame has been taken
  assign no_frame = idle && !partial && !held;

  // checks
  logic checks_off;

  assign checks_off = !rst_n;

  a_one_target: assert property (@(posedge clk) disable iff (checks_off)
    $onehot0(llrw_valid));

  a_no_write_past_frame: assert property (@(posedge clk) disable iff (checks_off)
    send |-> !overrun);

  for (genvar p = 0; p < 4; p++) begin : g_credit_check
    a_credit_range: assert property (@(posedge clk) disable iff (checks_off)
      credit[p] <= 2'(LLRW_CREDITS));
  end

  a_closed_in_hold: assert property (@(posedge clk) disable iff (checks_off)
    hold |=> !llr_tready);

  a_no_accept_at_discard: assert property (@(posedge clk) disable iff (checks_off)
    discard |-> !accept);

  // a held frame's beats are all in the buffer or in the partitions, and it is the next to start
  a_held_alone: assert property (@(posedge clk) disable iff (checks_off)
    held |-> !partial && (!skid_valid || skid_last) && !(head_valid && skid_valid && head_last));

  a_waiting_is_held: assert property (@(posedge clk) disable iff (checks_off)
    waiting |-> held && !head_valid && !skid_valid);

endmodule
