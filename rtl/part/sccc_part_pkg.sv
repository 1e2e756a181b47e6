package sccc_part_pkg;

  localparam int METRIC_W = 8;
  localparam int STATE_W = 3 * METRIC_W;
  localparam int PRIOR_W = 14;
  localparam int WORD_ADDR_W = 11;
  localparam int GAMMA_W = 9;
  localparam int CAND_W = 10;
  localparam int SUM_W = 10;
  localparam int EXT_SUM_W = 12;
  localparam int REORDER_DEPTH = 24;

  // narrowed partition ports, each word sent in chunks over consecutive cycles
  localparam int LLRW_CHUNK_W = 28;
  localparam int LLRW_WORD_W = 56;
  localparam int LLRW_CREDITS = 2;
  localparam int NII_CHUNK_W = 12;
  localparam int NII_WORD_W = 55;
  localparam int HD_CHUNK_W = 8;
  localparam int HD_WORD_W = 38;
  localparam int STAT_CHUNK_W = 5;
  localparam int STAT_WORD_W = 25;
  localparam int CFG_CHUNK_W = 8;
  localparam int CFG_WORD_W = 37;
  localparam int CFG_READ_W = 32;

  // saturate a state difference to the stored 8-bit range
  function automatic logic signed [7:0] sat8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end
    if (value < -11'sd128) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [SUM_W-1:0] max2(input logic signed [SUM_W-1:0] a,
                                                   input logic signed [SUM_W-1:0] b);
    return (a >= b) ? a : b;
  endfunction

  // floor(3e/4) clamped to +-63
  function automatic logic signed [6:0] scale_clamp(input logic signed [EXT_SUM_W-1:0] e);
    logic signed [EXT_SUM_W+1:0] triple;
    logic signed [EXT_SUM_W-1:0] scaled;
    triple = (EXT_SUM_W+2)'(e) + (EXT_SUM_W+2)'($signed({e, 1'b0}));
    scaled = EXT_SUM_W'(triple >>> 2);
    if (scaled > EXT_SUM_W'(63)) begin
      return 7'sd63;
    end
    if (scaled < -EXT_SUM_W'(63)) begin
      return -7'sd63;
    end
    return scaled[6:0];
  endfunction

  // reorder entry of a response: the step lies 1 to 20 behind the next fetch,
  // whose position modulo the buffer depth is fetch_mod
  function automatic logic [4:0] reorder_index(input logic [4:0] fetch_mod,
                                               input logic [4:0] fetch_low,
                                               input logic [4:0] tag);
    logic [4:0] behind;
    logic [5:0] index;
    behind = 5'(fetch_low - tag);
    index = {1'b0, fetch_mod} - {1'b0, behind};
    if (index[5]) begin
      index = 6'(index + 6'(REORDER_DEPTH));
    end
    return index[4:0];
  endfunction

endpackage
