module sccc_deserializer #(
  parameter int WORD_W = 32,
  parameter int CHUNK_W = 8,
  parameter int CHUNKS = (WORD_W + CHUNK_W - 1) / CHUNK_W
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               valid,
  input  logic [CHUNK_W-1:0] data,
  output logic               word_valid,
  output logic [WORD_W-1:0]  word,
  output logic               busy
);

  localparam int PAD_W = CHUNKS * CHUNK_W;
  localparam int COUNT_W = (CHUNKS > 2) ? $clog2(CHUNKS) : 1;

  // port register
  logic               valid_in;
  logic [CHUNK_W-1:0] data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else if (enable) begin
      valid_in <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && valid) begin
      data_in <= data;
    end
  end

  assign busy = valid_in;

  // chunks arrive in order, the word is complete with its last one in the port register
  logic [COUNT_W-1:0]       count;
  logic [PAD_W-CHUNK_W-1:0] head;
  logic                     last;

  assign last = count == COUNT_W'(CHUNKS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (enable && valid_in) begin
      count <= last ? '0 : COUNT_W'(count + COUNT_W'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (enable && valid_in) begin
      head <= (PAD_W-CHUNK_W)'({data_in, head} >> CHUNK_W);
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [PAD_W-1:0] padded;
  // verilator lint_on UNUSEDSIGNAL

  assign padded = {data_in, head};
  assign word_valid = valid_in && last;
  assign word = padded[WORD_W-1:0];

endmodule
