--- a/rtl/eq_ahb_regs.sv
+++ b/rtl/eq_ahb_regs.sv
@@ -32,6 +32,10 @@
   input  logic         sts_pending,
   input  logic [1:0]   sts_epoch,
   input  logic [2:0]   sts_events,
+  input  logic [12:0]  sts_variance,
+  input  logic [2:0]   sts_set,
+  input  logic [1:0]   sts_pass,
+  input  logic [7:0]   sts_count,
   output logic         sts_ack,
 
   input  logic         cfg_needed,
@@ -52,6 +56,7 @@
   localparam logic [9:0] WORD_IRQ_MASK = 10'h003;
   localparam logic [9:0] WORD_THRESH0  = 10'h004;
   localparam logic [9:0] WORD_THRESH6  = 10'h00A;
+  localparam logic [9:0] WORD_VARIANCE = 10'h00B;
   localparam logic [9:0] WORD_SWAP     = 10'h010;
   localparam logic [9:0] WORD_COMMIT   = 10'h011;
   localparam logic [9:0] WORD_STAGE0   = 10'h020;
@@ -120,6 +125,10 @@
   logic         status_bank;
   logic         status_pending;
   logic [1:0]   status_epoch;
+  logic [12:0]  status_variance;
+  logic [2:0]   status_set;
+  logic [1:0]   status_pass;
+  logic [7:0]   status_count;
 
   logic [1:0]   epoch;
   logic         target_bank;
@@ -147,7 +156,7 @@
 
   always_comb begin
     access_listed = 1'b0;
-    if (access_word <= WORD_THRESH6)
+    if (access_word <= WORD_VARIANCE)
       access_listed = 1'b1;
     if (access_word == WORD_SWAP || access_word == WORD_COMMIT)
       access_listed = 1'b1;
@@ -301,6 +310,12 @@
       end
       WORD_IRQ_MASK:
         read_value[2:0] = irq_mask;
+      WORD_VARIANCE: begin
+        read_value[12:0] = status_variance;
+        read_value[18:16] = status_set;
+        read_value[21:20] = status_pass;
+        read_value[31:24] = status_count;
+      end
       default: begin
         if (data_word >= WORD_THRESH0 && data_word <= WORD_THRESH6)
           read_value[12:0] = thresh[3'(data_word - WORD_THRESH0)];
@@ -362,6 +377,10 @@
       status_bank <= 1'b0;
       status_pending <= 1'b0;
       status_epoch <= '0;
+      status_variance <= '0;
+      status_set <= '0;
+      status_pass <= '0;
+      status_count <= '0;
       ahb_irq <= 1'b0;
     end else begin
       if (hold_sync)
@@ -375,6 +394,10 @@
         status_bank <= sts_bank;
         status_pending <= sts_pending;
         status_epoch <= sts_epoch;
+        status_variance <= sts_variance;
+        status_set <= sts_set;
+        status_pass <= sts_pass;
+        status_count <= sts_count;
         sticky <= (sticky & ~sticky_clear) | sts_events;
       end else if (!sts_req_sync || core_rst_sync) begin
         sts_ack <= 1'b0;
--- a/rtl/eq_core_cfg.sv
+++ b/rtl/eq_core_cfg.sv
@@ -20,13 +20,22 @@
   output logic         sts_pending,
   output logic [1:0]   sts_epoch,
   output logic [2:0]   sts_events,
+  output logic [12:0]  sts_variance,
+  output logic [2:0]   sts_set,
+  output logic [1:0]   sts_pass,
+  output logic [7:0]   sts_count,
   input  logic         sts_ack,
 
   output logic         cfg_needed,
   output logic         core_hold,
+  output logic         power_on,
 
   input  logic         swap_apply,
   input  logic [2:0]   evt,
+  input  logic [12:0]  hold_variance,
+  input  logic [2:0]   hold_set,
+  input  logic [1:0]   hold_pass,
+  input  logic [7:0]   hold_count,
 
   output logic         cfg_valid,
   output logic         cfg_enable,
@@ -92,12 +101,16 @@
   logic       sent_bank;
   logic       sent_pending;
   logic [1:0] sent_epoch;
+  logic [7:0] sent_count;
+  logic       reading_new;
   logic       resend;
   logic [2:0] events;
   logic       status_changed;
 
   assign status_changed = {active_bank, swap_pending, cfg_epoch} !=
                           {sent_bank, sent_pending, sent_epoch};
+  assign reading_new = hold_count != sent_count;
+  assign power_on = rst && fabric_rst_sync;
   assign cfg_valid = !cfg_needed;
 
   // the word reaches the banks straight from the fabric copy, which is held until the
@@ -250,6 +263,7 @@
       sent_bank <= 1'b0;
       sent_pending <= 1'b0;
       sent_epoch <= '0;
+      sent_count <= '0;
     end else begin
       events <= events | evt;
 
@@ -259,16 +273,21 @@
       case (sts_state)
         STS_IDLE: begin
           if (!core_hold && !fabric_rst_sync && !sts_ack_sync &&
-              (status_changed || resend || events != '0)) begin
+              (status_changed || reading_new || resend || events != '0)) begin
             sts_req <= 1'b1;
             sts_bank <= active_bank;
             sts_pending <= swap_pending;
             sts_epoch <= cfg_epoch;
             sts_events <= events;
+            sts_variance <= hold_variance;
+            sts_set <= hold_set;
+            sts_pass <= hold_pass;
+            sts_count <= hold_count;
             events <= evt;
             sent_bank <= active_bank;
             sent_pending <= swap_pending;
             sent_epoch <= cfg_epoch;
+            sent_count <= hold_count;
             resend <= 1'b0;
             sts_state <= STS_SEND;
           end
--- a/rtl/eq_sequencer.sv
+++ b/rtl/eq_sequencer.sv
@@ -52,7 +52,13 @@
   output logic [1:0]   step_pass,
   output logic [1:0]   step_mod,
 
-  output logic         engine_busy
+  output logic         engine_busy,
+
+  input  logic         power_on,
+  output logic [12:0]  hold_variance,
+  output logic [2:0]   hold_set,
+  output logic [1:0]   hold_pass,
+  output logic [7:0]   hold_count
 );
 
   localparam int CYCLES = cycles_per_vector();
@@ -506,6 +512,25 @@
       release_slot <= sample_slot[last_loop];
   end
 
+  // variance reading of the latest turbo pass whose set is fixed
+  // the reading and its count survive a core reset alone, like the active bank and the epoch, so that
+  // software never sees the count go back
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      if (power_on) begin
+        hold_variance <= '0;
+        hold_set <= '0;
+        hold_pass <= '0;
+        hold_count <= '0;
+      end
+    end else if (pri_v_valid) begin
+      hold_variance <= pri_done_v;
+      hold_set <= arriving_set;
+      hold_pass <= next_pass[pri_v_slot];
+      hold_count <= hold_count + 8'd1;
+    end
+  end
+
   // bank swap between passes
   assign swap_idle = !pass_active && record_valid == '0 && !step_valid && !start_pass;
 
--- a/rtl/plumbago_eq.sv
+++ b/rtl/plumbago_eq.sv
@@ -99,6 +99,10 @@
   logic         sts_pending;
   logic [1:0]   sts_epoch;
   logic [2:0]   sts_events;
+  logic [12:0]  sts_variance;
+  logic [2:0]   sts_set;
+  logic [1:0]   sts_pass;
+  logic [7:0]   sts_count;
   logic         sts_ack;
   logic         cfg_needed;
   logic         core_hold;
@@ -134,6 +138,10 @@
     .sts_pending   (sts_pending),
     .sts_epoch     (sts_epoch),
     .sts_events    (sts_events),
+    .sts_variance  (sts_variance),
+    .sts_set       (sts_set),
+    .sts_pass      (sts_pass),
+    .sts_count     (sts_count),
     .sts_ack       (sts_ack),
     .cfg_needed    (cfg_needed),
     .core_hold     (core_hold),
@@ -155,6 +163,11 @@
   logic         evt_smp_framing;
   logic         evt_pri_framing;
   logic         evt_tag_drop;
+  logic [12:0]  hold_variance;
+  logic [2:0]   hold_set;
+  logic [1:0]   hold_pass;
+  logic [7:0]   hold_count;
+  logic         power_on;
 
   eq_core_cfg core_cfg (
     .clk          (core_clk),
@@ -176,11 +189,20 @@
     .sts_pending  (sts_pending),
     .sts_epoch    (sts_epoch),
     .sts_events   (sts_events),
+    .sts_variance (sts_variance),
+    .sts_set      (sts_set),
+    .sts_pass     (sts_pass),
+    .sts_count    (sts_count),
     .sts_ack      (sts_ack),
     .cfg_needed   (cfg_needed),
     .core_hold    (core_hold),
+    .power_on     (power_on),
     .swap_apply   (swap_apply),
     .evt          ({evt_tag_drop, evt_pri_framing, evt_smp_framing}),
+    .hold_variance (hold_variance),
+    .hold_set     (hold_set),
+    .hold_pass    (hold_pass),
+    .hold_count   (hold_count),
     .cfg_valid    (cfg_valid),
     .cfg_enable   (cfg_enable),
     .cfg_mod      (cfg_mod),
@@ -286,7 +308,12 @@
     .step_tag       (step_tag),
     .step_pass      (step_pass),
     .step_mod       (step_mod),
-    .engine_busy    (engine_busy)
+    .engine_busy    (engine_busy),
+    .power_on       (power_on),
+    .hold_variance  (hold_variance),
+    .hold_set       (hold_set),
+    .hold_pass      (hold_pass),
+    .hold_count     (hold_count)
   );
 
   // stream interfaces
