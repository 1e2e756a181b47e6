module sccc_part_reverse #(
  parameter int WIDTH = 14
) (
  input  logic             step_clk,
  input  logic [4:0]       step,
  input  logic             slot_odd,
  input  logic [4:0]       read_index,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] entry [32];
  logic [4:0]       write_index;

  // even windows fill upwards, odd windows downwards, so the backward read
  // (index 30 - s of the previous window) always meets the entry next to the one being overwritten
  assign write_index = slot_odd ? ~step : step;

  always_ff @(posedge step_clk) begin
    entry[write_index] <= wdata;
  end

  assign rdata = entry[read_index];

endmodule
