--- a/axi_regs.sv
+++ b/axi_regs.sv
@@ -55,7 +55,7 @@
   input  logic [23:0]     ring_read_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_5201;
+  localparam logic [31:0] ID_VALUE = 32'h5254_5202;   // revision 2 (release 1.6)
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -66,6 +66,8 @@
   localparam logic [2:0] REG_IRQ_ENABLE = 3'd3;
   localparam logic [2:0] REG_TBL_CMD = 3'd4;
   localparam logic [2:0] REG_LINK = 3'd5;
+  // Ring registers by word address
+  localparam logic [2:0] RING_TAIL = 3'd3;
 
   // ADDRESS DECODE
   // Every register is a whole word, and address bits 1:0 are not decoded.
@@ -121,15 +123,19 @@
   assign read_now = ar_held & ~axi_rvalid;
 
   // WRITE DECODE
-  // A write to a read-only register is mapped and answered OKAY, and no strobe below acts on it.
+  // A write to a read-only register (ID, LINK and each ring's RING_TAIL) is not taken: it is answered SLVERR, and no
+  // strobe below acts on it.
   region_t     write_region;
+  logic        write_read_only;
   logic        write_ok;
   logic [2:0]  write_reg;
   logic [1:0]  write_group;     // destination, partition or counter bank
 
   assign write_region = decode(write_word);
-  assign write_ok = write_whole & |write_region;
   assign write_reg = write_word[2:0];
+  assign write_read_only = (write_region.local_reg & ((write_reg == REG_ID) | (write_reg == REG_LINK)))
+                         | (write_region.ring & (write_reg == RING_TAIL));
+  assign write_ok = write_whole & |write_region & ~write_read_only;
   assign write_group = write_region.table_entry ? write_word[9:8] : write_word[4:3];
 
   logic do_ctrl;
