diff --git a/rtl/slice/psc_rank_table.sv b/rtl/slice/psc_rank_table.sv
index e6ad67a..431a114 100644
--- a/rtl/slice/psc_rank_table.sv
+++ b/rtl/slice/psc_rank_table.sv
@@ -16,22 +16,22 @@ module psc_rank_table (
 
   // Tie rank bit 0 of each class
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class0_bit0 (.L(table_bit0[0]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class1_bit0 (.H(table_bit0[1]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class1_bit0 (.L(table_bit0[1]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class2_bit0 (.L(table_bit0[2]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class3_bit0 (.H(table_bit0[3]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class3_bit0 (.L(table_bit0[3]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class4_bit0 (.L(table_bit0[4]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class5_bit0 (.H(table_bit0[5]));
-  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class6_bit0 (.L(table_bit0[6]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class7_bit0 (.H(table_bit0[7]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class5_bit0 (.L(table_bit0[5]));
+  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class6_bit0 (.H(table_bit0[6]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class7_bit0 (.L(table_bit0[7]));
 
   // Tie rank bit 1 of each class
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class0_bit1 (.L(table_bit1[0]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class1_bit1 (.L(table_bit1[1]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class2_bit1 (.H(table_bit1[2]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class3_bit1 (.H(table_bit1[3]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class2_bit1 (.L(table_bit1[2]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class3_bit1 (.L(table_bit1[3]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class4_bit1 (.L(table_bit1[4]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class5_bit1 (.L(table_bit1[5]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class6_bit1 (.H(table_bit1[6]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class6_bit1 (.L(table_bit1[6]));
   (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class7_bit1 (.H(table_bit1[7]));
 
   // Tie rank bit 2 of each class
@@ -39,10 +39,10 @@ module psc_rank_table (
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class1_bit2 (.L(table_bit2[1]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class2_bit2 (.L(table_bit2[2]));
   (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class3_bit2 (.L(table_bit2[3]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class4_bit2 (.H(table_bit2[4]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class5_bit2 (.H(table_bit2[5]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class6_bit2 (.H(table_bit2[6]));
-  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_tie_class7_bit2 (.H(table_bit2[7]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class4_bit2 (.L(table_bit2[4]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class5_bit2 (.L(table_bit2[5]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class6_bit2 (.L(table_bit2[6]));
+  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie_class7_bit2 (.L(table_bit2[7]));
 
   // Invert the class bits
   (* dont_touch = "true" *) INVx1_ASAP7_75t_R u_class_low0 (.A(class_id[0]), .Y(class_low[0]));
diff --git a/tb/psc_model.sv b/tb/psc_model.sv
index 597531e..8b5566a 100644
--- a/tb/psc_model.sv
+++ b/tb/psc_model.sv
@@ -28,9 +28,9 @@ package psc_model;
     return ADDRESS_COUNTERS + 12'(32 * port + 4 * counter);
   endfunction
 
-  // The ECO revision changes only this table (classes 0 to 5 at rank 0, 6 at 1, 7 at 2).
+  // Classes 0 to 5 share rank 0, class 6 takes rank 1 and class 7 rank 2
   function automatic int rank_of(int class_id);
-    return class_id;
+    return class_id >= 6 ? class_id - 5 : 0;
   endfunction
 
   function automatic bit address_mapped(logic [11:0] address);
@@ -112,6 +112,10 @@ package psc_model;
     int low_cycles[PORTS];
     int longest_low[PORTS];
 
+    // pairs of the last order check that decided between ranks, and by tick between classes
+    int pairs_across_ranks;
+    int tick_pairs_across_classes;
+
     function new();
       faults = 0;
       reported = 0;
@@ -423,7 +427,7 @@ package psc_model;
     // position `first` on must not be behind a later one in the sequencer order. Frames whose first
     // beats were accepted at least tick_cycles apart have distinct ticks, and closer ones may share a
     // tick. Ticks are compared only while the frame that left first was younger than 1,022 ticks when
-    // it left, because aged frames of one rank are equal. With tick_cycles at 0 only classes count.
+    // it left, because aged frames of one rank are equal. With tick_cycles at 0 only ranks count.
     function void check_sequencer_order(int port, int first, int tick_cycles, int first_id, int last_id);
       frame_record early;
       frame_record late;
@@ -431,6 +435,8 @@ package psc_model;
       int by_tick;
       checked = 0;
       by_tick = 0;
+      pairs_across_ranks = 0;
+      tick_pairs_across_classes = 0;
       for (int i = first; i < delivered[port].size(); i++) begin
         early = delivered[port][i];
         if (early.id < first_id || early.id > last_id)
@@ -440,19 +446,24 @@ package psc_model;
           if (late.id < first_id || late.id > last_id)
             continue;
           checked++;
+          if (rank_of(late.class_id) != rank_of(early.class_id))
+            pairs_across_ranks++;
           if (rank_of(late.class_id) > rank_of(early.class_id))
             fault($sformatf("egress %0d: frame %0d (class %0d) left ahead of frame %0d (class %0d)", port, early.id,
                             early.class_id, late.id, late.class_id));
           else if (tick_cycles > 0 && rank_of(late.class_id) == rank_of(early.class_id) &&
                    early.first_out - early.first_in < 1022 * tick_cycles) begin
             by_tick++;
+            if (late.class_id != early.class_id)
+              tick_pairs_across_classes++;
             if (early.first_in - late.first_in >= tick_cycles)
               fault($sformatf("egress %0d: frame %0d (class %0d, in at %0d) left ahead of older frame %0d (in at %0d)",
                               port, early.id, early.class_id, early.first_in, late.id, late.first_in));
           end
         end
       end
-      $display("  order checked on %0d pairs of frames at egress %0d, %0d of them by tick", checked, port, by_tick);
+      $display("  order checked on %0d pairs of frames at egress %0d, %0d of them by tick (%0d across classes), %0d across ranks",
+               checked, port, by_tick, tick_pairs_across_classes, pairs_across_ranks);
       if (checked == 0)
         fault($sformatf("egress %0d: no frames to check the order on", port));
     endfunction
diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index 2818830..8f3cd46 100644
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1031,14 +1031,72 @@ module psc_tb;
     model.check_all_delivered();
     run_late_class7();
     run_late_pairs();
+    run_rank_groups();
+  endtask
+
+  // Rank groups. A paused egress is loaded with 24 frames, one every eight cycles at two cycles a
+  // tick. In the first round their classes run down from 5 to 0 as the ticks rise, four times over,
+  // so only the shared rank puts them in tick order. In the second round classes 6 and 7 come in
+  // among them, each younger than some frames of every lower rank, which it must pass by rank alone.
+  task automatic load_rank_groups(int egress, int sources[4], bit upper_ranks);
+    int classes[8] = '{5, 7, 4, 3, 6, 2, 1, 0};
+    for (int i = 0; i < 24; i++)
+      send(sources[i % 4], egress, upper_ranks ? classes[i % 8] : 5 - i % 6, random_range(257, 400), cycle + 1 + 8 * i,
+           1);
+  endtask
+
+  task automatic run_rank_groups();
+    int odd[4] = '{1, 3, 5, 7};
+    int even[4] = '{0, 2, 4, 6};
+    int egress[2];
+    int base[2];
+    int first_id;
+    $display("[%0d] rank groups: start after %0d faults", cycle, model.faults);
+    apb_write(ADDRESS_TICK_INTERVAL, 2);
+    expect_read(ADDRESS_TICK_INTERVAL, 2, "TICK_INTERVAL");
+    for (int round = 0; round < 2; round++) begin
+      egress[0] = round + 1;
+      egress[1] = round + 5;
+      if (round == 0)
+        $display("[%0d] rank groups: egresses %0d and %0d paused and loaded with 24 frames of classes 0 to 5 each",
+                 cycle, egress[0], egress[1]);
+      else
+        $display("[%0d] rank groups: egresses %0d and %0d paused and loaded with 24 frames of all classes each", cycle,
+                 egress[0], egress[1]);
+      egress_hold[egress[0]] = 1;
+      egress_hold[egress[1]] = 1;
+      wait_cycles(2);
+      first_id = next_id;
+      load_rank_groups(egress[0], odd, round == 1);
+      load_rank_groups(egress[1], even, round == 1);
+      wait_ingress_idle("rank groups, load", 3000);
+      wait_cycles(60);
+      for (int i = 0; i < 2; i++)
+        base[i] = model.delivered[egress[i]].size();
+      $display("[%0d] rank groups: resuming", cycle);
+      egress_hold[egress[0]] = 0;
+      egress_hold[egress[1]] = 0;
+      wait_drained("rank groups", 4000);
+
+      // the first two frames were taken before the pause ended
+      for (int i = 0; i < 2; i++) begin
+        model.check_sequencer_order(egress[i], base[i] + 2, 2, first_id, next_id - 1);
+        if (model.tick_pairs_across_classes == 0)
+          model.fault($sformatf("rank groups: egress %0d ordered no two classes of one rank by tick", egress[i]));
+        if (round == 1 && model.pairs_across_ranks == 0)
+          model.fault($sformatf("rank groups: egress %0d ordered no two frames by rank", egress[i]));
+      end
+    end
+    model.check_all_delivered();
+    $display("[%0d] rank groups: end, %0d faults so far", cycle, model.faults);
   endtask
 
   // Two late inserts in one cycle. A paused egress holds two class 0 frames and then takes 22 frames
   // of 64 bytes, most of class c and every fifth of class c + 1, which fill its sequencer to all but
   // two places. Two class c frames whose first beats came before all of them complete their first
   // cells on the same edge and enter the sequencer together, as insert A and insert B, so each new
-  // key is compared with every held key. Both must leave behind the class c + 1 frames and ahead of
-  // every other class c frame.
+  // key is compared with every held key. Both must leave ahead of every other frame of their rank,
+  // and behind the class c + 1 frames where that class has a higher rank.
   task automatic load_late_pair(int egress, int sources[4], int class_id);
     longint start;
     start = cycle + 1;
diff --git a/tb/unit/sequencer_tb.sv b/tb/unit/sequencer_tb.sv
index a601358..f3e566d 100644
--- a/tb/unit/sequencer_tb.sv
+++ b/tb/unit/sequencer_tb.sv
@@ -55,7 +55,7 @@ module sequencer_tb;
   model_key_t model_queue [$];
 
   function automatic int rank_of_class(int class_id);
-    return class_id;
+    return class_id >= 6 ? class_id - 5 : 0;
   endfunction
 
   function automatic bit aged_at(logic [TICK_BITS-1:0] now, logic [TICK_BITS-1:0] tick);
