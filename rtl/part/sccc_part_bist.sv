module sccc_part_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  part_id,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic        cfg_start,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  // llr macro
  output logic        bist_en,
  output logic        llr_bist_men,
  output logic        llr_bist_wen,
  output logic        llr_bist_ren,
  output logic [7:0]  llr_bist_addr,
  output logic [63:0] llr_bist_din,
  output logic [63:0] llr_bist_bm,
  input  logic [63:0] llr_bist_dout,
  // inner alpha macro
  output logic        inner_bist_men,
  output logic        inner_bist_wen,
  output logic        inner_bist_ren,
  output logic [5:0]  inner_bist_addr,
  output logic [63:0] inner_bist_din,
  output logic [63:0] inner_bist_bm,
  input  logic [63:0] inner_bist_dout,
  // outer alpha macro
  output logic        outer_bist_men,
  output logic        outer_bist_wen,
  output logic        outer_bist_ren,
  output logic [5:0]  outer_bist_addr,
  output logic [63:0] outer_bist_din,
  output logic [63:0] outer_bist_bm,
  input  logic [63:0] outer_bist_dout
);

  localparam logic [15:0] VERSION = 16'h0002;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    WAIT,
    LEAVE
  } phase_t;

  logic        request_valid;
  logic        request_write;
  logic [3:0]  request_addr;
  logic        request_start;
  phase_t      phase;
  logic [1:0]  settle;
  logic        engine_start;
  logic        engine_started;
  logic [2:0]  engine_busy;
  logic [2:0]  engine_done;
  logic [2:0]  engine_fail;
  logic [31:0] signature [3];
  logic        active;
  logic        finished;
  logic        done;
  logic        bist_clk;
  logic        clock_enable;
  logic [1:0]  out_of_reset;

  assign active = phase != IDLE;

  // the gate opens for a register request and stays open until the unit is idle. It is also open up to the first
  // edge after a reset, which moves the engines' port registers to their idle address.
  assign clock_enable = !rst_n || !out_of_reset[0] || cfg_valid || request_valid || cfg_rvalid || active;

  sccc_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (bist_clk)
  );

  // register port
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_start <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
      if (cfg_valid) begin
        request_write <= cfg_write;
        request_addr <= cfg_addr;
      end
      request_start <= cfg_valid && cfg_write && cfg_addr == 4'd0 && cfg_start;
    end
  end

  // enable sequence: two quiet cycles on each side of the bist enable edges
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      settle <= '0;
      engine_start <= 1'b0;
      engine_started <= 1'b0;
      finished <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (request_start) begin
            phase <= ENTER;
            settle <= '0;
            finished <= 1'b0;
          end
        end
        ENTER: begin
          settle <= 2'(settle + 2'd1);
          if (settle == 2'd3) begin
            phase <= RUN;
            engine_start <= 1'b1;
            engine_started <= 1'b0;
          end
        end
        RUN: begin
          engine_started <= 1'b1;
          if (engine_started && engine_busy == 3'b000) begin
            phase <= WAIT;
            settle <= '0;
          end
        end
        WAIT: begin
          settle <= 2'(settle + 2'd1);
          if (settle == 2'd3) begin
            phase <= LEAVE;
          end
        end
        default: begin
          phase <= IDLE;
          finished <= 1'b1;
        end
      endcase
    end
  end

  // bist_en rises at the second cycle of ENTER and falls at the second cycle of WAIT. A core reset takes the
  // macro enables low at once, but bist_en only on the third clock edge, after two stages have seen the reset,
  // so that the macros are idle on the edges around its change even then. For that hold the register has no reset.
  // It and the two reset stages stay on the free clock.
  logic       bist_en_next;

  assign bist_en_next = (phase == ENTER && settle != 2'd0) || phase == RUN || (phase == WAIT && settle == 2'd0);

  always_ff @(posedge clk) begin
    out_of_reset <= {out_of_reset[0], rst_n};
    if (!out_of_reset[1]) begin
      bist_en <= 1'b0;
    end else if (rst_n) begin
      bist_en <= bist_en_next;
    end
  end

  sccc_bist_engine #(
    .ADDR_W (8),
    .DATA_W (64),
    .WORDS  (256)
  ) u_bist_llr (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .busy      (engine_busy[0]),
    .done      (engine_done[0]),
    .fail      (engine_fail[0]),
    .signature (signature[0]),
    .bist_men  (llr_bist_men),
    .bist_wen  (llr_bist_wen),
    .bist_ren  (llr_bist_ren),
    .bist_addr (llr_bist_addr),
    .bist_din  (llr_bist_din),
    .bist_bm   (llr_bist_bm),
    .bist_dout (llr_bist_dout)
  );

  sccc_bist_engine #(
    .ADDR_W (6),
    .DATA_W (64),
    .WORDS  (64)
  ) u_bist_inner (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .busy      (engine_busy[1]),
    .done      (engine_done[1]),
    .fail      (engine_fail[1]),
    .signature (signature[1]),
    .bist_men  (inner_bist_men),
    .bist_wen  (inner_bist_wen),
    .bist_ren  (inner_bist_ren),
    .bist_addr (inner_bist_addr),
    .bist_din  (inner_bist_din),
    .bist_bm   (inner_bist_bm),
    .bist_dout (inner_bist_dout)
  );

  sccc_bist_engine #(
    .ADDR_W (6),
    .DATA_W (64),
    .WORDS  (64)
  ) u_bist_outer (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .busy      (engine_busy[2]),
    .done      (engine_done[2]),
    .fail      (engine_fail[2]),
    .signature (signature[2]),
    .bist_men  (outer_bist_men),
    .bist_wen  (outer_bist_wen),
    .bist_ren  (outer_bist_ren),
    .bist_addr (outer_bist_addr),
    .bist_din  (outer_bist_din),
    .bist_bm   (outer_bist_bm),
    .bist_dout (outer_bist_dout)
  );

  // read data; every signature reads 0 until done
  assign done = finished && engine_done == 3'b111;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= request_valid && !request_write;
      if (request_valid && !request_write) begin
        case (request_addr)
          4'd0: cfg_rdata <= {26'h0, engine_fail, |engine_fail, done, active};
          4'd1: cfg_rdata <= done ? signature[0] : '0;
          4'd2: cfg_rdata <= done ? signature[1] : '0;
          4'd3: cfg_rdata <= done ? signature[2] : '0;
          4'd4: cfg_rdata <= {VERSION, 14'h0, part_id};
          default: cfg_rdata <= '0;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // with the gate shut every register of the unit would keep its value if clocked
  logic [2:0] engine_at_rest;

  assign engine_at_rest[0] = !u_bist_llr.busy && u_bist_llr.bist_addr == u_bist_llr.addr
      && {u_bist_llr.data_bit, u_bist_llr.expect_port, u_bist_llr.expect_macro, u_bist_llr.expect_check}
         == {4{u_bist_llr.op_value}};
  assign engine_at_rest[1] = !u_bist_inner.busy && u_bist_inner.bist_addr == u_bist_inner.addr
      && {u_bist_inner.data_bit, u_bist_inner.expect_port, u_bist_inner.expect_macro, u_bist_inner.expect_check}
         == {4{u_bist_inner.op_value}};
  assign engine_at_rest[2] = !u_bist_outer.busy && u_bist_outer.bist_addr == u_bist_outer.addr
      && {u_bist_outer.data_bit, u_bist_outer.expect_port, u_bist_outer.expect_macro, u_bist_outer.expect_check}
         == {4{u_bist_outer.op_value}};

  a_bist_gate_idle: assert property (@(posedge clk) disable iff (!rst_n)
      !clock_enable |-> phase == IDLE && !engine_start && !request_valid && !request_start && !cfg_rvalid
                        && engine_at_rest == 3'b111)
    else $error("partition BIST clock gate shut while the unit is not idle");
`endif

endmodule
