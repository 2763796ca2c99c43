--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -47,6 +47,7 @@
 
   logic                          word_accept;
   logic                          symbol_accept;
+  logic                          bypass;
   logic [13:2]                   word_stage;
   logic [16:2]                   symbol_stage;
   logic [5:0]                    window_base;
@@ -136,7 +137,8 @@
     .lms_start(lms_start),
     .lms_window_base(lms_window_base),
     .lms_step_exponent(lms_step_exponent),
-    .lms_update_enable(lms_update_enable)
+    .lms_update_enable(lms_update_enable),
+    .bypass(bypass)
   );
 
   xpic_sample_buffer #(
@@ -228,6 +230,7 @@
     .reset(reset),
     .scan_en(scan_en),
     .symbol_accept(symbol_accept),
+    .bypass(bypass),
     .symbol_stage(symbol_stage[10:2]),
     .phase(phase),
     .cosine(cosine),
--- a/rtl/xpic_control.sv
+++ b/rtl/xpic_control.sv
@@ -21,7 +21,8 @@
   output logic        lms_start,
   output logic [5:0]  lms_window_base,
   output logic [3:0]  lms_step_exponent,
-  output logic        lms_update_enable
+  output logic        lms_update_enable,
+  output logic        bypass
 );
 
   localparam int ENTRIES = TAPS + 24;
@@ -92,7 +93,7 @@
     end else begin
       word_stage <= {word_stage[12:2], word_accept};
       symbol_stage <= {symbol_stage[15:2], symbol_accept};
-      update_stage <= {update_stage[13:2] & {12{~tap_clear}}, symbol_accept & ~freeze};
+      update_stage <= {update_stage[13:2] & {12{~tap_clear}}, symbol_accept & ~freeze & ~bypass};
     end
   end
 
@@ -104,7 +105,9 @@
   assign delay_clamped = (delay_field[3] & (|delay_field[2:0])) ? 4'd8 : delay_field;
   assign constellation_clamped = (constellation_field[2] & constellation_field[1]) ? 3'd5 : constellation_field;
 
-  // configuration registers
+  // configuration registers. Release 1.4 adds bypass, which the CORDIC's fold reads in cycle 2 with no relay: it
+  // changes at the edge that ends a packet's cycle 1, after cycle 2 of every earlier symbol and before cycle 2 of
+  // every later one. A symbol accepted under bypass starts no update, as under freeze.
   assign config_enable = taken | reset;
 
   clock_gate config_gate (
@@ -120,11 +123,13 @@
       loop_delay <= 4'd0;
       constellation_code <= 3'd5;
       freeze <= 1'b0;
+      bypass <= 1'b0;
     end else begin
       step_exponent <= step_clamped;
       loop_delay <= delay_clamped;
       constellation_code <= constellation_clamped;
       freeze <= word_q[10];
+      bypass <= word_q[8];
     end
   end
 
--- a/rtl/xpic_sincos.sv
+++ b/rtl/xpic_sincos.sv
@@ -3,6 +3,7 @@
   input  logic        reset,
   input  logic        scan_en,
   input  logic        symbol_accept,
+  input  logic        bypass,
   input  logic [10:2] symbol_stage,
   input  logic [11:0] phase,
   output logic [11:0] cosine,
@@ -133,9 +134,11 @@
       // a quarter turn is taken out when the phase lies beyond plus or minus 1024
       assign quadrant = symbol_phase[11:10];
 
+      // release 1.4: under bypass the rotation starts from a zero vector, which every iteration keeps at zero,
+      // so sine and cosine are 0 and the derotation adds nothing to the main symbol
       always_ff @(posedge stage_clk) begin
-        x <= (quadrant == 2'b00 || quadrant == 2'b11) ? GAIN : 17'd0;
-        y <= (quadrant == 2'b01) ? GAIN : (quadrant == 2'b10) ? -GAIN : 17'd0;
+        x <= (~bypass & (quadrant == 2'b00 || quadrant == 2'b11)) ? GAIN : 17'd0;
+        y <= bypass ? 17'd0 : (quadrant == 2'b01) ? GAIN : (quadrant == 2'b10) ? -GAIN : 17'd0;
       end
     end else begin : iterate
       always_ff @(posedge stage_clk) begin
