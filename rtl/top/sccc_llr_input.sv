module sccc_llr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tvalid,
  input  logic        llr_tlast,
  output logic        llr_tready,
  input  logic        hold,
  input  logic        restart,
  input  logic        discard,
  input  logic        frame_taken,
  output logic        frame_loaded,
  output logic        idle,
  output logic [3:0]  llrw_valid,
  input  logic [3:0]  llrw_ready,
  output logic [7:0]  llrw_addr,
  output logic [47:0] llrw_data,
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

  assign llr_tready = accept_enable && !skid_valid;
  assign accept = llr_tvalid && llr_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      accept_enable <= !hold;
      if (discard) begin
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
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

  // frame length check
  logic [8:0] beat;
  logic       overrun;
  logic       load_half;
  logic       write_busy;
  logic       write_last;
  logic       write_done;
  logic       waiting;
  logic       partial;
  logic       stored;

  assign write_done = |(llrw_valid & llrw_ready);
  assign stored = !overrun;
  assign pop = head_valid && !discard && !frame_loaded && !(write_busy && write_last) && (!stored || !write_busy || write_done);
  assign waiting = frame_loaded || write_last;
  assign partial = beat != 9'd0 || overrun || head_valid || skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      overrun <= 1'b0;
      load_half <= 1'b0;
      frame_loaded <= 1'b0;
      malformed_count <= '0;
      discard_count <= '0;
    end else begin
      if (pop) begin
        if (head_last) begin
          beat <= '0;
          overrun <= 1'b0;
          if (overrun || beat != 9'd511) begin
            malformed_count <= malformed_count + 16'd1;
          end
        end else if (beat == 9'd511) begin
          overrun <= 1'b1;
        end else if (!overrun) begin
          beat <= beat + 9'd1;
        end
      end

      if (write_done && write_last) begin
        frame_loaded <= 1'b1;
      end
      if (frame_taken) begin
        frame_loaded <= 1'b0;
        load_half <= !load_half;
      end

      if (discard) begin
        discard_count <= discard_count + 16'(waiting) + 16'(partial);
        frame_loaded <= 1'b0;
        beat <= '0;
        overrun <= 1'b0;
      end
      if (restart) begin
        load_half <= 1'b0;
      end
    end
  end

  // partition write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llrw_valid <= '0;
      write_busy <= 1'b0;
      write_last <= 1'b0;
    end else begin
      if (write_done) begin
        llrw_valid <= '0;
        write_busy <= 1'b0;
        write_last <= 1'b0;
      end
      if (discard) begin
        write_last <= 1'b0;
      end
      if (pop && stored) begin
        llrw_valid <= 4'b0001 << beat[4:3];
        write_busy <= 1'b1;
        write_last <= head_last && beat == 9'd511;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && stored) begin
      llrw_addr <= {load_half, beat[8:5], beat[2:0]};
      llrw_data <= head_data;
    end
  end

  assign idle = !write_busy;

  // checks
  logic checks_off;

  assign checks_off = !rst_n;

  a_one_target: assert property (@(posedge clk) disable iff (checks_off)
    $onehot0(llrw_valid));

  a_no_write_past_frame: assert property (@(posedge clk) disable iff (checks_off)
    (pop && stored) |-> !overrun);

  a_closed_in_hold: assert property (@(posedge clk) disable iff (checks_off)
    hold |=> !llr_tready);

endmodule
