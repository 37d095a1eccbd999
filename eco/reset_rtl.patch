diff -ru a/rtl/duc_axi_regs.sv b/rtl/duc_axi_regs.sv
--- a/rtl/duc_axi_regs.sv
+++ b/rtl/duc_axi_regs.sv
@@ -179,6 +179,7 @@
   logic                            ramp_finished;
   logic                            capture_finished;
   logic                            capture_failed;
+  logic                            command_cut;
   logic [31:0]                     capture_data;
   logic                            late;
   logic                            ignored;
@@ -334,7 +335,7 @@
           end
         end
         STATE_READ_RESPONSE: begin
-          if (s_axi_rvalid && s_axi_rready) begin
+          if (r_valid && s_axi_rready) begin
             r_valid <= 1'b0;
             state <= STATE_IDLE;
           end else begin
@@ -342,7 +343,7 @@
           end
         end
         STATE_WRITE_RESPONSE: begin
-          if (s_axi_bvalid && s_axi_bready) begin
+          if (b_valid && s_axi_bready) begin
             b_valid <= 1'b0;
             state <= STATE_IDLE;
           end else begin
@@ -363,10 +364,10 @@
       writing <= 1'b0;
       write_data <= '0;
       strobe_full <= 1'b0;
-    end else if (s_axi_arready && s_axi_arvalid) begin
+    end else if (ar_ready && s_axi_arvalid) begin
       address <= s_axi_araddr[15:2];
       writing <= 1'b0;
-    end else if (s_axi_awready && s_axi_awvalid) begin
+    end else if (aw_ready && s_axi_awvalid) begin
       address <= s_axi_awaddr[15:2];
       writing <= 1'b1;
       write_data <= s_axi_wdata;
@@ -402,6 +403,13 @@
       s_axi_rresp <= RESPONSE_OKAY;
       s_axi_rdata <= '0;
     end else begin
+      // An access whose command a core reset may have cut is answered SLVERR, unless the state
+      // sets a response of its own. command_seen equals command at every cfg_clk edge, and a
+      // ramp access waits with the flag set.
+      if (command_cut && (command_seen || state == STATE_WAIT_RAMP)) begin
+        s_axi_bresp <= RESPONSE_SLVERR;
+        s_axi_rresp <= RESPONSE_SLVERR;
+      end
       if (state == STATE_EXECUTE) begin
         s_axi_bresp <= (!mapped || !strobe_full) ? RESPONSE_SLVERR : RESPONSE_OKAY;
         s_axi_rresp <= mapped ? RESPONSE_OKAY : RESPONSE_SLVERR;
@@ -542,13 +550,23 @@
     end
   end
 
+  // A core reset can clear a command before or after the core side takes it, so
+  // it marks the command as cut and the access is answered SLVERR.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      command_cut <= 1'b1;
+    end else if (command_first) begin
+      command_cut <= 1'b0;
+    end
+  end
+
   // A core reset ends a waiting access with the finished flags set, so the
-  // access completes after the release.
+  // access completes after the release, and a capture read fails.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       ramp_finished <= 1'b1;
       capture_finished <= 1'b1;
-      capture_failed <= 1'b0;
+      capture_failed <= 1'b1;
       capture_data <= '0;
     end else begin
       if (command_first && command_kind == COMMAND_RAMP) begin
@@ -605,7 +623,9 @@
   end
 
   // The synchronizer's output falls with cfg_rst_n at once, also before cfg_clk runs after a
-  // core reset, so no handshake completes while the slave is in reset.
+  // core reset, so no handshake completes while the slave is in reset. The slave's registers
+  // take the ungated flags instead, because that fall is asynchronous to cfg_clk. What they
+  // take before the reset reaches them is cleared with them.
   assign s_axi_awready = aw_ready && cfg_rst_n_sync;
   assign s_axi_wready = w_ready && cfg_rst_n_sync;
   assign s_axi_arready = ar_ready && cfg_rst_n_sync;
diff -ru a/rtl/duc_clocks.sv b/rtl/duc_clocks.sv
--- a/rtl/duc_clocks.sv
+++ b/rtl/duc_clocks.sv
@@ -42,9 +42,11 @@
   );
 
   // The divider's output is a clock net that feeds the mux alone, so its next
-  // state comes from a twin register. Both stop during the core reset.
+  // state comes from a twin register. Both stop during the core reset. They take
+  // the registered copy of the reset, because the synchronizer's output falls at
+  // any time against core_clk.
   always_ff @(posedge core_clk) begin
-    if (!core_sync_n) begin
+    if (!core_tree_n) begin
       phase <= 1'b0;
       divider <= 1'b0;
     end else begin
@@ -83,11 +85,16 @@
 
   assign cfg_rst_n_sync = cfg_sync_n;
 
-  // The synchronizer's output falls asynchronously, so the core side takes it through one
-  // register. At power-up that register is cleared by the first core_clk edge.
-  always_ff @(posedge core_clk) begin
-    cfg_rst_n_core <= cfg_sync_n;
-  end
+  // The synchronizer's output falls asynchronously, so the core side takes it through a
+  // synchronizer of its own. At power-up its output is low from the second core_clk edge.
+  duc_sync #(
+    .WIDTH  (1),
+    .STAGES (2)
+  ) u_cfg_core_sync (
+    .clk (core_clk),
+    .d   (cfg_sync_n),
+    .q   (cfg_rst_n_core)
+  );
 
   // configuration reset tree
   always_ff @(posedge cfg_clk) begin
diff -ru a/rtl/duc_queue.sv b/rtl/duc_queue.sv
--- a/rtl/duc_queue.sv
+++ b/rtl/duc_queue.sv
@@ -102,8 +102,10 @@
     end
   end
 
+  // The read pointer's synchronizer gets no cfg_clk edge during a core reset, so it holds
+  // the pointer from before the reset until it has flushed. The level reads 0 meanwhile.
   always_ff @(posedge cfg_clk) begin
-    level <= fill;
+    level <= clear_request ? '0 : fill;
   end
 
   duc_queue_64x64 u_ram (
