diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index d191907..f0d47e1 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -50,10 +50,10 @@ during cycle i + 6 must equal the OR of the line-i event vector ANDed with
 
 The expected reads cover every counter, ``STATUS``, ``SEQ_DN``, ``SEQ_UP`` and
 every configuration word that the case writes, read back with its unused bits at
-0. Counter reads do not clear the counters. The model assumes that, while the
-configuration is written, both valid inputs are low and both link states are
-0x00, and that the pins keep the last stimulus line while the reads are made.
-``STATUS`` shows the link states of that line.
+0. Each counter is read once, because a read clears it. The model assumes that,
+while the configuration is written, both valid inputs are low and both link
+states are 0x00, and that the pins keep the last stimulus line while the reads
+are made. ``STATUS`` shows the link states of that line.
 
 Cases
 -----
diff --git a/tests/cases/basic_traffic.exp.hex b/tests/cases/basic_traffic.exp.hex
index 8a50ac9..a74e470 100644
--- a/tests/cases/basic_traffic.exp.hex
+++ b/tests/cases/basic_traffic.exp.hex
@@ -14,7 +14,7 @@
 0000000800030202
 0000001000000088
 0000001400001959
-00000000464c4301
+00000000464c4302
 0000000c00000008
 0000000400000001
 0000010000000000
