--- a/rtl/rde_agu.sv
+++ b/rtl/rde_agu.sv
@@ -5,7 +5,7 @@
 // from the following region with the same comparators. If that region also ends inside the beat, before the command
 // end, the beat needs another pass from there, and the unit raises the cancel for one cycle with the pass's start
 // lane. A piece that fails a check is marked count-only with a status, so its bytes still count toward completion
-// without being written.
+// without being written. A bit-bucket piece is count-only in the same way, with status OK.
 module rde_agu
   import rde_pkg::*;
 (
@@ -144,6 +144,9 @@
     status = ST_OK;
     if (!region.present) begin
       status = ST_BEYOND_LIST;
+    end else if (region.kind == 4'd1) begin
+      // Bit bucket: counted, never written, no error
+      status = ST_OK;
     end else if (region.kind != 4'd0) begin
       // Descriptor type: only data blocks are written
       status = ST_SGL_TYPE;
