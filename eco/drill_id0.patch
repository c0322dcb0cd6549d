Metal revision drill: ID[0] set, ID reads 0x7DFE0401. The RTL of the
metal-only change that flips bit 0 of the metal revision; applied with patch
-p1 to a copy of the sources by make drill, whose copy is synthesized for the
equivalence check of the changed layout.

--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -78,7 +78,7 @@ module regs #(
 
   // ID: block 0x7DFE, all-layer revision 4; the metal revision comes from tie cells
   localparam logic [23:0] ID_FIXED = 24'h7DFE_04;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   logic [7:0] metal_revision_value;
 
