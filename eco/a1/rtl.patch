diff -ru a/btf.sv b/btf.sv
--- a/btf.sv
+++ b/btf.sv
@@ -101,6 +101,7 @@
   logic [2:0]          hdr_flags;
   logic [2:0]          core_state;
   logic [2:0]          core_errors;
+  logic                core_aborted;
   logic [11:0]         core_step;
 
   logic [15:0]         drift_level;
@@ -179,6 +180,7 @@
     .s_axi_rready  (s_axi_rready),
     .core_state    (core_state),
     .core_errors   (core_errors),
+    .core_aborted  (core_aborted),
     .core_step     (core_step),
     .core_in_reset (~core_out_of_reset),
     .start_level   (start_level),
@@ -267,6 +269,7 @@
     .hdr_flags       (hdr_flags),
     .state           (core_state),
     .errors          (core_errors),
+    .aborted         (core_aborted),
     .step            (core_step)
   );
 
diff -ru a/btf_axi.sv b/btf_axi.sv
--- a/btf_axi.sv
+++ b/btf_axi.sv
@@ -29,6 +29,7 @@
   // Core status, read without a synchronizer
   input  wire logic [2:0]  core_state,
   input  wire logic [2:0]  core_errors,
+  input  wire logic        core_aborted,
   input  wire logic [11:0] core_step,
   input  wire logic        core_in_reset,
 
@@ -67,8 +68,10 @@
   localparam logic [5:0] REG_ERRORS = 6'h0d;
   localparam logic [5:0] REG_STEP = 6'h0e;
   localparam logic [5:0] REG_ID = 6'h0f;
+  localparam logic [5:0] REG_REVISION = 6'h10;
 
   localparam logic [31:0] ID_VALUE = 32'h42544600 | 32'(LANES);
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
 
   logic [5:0]  write_index;
   logic [31:0] write_data;
@@ -95,6 +98,8 @@
   logic [2:0]  seen_state;
   logic [2:0]  seen_errors;
   logic [11:0] seen_step;
+  logic        aborted_first;
+  logic        aborted_seen;
 
   // Delay the core status by the two stages of the in-reset synchronizer, so
   // that a core reset never reads as idle before it reads as in reset. Like the
@@ -104,6 +109,12 @@
     status_seen <= status_first;
   end
 
+  // The aborted flag takes the same two stages, also with no reset, so that it reads like the other error bits
+  always_ff @(posedge clk) begin
+    aborted_first <= core_aborted;
+    aborted_seen <= aborted_first;
+  end
+
   assign seen_state = status_seen[17:15];
   assign seen_errors = status_seen[14:12];
   assign seen_step = status_seen[11:0];
@@ -271,9 +282,10 @@
       REG_B2: read_value = 32'(coef_b2);
       REG_A1: read_value = 32'(coef_a1);
       REG_A2: read_value = 32'(coef_a2);
-      REG_ERRORS: read_value = core_in_reset ? 32'd0 : 32'(seen_errors);
+      REG_ERRORS: read_value = core_in_reset ? 32'd0 : 32'({aborted_seen, seen_errors});
       REG_STEP: read_value = core_in_reset ? 32'd0 : 32'(seen_step);
       REG_ID: read_value = ID_VALUE;
+      REG_REVISION: read_value = REVISION_VALUE;
       default: begin
         read_value = 32'd0;
         read_error = 1'b1;
diff -ru a/btf_seq.sv b/btf_seq.sv
--- a/btf_seq.sv
+++ b/btf_seq.sv
@@ -70,6 +70,7 @@
   // Status
   output logic [2:0]       state,
   output logic [2:0]       errors,
+  output logic             aborted,
   output logic [11:0]      step
 );
 
@@ -120,6 +121,7 @@
   logic        short_turn;
   logic        long_turn;
   logic [2:0]  errors_next;
+  logic        abort_taken;
   logic [2:0]  advance_buckets;
   logic [31:0] advance_one;
   logic [31:0] advance_two;
@@ -240,6 +242,22 @@
   assign long_turn = beat_valid & sweep_turn & (beat_slot == SLOT_END) & (beat_prev_slot == SLOT_LAST);
   assign errors_next = errors | {drift_saturated, long_turn, short_turn};
 
+  // An abort takes effect in ARMED at once, and in SETTLE or DWELL at the marker that ends the sweep for it.
+  // One in IDLE or DRAIN, or too late for the last hop marker, has no effect.
+  assign abort_taken = ((state == ARMED) && abort_hit) ||
+                       (((state == SETTLE) || (state == DWELL)) && beat_marker && abort_pending);
+
+  // Keep the flag from the abort that took effect until the next accepted start (revision A1)
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      aborted <= 1'b0;
+    end else if (start_sweep) begin
+      aborted <= 1'b0;
+    end else if (abort_taken) begin
+      aborted <= 1'b1;
+    end
+  end
+
   // Update the sweep state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
