diff -ruN a/tb/rde_scoreboard.svh b/tb/rde_scoreboard.svh
--- a/tb/rde_scoreboard.svh
+++ b/tb/rde_scoreboard.svh
@@ -2,6 +2,8 @@
 
 localparam int ST_OK = 0;
 localparam int ST_SGL_TYPE = 1;
+// Marks a bit-bucket region of rde_eco; never a record status
+localparam int ST_BIT_BUCKET = 16;
 localparam int ST_PRP_ALIGN = 3;
 localparam int ST_BEYOND_LIST = 4;
 localparam int ST_BEYOND_LENGTH = 5;
@@ -190,7 +192,8 @@
       start = found_start;
       stop = found_start + found_length;
       base = found_line[63:0];
-      status = (found_line[127:124] != 4'd0) ? ST_SGL_TYPE : ST_OK;
+      if (found_line[127:124] == 4'd1) status = ST_BIT_BUCKET;
+      else status = (found_line[127:124] != 4'd0) ? ST_SGL_TYPE : ST_OK;
     end
   end else begin
     longint page;
@@ -362,7 +365,7 @@
   bit overrun;
   size = end_offset - begin_offset;
   if (status != ST_OK) begin
-    sb_count(slot, size, 0, status, cycle);
+    sb_count(slot, size, 0, (status == ST_BIT_BUCKET) ? ST_OK : status, cycle);
     sb_last_written = 0;
     return;
   end
diff -ruN a/tb/rde_tb.sv b/tb/rde_tb.sv
--- a/tb/rde_tb.sv
+++ b/tb/rde_tb.sv
@@ -457,6 +457,14 @@
           base = sb_old_mappings[k].address;
         end
       end
+      // No TLP of the command touches what its bit bucket's address field names
+      if (status == ST_BIT_BUCKET) begin
+        address = base + 64'(o - start);
+        if (image_tag.exists(longint'(address)) && image_tag[longint'(address)] == cmd_tag[slot]) begin
+          fail($sformatf("slot %0d: bit-bucket byte at offset %0d written to host address %h", slot, o, address));
+          return;
+        end
+      end
       if (status == ST_OK) begin
         address = base + 64'(o - start);
 
@@ -947,7 +955,7 @@
   // With short_percent above zero a descriptor is shorter than 32 bytes that often, a quarter of those one byte
   // long, and empty now and then.
   function automatic int random_sgl(input int max_descriptor, input int misalign, input bit any_high,
-                                    input int gap = 0, input int short_percent = 0);
+                                    input int gap = 0, input int short_percent = 0, input int bucket_percent = 0);
     int slot;
     int count;
     longint lengths[8];
@@ -961,6 +969,7 @@
       lengths[i] = 0;
       kinds[i] = 0;
       if (i < count) begin
+        if (bucket_percent > 0 && $urandom_range(99) < 32'(bucket_percent)) kinds[i] = 1;
         lengths[i] = longint'($urandom_range(max_descriptor, 32));
         if (misalign == 0) lengths[i] = (lengths[i] + 31) & ~longint'(31);
         if (short_percent > 0 && $urandom_range(99) < 32'(short_percent)) begin
diff -ruN a/tb/rde_tests.svh b/tb/rde_tests.svh
--- a/tb/rde_tests.svh
+++ b/tb/rde_tests.svh
@@ -194,22 +194,157 @@
 endtask
 
 // Random descriptor lists, half of them with descriptors from one byte up, some across host boundaries
+// Bit buckets of rde_eco, each command sent as one run and then beat by beat out of order
+task automatic bit_buckets();
+  logic [63:0] addresses[8];
+  longint lengths[8];
+  int kinds[8];
+  logic [63:0] base;
+  int slots[$];
+  int slot;
+
+  // At the start, in the middle and at the end
+  zero_descriptors(addresses, lengths, kinds);
+  addresses[0] = host_alloc(128, 32, 0);
+  lengths[0] = 100;
+  kinds[0] = 1;
+  addresses[1] = host_alloc(512, 256, 0) + 64'h80;
+  lengths[1] = 200;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 300));
+  zero_descriptors(addresses, lengths, kinds);
+  addresses[0] = host_alloc(128, 32, 0);
+  lengths[0] = 100;
+  addresses[1] = host_alloc(64, 32, 0);
+  lengths[1] = 50;
+  kinds[1] = 1;
+  addresses[2] = host_alloc(160, 32, 1);
+  lengths[2] = 150;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 300));
+  zero_descriptors(addresses, lengths, kinds);
+  addresses[0] = host_alloc(256, 32, 0);
+  lengths[0] = 200;
+  addresses[1] = host_alloc(128, 32, 0);
+  lengths[1] = 100;
+  kinds[1] = 1;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 300));
+
+  // Eight bytes between two data blocks in one beat, where the blocks meet in host memory
+  zero_descriptors(addresses, lengths, kinds);
+  base = host_alloc(160, 32, 0);
+  addresses[0] = base;
+  lengths[0] = 40;
+  addresses[1] = base + 64'd96;
+  lengths[1] = 8;
+  kinds[1] = 1;
+  addresses[2] = base + 64'd40;
+  lengths[2] = 48;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 96));
+
+  // Several in one beat, three passes
+  zero_descriptors(addresses, lengths, kinds);
+  addresses[0] = host_alloc(32, 32, 0);
+  lengths[0] = 4;
+  addresses[1] = host_alloc(32, 32, 0);
+  lengths[1] = 3;
+  kinds[1] = 1;
+  addresses[2] = host_alloc(32, 32, 0);
+  lengths[2] = 5;
+  addresses[3] = host_alloc(32, 32, 0);
+  lengths[3] = 1;
+  kinds[3] = 1;
+  addresses[4] = host_alloc(32, 32, 0);
+  lengths[4] = 6;
+  kinds[4] = 1;
+  addresses[5] = host_alloc(32, 32, 1);
+  lengths[5] = 13;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 32));
+
+  // All bit bucket, in one descriptor and in two that meet inside a beat
+  zero_descriptors(addresses, lengths, kinds);
+  addresses[0] = host_alloc(1024, 32, 0);
+  lengths[0] = 1000;
+  kinds[0] = 1;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 1000));
+  zero_descriptors(addresses, lengths, kinds);
+  addresses[0] = host_alloc(512, 32, 0);
+  lengths[0] = 500;
+  kinds[0] = 1;
+  addresses[1] = host_alloc(512, 32, 0);
+  lengths[1] = 500;
+  kinds[1] = 1;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 1000));
+
+  // Data blocks across 256-byte and page boundaries, with bucket addresses that would cross them too
+  zero_descriptors(addresses, lengths, kinds);
+  base = host_alloc(6 * 4096, 4096, 0);
+  addresses[0] = base + 64'h10F0;
+  lengths[0] = 40;
+  addresses[1] = base + 64'h1FF0;
+  lengths[1] = 24;
+  kinds[1] = 1;
+  addresses[2] = base + 64'h2FE0;
+  lengths[2] = 64;
+  addresses[3] = base + 64'h40F8;
+  lengths[3] = 300;
+  kinds[3] = 1;
+  addresses[4] = base + 64'h5000;
+  lengths[4] = 100;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 528));
+  zero_descriptors(addresses, lengths, kinds);
+  base = host_alloc(3 * 4096, 4096, 1);
+  addresses[0] = base + 64'h0FF4;
+  lengths[0] = 20;
+  addresses[1] = base + 64'h10FC;
+  lengths[1] = 9;
+  kinds[1] = 1;
+  addresses[2] = base + 64'h20FD;
+  lengths[2] = 35;
+  slots.push_back(sgl_command(addresses, lengths, kinds, 64));
+
+  wait_lists();
+  between_edges();
+  foreach (slots[i]) send_all(slots[i]);
+  drain();
+
+  // The same lists again, beats one at a time and last beat first
+  begin
+    int copies[$];
+    foreach (slots[i]) begin
+      slot = take_slot();
+      for (int line = 0; line < list_lines; line++) void'(push_lf(slot, line, sb_line[slots[i]][line]));
+      void'(push_lf(slot, 8, {64'h0, 64'hBAD0_0000}));
+      cmd_tag[slot] = next_tag + 1000;
+      cmd_word_c[slot] = push_lf(slot, 9, word_c(sb_length[slots[i]], 0, 1));
+      cmd_check[slot] = 1;
+      sb_length_planned[slot] = sb_length[slots[i]];
+      copies.push_back(slot);
+    end
+    wait_lists();
+    between_edges();
+    foreach (copies[i]) begin
+      for (int b = int'((sb_length_planned[copies[i]] + 31) / 32) - 1; b >= 0; b--) send_run(copies[i], 32 * b, 1, 1);
+    end
+    drain();
+  end
+endtask
+
 task automatic test_sgl_random();
   limit_cycles = 120000;
   tl_mode = 1;
   tl_percent = 85;
   cr_mode = 1;
   cr_percent = 80;
+  bit_buckets();
   for (int i = 0; i < 40; i++) begin
     int slot;
-    slot = random_sgl(700, ($urandom_range(1) == 1) ? 32 : 0, 1);
+    slot = random_sgl(700, ($urandom_range(1) == 1) ? 32 : 0, 1, 0, 0, 25);
     plan_command(slot, 12, 1);
   end
   send_plan(6, 20, 3);
   drain();
   for (int i = 0; i < 60; i++) begin
     int slot;
-    slot = random_sgl((i % 3 == 0) ? 100 : 500, ($urandom_range(1) == 1) ? 32 : 0, 1, 0, (i % 4 == 3) ? 90 : 50);
+    slot = random_sgl((i % 3 == 0) ? 100 : 500, ($urandom_range(1) == 1) ? 32 : 0, 1, 0, (i % 4 == 3) ? 90 : 50, 25);
     plan_command(slot, 12, 1);
   end
   send_plan(6, 20, 3);
