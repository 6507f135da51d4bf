--- a/design.json	2026-12-20 14:47:27.159939075 +0000
+++ b/design.json	2026-12-20 14:47:27.169508658 +0000
@@ -72,7 +72,7 @@
       "+test=arith",
       "+test=loops",
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=sat_flags +case=saturation",
       "+test=reset_core",
       "+test=reset_ahb",
       "+test=reset_pulse",
