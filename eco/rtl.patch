--- a/rtl/top/sccc_regfile.sv
+++ b/rtl/top/sccc_regfile.sv
@@ -36,7 +36,7 @@
   output logic             part_bist_fail
 );
 
-  localparam logic [31:0] ID = 32'h5CCC_0001;
+  localparam logic [31:0] ID = 32'h5CCC_0002;
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_UNKNOWN = 2'd2;
   localparam logic [7:0] CFG_TIMEOUT = 8'd255;
@@ -282,9 +282,9 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       max_iter <= 4'd8;
-      min_iter <= 4'd1;
-      threshold <= 8'd0;
-      early_en <= 1'b0;
+      min_iter <= 4'd2;
+      threshold <= 8'd24;
+      early_en <= 1'b1;
       bist_request <= 1'b0;
       frames <= '0;
       snap_iterations <= '0;
--- a/rtl/part/sccc_part_bist.sv
+++ b/rtl/part/sccc_part_bist.sv
@@ -36,7 +36,7 @@
   input  logic [63:0] outer_bist_dout
 );
 
-  localparam logic [15:0] VERSION = 16'h0001;
+  localparam logic [15:0] VERSION = 16'h0002;
 
   typedef enum logic [2:0] {
     IDLE,
