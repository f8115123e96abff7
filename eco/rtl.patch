RTL of metal revision 1: header bit 17 marks a saturated tone or vector, and ID bits 7:4 give the metal revision.
diff -ruN a/rtl/qrd.sv b/rtl/qrd.sv
--- a/rtl/qrd.sv	2026-12-22 17:26:38.212191835 +0000
+++ b/rtl/qrd.sv	2026-12-22 17:26:38.217480776 +0000
@@ -264,17 +264,22 @@
   logic        vector_abort;
   logic        vector_dropped;
   logic [15:0] vector_dropped_tone;
+  logic        load_clamped;
+  logic        vector_clamped;
   logic        step_start;
   logic [1:0]  step_kind;
   logic        step_slot;
   logic        step_busy;
   logic        step_done;
+  logic        sweep_saturation;
   logic        solve_start;
   logic        solve_done;
+  logic        solve_saturation;
   logic        out_command_valid;
   logic [1:0]  out_command_kind;
   logic [15:0] out_command_tone;
   logic [15:0] out_command_sequence;
+  logic        out_command_saturated;
   logic        out_command_ready;
   logic        out_command_done;
   logic        forward_valid;
@@ -294,6 +299,7 @@
     .in_sequence         (in_sequence),
     .in_index            (in_index),
     .in_data             (in_data),
+    .in_clamped          (in_clamped),
     .in_merge            (in_merge),
     .in_forward          (in_forward),
     .in_vectors          (in_vectors),
@@ -333,6 +339,8 @@
     .vector_abort        (vector_abort),
     .vector_dropped      (vector_dropped),
     .vector_dropped_tone (vector_dropped_tone),
+    .load_clamped        (load_clamped),
+    .vector_clamped      (vector_clamped),
     .evt_stream_malformed(evt_stream_malformed),
     .evt_link_malformed  (evt_link_malformed),
     .stream_write_valid  (write_valid[2]),
@@ -367,6 +375,7 @@
     .merge_pending       (merge_pending),
     .load_commit         (load_commit),
     .load_abort          (load_abort),
+    .load_clamped        (load_clamped),
     .peer_free           (peer_free),
     .peer_credit         (peer_credit),
     .peer_begin          (peer_begin),
@@ -383,18 +392,22 @@
     .vector_begin        (vector_begin),
     .vector_dropped      (vector_dropped),
     .vector_dropped_tone (vector_dropped_tone),
+    .vector_clamped      (vector_clamped),
     .error_room          (error_room),
     .step_start          (step_start),
     .step_kind           (step_kind),
     .step_slot           (step_slot),
     .step_busy           (step_busy),
     .step_done           (step_done),
+    .step_saturated      (sweep_saturation),
     .solve_start         (solve_start),
     .solve_done          (solve_done),
+    .solve_saturated     (solve_saturation),
     .out_command_valid   (out_command_valid),
     .out_command_kind    (out_command_kind),
     .out_command_tone    (out_command_tone),
     .out_command_sequence(out_command_sequence),
+    .out_command_saturated(out_command_saturated),
     .out_command_ready   (out_command_ready),
     .out_command_done    (out_command_done),
     .forward_valid       (forward_valid),
@@ -476,8 +489,6 @@
   logic [63:0] finished_data;
   logic        finished_row_done;
   logic        array_saturated;
-  logic        sweep_saturation;
-  logic        solve_saturation;
 
   qrd_gen u_gen (
     .clk                (clk),
@@ -710,16 +721,19 @@
   logic        out_user_q;
   logic        output_busy;
   logic [63:0] output_header;
+  logic [7:0]  output_flags;
   logic [8:0]  output_base;
   logic [9:0]  output_count;
 
+  // Bit 16 marks an error result, bit 17 a saturated tone or vector.
+  assign output_flags = (out_command_kind == 2'd2 ? FLAG_ERROR : 8'd0) | {6'd0, out_command_saturated, 1'b0};
+
   always_comb begin
-    output_header = {HEADER_MARKER, out_command_sequence, KIND_FINISHED, 8'd0, out_command_tone};
+    output_header = {HEADER_MARKER, out_command_sequence, KIND_FINISHED, output_flags, out_command_tone};
     output_base   = '0;
     output_count  = 10'(FINISHED_WORDS);
     if (out_command_kind != 2'd0) begin
-      output_header = {HEADER_MARKER, out_command_sequence, KIND_RESULTS, out_command_kind == 2'd2 ? FLAG_ERROR : 8'd0,
-                       out_command_tone};
+      output_header = {HEADER_MARKER, out_command_sequence, KIND_RESULTS, output_flags, out_command_tone};
       output_base   = F_RESULT_BASE;
       output_count  = 10'd8;
     end
diff -ruN a/rtl/qrd_port_in.sv b/rtl/qrd_port_in.sv
--- a/rtl/qrd_port_in.sv	2026-12-22 17:26:38.212831134 +0000
+++ b/rtl/qrd_port_in.sv	2026-12-22 17:26:38.217539206 +0000
@@ -14,6 +14,7 @@
   input  logic [15:0] in_sequence,
   input  logic [8:0]  in_index,
   input  logic [63:0] in_data,
+  input  logic        in_clamped,
   input  logic        in_merge,
   input  logic        in_forward,
   input  logic [2:0]  in_vectors,
@@ -57,6 +58,8 @@
   output logic        vector_abort,
   output logic        vector_dropped,
   output logic [15:0] vector_dropped_tone,
+  output logic        load_clamped,
+  output logic        vector_clamped,
   output logic        evt_stream_malformed,
   output logic        evt_link_malformed,
 
@@ -233,6 +236,18 @@
     end
   end
 
+  // A clamp pulse comes with the event of its payload word, so the block state says whose it is.
+  // A clamp in a block being dropped reaches STATUS only.
+  assign load_clamped   = in_clamped && stream_state_q == TAKE_ROWS;
+  assign vector_clamped = in_clamped && stream_state_q == TAKE_VECTOR;
+
+  always_ff @(posedge clk) begin
+    if (rst_sync_n) begin
+      assert (!(in_clamped && stream_state_q == TAKE_IDLE))
+        else $error("qrd_port_in: an input clamp outside a block");
+    end
+  end
+
   assign load_slot            = stream_slot_q;
   assign load_tone            = stream_tone_q;
   assign load_sequence        = stream_sequence_q;
diff -ruN a/rtl/qrd_ring_hop.sv b/rtl/qrd_ring_hop.sv
--- a/rtl/qrd_ring_hop.sv	2026-12-22 17:26:38.212965927 +0000
+++ b/rtl/qrd_ring_hop.sv	2026-12-22 17:26:38.217584621 +0000
@@ -28,8 +28,10 @@
   input  logic [15:0] readback_local_cycles
 );
 
-  // The low digit of ID gives the rotation cell count, so software and the testbench can read it.
-  localparam logic [31:0] ID_VALUE = 32'h5152_D000 | 32'(ROTATION_CELLS);
+  // The low digit of ID gives the rotation cell count and the next digit the metal revision, so
+  // software can tell whether header bit 17 is meaningful.
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h5152_D000 | {24'd0, METAL_REVISION, 4'd0} | 32'(ROTATION_CELLS);
 
   localparam logic [7:0] ADDRESS_ID           = 8'h00;
   localparam logic [7:0] ADDRESS_CONFIG       = 8'h01;
diff -ruN a/rtl/qrd_seq.sv b/rtl/qrd_seq.sv
--- a/rtl/qrd_seq.sv	2026-12-22 17:26:38.213203553 +0000
+++ b/rtl/qrd_seq.sv	2026-12-22 17:26:38.216884538 +0000
@@ -25,6 +25,7 @@
   input  logic        merge_pending,
   input  logic        load_commit,
   input  logic        load_abort,
+  input  logic        load_clamped,
 
   // peer blocks into P
   output logic        peer_free,
@@ -45,6 +46,7 @@
   input  logic        vector_begin,
   input  logic        vector_dropped,
   input  logic [15:0] vector_dropped_tone,
+  input  logic        vector_clamped,
   output logic        error_room,
 
   // array steps
@@ -53,16 +55,19 @@
   output logic        step_slot,
   input  logic        step_busy,
   input  logic        step_done,
+  input  logic        step_saturated,
 
   // back-substitution
   output logic        solve_start,
   input  logic        solve_done,
+  input  logic        solve_saturated,
 
   // output stream
   output logic        out_command_valid,
   output logic [1:0]  out_command_kind,
   output logic [15:0] out_command_tone,
   output logic [15:0] out_command_sequence,
+  output logic        out_command_saturated,
   input  logic        out_command_ready,
   input  logic        out_command_done,
 
@@ -603,6 +608,62 @@
     end
   end
 
+  // Saturation flags. A slot's flag collects the clamps of its channel block and the events of its
+  // steps, and a new load clears it. The step engine's last event comes before its step_done, and
+  // step_active_q falls only after that, so step_slot_q still names the event's tone.
+  logic slot_saturated_q [2];
+  logic store_saturated_q;
+  logic vector_saturated_q;
+  logic finish_step_active;
+
+  for (genvar s = 0; s < 2; s++) begin : g_saturated
+    always_ff @(posedge clk) begin
+      if (!rst_sync_n) begin
+        slot_saturated_q[s] <= 1'b0;
+      end else if ((load_clamped && load_slot == 1'(s)) || (step_saturated && step_slot_q == 1'(s))) begin
+        slot_saturated_q[s] <= 1'b1;
+      end else if (load_begin && load_slot == 1'(s)) begin
+        slot_saturated_q[s] <= 1'b0;
+      end
+    end
+  end
+
+  // The store's flag follows its slot's through the merge or finishing pass and then holds, because
+  // a slot freed at the step's end can take a new tone before the finished-row header goes out.
+  assign finish_step_active = step_active_q && step_kind_q != STEP_LOCAL;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      store_saturated_q <= 1'b0;
+    end else if (finish_step_active) begin
+      store_saturated_q <= slot_saturated_q[step_slot_q];
+    end
+  end
+
+  // One vector is in the store at a time, from its begin until its results block has gone.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      vector_saturated_q <= 1'b0;
+    end else if (vector_clamped || solve_saturated) begin
+      vector_saturated_q <= 1'b1;
+    end else if (vector_begin) begin
+      vector_saturated_q <= 1'b0;
+    end
+  end
+
+  // Header bit 17 of the command that starts. A finished-row command can start only before the
+  // rows are sent and a results command only after, and an error result only while neither is
+  // ready, so it always gets 0.
+  assign out_command_saturated = rows_sent_q ? results_ready_q && vector_saturated_q
+                                             : rows_ready_q && store_saturated_q;
+
+  always_ff @(posedge clk) begin
+    if (rst_sync_n) begin
+      assert (!(step_saturated && !step_active_q))
+        else $error("qrd_seq: a saturation event of the step engine outside a step");
+    end
+  end
+
   // Status
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
