--- a/rtl/tarawa_ahb_slave.v
+++ b/rtl/tarawa_ahb_slave.v
@@ -34,6 +34,7 @@
   localparam [2:0] INDEX_STATUS   = 3'd3;
   localparam [2:0] INDEX_IQ_W     = 3'd4;
   localparam [2:0] INDEX_PHASE    = 3'd5;
+`include "tarawa_id.vh"
   localparam [2:0] INDEX_UNMAPPED = 3'd7;
 
   localparam EXTEND = 16 - COEF_WIDTH;
@@ -164,6 +165,7 @@
       INDEX_STATUS: hrdata = {29'd0, status};
       INDEX_IQ_W:   hrdata = {{EXTEND{w_im[COEF_WIDTH-1]}}, w_im, {EXTEND{w_re[COEF_WIDTH-1]}}, w_re};
       INDEX_PHASE:  hrdata = {theta_cur, loop_phase};
+      INDEX_ID:     hrdata = ID_VALUE;
       default:      hrdata = 32'd0;
     endcase
   end
--- /dev/null
+++ b/rtl/tarawa_id.vh
@@ -0,0 +1,7 @@
+// identification register, a constant; the part's code and metal revision come from its build
+// settings as defines
+localparam [2:0] INDEX_ID = 3'd6;
+localparam [3:0] BASE_REVISION = 4'd2;
+localparam [3:0] METAL_REVISION = `TARAWA_METAL_REVISION;
+localparam [3:0] PART_CODE = `TARAWA_PART_CODE;
+localparam [31:0] ID_VALUE = {20'd0, BASE_REVISION, METAL_REVISION, PART_CODE};
