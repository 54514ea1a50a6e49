diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -104,7 +104,7 @@
      - Sets completing from 1 cycle before to 12 after a tile start with the next set sent at once, the stream's end with a coder that reads on only after its set is taken, sets of 143, 1, 145 and 150 beats, lambda changing while a set loads, two sets back to back with no tile open after rst_n, after a one-unit tile and after a 64-unit tile, the second taken 2 cycles after the first's last beat and, after a tile, used by the next tile, and sets sent with a pause after every length. Then, each after rst_n: short tiles back to back (16, 8, 8, 33 and 40 units, then 33, 32, 40, 33 and 128, then 31, 31, 31, 2 and 40) with a coder that returns each tile's lengths before it reads on, which must never stop the block; a set completing 300 cycles into a bank hold while the next tile's first unit, behind a one-unit tile, was taken 5 to 9 cycles (6 to 10 in final) before the hold, which that tile must use exactly when it has not read the tables, with a set sent right behind it that starts in the cycle of the swap and must be used by the next tile when the held tile used the first set, or else starts while the first set waits and must never be used; a second set sent in the same hold while the first waits behind an open tile, complete in the hold or still loading when it ends, which must be dropped (`cl_X_ready` high up to its last length, never used) while the held tile uses the first set, with a set of 143 lengths dropped behind it that still sets the load error; in the same case one lane's coder first reads its full banks, and there `cl_X_ready` must stay low until the first set is active and the second set is stored and used; and 18 64-unit Y tiles back to back with a lane A coder that reads 1 beat a cycle or 1 in 2, offers its 144 lengths in the cycle after a tile's last beat and reads on only once they are taken (lanes H, V and D always ready), where from the fifth tile on every lane A tile must be quantized with a table and the model may not accept none; 36 legal tiles of 64 to 256 units, Y, U and V in turn, back to back, with a coder in every lane that takes a beat on 30 to 70% of cycles, offers a tile's 144 lengths in the cycle after its last beat and reads on only once they are taken, where every set must be stored with no doubt in the model, every set complete before a later tile's first unit must be used, the model must name one set for every tile, or two where the newer one completed within the swap window of the tile's table read and the older is the set loaded before it, and `cl_X_ready` must be low in a hold in the cycle after the lane took the awaited bank's last beat while a set waits, which the run must see in a hold's last cycle; and lane A's coder taking that beat at the edge just before a hold's first cycle with a set waiting, placed there by idle cycles in front of the third tile, where `cl_a_ready` must be low in that first cycle and the set offered then must be used by the tile after the next.
      - cycle from which a set waits
    * - `config`
-     - Commits mid-frame, a Y tile after a Y tile, component 3, back-to-back field writes and commits, writes after a commit, queued commits, and a tile's first unit kept in the block by the bank hold while the next unit offers another component.
+     - Commits mid-frame, a Y tile after a Y tile, component 3, back-to-back field writes and commits, writes after a commit, queued commits, and a tile's first unit kept in the block by the bank hold while the next unit offers another component. In the final revision the commit mid-frame sets `CONTROL.WEIGHT_EN`, the back-to-back writes clear it and the queued commits set it again.
      -
    * - `saturation`
      - Largest coefficients, step widths 0, 1 and 16, shift 0, lambda 255 with code lengths 0 and 63, the drift case of 555s and 880s.
@@ -122,7 +122,7 @@
      - Reset values, every field with its reserved bits, read-only writes, ERROR for size, alignment and address, back-to-back accesses, other slaves' wait states, IDLE and BUSY.
      -
    * - `vectors`
-     - Every case of tests/cases, one after the other.
+     - Every case of tests/cases, one after the other. In the final revision the weighting cases of eco/cases follow, one of them with two commits in mid-frame that set and clear `CONTROL.WEIGHT_EN`.
      -
 
 Review findings
diff -ruN a/tb/cerise_tb.sv b/tb/cerise_tb.sv
--- a/tb/cerise_tb.sv
+++ b/tb/cerise_tb.sv
@@ -1467,10 +1467,10 @@
 
   task automatic test_config();
     configuration_t first = bench::make_configuration(1, 18, 26, 30, 9, 14, 'h432);
-    configuration_t second = bench::make_configuration(1, 40, 12, 50, 3, 60, 'h216);
+    configuration_t second = bench::make_configuration(3, 40, 12, 50, 3, 60, 'h216);
     configuration_t third = bench::make_configuration(0, 22, 33, 44, 11, 22, 'h555);
     configuration_t fourth = bench::make_configuration(1, 15, 17, 19, 5, 35, 'h123);
-    configuration_t fifth = bench::make_configuration(1, 27, 29, 31, 13, 50, 'h321);
+    configuration_t fifth = bench::make_configuration(3, 27, 29, 31, 13, 50, 'h321);
     transfer_t list[$];
     longint base;
     longint limit;
@@ -1548,6 +1548,7 @@
     check_status("queued commits");
     check_registers("queued commits");
     component_during_hold();
+    $display("FIGURE config_weighted_beats %0d", weighted_beats);
   endtask
 
   // The component of a tile is its first unit's, also when the bank hold keeps
@@ -2347,8 +2348,11 @@
     u_ahb.read_check(REG_COMMIT, 32'h0, "COMMIT after a commit");
   endtask
 
-  // Directed vectors of tests/cases, all in one run
+  // Directed vectors of tests/cases and the weighting cases of eco/cases, all in one run
+  localparam int VECTOR_CHANGES = 8;
+
   logic [31:0] vector_count [0:0];
+  logic [31:0] vector_changes [0:8 * VECTOR_CHANGES - 1];
   logic [31:0] vector_configuration [0:FIELDS - 1];
   logic [7:0]  vector_tables [0:4 * LENGTHS - 1];
   logic [63:0] vector_units [0:32767];
@@ -2364,18 +2368,24 @@
   task automatic test_vectors();
     string names[$] = '{"bound_lambda", "component_uv", "fold_entries", "framing", "r1_merge_keep", "r1_merge_zero", "r2_nonmonotone",
                         "r4_saturation", "random_mixed", "rdoq_off", "saturation_drop"};
+    string weighting[$] = '{"w_random", "w_saturation", "w_clip", "w_switch", "w_rdoq_off", "w_framing"};
+    string folders[$];
     bit first = 1;
 
-    foreach (names[n]) begin
-      string folder = {"tests/cases/", names[n], "/"};
+    foreach (names[n]) folders.push_back({"tests/cases/", names[n], "/"});
+    foreach (weighting[n]) folders.push_back({"eco/cases/", weighting[n], "/"});
+    foreach (folders[n]) begin
+      string folder = folders[n];
       string files[$] = '{"count.hex", "config.hex", "tables.hex", "units.hex", "levels.hex"};
       bit missing = 0;
       int count;
+      int changes;
+      longint base;
       configuration_t setup;
 
       foreach (files[f]) begin
         if (!readable({folder, files[f]})) begin
-          bench::fail($sformatf("vector %s: cannot read %s", names[n], files[f]));
+          bench::fail($sformatf("vector %s: cannot read %s", folder, files[f]));
           missing = 1;
         end
       end
@@ -2389,11 +2399,17 @@
       $readmemh({folder, "levels.hex"}, vector_expected);
       count = int'(vector_count[0]);
       if (count <= 0 || count > 32768 || vector_units[count - 1] == '1 || vector_tables[4 * LENGTHS - 1] == 8'hff) begin
-        bench::fail($sformatf("vector %s: files are short or malformed", names[n]));
+        bench::fail($sformatf("vector %s: files are short or malformed", folder));
         continue;
       end
       foreach (setup[field]) setup[field] = vector_configuration[field];
 
+      // Commits in mid-traffic: the units taken before each, then its fields
+      foreach (vector_changes[i]) vector_changes[i] = '1;
+      if (readable({folder, "changes.hex"})) $readmemh({folder, "changes.hex"}, vector_changes);
+      changes = 0;
+      while (changes < VECTOR_CHANGES && vector_changes[8 * changes] != '1) changes++;
+
       // Reset, configuration and the four sets before the first unit
       if (first) start(setup, -1);
       else begin
@@ -2413,6 +2429,7 @@
       for (int i = 0; i < count; i++) vector_levels.push_back(int'(vector_expected[i]));
       vector_index = 0;
       vector_mode = 1;
+      base = units_accepted;
       for (int i = 0; i < count; i++) begin
         unit_t unit;
         logic [63:0] line = vector_units[i];
@@ -2426,12 +2443,21 @@
         unit.coefficient[3] = int'($signed(line[13:0]));
         unit_queue.push_back(unit);
       end
-      finish_traffic($sformatf("vector %s", names[n]), 20000);
-      if (vector_index != count) bench::fail($sformatf("vector %s: %0d of %0d units taken", names[n], vector_index, count));
+      fork
+        for (int c = 0; c < changes; c++) begin
+          configuration_t word;
+          foreach (word[field]) word[field] = vector_changes[8 * c + 1 + field];
+          wait_units(base + longint'(vector_changes[8 * c]));
+          configure(word);
+        end
+        finish_traffic($sformatf("vector %s", folder), 20000);
+      join
+      if (vector_index != count) bench::fail($sformatf("vector %s: %0d of %0d units taken", folder, vector_index, count));
       vector_mode = 0;
-      check_status($sformatf("vector %s", names[n]));
-      bench::note($sformatf("vector %s: %0d units, %0d tiles", names[n], count, tiles.size()));
+      check_status($sformatf("vector %s", folder));
+      bench::note($sformatf("vector %s: %0d units, %0d tiles, %0d commits during traffic", folder, count, tiles.size(), changes));
     end
+    $display("FIGURE vectors_weighted_beats %0d", weighted_beats);
   endtask
 
   // Run selection, watchdog and verdict
diff -ruN a/tb/cerise_tb_pkg.sv b/tb/cerise_tb_pkg.sv
--- a/tb/cerise_tb_pkg.sv
+++ b/tb/cerise_tb_pkg.sv
@@ -252,6 +252,7 @@
   int     drain_max;
   int     start_max;
   longint beats_checked;
+  longint weighted_beats;
   longint words_checked;
   longint tiles_checked;
   longint compare_spread_max;
@@ -300,6 +301,7 @@
       drain_max = 0;
       start_max = 0;
       beats_checked = 0;
+      weighted_beats = 0;
       words_checked = 0;
       tiles_checked = 0;
       compare_spread_max = 0;
@@ -663,12 +665,6 @@
       value = saturated ? 65535 : int'(shifted);
     endfunction
 
-    static function void weigh(int weight, inout int value, inout bit saturated);
-      longint scaled = (longint'(value) * weight) >> 3;
-      if (scaled > 65535) saturated = 1;
-      value = scaled > 65535 ? 65535 : int'(scaled);
-    endfunction
-
     static function bit better(bit saturated, longint cost, bit best_saturated, longint best_cost);
       if (saturated != best_saturated) return !saturated;
       return cost < best_cost;
@@ -752,7 +748,15 @@
         distortion(magnitude, shift, value[2], saturated[2]);
         for (int node = 0; node < 3; node++) begin
           int index;
-          if (weighting) weigh(weight, value[node], saturated[node]);
+          longint scaled;
+
+          // Weighted in place, because Verilator passes an array element
+          // with a variable index to an inout argument in as 0
+          if (weighting) begin
+            scaled = (longint'(value[node]) * weight) >> 3;
+            if (scaled > 65535) saturated[node] = 1;
+            value[node] = scaled > 65535 ? 65535 : int'(scaled);
+          end
           index = magnitude_of[node] < rate_entries ? magnitude_of[node] : rate_entries;
           rate_after_value[node] = node < 2 ? set.value_value[index > 0 ? index - 1 : 0] : set.zero_run[0];
           rate_after_zero[node] = node < 2 ? set.value_zero[index > 0 ? index - 1 : 0] : 0;
@@ -1092,6 +1096,7 @@
       beat = read_beat_index[lane];
       beats = 4 * tile.words();
       beats_checked++;
+      if (revision == 2 && tile.setup[FIELD_CONTROL][1]) weighted_beats++;
 
       // The stream of a lane waits for its own bank and coder only
       if (beat == 0) begin
