diff --git a/rtl/pdu_apb_regs.v b/rtl/pdu_apb_regs.v
index 1a76e5d..0908f25 100644
--- a/rtl/pdu_apb_regs.v
+++ b/rtl/pdu_apb_regs.v
@@ -20,7 +20,7 @@ module pdu_apb_regs (
     localparam [9:0] SCRATCH = 10'd3;
 
     // the low byte is the revision
-    localparam [31:0] PDU_ID_VALUE = 32'h50445502;
+    localparam [31:0] PDU_ID_VALUE = 32'h50445503;
 
     reg [31:0] prdata_q;
     reg pready_q;
diff --git a/rtl/pdu_arbiter.v b/rtl/pdu_arbiter.v
index c40e4d6..7f2911a 100644
--- a/rtl/pdu_arbiter.v
+++ b/rtl/pdu_arbiter.v
@@ -173,10 +173,10 @@ module pdu_arbiter (
     wire no_hit = ~in_flight & ~age_hit[6] & ~age_hit[7];
     wire read_served = no_hit & ~slot_taken;
 
-    // an age-6 hit whose slot reads for an eviction is a loss too
-    wire lost = request_valid & ((no_hit & slot_taken) | (~in_flight & age_hit[6] & array_evict));
     wire served = request_valid & (forward_current | forward_previous | read_served);
     wire unwritten = read_served & ~line_written[request_index];
+    // every retry counts toward starvation, a fill of the fetched index in flight included
+    wire counted = request_valid & ~served;
 
     // response pipeline to the edge that loads the response registers
     reg response1_valid;
@@ -207,7 +207,7 @@ module pdu_arbiter (
     reg [2:0] loss_count;
     reg [2:0] window;
 
-    wire starve = lost & (loss_count == 3'd7);
+    wire starve = counted & (loss_count == 3'd7);
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -217,7 +217,7 @@ module pdu_arbiter (
         else begin
             if (served)
                 loss_count <= 3'd0;
-            else if (lost)
+            else if (counted)
                 loss_count <= loss_count + 3'd1;
             if (starve)
                 window <= 3'd6;
@@ -252,22 +252,12 @@ module pdu_arbiter (
     assign l2_evict_ready = ~evict_ready_inverse;
     assign fetch_ready = ~fetch_ready_inverse;
 
-    // With forwarding off, the window also keeps the L2 out, so that no fill of the fetched index is in flight at
-    // the kept slot. The bit is taken once, with the loss that opens the window.
-    reg window_closes_l2;
-
-    always @(posedge clk) begin
-        if (!rst_n)
-            window_closes_l2 <= 1'b0;
-        else if (starve)
-            window_closes_l2 <= fwd_disable;
-    end
-
+    // the window keeps the L2 out too, so no fill of the fetched index is in flight at the kept slot
     wire ports_open = ~bist_active & ~starve;
-    wire l2_open = ports_open & ~(window_closes_l2 & (window != 3'd0));
+    wire fetch_next = ports_open & (window == 3'd0);
+    wire l2_open = fetch_next;
     wire evict_next = l2_open & l2_evict_valid & ~evict_ready_copy & credit_free;
     wire fill_next = l2_open & ~evict_next;
-    wire fetch_next = ports_open & (window == 3'd0);
 
     always @(posedge clk) begin
         if (!rst_n) begin
diff --git a/rtl/pdu_tap.v b/rtl/pdu_tap.v
index a0f401e..d8507ae 100644
--- a/rtl/pdu_tap.v
+++ b/rtl/pdu_tap.v
@@ -38,7 +38,7 @@ module pdu_tap (
     localparam [3:0] MBIST_STATUS = 4'b0101;
 
     localparam [3:0] IR_CAPTURE = 4'b0001;
-    localparam [31:0] IDCODE_VALUE = 32'h2C0D0001;
+    localparam [31:0] IDCODE_VALUE = 32'h3C0D0001;
 
     reg [3:0] state;
     reg [3:0] next_state;
