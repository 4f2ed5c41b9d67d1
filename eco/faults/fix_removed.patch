deliberate test bug: the release patch without its RTL part, so that the 1.1 testbench runs on the 1.0 RTL

--- a/eco/release-1.1.patch
+++ b/eco/release-1.1.patch
@@ -232,111 +232,6 @@
          built = build()
          cases += built if isinstance(built, list) else [built]
      total = 0
---- a/rtl/tarawa_config_crossing.v
-+++ b/rtl/tarawa_config_crossing.v
-@@ -12,14 +12,22 @@
- );
- 
-   // hclk side
-+  reg running;
-   reg request;
-   wire acknowledge_sync;
-   wire reload;
- 
--  assign reload = hresetn & (request == acknowledge_sync);
-+  always @(posedge hclk) begin
-+    running <= hresetn;
-+  end
- 
-+  assign reload = running & hresetn & (request == acknowledge_sync);
-+
-+  // The request toggle returns to zero one hclk cycle after the reset takes
-+  // effect, so that clk has seen running fall before it can see that change,
-+  // and takes no copy for it.
-   always @(posedge hclk) begin
--    if (~hresetn) begin
-+    if (~running) begin
-       request <= 1'b0;
-     end else if (reload) begin
-       request <= ~request;
-@@ -54,13 +62,22 @@
-     .sync_out (request_sync)
-   );
- 
-+  wire running_sync;
-+
-+  tarawa_sync u_running_sync (
-+    .clk      (clk),
-+    .async_in (running),
-+    .sync_out (running_sync)
-+  );
-+
-   // The acknowledge follows the synchronized request in reset as well, so a
--  // clk reset never leaves a copy pending that hclk could be reloading.
-+  // clk reset never leaves a copy pending that hclk could be reloading. While
-+  // hclk is in reset a request edge is acknowledged without a copy.
-   always @(posedge clk) begin
-     acknowledge <= request_sync;
-   end
- 
--  assign take = ~rst & (request_sync != acknowledge);
-+  assign take = ~rst & running_sync & (request_sync != acknowledge);
- 
-   tarawa_sync u_acknowledge_sync (
-     .clk      (hclk),
---- a/rtl/tarawa_readback_crossing.v
-+++ b/rtl/tarawa_readback_crossing.v
-@@ -34,6 +34,14 @@
- 
-   assign reload = settled & (request == acknowledge_sync);
- 
-+  // settled is registered before it crosses, so that hclk never samples a
-+  // glitch of the compare
-+  reg settled_flag;
-+
-+  always @(posedge clk) begin
-+    settled_flag <= settled;
-+  end
-+
-   always @(posedge clk) begin
-     if (rst) begin
-       request <= 1'b0;
-@@ -74,7 +82,34 @@
-     acknowledge <= request_sync;
-   end
- 
--  assign capture = hresetn & (request_sync != acknowledge);
-+  wire settled_sync;
-+
-+  tarawa_sync u_settled_sync (
-+    .clk      (hclk),
-+    .async_in (settled_flag),
-+    .sync_out (settled_sync)
-+  );
-+
-+  // Captures wait four hclk edges after hresetn rises. A request edge that clk
-+  // sent before its own reset took effect, or the return of its toggle to zero
-+  // in that reset, has then either been acknowledged or is blocked by
-+  // settled_sync, so no capture after an hclk reset that ends during a clk
-+  // reset holds a snapshot from before that clk reset.
-+  localparam [2:0] WAIT_EDGES = 3'd4;
-+
-+  reg [2:0] wait_count;
-+  wire waited;
-+  assign waited = (wait_count == WAIT_EDGES);
-+
-+  always @(posedge hclk) begin
-+    if (~hresetn) begin
-+      wait_count <= 3'd0;
-+    end else if (~waited) begin
-+      wait_count <= wait_count + 3'd1;
-+    end
-+  end
-+
-+  assign capture = hresetn & waited & settled_sync & (request_sync != acknowledge);
- 
-   tarawa_sync u_acknowledge_sync (
-     .clk      (clk),
 --- a/tb/tarawa_pnc_tb.sv
 +++ b/tb/tarawa_pnc_tb.sv
 @@ -1,5 +1,9 @@
