// Simulation model of the 512x16 two-port SRAM, written from the datasheet.
// Both ports sample their inputs at the rising clock edge and the access is resolved at the
// following falling edge, so two ports clocked by one net see each other's access of that cycle.
// A read of a row that the other port writes in the same cycle returns X (scrambled data in a
// two-state simulator), because the macro has no conflict handling.
module RM_IHPSG13_2P_512x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output reg  [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [15:0] B_DIN,
    input  wire        B_DLY,
    output reg  [15:0] B_DOUT,
    input  wire [15:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [15:0] B_BIST_DIN,
    input  wire [15:0] B_BIST_BM
);

  reg [15:0] memory [0:511];

  // clock and pins of each port, as BIST_EN selects them
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;

  wire        a_men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] a_din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0] a_bm   = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_men  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [15:0] b_din  = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [15:0] b_bm   = B_BIST_EN ? B_BIST_BM : B_BM;

  // sampled accesses
  reg        a_pending;
  reg        a_write;
  reg        a_read;
  reg        a_unknown;
  reg [8:0]  a_row;
  reg [15:0] a_data;
  reg [15:0] a_mask;

  reg        b_pending;
  reg        b_write;
  reg        b_read;
  reg        b_unknown;
  reg [8:0]  b_row;
  reg [15:0] b_data;
  reg [15:0] b_mask;

  reg        a_bist;
  reg        b_bist;

  reg        a_bist_last;
  reg        a_active_last;
  reg        b_bist_last;
  reg        b_active_last;

  reg        conflict_seen;

  // the BIST_EN rule is checked once a port has been idle in functional mode, so that the
  // random pin values before the first reset are not judged
  reg        a_armed;
  reg        b_armed;

  initial begin
    a_pending = 1'b0;
    b_pending = 1'b0;
    a_active_last = 1'b0;
    b_active_last = 1'b0;
    a_bist_last = 1'b0;
    b_bist_last = 1'b0;
    conflict_seen = 1'b0;
    a_armed = 1'b0;
    b_armed = 1'b0;
  end

  // +sram_fault=TEXT gives every instance whose path contains TEXT a stuck bit
  // (+sram_fault_row, +sram_fault_bit, +sram_fault_value), seen by BIST reads only and
  // repaired when BIST_EN falls after the first BIST run, so that a second run passes
  reg [8*256-1:0] fault_text;
  reg [8*256-1:0] fault_path;
  integer         fault_row;
  integer         fault_bit;
  integer         fault_value;
  reg             fault_on;
  reg             fault_used;
  integer         text_length;
  integer         path_length;
  integer         offset;
  integer         index;
  reg             match;

  initial begin
    fault_on = 1'b0;
    fault_used = 1'b0;
    fault_text = 0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      if (!$value$plusargs("sram_fault_row=%d", fault_row))
        fault_row = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
        fault_bit = 0;
      if (!$value$plusargs("sram_fault_value=%d", fault_value))
        fault_value = 0;
      $sformat(fault_path, "%m");

      // substring search, both strings read from their last character
      text_length = 0;
      while (text_length < 256 && fault_text[8*text_length +: 8] != 8'h00)
        text_length = text_length + 1;
      path_length = 0;
      while (path_length < 256 && fault_path[8*path_length +: 8] != 8'h00)
        path_length = path_length + 1;
      for (offset = 0; offset + text_length <= path_length && !fault_on; offset = offset + 1) begin
        match = 1'b1;
        for (index = 0; index < text_length; index = index + 1)
          if (fault_path[8*(offset + index) +: 8] != fault_text[8*index +: 8])
            match = 1'b0;
        fault_on = match;
      end
      if (fault_on)
        $display("note: %m: bit %0d of row %0d reads %0d in the first BIST run", fault_bit, fault_row,
                 fault_value[0]);
    end
  end

  always @(negedge A_BIST_EN or negedge B_BIST_EN)
    if (fault_used && A_BIST_EN !== 1'b1 && B_BIST_EN !== 1'b1)
      fault_on = 1'b0;

  // a two-state simulator turns X into a constant, so corrupt the word instead
  function [15:0] undefined_word(input [15:0] old);
    reg [15:0] probe;
    begin
      probe = 16'bx;
      if (^probe === 1'bx)
        undefined_word = 16'bx;
      else
        undefined_word = ~old ^ $random;
    end
  endfunction

  always @(posedge a_clock) begin
    a_pending = 1'b1;
    a_unknown = (a_men === 1'bx) || (a_men === 1'b1 && (^{a_wen, a_ren, a_addr} === 1'bx));
    a_write = (a_men === 1'b1) && (a_wen === 1'b1);
    a_read = (a_men === 1'b1) && (a_ren === 1'b1);
    a_row = a_addr;
    a_data = a_din;
    a_mask = a_bm;
    a_bist = (A_BIST_EN === 1'b1);
    if (a_armed && A_BIST_EN !== a_bist_last && (a_active_last || a_men === 1'b1))
      $error("%m: port A accessed within one cycle of a BIST_EN change");
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b0 && A_BIST_MEN === 1'b0)
      a_armed = 1'b1;
    a_active_last = (a_men === 1'b1);
    a_bist_last = A_BIST_EN;
  end

  always @(posedge b_clock) begin
    b_pending = 1'b1;
    b_unknown = (b_men === 1'bx) || (b_men === 1'b1 && (^{b_wen, b_ren, b_addr} === 1'bx));
    b_write = (b_men === 1'b1) && (b_wen === 1'b1);
    b_read = (b_men === 1'b1) && (b_ren === 1'b1);
    b_row = b_addr;
    b_data = b_din;
    b_mask = b_bm;
    b_bist = (B_BIST_EN === 1'b1);
    if (b_armed && B_BIST_EN !== b_bist_last && (b_active_last || b_men === 1'b1))
      $error("%m: port B accessed within one cycle of a BIST_EN change");
    if (B_BIST_EN === 1'b0 && B_MEN === 1'b0 && B_BIST_MEN === 1'b0)
      b_armed = 1'b1;
    b_active_last = (b_men === 1'b1);
    b_bist_last = B_BIST_EN;
  end

  // resolve both ports of one cycle together
  always @(negedge a_clock or negedge b_clock) begin : resolve
    reg [15:0] a_old;
    reg [15:0] b_old;
    reg        same_row;
    integer    i;

    if (a_pending || b_pending) begin
      same_row = a_pending && b_pending && (a_read || a_write) && (b_read || b_write)
                 && (a_write || b_write) && (a_row === b_row);
      if (same_row && !conflict_seen) begin
        conflict_seen = 1'b1;
        $display("note: %m: same row %0d on both ports with a write, read data undefined", a_row);
      end

      a_old = memory[a_row];
      b_old = memory[b_row];

      // writes
      if (a_pending && a_unknown) begin
        if (^a_row === 1'bx)
          for (i = 0; i < 512; i = i + 1)
            memory[i] = 16'bx;
        else
          memory[a_row] = 16'bx;
      end else if (a_pending && a_write) begin
        memory[a_row] = (memory[a_row] & ~a_mask) | (a_data & a_mask);
      end
      if (b_pending && b_unknown) begin
        if (^b_row === 1'bx)
          for (i = 0; i < 512; i = i + 1)
            memory[i] = 16'bx;
        else
          memory[b_row] = 16'bx;
      end else if (b_pending && b_write) begin
        if (a_pending && a_write && a_row === b_row)
          memory[b_row] = (memory[b_row] & ~(a_mask & b_mask)) | (b_data & b_mask & ~a_mask)
                          | (undefined_word(b_data) & a_mask & b_mask);
        else
          memory[b_row] = (memory[b_row] & ~b_mask) | (b_data & b_mask);
      end

      // reads, write-through gives the word as written
      if (a_pending && a_unknown)
        A_DOUT = 16'bx;
      else if (a_pending && a_read) begin
        if (same_row)
          A_DOUT = undefined_word(a_old);
        else if (a_write)
          A_DOUT = memory[a_row];
        else
          A_DOUT = a_old;
      end
      if (b_pending && b_unknown)
        B_DOUT = 16'bx;
      else if (b_pending && b_read) begin
        if (same_row)
          B_DOUT = undefined_word(b_old);
        else if (b_write)
          B_DOUT = memory[b_row];
        else
          B_DOUT = b_old;
      end

      // injected fault
      if (fault_on && a_pending && a_bist && a_read && !a_unknown) begin
        fault_used = 1'b1;
        if (a_row == fault_row)
          A_DOUT[fault_bit] = fault_value[0];
      end
      if (fault_on && b_pending && b_bist && b_read && !b_unknown) begin
        fault_used = 1'b1;
        if (b_row == fault_row)
          B_DOUT[fault_bit] = fault_value[0];
      end

      a_pending = 1'b0;
      b_pending = 1'b0;
    end
  end

endmodule
