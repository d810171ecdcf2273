--- b/rtl/mvr_registers.sv
+++ a/rtl/mvr_registers.sv
@@ -2,10 +2,7 @@
 // request and acknowledge handshakes through two-flop synchronizers. Each
 // sender starts a new transfer as soon as the last one has finished, from a
 // holding register that loads only while no request is open and has no reset.
-// A receiver captures on the rising edge of its synchronized request, but only
-// once its side has settled after a reset. A request that it finds open before
-// then may have been loaded before the reset, so it is acknowledged without a
-// capture and the sender loads and sends again.
+// A receiver captures on the rising edge of its synchronized request.
 module mvr_registers (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -94,27 +91,7 @@
     .q    (config_acknowledge_synced)
   );
 
-  // After a ring reset the ring side waits three cycles before it loads the
-  // holding register or captures a snapshot. By then both synchronizers hold
-  // values sampled after the reset, and a request cut short by the reset has
-  // long left the core's synchronizer. Until then the sender takes the
-  // acknowledge as high.
-  logic [1:0] ring_settle_count;
-  logic       ring_settled;
-  logic       config_acknowledge_seen;
-
-  assign ring_settled = &ring_settle_count;
-
-  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
-    if (!ring_rst_n) begin
-      ring_settle_count <= '0;
-    end else if (!ring_settled) begin
-      ring_settle_count <= ring_settle_count + 2'd1;
-    end
-  end
-
-  assign config_acknowledge_seen = config_acknowledge_synced | ~ring_settled;
-  assign config_load = (config_state == SEND_IDLE) & ~config_acknowledge_seen;
+  assign config_load = (config_state == SEND_IDLE) & ~config_acknowledge_synced;
 
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -129,13 +106,13 @@
           end
         end
         SEND_REQUEST: begin
-          if (config_acknowledge_seen) begin
+          if (config_acknowledge_synced) begin
             config_state <= SEND_RELEASE;
             config_request <= 1'b0;
           end
         end
         SEND_RELEASE: begin
-          if (!config_acknowledge_seen) begin
+          if (!config_acknowledge_synced) begin
             config_state <= SEND_IDLE;
           end
         end
@@ -165,9 +142,8 @@
 
   logic config_capture;
   logic threshold_clk;
-  logic core_settled;
 
-  assign config_capture = config_request_synced & ~config_acknowledge & core_settled;
+  assign config_capture = config_request_synced & ~config_acknowledge;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -202,8 +178,7 @@
 
   // Status sender on clk. After a core reset we wait 32 cycles before loading
   // the holding register, because a request cut short by the reset can still
-  // be in the ring side's synchronizer for up to three ring cycles. The
-  // configuration receiver waits for the same count.
+  // be in the ring side's synchronizer for up to three ring cycles.
   send_state_t status_state;
   logic [4:0]  settle_count;
   logic        status_request;
@@ -220,7 +195,6 @@
   );
 
   assign status_load = (status_state == SEND_IDLE) & ~status_acknowledge_synced;
-  assign core_settled = status_state != SEND_SETTLE;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -283,7 +257,6 @@
 
   // Status receiver on ring_clk
   logic status_request_synced;
-  logic status_capture;
 
   mvr_sync status_request_sync (
     .clk  (ring_clk),
@@ -292,8 +265,6 @@
     .q    (status_request_synced)
   );
 
-  assign status_capture = status_request_synced & ~status_acknowledge & ring_settled;
-
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       status_acknowledge <= 1'b0;
@@ -301,7 +272,7 @@
       singular <= '0;
     end else begin
       status_acknowledge <= status_request_synced;
-      if (status_capture) begin
+      if (status_request_synced && !status_acknowledge) begin
         vectors <= status_hold[15:0];
         singular <= status_hold[31:16];
       end
