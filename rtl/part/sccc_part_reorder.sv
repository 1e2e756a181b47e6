module sccc_part_reorder
  import sccc_part_pkg::*;
#(
  parameter int WIDTH = PRIOR_W
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [4:0]       write_index,
  input  logic [WIDTH-1:0] wdata,
  input  logic             step_valid,
  input  logic             consume,
  input  logic [4:0]       read_index,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0]         entry [REORDER_DEPTH];
  logic [REORDER_DEPTH-1:0] present;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry[write_index] <= wdata;
    end
  end

  assign rdata = entry[read_index];

  // bookkeeping for the checks below only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      for (int i = 0; i < REORDER_DEPTH; i++) begin
        if (write_valid && write_index == 5'(i)) begin
          present[i] <= 1'b1;
        end else if (step_valid && consume && read_index == 5'(i)) begin
          present[i] <= 1'b0;
        end
      end
    end
  end

  logic checks_off;

  assign checks_off = !rst_n;

  a_prior_present: assert property (@(posedge clk) disable iff (checks_off)
      !(step_valid && consume) || present[read_index])
    else $error("a-priori for a forward step missing");

  a_no_overwrite: assert property (@(posedge clk) disable iff (checks_off)
      !write_valid || !present[write_index])
    else $error("a-priori response overwrites an unused entry");

endmodule
