--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -1,4 +1,4 @@
-// AXI4-Lite slave with the register map, the pool settings and the frame error interrupt. A write or read is
+// AXI4-Lite slave with the register map, the pool settings and the interrupts. A write or read is
 // taken one edge after its valids are seen and carried out at the edge after it is taken, so a write and a
 // read taken together are carried out at one edge and the read returns the value from before the write.
 // Pool settings change only while ENABLE is 0 and the core is idle. The frozen mask and the scrambling
@@ -30,6 +30,7 @@
   input  logic         core_idle,
   input  logic         core_result,
   input  logic         frame_error_pulse,
+  input  logic         decode_fail_pulse,
 
   output logic         cfg_enable,
   output logic [3:0]   cfg_prb_count,
@@ -75,6 +76,8 @@
 
   logic        frame_error_status;
   logic        frame_error_enable;
+  logic        decode_fail_status;
+  logic        decode_fail_enable;
 
   // handshakes
   assign axil_awready = write_ready && rst_n;
@@ -177,12 +180,14 @@
     if (!rst_n) begin
       cfg_enable <= 1'b0;
       frame_error_enable <= 1'b0;
+      decode_fail_enable <= 1'b0;
     end else if (write_commit && write_strobe[0]) begin
       if (write_word == CTRL) begin
         cfg_enable <= write_data[0];
       end
       if (write_word == IRQ_ENABLE) begin
         frame_error_enable <= write_data[0];
+        decode_fail_enable <= write_data[1];
       end
     end
   end
@@ -198,7 +203,17 @@
     end
   end
 
-  assign irq = frame_error_status && frame_error_enable && rst_n;
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      decode_fail_status <= 1'b0;
+    end else if (decode_fail_pulse) begin
+      decode_fail_status <= 1'b1;
+    end else if (write_commit && write_word == IRQ_STATUS && write_strobe[0] && write_data[1]) begin
+      decode_fail_status <= 1'b0;
+    end
+  end
+
+  assign irq = ((frame_error_status && frame_error_enable) || (decode_fail_status && decode_fail_enable)) && rst_n;
 
   // narrow pool settings
   always_ff @(posedge clk) begin
@@ -293,8 +308,8 @@
       case (read_word)
         CTRL:        read_value = {31'd0, cfg_enable};
         STATUS:      read_value = {30'd0, core_result, !core_idle};
-        IRQ_STATUS:  read_value = {31'd0, frame_error_status};
-        IRQ_ENABLE:  read_value = {31'd0, frame_error_enable};
+        IRQ_STATUS:  read_value = {30'd0, decode_fail_status, frame_error_status};
+        IRQ_ENABLE:  read_value = {30'd0, decode_fail_enable, frame_error_enable};
         GEOMETRY:    read_value = geometry_value;
         DECODE:      read_value = decode_value;
         SCRAMBLE_ID: read_value = {16'd0, cfg_scramble_id};
--- a/rtl/pscch_dec.sv
+++ b/rtl/pscch_dec.sv
@@ -274,6 +274,24 @@
     end
   end
 
+  // A result taken with a failed CRC after at least one pass. The event is stretched and cleared like the frame
+  // error, and res_valid is low while rst_n_reg is, so a result lost to rst_n raises nothing.
+  logic decode_fail_event;
+  logic decode_fail_stretch;
+  logic decode_fail_pulse;
+
+  assign decode_fail_event = res_valid && res_ready && !res_crc_ok && res_passes != 2'd0;
+
+  always_ff @(posedge clk) begin
+    if (!cfg_rst_n_reg) begin
+      decode_fail_stretch <= 1'b0;
+      decode_fail_pulse <= 1'b0;
+    end else begin
+      decode_fail_stretch <= decode_fail_event;
+      decode_fail_pulse <= decode_fail_event || decode_fail_stretch;
+    end
+  end
+
   cfg_regs u_cfg_regs (
     .clk               (cfg_clk),
     .rst_n             (cfg_rst_n_reg),
@@ -299,6 +317,7 @@
     .core_idle         (core_idle),
     .core_result       (core_result),
     .frame_error_pulse (frame_error_pulse),
+    .decode_fail_pulse (decode_fail_pulse),
     .cfg_enable        (cfg_enable),
     .cfg_prb_count     (cfg_prb_count),
     .cfg_symbol_count  (cfg_symbol_count),
