--- a/rtl/dspc_network.sv
+++ b/rtl/dspc_network.sv
@@ -237,13 +237,17 @@
   // The shift and the saturation take a cycle each; in one cycle they missed
   // the clock after placement.
   function automatic logic [15:0] saturate_part(input logic signed [41:0] value);
+    logic [15:0] clamped;
     if (value > 42'sd32767) begin
-      saturate_part = 16'h7fff;
+      clamped = 16'h7fff;
     end else if (value < -42'sd32768) begin
-      saturate_part = 16'h8000;
+      clamped = 16'h8000;
     end else begin
-      saturate_part = value[15:0];
+      clamped = value[15:0];
     end
+    // The stage after the cluster negates FIR results, so -32768 leaves as -32767.
+    // Setting bit 0 of 16'h8000 alone covers both the clamp and an exact -32768.
+    saturate_part = {clamped[15:1], clamped[0] | (clamped[15:1] == 15'h4000)};
   endfunction
 
   logic [83:0] even_selected;
--- a/model/dspc_model.py
+++ b/model/dspc_model.py
@@ -202,8 +202,13 @@
 
 # FIR
 
+# The stage after the cluster negates FIR results, so they saturate symmetrically.
+def saturate_symmetric(value):
+    return np.clip(value, -32767, 32767)
+
+
 def output_shift(value, shift):
-    return saturate(round_shift(value, shift))
+    return saturate_symmetric(round_shift(value, shift))
 
 
 def fir_direct(h, x, count):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -102,6 +102,17 @@
     return beats
 
 
+# With every tap 1, each output is the sum of the last taps samples, so samples
+# repeating with period taps give the same result at every output from the
+# taps-th on.
+def boundary_packet(taps, re_result, im_result):
+    parts = []
+    for result in (re_result, im_result):
+        low, extra = divmod(result, taps)
+        parts.append(np.tile([low + 1] * extra + [low] * (taps - extra), 2))
+    return model.samples(*parts)
+
+
 def fir_fullscale(rng):
     beats = []
     for taps, out_shift, h, x in (
@@ -113,6 +124,15 @@
             (64, 22, constant(64, -32768, -32768), constant(96, -32768, -32768)),
             (64, 22, constant(64, -32768, 32767), constant(96, -32768, -32768))):
         beats += fir_setup(taps, out_shift, h) + model.samples(*x)
+
+    # Exact results at the limits, unshifted and then at the rounding edges of
+    # out_shift 2, where -131074 and -131071 both give -32768. Each result is taken
+    # once by the real and once by the imaginary parts.
+    for taps, out_shift, results in ((4, 0, (32767, 32768, -32767, -32768, -32769)),
+                                     (8, 2, (131069, 131070, -131070, -131071, -131074, -131075))):
+        beats += fir_setup(taps, out_shift, constant(taps, 1))
+        for i, result in enumerate(results):
+            beats += boundary_packet(taps, result, results[(i + 2) % len(results)])
     return beats
 
 
