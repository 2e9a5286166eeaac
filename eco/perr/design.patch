diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=discard",
       "+test=reset_core",
       "+test=reset_pci",
-      "+test=errors",
+      "+test=errors +then=perr",
       "+test=random +seed=1",
       "+test=models",
       "+test=read_stream"
