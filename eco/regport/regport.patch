--- a/rtl/regport.sv
+++ b/rtl/regport.sv
@@ -119,11 +119,12 @@
   regport_core #(.LANES(LANES)) u_core (
     .clk                (clk_core),
     .rst_n              (rst_core_n),
+    .reg_rst_n          (rst_reg_n),
     .request_flag       (request_flag),
     .hold_we            (hold_we),
     .hold_addr          (hold_addr),
     .hold_wdata         (hold_wdata),
-    .ack_flag           (core_ack),
+    .ack_out            (core_ack),
     .read_data          (core_rdata),
     .cfg_pd_bypass      (cfg_pd_bypass),
     .cfg_ec_enable      (cfg_ec_enable),
--- a/rtl/regport_core.sv
+++ b/rtl/regport_core.sv
@@ -3,11 +3,12 @@
 module regport_core #(parameter int LANES = 1) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        reg_rst_n,
   input  logic        request_flag,
   input  logic        hold_we,
   input  logic [11:0] hold_addr,
   input  logic [31:0] hold_wdata,
-  output logic        ack_flag,
+  output logic        ack_out,
   output logic [31:0] read_data,
   output logic        cfg_pd_bypass,
   output logic        cfg_ec_enable,
@@ -61,6 +62,9 @@
   } state_t;
 
   state_t      state;
+  logic        ack_flag;
+  logic        withdrawal_seen;
+  logic        ack_enable;
   logic        request_sync;
   logic [3:0]  settle_count;
   logic        settled;
@@ -185,6 +189,30 @@
     end
   end
 
+  // Hold back the acknowledge after a clk_reg reset
+  // The clk_reg reset withdraws the request, but the core sees that only
+  // through its synchronizer and can still acknowledge the withdrawn access,
+  // which would then complete the next transfer with a stale word. Both flops
+  // clear with the clk_reg reset. withdrawal_seen sets at the first edge after
+  // that reset at which the request synchronizer reads low. An acknowledge of
+  // the withdrawn access has fallen by then or falls at that edge, and none can
+  // rise after it. ack_enable follows one cycle later, so the acknowledge is
+  // low when the enable rises. The clear reaches only these two flops, and they
+  // lead only to the clk_reg synchronizer of the acknowledge.
+  always_ff @(posedge clk or negedge reg_rst_n) begin
+    if (!reg_rst_n) begin
+      withdrawal_seen <= 1'b0;
+      ack_enable <= 1'b0;
+    end else begin
+      if (!request_sync) begin
+        withdrawal_seen <= 1'b1;
+      end
+      ack_enable <= withdrawal_seen;
+    end
+  end
+
+  assign ack_out = ack_flag & ack_enable;
+
   // Hold the read data
   // No reset here, so a core reset cannot change the word while the clk_reg
   // side may still be loading it.
