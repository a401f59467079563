diff -ruN a/rtl/pib_insert_path.sv b/rtl/pib_insert_path.sv
--- a/rtl/pib_insert_path.sv
+++ b/rtl/pib_insert_path.sv
@@ -407,9 +407,10 @@
   end
 
   // U STAGE: CAPACITY
-  // A new key is checked for the key limit, then a slot, then an offset and
-  // a block. Each offset needs room under the offset limit and, at a block
-  // boundary, a free block; a refused offset drops the rest of the insert.
+  // A new key needs room under the key limit, a slot, and room for an offset
+  // and a block; a dropped new key flags every one of these that it lacks.
+  // Each offset needs room under the offset limit and, at a block boundary,
+  // a free block; a refused offset drops the rest of the insert.
   logic                   block_free;
   logic                   key_room;
   logic                   offset_room;
@@ -435,7 +436,7 @@
 
   assign new_key      = c_valid & ~found;
   assign key_drop     = new_key & ~key_room;
-  assign slot_drop    = new_key & key_room & ~slot_free;
+  assign slot_drop    = new_key & ~slot_free;
   assign new_ok       = new_key & key_room & slot_free & offset_room & block_free;
   assign first_ok     = new_ok | (c_valid & found & offset_room & (~low_zero | block_free));
   assign second_ok    = c_insert.pair & first_ok & offset_room2 & (~low_seven | block_free);
@@ -445,7 +446,7 @@
   assign lost_all     = c_valid & ~first_ok;
   assign lost_second  = c_insert.pair & first_ok & ~second_ok;
   assign list_drop    = stored & (lost_all | lost_second);
-  assign offset_drop  = (lost_all & ~key_drop & ~slot_drop) | lost_second;
+  assign offset_drop  = (lost_all & found) | (new_key & ~(offset_room & block_free)) | lost_second;
   assign update_drops = 2'(lost_all) + 2'(lost_all & c_insert.pair) + 2'(lost_second);
 
   // U STAGE: NEW STATE AND PLACE
diff -ruN a/rtl/pib_top_ring.sv b/rtl/pib_top_ring.sv
--- a/rtl/pib_top_ring.sv
+++ b/rtl/pib_top_ring.sv
@@ -26,11 +26,13 @@
 
   // REGISTER MAP
   localparam logic [7:0]  ID_ADDRESS         = 8'h00;
+  localparam logic [7:0]  REVISION_ADDRESS   = 8'h01;
   localparam logic [7:0]  CHUNKS_ADDRESS     = 8'h08;
   localparam logic [7:0]  IDLE_DROPS_ADDRESS = 8'h09;
   localparam logic [7:0]  RECORDS_ADDRESS    = 8'h0A;
   localparam logic [1:0]  SEED_PAGE          = 2'b01;
   localparam logic [31:0] BLOCK_ID           = 32'h4B50_4942;
+  localparam logic [31:0] REVISION           = 32'h0000_0102;   // release 1.2
 
   // DEFAULT SEED
   // Word w is the (w+1)-th 32-bit xorshift (13, 17, 5) from 0x9E3779B9.
@@ -132,7 +134,8 @@
       address_mapped = (read_address[5:0] < 6'(SEED_WORDS));
     end else begin
       case (read_address)
-        ID_ADDRESS, CHUNKS_ADDRESS, IDLE_DROPS_ADDRESS, RECORDS_ADDRESS: address_mapped = 1'b1;
+        ID_ADDRESS, REVISION_ADDRESS, CHUNKS_ADDRESS, IDLE_DROPS_ADDRESS, RECORDS_ADDRESS:
+          address_mapped = 1'b1;
         default: address_mapped = 1'b0;
       endcase
     end
@@ -145,6 +148,7 @@
     end else begin
       case (read_address)
         ID_ADDRESS:         read_data = BLOCK_ID;
+        REVISION_ADDRESS:   read_data = REVISION;
         CHUNKS_ADDRESS:     read_data = ring_counts[31:0];
         IDLE_DROPS_ADDRESS: read_data = ring_counts[63:32];
         RECORDS_ADDRESS:    read_data = ring_counts[95:64];
