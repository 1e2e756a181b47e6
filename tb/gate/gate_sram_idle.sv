module gate_sram_idle #(
  parameter string NAME = "macro pin"
) (
  input logic tester,
  input logic clock,
  input logic enable,
  input logic active,
  input logic report
);

  timeunit 1ns;
  timeprecision 1ps;

  int      shift_edges = 0;
  int      edges = 0;
  int      high = 0;
  int      unknown = 0;
  realtime first = -1.0;

  always @(posedge tester) begin
    if (active === 1'b1) shift_edges++;
  end

  // the macro samples its enable on this edge, and register outputs change 0.1 ns later
  always @(posedge clock) begin
    if (active === 1'b1) begin
      edges++;
      if (enable === 1'b1) high++;
      else if (enable !== 1'b0) unknown++;
      if (enable !== 1'b0 && first < 0.0) first = $realtime;
    end
  end

  always @(posedge report) begin
    if (high == 0 && unknown == 0 && edges == shift_edges && edges > 0) begin
      $display("gatesim sram: %s PASS low on %0d of %0d shift edges", NAME, edges, shift_edges);
    end else begin
      $display("gatesim sram: %s FAIL %0d high, %0d unknown on %0d macro clock edges of %0d shift edges, first at %.3f ns",
               NAME, high, unknown, edges, shift_edges, first);
      $error("gatesim sram: %s is not held idle in shift", NAME);
    end
  end

endmodule
