--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -185,7 +185,7 @@
     for (int i = 0; i < MAX_CYCLES; i++)
       stimulus[i] = '0;
 
-    folder = $sformatf("tests/cases/taps%0d/", TAPS);
+    folder = $sformatf("build/bypass/src/tests/cases/taps%0d/", TAPS);
     $readmemh({folder, test, ".stim.hex"}, stimulus);
     $readmemh({folder, test, ".expect.hex"}, expected);
     cycles = int'(expected[0][95:72]);
