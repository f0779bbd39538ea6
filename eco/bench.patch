--- a/tb/mariner_trr_tb.sv
+++ b/tb/mariner_trr_tb.sv
@@ -63,6 +63,8 @@
   end
 
   // VECTORS
+  localparam string CASE_DIR = "build/eco/src/tests/cases/";   // patched copy, read from the project's root
+
   logic [35:0] ref_words [BEAT_WORDS];
   logic [35:0] out_words [BEAT_WORDS];
   logic [67:0] traj_words [RECORD_WORDS];
@@ -150,19 +152,19 @@
     int      words;
     int      count;
 
-    path = {"tests/cases/", name, ".ref"};
+    path = {CASE_DIR, name, ".ref"};
     if (!file_exists(path))
       fail({"missing vector file ", path});
     if (failed)
       return;
     $readmemh(path, ref_words);
-    path = {"tests/cases/", name, ".out"};
+    path = {CASE_DIR, name, ".out"};
     if (!file_exists(path))
       fail({"missing vector file ", path});
     if (failed)
       return;
     $readmemh(path, out_words);
-    path = {"tests/cases/", name, ".traj"};
+    path = {CASE_DIR, name, ".traj"};
     if (!file_exists(path))
       fail({"missing vector file ", path});
     if (failed)
