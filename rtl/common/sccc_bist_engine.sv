module sccc_bist_engine #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 16,
  parameter int WORDS  = 1 << ADDR_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [31:0]       signature,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  output logic [DATA_W-1:0] bist_bm,
  input  logic [DATA_W-1:0] bist_dout
);

  localparam logic [31:0] MISR_TAPS = 32'h0040_0007;
  localparam int LAST_ELEMENT = 5;

  // right-shift galois taps of a primitive polynomial per width
  function automatic logic [15:0] lfsr_taps();
    logic [15:0] taps;
    case (ADDR_W)
      2:       taps = 16'h0003;
      3:       taps = 16'h0006;
      4:       taps = 16'h000C;
      5:       taps = 16'h0014;
      6:       taps = 16'h0030;
      7:       taps = 16'h0060;
      8:       taps = 16'h00B8;
      9:       taps = 16'h0110;
      10:      taps = 16'h0240;
      11:      taps = 16'h0500;
      12:      taps = 16'h0829;
      13:      taps = 16'h100D;
      14:      taps = 16'h2015;
      15:      taps = 16'h6000;
      default: taps = 16'hD008;
    endcase
    return taps;
  endfunction

  localparam logic [15:0] TAPS_TABLE = lfsr_taps();
  localparam logic [ADDR_W-1:0] TAPS = TAPS_TABLE[ADDR_W-1:0];
  localparam logic [ADDR_W-1:0] ADDR_ONE = ADDR_W'(1);
  localparam logic [ADDR_W-1:0] ADDR_TWO = ADDR_W'(2);

  function automatic logic [ADDR_W-1:0] step_up(input logic [ADDR_W-1:0] a);
    return (a >> 1) ^ (a[0] ? TAPS : '0);
  endfunction

  function automatic logic [ADDR_W-1:0] step_down(input logic [ADDR_W-1:0] a);
    logic low;
    low = a[ADDR_W-1];
    return ((a ^ (low ? TAPS : '0)) << 1) | ADDR_W'(low);
  endfunction

  // each 32-bit chunk is offset by its index before the xor, so that
  // uniform backgrounds do not cancel between the chunks of a wide word
  function automatic logic [31:0] fold(input logic [DATA_W-1:0] d);
    logic [31:0] f;
    logic [31:0] chunk;
    f = '0;
    for (int chunk_index = 0; chunk_index * 32 < DATA_W; chunk_index++) begin
      chunk = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (chunk_index * 32 + bit_index < DATA_W) begin
          chunk[bit_index] = d[chunk_index * 32 + bit_index];
        end
      end
      f = f ^ (chunk + 32'(chunk_index));
    end
    return f;
  endfunction

  // march element sequencing
  logic              running;
  logic [2:0]        element;
  logic              second;
  logic [ADDR_W-1:0] addr;

  logic element_down;
  logic two_ops;
  logic op_read;
  logic op_value;
  logic last_op;
  logic last_addr;

  assign element_down = element >= 3'd3;
  assign two_ops = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign op_read = (element != 3'd0) && !second;
  assign op_value = op_read ? !element[0] : element[0];
  assign last_op = !two_ops || second;
  assign last_addr = element_down ? (addr == ADDR_ONE) : (addr == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      addr <= ADDR_ONE;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      addr <= ADDR_ONE;
    end else if (running) begin
      second <= two_ops && !second;
      if (last_op) begin
        if (last_addr) begin
          if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
          end
          element <= element + 3'd1;
          addr <= (element >= 3'd2) ? '0 : ADDR_ONE;
        end else if (element_down) begin
          addr <= (addr == '0) ? ADDR_TWO : step_down(addr);
        end else begin
          addr <= (addr == ADDR_TWO) ? '0 : step_up(addr);
        end
      end
    end
  end

  // macro port, one access per cycle
  logic data_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_bit <= 1'b0;
    end else begin
      bist_men <= running;
      bist_wen <= running && !op_read;
      bist_ren <= running && op_read;
      bist_addr <= addr;
      data_bit <= op_value;
    end
  end

  assign bist_din = {DATA_W{data_bit}};
  assign bist_bm = '1;

  // read check pipeline: port register, macro output, read register
  logic              read_port;
  logic              read_macro;
  logic              read_check;
  logic              expect_port;
  logic              expect_macro;
  logic              expect_check;
  logic [DATA_W-1:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_port <= 1'b0;
      read_macro <= 1'b0;
      read_check <= 1'b0;
      expect_port <= 1'b0;
      expect_macro <= 1'b0;
      expect_check <= 1'b0;
    end else begin
      read_port <= running && op_read;
      read_macro <= read_port;
      read_check <= read_macro;
      expect_port <= op_value;
      expect_macro <= expect_port;
      expect_check <= expect_macro;
    end
  end

  // the macro output arrives late in the cycle, so it goes straight into a register
  always_ff @(posedge clk) begin
    if (read_macro) begin
      read_data <= bist_dout;
    end
  end

  // compare and compaction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      signature <= '0;
    end else if (start && !busy) begin
      fail <= 1'b0;
      signature <= '0;
    end else if (read_check) begin
      if (read_data != {DATA_W{expect_check}}) begin
        fail <= 1'b1;
      end
      signature <= {signature[30:0], 1'b0} ^ (signature[31] ? MISR_TAPS : '0) ^ fold(read_data);
    end
  end

  // status
  logic draining;

  assign draining = bist_men || read_port || read_macro || read_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && !running && !draining) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  if (WORDS != (1 << ADDR_W)) begin : g_words_check
    $error("the address sequence covers exactly 2**ADDR_W words");
  end

endmodule
