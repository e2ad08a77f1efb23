diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -70,11 +70,12 @@
   localparam [4:0] INDEX_TILES     = 5'd20;
   localparam [4:0] INDEX_BORDER    = 5'd21;
 
-  localparam [31:0] ID_VALUE = 32'h4C445702;
+  localparam [31:0] ID_VALUE = 32'h4C445703;
 
   // Address phase decode
   wire transfer = hsel & hready & htrans[1];
-  wire address_error = (haddr > 12'h054) | (haddr[1:0] != 2'b00);
+  wire unmapped = (haddr[11:2] == 10'd3);
+  wire address_error = (haddr > 12'h054) | (haddr[1:0] != 2'b00) | unmapped;
   wire size_error = (hsize != 3'b010);
   wire id_write = hwrite & (haddr[6:2] == INDEX_ID);
   wire error = transfer & (address_error | size_error | id_write);
