--- a/rtl/atu_tap.sv
+++ b/rtl/atu_tap.sv
@@ -45,7 +45,7 @@
 
   // Version, part number, manufacturer and the mandatory 1, laid out as in
   // section "ID code" of the same BSDL model
-  localparam logic [31:0] IDCODE = {4'h3, 16'hA7B0, 11'h2A5, 1'b1};
+  localparam logic [31:0] IDCODE = {4'h4, 16'hA7B0, 11'h2A5, 1'b1};
 
   localparam int STATUS_BITS = 119;
   localparam int IDCODE_BITS = 32;
--- a/sim/mbist/tb_mbist_proof.sv
+++ b/sim/mbist/tb_mbist_proof.sv
@@ -7,7 +7,7 @@
   localparam real CLK_HALF = 0.556;
   localparam real TCK_HALF = 20.0;
   localparam real INPUT_DELAY = 0.1;
-  localparam logic [31:0] IDCODE = {4'h3, 16'hA7B0, 11'h2A5, 1'b1};
+  localparam logic [31:0] IDCODE = {4'h4, 16'hA7B0, 11'h2A5, 1'b1};
   localparam int MACROS = 13;
   localparam int STATUS_BITS = 119;
   localparam int POLL_LIMIT = 40;
--- a/tb/atu_tb.sv
+++ b/tb/atu_tb.sv
@@ -1896,7 +1896,7 @@
     if (data[31:0] !== IDCODE_VALUE) begin
       u_tap.error($sformatf("IDCODE %h, expected %h", data[31:0], IDCODE_VALUE));
     end
-    if (data[0] !== 1'b1 || data[11:1] !== 11'h2A5 || data[27:12] !== 16'hA7B0 || data[31:28] !== 4'h3) begin
+    if (data[0] !== 1'b1 || data[11:1] !== 11'h2A5 || data[27:12] !== 16'hA7B0 || data[31:28] !== 4'h4) begin
       u_tap.error("IDCODE fields wrong");
     end
 
--- a/tb/atu_tb_pkg.sv
+++ b/tb/atu_tb_pkg.sv
@@ -43,7 +43,7 @@
   localparam logic [2:0] IR_MBIST_START = 3'b010;
   localparam logic [2:0] IR_MBIST_STATUS = 3'b011;
   localparam logic [2:0] IR_SCAN_MODE = 3'b100;
-  localparam logic [31:0] IDCODE_VALUE = {4'h3, 16'hA7B0, 11'h2A5, 1'b1};
+  localparam logic [31:0] IDCODE_VALUE = {4'h4, 16'hA7B0, 11'h2A5, 1'b1};
 
   typedef struct packed {
     logic [31:0] addr;
