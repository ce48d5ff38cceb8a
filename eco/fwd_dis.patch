diff --git a/rtl/conduit_pdu.v b/rtl/conduit_pdu.v
index 7a0fca9..8578ec5 100644
--- a/rtl/conduit_pdu.v
+++ b/rtl/conduit_pdu.v
@@ -86,6 +86,19 @@ module conduit_pdu (
         .q(pack_enable)
     );
 
+    wire fwd_disable_apb;
+    wire fwd_disable;
+
+    pdu_sync #(
+        .WIDTH(1),
+        .RESET_VALUE(0)
+    ) u_fwd_disable_sync (
+        .clk(clk),
+        .rst_n(core_rst_n),
+        .d(fwd_disable_apb),
+        .q(fwd_disable)
+    );
+
     // control
     wire bist_busy;
     wire bist_done;
@@ -119,6 +132,7 @@ module conduit_pdu (
         .apb_pready(apb_pready),
         .apb_pslverr(apb_pslverr),
         .pack_enable(pack_enable_apb),
+        .fwd_disable(fwd_disable_apb),
         .core_status({fill_check_error, bist_failed, bist_done, bist_busy})
     );
 
@@ -233,6 +247,7 @@ module conduit_pdu (
         .credit_return(credit_return),
         .pack_busy(pack_busy),
         .spill_idle(spill_idle),
+        .fwd_disable(fwd_disable),
         .l2_fill_ready(l2_fill_ready),
         .l2_evict_ready(l2_evict_ready),
         .fetch_ready(fetch_ready),
diff --git a/rtl/pdu_apb_regs.v b/rtl/pdu_apb_regs.v
index 3120c07..1a76e5d 100644
--- a/rtl/pdu_apb_regs.v
+++ b/rtl/pdu_apb_regs.v
@@ -10,6 +10,7 @@ module pdu_apb_regs (
     output        apb_pready,
     output        apb_pslverr,
     output        pack_enable,
+    output        fwd_disable,
     input  [3:0]  core_status
 );
 
@@ -18,12 +19,14 @@ module pdu_apb_regs (
     localparam [9:0] STATUS = 10'd2;
     localparam [9:0] SCRATCH = 10'd3;
 
-    localparam [31:0] PDU_ID_VALUE = 32'h50445501;
+    // the low byte is the revision
+    localparam [31:0] PDU_ID_VALUE = 32'h50445502;
 
     reg [31:0] prdata_q;
     reg pready_q;
     reg pslverr_q;
     reg pack_enable_q;
+    reg fwd_disable_q;
     reg [31:0] scratch;
     reg [31:0] read_data;
     reg address_valid;
@@ -50,7 +53,7 @@ module pdu_apb_regs (
         address_valid = 1'b1;
         case (register_index)
             PDU_ID: read_data = PDU_ID_VALUE;
-            CTRL: read_data = {31'd0, pack_enable_q};
+            CTRL: read_data = {30'd0, fwd_disable_q, pack_enable_q};
             STATUS: read_data = {28'd0, status_sync};
             SCRATCH: read_data = scratch;
             default: begin
@@ -83,8 +86,10 @@ module pdu_apb_regs (
     always @(posedge apb_pclk) begin
         if (!apb_rst_n) begin
             pack_enable_q <= 1'b1;
+            fwd_disable_q <= 1'b0;
         end else if (write_access && register_index == CTRL) begin
             pack_enable_q <= apb_pwdata[0];
+            fwd_disable_q <= apb_pwdata[1];
         end
     end
 
@@ -97,5 +102,6 @@ module pdu_apb_regs (
     end
 
     assign pack_enable = pack_enable_q;
+    assign fwd_disable = fwd_disable_q;
 
 endmodule
diff --git a/rtl/pdu_arbiter.v b/rtl/pdu_arbiter.v
index f656d2e..c40e4d6 100644
--- a/rtl/pdu_arbiter.v
+++ b/rtl/pdu_arbiter.v
@@ -12,6 +12,7 @@ module pdu_arbiter (
     input credit_return,
     input pack_busy,
     input spill_idle,
+    input fwd_disable,
     output l2_fill_ready,
     output l2_evict_ready,
     output fetch_ready,
@@ -163,8 +164,9 @@ module pdu_arbiter (
     end
 
     wire in_flight = |age_hit[5:1];
-    wire forward_young = ~in_flight & age_hit[6] & ~array_evict;
-    wire forward_old = ~in_flight & ~age_hit[6] & age_hit[7];
+    // with forwarding off, a fetch that would be forwarded gets a retry
+    wire forward_young = ~in_flight & age_hit[6] & ~array_evict & ~fwd_disable;
+    wire forward_old = ~in_flight & ~age_hit[6] & age_hit[7] & ~fwd_disable;
     wire forward_current = forward_young | (forward_old & ~owner_fill[6]);
     wire forward_previous = forward_old & owner_fill[6];
     wire slot_taken = array_we | array_evict;
@@ -250,9 +252,21 @@ module pdu_arbiter (
     assign l2_evict_ready = ~evict_ready_inverse;
     assign fetch_ready = ~fetch_ready_inverse;
 
+    // With forwarding off, the window also keeps the L2 out, so that no fill of the fetched index is in flight at
+    // the kept slot. The bit is taken once, with the loss that opens the window.
+    reg window_closes_l2;
+
+    always @(posedge clk) begin
+        if (!rst_n)
+            window_closes_l2 <= 1'b0;
+        else if (starve)
+            window_closes_l2 <= fwd_disable;
+    end
+
     wire ports_open = ~bist_active & ~starve;
-    wire evict_next = ports_open & l2_evict_valid & ~evict_ready_copy & credit_free;
-    wire fill_next = ports_open & ~evict_next;
+    wire l2_open = ports_open & ~(window_closes_l2 & (window != 3'd0));
+    wire evict_next = l2_open & l2_evict_valid & ~evict_ready_copy & credit_free;
+    wire fill_next = l2_open & ~evict_next;
     wire fetch_next = ports_open & (window == 3'd0);
 
     always @(posedge clk) begin
diff --git a/rtl/pdu_tap.v b/rtl/pdu_tap.v
index 53841d3..a0f401e 100644
--- a/rtl/pdu_tap.v
+++ b/rtl/pdu_tap.v
@@ -38,7 +38,7 @@ module pdu_tap (
     localparam [3:0] MBIST_STATUS = 4'b0101;
 
     localparam [3:0] IR_CAPTURE = 4'b0001;
-    localparam [31:0] IDCODE_VALUE = 32'h1C0D0001;
+    localparam [31:0] IDCODE_VALUE = 32'h2C0D0001;
 
     reg [3:0] state;
     reg [3:0] next_state;
