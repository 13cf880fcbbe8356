deliberate test input: an RTL patch for the ECO, which make eco does not apply, so the ECO
input check must refuse it. It is never applied.
--- a/rtl/hitbuf.sv
+++ b/rtl/hitbuf.sv
@@ -1 +1 @@
-module hitbuf
+module hitbuf
