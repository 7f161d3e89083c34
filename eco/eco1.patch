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
diff --git a/rtl/rpe_grant_arbiter.sv b/rtl/rpe_grant_arbiter.sv
index 109b4ba..e9876dd 100644
--- a/rtl/rpe_grant_arbiter.sv
+++ b/rtl/rpe_grant_arbiter.sv
@@ -14,6 +14,9 @@ module rpe_grant_arbiter #(
   input  logic [SLOTS-1:0]     slot_queued,
   input  logic [3*SLOTS-1:0]   slot_class,
 
+  // Slots that hold no message
+  input  logic [SLOTS-1:0]     slot_free,
+
   // Quantum of class c at [17*c +: 17], at least 4096
   input  logic [8*17-1:0]      quantum,
 
@@ -96,6 +99,7 @@ module rpe_grant_arbiter #(
   logic [DEFICIT_BITS-1:0] charge_value;
   logic [SLOTS-1:0]        charge_here;
   logic [SLOTS-1:0]        deficit_write;
+  logic [SLOTS-1:0]        deficit_clear;
 
   // Mark eligible slots
   // A slot granted in the last cycle has that put still in the segmenter, so it
@@ -229,10 +233,15 @@ module rpe_grant_arbiter #(
   assign refund_apart = refund_valid & ~(charge_enable & refund_here) & ~clear_refund;
 
   assign charge_here = charge_enable ? charge_onehot : '0;
-  assign deficit_write = charge_here | clear_here | (refund_apart ? refund_onehot : '0) | {SLOTS{rst}};
+  // Clear the deficit of a free slot
+  // A released slot would otherwise pass its deficit on to the next message
+  // that takes it. A refund that lands after the slot was taken again still
+  // reaches the new message, and is less than one put.
+  assign deficit_clear = {SLOTS{rst}} | slot_free;
+  assign deficit_write = charge_here | clear_here | (refund_apart ? refund_onehot : '0) | deficit_clear;
 
   // Store each deficit behind a clock gate of its own
-  // The gate opens on reset too, so that the synchronous reset reaches the register.
+  // The gate opens on a clear too, so that the synchronous clear reaches the register.
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
     logic                    deficit_clock;
     logic [DEFICIT_BITS-1:0] deficit_stored;
@@ -245,7 +254,7 @@ module rpe_grant_arbiter #(
     );
 
     always_ff @(posedge deficit_clock) begin
-      if (rst) begin
+      if (deficit_clear[slot]) begin
         deficit_stored <= '0;
       end else if (charge_here[slot]) begin
         deficit_stored <= charge_value;
diff --git a/rtl/rpe_send_engine.sv b/rtl/rpe_send_engine.sv
index 4e61f73..a1e3aca 100644
--- a/rtl/rpe_send_engine.sv
+++ b/rtl/rpe_send_engine.sv
@@ -66,6 +66,7 @@ module rpe_send_engine #(
   logic [SLOT_BITS-1:0]  unreserve_slot;
   logic [9*SLOTS-1:0]    slot_sctx;
   logic [SLOTS-1:0]      slot_queued;
+  logic [SLOTS-1:0]      slot_free;
 
   // Windows
   logic                  push_valid;
@@ -203,7 +204,8 @@ module rpe_send_engine #(
     .dequeue         (dequeue),
     .head_valid      (head_valid),
     .slot_sctx       (slot_sctx),
-    .slot_queued     (slot_queued)
+    .slot_queued     (slot_queued),
+    .slot_free       (slot_free)
   );
 
   // Grant queue
@@ -239,6 +241,7 @@ module rpe_send_engine #(
     .head_deep    (head_deep),
     .slot_queued  (slot_queued),
     .slot_class   (slot_class),
+    .slot_free    (slot_free),
     .quantum      (quantum),
     .credit_ok    (credit_ok),
     .refund_valid (refund_valid),
diff --git a/rtl/rpe_slot_table.sv b/rtl/rpe_slot_table.sv
index 7abe88f..4cdb357 100644
--- a/rtl/rpe_slot_table.sv
+++ b/rtl/rpe_slot_table.sv
@@ -33,7 +33,10 @@ module rpe_slot_table #(
 
   // Send context of each slot, and whether windows wait behind its head
   output logic [9*SLOTS-1:0]   slot_sctx,
-  output logic [SLOTS-1:0]     slot_queued
+  output logic [SLOTS-1:0]     slot_queued,
+
+  // Slots that hold no message
+  output logic [SLOTS-1:0]     slot_free
 );
 
   logic [SLOTS-1:0]      slot_valid;
@@ -68,6 +71,7 @@ module rpe_slot_table #(
   // Choose the hit, else the first free slot
   assign any_hit = (hit != '0);
   assign free = ~slot_valid;
+  assign slot_free = free;
   assign first_free = free & (~free + 1'b1);
   assign chosen = any_hit ? hit : first_free;
   assign lookup_ok = any_hit ? ((hit & ~full) != '0) : (free != '0);
