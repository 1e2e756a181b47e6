module sccc_serializer #(
  parameter int WORD_W = 32,
  parameter int CHUNK_W = 8,
  parameter int CHUNKS = (WORD_W + CHUNK_W - 1) / CHUNK_W,
  parameter int COUNT_W = $clog2(CHUNKS + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               load,
  input  logic [COUNT_W-1:0] length,
  input  logic [WORD_W-1:0]  word,
  output logic               busy,
  output logic               valid,
  output logic [CHUNK_W-1:0] data
);

  localparam int PAD_W = CHUNKS * CHUNK_W;

  logic [PAD_W-1:0]   padded;
  logic [PAD_W-1:0]   rest;
  logic [COUNT_W-1:0] left;

  assign padded = PAD_W'(word);
  assign busy = left != '0;

  // chunk 0 leaves in the cycle after the load, the others follow in consecutive enabled cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      left <= '0;
    end else if (enable) begin
      if (load) begin
        valid <= 1'b1;
        left <= COUNT_W'(length - COUNT_W'(1));
      end else if (busy) begin
        valid <= 1'b1;
        left <= COUNT_W'(left - COUNT_W'(1));
      end else begin
        valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (load) begin
        data <= padded[CHUNK_W-1:0];
        rest <= padded >> CHUNK_W;
      end else if (busy) begin
        data <= rest[CHUNK_W-1:0];
        rest <= rest >> CHUNK_W;
      end
    end
  end

  logic checks_off;

  assign checks_off = !rst_n;

  a_load_idle: assert property (@(posedge clk) disable iff (checks_off) !(enable && load && busy))
    else $error("word loaded while the previous one is still being sent");

  a_length: assert property (@(posedge clk) disable iff (checks_off)
      !(enable && load) || (length != '0 && length <= COUNT_W'(CHUNKS)))
    else $error("word length outside 1 to %0d chunks", CHUNKS);

endmodule
