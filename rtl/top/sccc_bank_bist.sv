module sccc_bank_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [31:0] signature,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [8:0]  bist_addr,
  output logic [15:0] bist_din,
  output logic [15:0] bist_bm,
  input  logic [15:0] a_dout,
  input  logic [15:0] b_dout
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH_A,
    TEST_A,
    LAUNCH_B,
    TEST_B
  } phase_t;

  phase_t phase;

  logic        engine_start;
  logic        engine_busy;
  logic        engine_done;
  logic        engine_fail;
  logic [31:0] engine_signature;
  logic        engine_men;
  logic        engine_wen;
  logic        engine_ren;
  logic        port_b;
  logic        fail_a;
  logic [31:0] signature_a;
  logic        bist_clk;
  logic        clock_enable;
  logic        out_of_reset;

  // the gate opens for a start and stays open until the unit is idle. It is also open up to the first edge after
  // a reset, which moves the engine's port registers to their idle address.
  always_ff @(posedge clk) begin
    out_of_reset <= rst_n;
  end

  assign clock_enable = !rst_n || !out_of_reset || start || busy;

  sccc_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (bist_clk)
  );

  assign engine_start = (phase == LAUNCH_A) || (phase == LAUNCH_B);
  assign port_b = (phase == LAUNCH_B) || (phase == TEST_B);

  sccc_bist_engine #(
    .ADDR_W (9),
    .DATA_W (16)
  ) u_engine (
    .clk       (bist_clk),
    .rst_n     (rst_n),
    .start     (engine_start),
    .busy      (engine_busy),
    .done      (engine_done),
    .fail      (engine_fail),
    .signature (engine_signature),
    .bist_men  (engine_men),
    .bist_wen  (engine_wen),
    .bist_ren  (engine_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .bist_dout (port_b ? b_dout : a_dout)
  );

  // one engine tests port A, then port B
  assign a_bist_men = engine_men && !port_b;
  assign a_bist_wen = engine_wen && !port_b;
  assign a_bist_ren = engine_ren && !port_b;
  assign b_bist_men = engine_men && port_b;
  assign b_bist_wen = engine_wen && port_b;
  assign b_bist_ren = engine_ren && port_b;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      fail_a <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= LAUNCH_A;
            done <= 1'b0;
          end
        end
        LAUNCH_A: begin
          phase <= TEST_A;
        end
        TEST_A: begin
          if (engine_done && !engine_busy) begin
            phase <= LAUNCH_B;
            fail_a <= engine_fail;
          end
        end
        LAUNCH_B: begin
          phase <= TEST_B;
        end
        TEST_B: begin
          if (engine_done && !engine_busy) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge bist_clk) begin
    if (phase == TEST_A && engine_done && !engine_busy) begin
      signature_a <= engine_signature;
    end
  end

  // both ports read the same patterns, so port B is rotated before the xor
  // to keep equal signatures from cancelling
  assign busy = (phase != IDLE);
  assign fail = done && (fail_a || engine_fail);
  assign signature = done ? signature_a ^ {engine_signature[30:0], engine_signature[31]} : '0;

`ifndef SYNTHESIS
  // with the gate shut every register of the unit would keep its value if clocked
  logic engine_at_rest;

  assign engine_at_rest = !u_engine.busy && u_engine.bist_addr == u_engine.addr
      && {u_engine.data_bit, u_engine.expect_port, u_engine.expect_macro, u_engine.expect_check} == {4{u_engine.op_value}};

  a_bist_gate_idle: assert property (@(posedge clk) disable iff (!rst_n)
      !clock_enable |-> phase == IDLE && !start && engine_at_rest)
    else $error("bank BIST clock gate shut while the unit is not idle");
`endif

endmodule
