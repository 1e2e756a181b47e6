module sccc_ring_node #(
  parameter logic [3:0] NODE = 4'h1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic [1:0]  rsp_status,
  input  logic        core_alive
);

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    CHECK,
    WAIT_ACK,
    WAIT_ACK_LOW,
    SEND
  } state_t;

  state_t state;

  // crossing synchronizers
  logic ack_sync;
  logic alive_sync;

  sccc_sync2 #(.WIDTH(2)) u_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({ack, core_alive}),
    .q     ({ack_sync, alive_sync})
  );

  // input register
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // packet framing, bytes of a packet on consecutive cycles
  logic [2:0] byte_index;
  logic       synced;
  logic       started;
  logic       first_byte;
  logic       for_me;
  logic       pass_on;

  assign first_byte = in_valid && synced && (byte_index == 3'd0);
  assign for_me = (in_data[7:4] == NODE) && ((in_data[3:0] == OP_READ) || (in_data[3:0] == OP_WRITE));

  // after reset the node waits for a gap, so the tail of a packet cut by the reset is never taken for a header
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
      synced <= 1'b0;
      started <= 1'b0;
      pass_on <= 1'b0;
    end else if (!in_valid) begin
      byte_index <= '0;
      synced <= started;
      started <= 1'b1;
      pass_on <= 1'b0;
    end else if (!synced) begin
      started <= 1'b1;
    end else begin
      byte_index <= (byte_index == 3'd6) ? 3'd0 : byte_index + 3'd1;
      if (first_byte) begin
        pass_on <= !for_me && (state == IDLE);
      end
    end
  end

  // request bundle, loaded only while req and ack are both low
  logic       answer_write;
  logic [1:0] answer_status;
  logic [2:0] send_index;
  logic       answered;

  always_ff @(posedge ring_clk) begin
    if (state == IDLE && first_byte) begin
      req_write <= in_data[3:0] == OP_WRITE;
    end
    if (state == RECEIVE && in_valid) begin
      case (byte_index)
        3'd1:    req_addr <= in_data;
        3'd2:    req_wdata[7:0] <= in_data;
        3'd3:    req_wdata[15:8] <= in_data;
        3'd4:    req_wdata[23:16] <= in_data;
        3'd5:    req_wdata[31:24] <= in_data;
        default: ;
      endcase
    end
    // the core holds its response until the next request, so it is taken once req and ack are both low
    if (state == WAIT_ACK_LOW && !ack_sync && answered && !req_write) begin
      req_wdata <= rsp_rdata;
    end
  end

  // request sequencing
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      answer_status <= '0;
      answered <= 1'b0;
      send_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (first_byte && for_me && !ack_sync) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!in_valid) begin
            state <= IDLE;
          end else if (byte_index == 3'd6) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          answered <= 1'b0;
          if (alive_sync) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            answer_status <= STATUS_CORE_RESET;
            state <= SEND;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            answered <= 1'b1;
            req <= 1'b0;
            state <= WAIT_ACK_LOW;
          end else if (!alive_sync) begin
            answer_status <= STATUS_CORE_RESET;
            req <= 1'b0;
            state <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_sync) begin
            if (answered) begin
              answer_status <= rsp_status;
            end
            state <= SEND;
          end
        end
        SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd6) begin
            send_index <= '0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign answer_write = req_write;

  // output register
  logic [7:0] answer_byte;

  always_comb begin
    case (send_index)
      3'd0:    answer_byte = {NODE, 1'b1, answer_write ? OP_WRITE[2:0] : OP_READ[2:0]};
      3'd1:    answer_byte = req_addr;
      3'd2:    answer_byte = req_wdata[7:0];
      3'd3:    answer_byte = req_wdata[15:8];
      3'd4:    answer_byte = req_wdata[23:16];
      3'd5:    answer_byte = req_wdata[31:24];
      default: answer_byte = {6'd0, answer_status};
    endcase
  end

  logic forward;

  assign forward = in_valid && (first_byte ? (!for_me && state == IDLE) : pass_on);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || (state == SEND);
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= (state == SEND) ? answer_byte : in_data;
  end

  // checks
  logic checks_off;

  assign checks_off = !ring_rst_n;

  a_no_collision: assert property (@(posedge ring_clk) disable iff (checks_off)
    !(forward && state == SEND));

endmodule
