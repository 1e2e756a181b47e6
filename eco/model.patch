--- a/model/sccc_model.cpp
+++ b/model/sccc_model.cpp
@@ -339,11 +339,12 @@
 
 // decoder settings and results
 
+// defaults are the CTRL values after reset
 struct Settings {
     int max_iter = 8;
-    int min_iter = 1;
-    int threshold = 0;
-    int early_en = 0;
+    int min_iter = 2;
+    int threshold = 24;
+    int early_en = 1;
 
     uint32_t ctrl() const
     {
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,7 +33,7 @@
 
 def iteration_min_mags(seed, ebn0, frames):
     out = run([MODEL, "--frames", str(frames), "--seed", str(seed), "--ebn0", str(ebn0), "--max-iter", "8",
-               "--iteration-stats"])
+               "--min-iter", "1", "--threshold", "0", "--early", "0", "--iteration-stats"])
     mags = []
     for line in out.splitlines():
         if line.startswith("frame "):
@@ -78,12 +78,18 @@
     ("early", 2, 4.0, 4, "early stop at different iterations, min_iter 1 and 2, one frame never stops"),
     ("short", 3, 3.0, 0, "six 1-iteration frames and one 2-iteration frame"),
     ("noisy", 4, 0.0, 2, "two 8-iteration frames at 0 dB, errors remain"),
+    ("reset_ctrl", 7, 4.0, 4, "four frames at the CTRL values after reset, early stop with min_iter 2 and threshold 24"),
 ]
 
+# CTRL after reset: max_iter, min_iter, threshold, early_en
+RESET_SETTINGS = (8, 2, 24, 1)
+
 
 def case_settings(name, seed, ebn0):
     if name == "early":
         return early_settings(seed, ebn0)
+    if name == "reset_ctrl":
+        return [RESET_SETTINGS] * 4
     if name == "short":
         return [(1, 1, 0, 0)] * 5 + [(1, 1, 0, 1), (2, 1, 0, 0)]
     frames = next(c[3] for c in CASES if c[0] == name)
--- a/model/README.rst
+++ b/model/README.rst
@@ -17,7 +17,8 @@
 Running
 -------
 
-Without options the model decodes one frame of 8 iterations at 1.5 dB with seed 1 and ``COLLISION_DEPTH`` 4.
+Without options the model decodes one frame at 1.5 dB with seed 1 and ``COLLISION_DEPTH`` 4, with the CTRL values after
+reset (at most 8 iterations, early stop with min_iter 2 and threshold 24).
 
 =========================  ===============================================================================
 option                     meaning
@@ -26,7 +27,7 @@
 ``--frames N``             number of frames, decoded back to back
 ``--seed S``               seed of the frame generator (default 1)
 ``--ebn0 DB``              Eb/N0 in dB at rate 1/2 (default 1.5)
-``--max-iter N``           CTRL settings for every frame (defaults 8, 1, 0, 0)
+``--max-iter N``           CTRL settings for every frame (defaults 8, 2, 24, 1)
 ``--min-iter N``
 ``--threshold N``
 ``--early 0|1``
@@ -132,6 +133,8 @@
                                        one frame (max_iter 6) never stops
 short       7          3.0 dB  5       six 1-iteration frames (one with early stop enabled), one of 2
 noisy       2          0.0 dB  5       8 iterations, errors remain
+reset_ctrl  4          4.0 dB  5       the CTRL values after reset, stops after 7 iterations in one frame,
+                                       after 8 by the rule in two, one frame never stops
 ==========  =========  ======  ======  =====================================================================
 
 The thresholds of the early case are chosen from a first run of its frames. The early case uses 4.0 dB because at 2.5 dB the
