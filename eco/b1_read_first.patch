--- a/rtl/tile/fcam_bypass.sv
+++ b/rtl/tile/fcam_bypass.sv
@@ -3,6 +3,7 @@
   input  logic             reset,
   input  logic             scan_en,
   input  logic             hashed,
+  input  logic             read_first,
   input  logic             search_valid,
   input  logic [5:0]       search_table,
   input  logic [95:0]      search_key,
@@ -143,6 +144,7 @@
   endfunction
 
   logic        same_cycle_valid;
+  logic        same_cycle_enabled;
   logic [12:0] same_cycle_parts;
   logic        slots_same_target;
   logic [1:0]  write_same_target;
@@ -157,6 +159,7 @@
 
   // its own gate ahead of the age priority, so the read-first stepping can gate the same-cycle term alone
   assign same_cycle_valid = search_valid & write_valid & !write_op[2];
+  assign same_cycle_enabled = same_cycle_valid & !read_first;
   assign same_cycle_parts = match_parts(entry_set, entry_table, entry_key, entry_mask, search_table, search_key);
   assign slots_same_target = same_target(slot_address[0], slot_address[1], hashed);
 
@@ -165,8 +168,8 @@
     assign write_same_target[slot] = same_target(write_address, slot_address[slot], hashed);
     assign slot_parts[slot] = match_parts(slot_set[slot], slot_table[slot], slot_key[slot], slot_mask[slot], search_table, search_key);
     assign older_shadowed[slot] = slot_pending[1-slot] & (newest_slot == 1'(1-slot)) & slots_same_target;
-    assign held_term[slot] = slot_pending[slot] & !(same_cycle_valid & write_same_target[slot]) & !older_shadowed[slot];
-    assign same_cycle_term[slot] = same_cycle_valid & load[slot];
+    assign held_term[slot] = slot_pending[slot] & !(same_cycle_enabled & write_same_target[slot]) & !older_shadowed[slot];
+    assign same_cycle_term[slot] = same_cycle_enabled & load[slot];
     assign term_valid[slot] = search_valid & (same_cycle_term[slot] | held_term[slot]);
     assign term_parts[slot] = same_cycle_term[slot] ? same_cycle_parts : slot_parts[slot];
   end
--- a/rtl/tile/fcam_tile.sv
+++ b/rtl/tile/fcam_tile.sv
@@ -19,9 +19,9 @@
   output logic         readback_valid,
   output logic [262:0] readback_data,
   input  logic         cfg_hashed,
-  // verilator lint_off UNUSEDSIGNAL
-  // read-first, test mode and scan data are not used inside the A0 tile
   input  logic         cfg_read_first,
+  // verilator lint_off UNUSEDSIGNAL
+  // test mode and scan data are not used inside the tile
   input  logic         test_mode,
   input  logic [3:0]   scan_in,
   // verilator lint_on UNUSEDSIGNAL
@@ -38,6 +38,7 @@
   logic        reset_result;
   logic        reset_engine;
   logic        hashed;
+  logic        read_first;
   logic        t0_search_valid;
   logic [5:0]  t0_search_table;
   logic [95:0] t0_search_key;
@@ -66,6 +67,7 @@
     .write_mask       (write_mask),
     .write_data       (write_data),
     .cfg_hashed       (cfg_hashed),
+    .cfg_read_first   (cfg_read_first),
     .reset_bypass     (reset_bypass),
     .reset_search     (reset_search),
     .reset_north      (reset_north),
@@ -74,6 +76,7 @@
     .reset_result     (reset_result),
     .reset_engine     (reset_engine),
     .hashed           (hashed),
+    .read_first       (read_first),
     .t0_search_valid  (t0_search_valid),
     .t0_search_table  (t0_search_table),
     .t0_search_key    (t0_search_key),
@@ -116,6 +119,7 @@
     .reset           (reset_bypass),
     .scan_en         (scan_en),
     .hashed          (hashed),
+    .read_first      (read_first),
     .search_valid    (t0_search_valid),
     .search_table    (t0_search_table),
     .search_key      (t0_search_key),
--- a/rtl/tile/fcam_tile_input.sv
+++ b/rtl/tile/fcam_tile_input.sv
@@ -12,6 +12,7 @@
   input  logic [95:0] write_mask,
   input  logic [63:0] write_data,
   input  logic        cfg_hashed,
+  input  logic        cfg_read_first,
   output logic        reset_bypass,
   output logic        reset_search,
   output logic        reset_north,
@@ -20,6 +21,7 @@
   output logic        reset_result,
   output logic        reset_engine,
   output logic        hashed,
+  output logic        read_first,
   output logic        t0_search_valid,
   output logic [5:0]  t0_search_table,
   output logic [95:0] t0_search_key,
@@ -59,6 +61,7 @@
   end
 
   always_ff @(posedge clk) begin
+    read_first <= cfg_read_first;
     t0_search_table <= search_table;
     t0_search_key <= search_key;
     t0_write_op <= write_op;
--- a/rtl/top/fcam_regs.sv
+++ b/rtl/top/fcam_regs.sv
@@ -91,14 +91,11 @@
   assign control_write = access_valid & access_write & control_select;
 
   // read-first bit of CONTROL
-  // A0 loads it with 0, so it reads 0 and a write has no effect. It is a register, and control_write a kept
-  // net, so that the ordering logic behind it survives synthesis and stepping B1 can load it from the
-  // write data in metal
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_first <= 1'b0;
     end else if (control_write) begin
-      read_first <= 1'b0;
+      read_first <= access_wdata[0];
     end
   end
 
