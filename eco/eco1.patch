diff --git a/rtl/rpe.sv b/rtl/rpe.sv
index 39baa67..da4b72b 100644
--- a/rtl/rpe.sv
+++ b/rtl/rpe.sv
@@ -102,6 +102,7 @@ module rpe
   logic        count_cts_closed;
   logic        count_cts_overrun;
   logic        count_cts_zero;
+  logic        cmd_error_load;
   logic        done_valid;
   logic        done_ready;
   logic [63:0] done_data;
@@ -199,6 +200,7 @@ module rpe
     .count_cts_overrun   (count_cts_overrun),
     .count_cts_zero      (count_cts_zero),
     .count_rts_no_window (rts_no_window),
+    .count_cmd_error     (cmd_error_load),
     .quantum             (settings[143:8]),
     .class_enable        (settings[7:0]),
     .read_valid          (config_read_valid),
@@ -398,6 +400,7 @@ module rpe
     .grant_return  (grant_return),
     .error_return  (error_return),
     .config_return (config_return),
+    .cmd_error_load (cmd_error_load),
     .cpl_out_valid (cpl_out_valid),
     .cpl_out_ready (cpl_out_ready),
     .cpl_out_data  (cpl_out_data)
diff --git a/rtl/rpe_completion.sv b/rtl/rpe_completion.sv
index c4babdc..eab454b 100644
--- a/rtl/rpe_completion.sv
+++ b/rtl/rpe_completion.sv
@@ -28,6 +28,9 @@ module rpe_completion
   output logic        error_return,
   output logic        config_return,
 
+  // Command errors as they enter the port register
+  output logic        cmd_error_load,
+
   // Completion port
   output logic        cpl_out_valid,
   input  logic        cpl_out_ready,
@@ -128,6 +131,8 @@ module rpe_completion
     pop[pick] = load;
   end
 
+  assign cmd_error_load = load & (head[pick][3:0] == COMPLETION_CMD_ERROR);
+
   // Load the port register
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/rpe_config.sv b/rtl/rpe_config.sv
index cec1c4a..f5b9dde 100644
--- a/rtl/rpe_config.sv
+++ b/rtl/rpe_config.sv
@@ -17,6 +17,7 @@ module rpe_config (
   input  logic           count_cts_overrun,
   input  logic           count_cts_zero,
   input  logic           count_rts_no_window,
+  input  logic           count_cmd_error,
 
   // Settings for the send engine
   output logic [8*17-1:0] quantum,
@@ -27,7 +28,7 @@ module rpe_config (
   output logic [56:0]    read_entry
 );
 
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
 
   logic [15:0]         counter [COUNTERS];
   logic [COUNTERS-1:0] increment;
@@ -57,7 +58,7 @@ module rpe_config (
       value = {15'd0, quantum[17*access_address[2:0] +: 17]};
     end else if (access_address == 12'h008) begin
       value = {24'd0, class_enable};
-    end else if ((access_address >= 12'h010) && (access_address <= 12'h015)) begin
+    end else if ((access_address >= 12'h010) && (access_address <= 12'h016)) begin
       value = {16'd0, counter[access_address[2:0]]};
     end else begin
       mapped = 1'b0;
@@ -65,7 +66,10 @@ module rpe_config (
   end
 
   assign write = access_valid & access_write & mapped;
-  assign increment = {pulse[3], access_valid & ~mapped, pulse[2:0], count_unknown};
+
+  // Command errors count as the completion unit loads them into its port
+  // register, one a cycle, although two error paths can meet upstream.
+  assign increment = {count_cmd_error, pulse[3], access_valid & ~mapped, pulse[2:0], count_unknown};
 
   // Write the settings
   // A quantum below 4096 bytes is stored as 4096.
