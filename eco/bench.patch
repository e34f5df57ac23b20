diff --git a/design.json b/design.json
index 66d7f8c..fa2e4f9 100644
--- a/design.json
+++ b/design.json
@@ -59,7 +59,7 @@
     "plusargs": [
       "+test=workload",
       "+test=full_queue,saturate",
-      "+test=same_word",
+      "+test=saturated_bit,same_word",
       "+test=wrap",
       "+test=pairing",
       "+test=backpressure",
diff --git a/model/serow_model.sv b/model/serow_model.sv
index c8ad495..9569b00 100644
--- a/model/serow_model.sv
+++ b/model/serow_model.sv
@@ -205,6 +205,7 @@ package serow_model;
     int peak_count[BANKS];
     return_t returns[MACROPIXELS][RETURNS];
     int return_count[MACROPIXELS];
+    bit saturated[MACROPIXELS];
     bit [63:0] words[8];
 
     function new(int number = 0);
@@ -338,7 +339,7 @@ package serow_model;
         returns[m][k] = found[k];
     endfunction
 
-    static function bit [63:0] pack(int frame, int m, int index, bit empty, return_t value);
+    static function bit [63:0] pack(int frame, int m, int index, bit empty, bit saturated, return_t value);
       bit [63:0] word;
       word = 0;
       word[63:48] = 16'(frame);
@@ -347,12 +348,22 @@ package serow_model;
       word[44]    = empty;
       if (!empty) begin
         word[43:42] = 2'(value.score);
+        word[41]    = saturated;
         word[38:26] = 13'(value.range);
         word[25:0]  = 26'(value.amplitude);
       end
       return word;
     endfunction
 
+    // A count of 65,535 in bins 0 to N - 1 of any histogram of the macropixel
+    function bit saturated_in(int m, serow_config cfg);
+      for (int p = 0; p < PERIODS; p++)
+        for (int n = 0; n < cfg.nbins[p]; n++)
+          if (count[3 * m + p][n] >= MAX_COUNT)
+            return 1;
+      return 0;
+    endfunction
+
     // Eight result words of the frame on one configuration
     function void compute(serow_config cfg);
       return_t none;
@@ -363,11 +374,12 @@ package serow_model;
       end
       for (int m = 0; m < MACROPIXELS; m++) begin
         pair(m, cfg);
+        saturated[m] = saturated_in(m, cfg);
         for (int index = 0; index < RETURNS; index++)
           if (index < return_count[m])
-            words[2*m + index] = pack(number, m, index, 0, returns[m][index]);
+            words[2*m + index] = pack(number, m, index, 0, saturated[m], returns[m][index]);
           else
-            words[2*m + index] = pack(number, m, index, 1, none);
+            words[2*m + index] = pack(number, m, index, 1, 0, none);
       end
     endfunction
 
@@ -381,8 +393,8 @@ package serow_model;
   endclass
 
   function automatic string word_image(bit [63:0] word);
-    return $sformatf("%016h (frame %0d mp %0d idx %0d empty %0d conf %0d range %0d amp %0d)", word,
-                     word[63:48], word[47:46], word[45], word[44], word[43:42], word[38:26], word[25:0]);
+    return $sformatf("%016h (frame %0d mp %0d idx %0d empty %0d conf %0d sat %0d range %0d amp %0d)", word,
+                     word[63:48], word[47:46], word[45], word[44], word[43:42], word[41], word[38:26], word[25:0]);
   endfunction
 
   // ==========================================================================
diff --git a/tb/serow_tb.sv b/tb/serow_tb.sv
index ef7930e..4005b2f 100644
--- a/tb/serow_tb.sv
+++ b/tb/serow_tb.sv
@@ -182,6 +182,7 @@ module serow_tb;
   frame_check   open_check;
   frame_check   expected[$];
   int           frames_checked   = 0;
+  int           saturated_words  = 0;
   int           lanes            = 0;
   longint       last_e6          = -100000;
   longint       last_e7          = -100000;
@@ -444,6 +445,7 @@ module serow_tb;
       if (check.alive[k]) begin
         check.frame.compute(check.configs[k]);
         $display("    model, configuration %0d of %0d: %s", k + 1, check.configs.size(), check.configs[k].image());
+        $display("    saturated count in macropixel %0d: %0d", m, check.frame.saturated[m]);
         for (int h = 3 * m; h < 3 * m + 3; h++) begin
           int photons;
           int used;
@@ -489,6 +491,8 @@ module serow_tb;
     end else begin
       foreach (check.alive[k])
         check.alive[k] = check.alive[k] && (check.words[k][index] == word);
+      if (word[41])
+        saturated_words++;
     end
     if (verbose)
       $display("[%0d] result %s", core_cycle, word_image(word));
diff --git a/tb/serow_tests.svh b/tb/serow_tests.svh
index 7c9435c..ae32429 100644
--- a/tb/serow_tests.svh
+++ b/tb/serow_tests.svh
@@ -272,6 +272,7 @@
     task automatic test_same_word();
       serow_config cfg;
       bit [31:0] words[$];
+      int        saturated_before;
       watchdog_cycles = 170000;
       power_up();
       measure_rate = 1;
@@ -348,12 +349,79 @@
         words.push_back(photon_event(2, 0, 200));
         words.push_back(photon_event(2, 0, 201 - 124));
       end
+      saturated_before = saturated_words;
       send_all(words);
       end_frame();
       wait_results();
+      if (saturated_words != saturated_before + 4)
+        fail($sformatf("bench: %0d words of frame 10 carry the saturated bit, not both of macropixels 1 and 2",
+                       saturated_words - saturated_before));
       check_status("same_word");
     endtask
 
+    // ==========================================================================
+    // saturated_bit: one macropixel saturated in one period, the others not
+    // ==========================================================================
+
+    task automatic test_saturated_bit();
+      serow_config cfg;
+      bit [31:0] targets[$];
+      int        saturated_before;
+      watchdog_cycles = 310000;
+      power_up();
+      cfg = new();
+
+      // Two returns in every macropixel but macropixel 2, whose second word is
+      // empty and keeps the bit at zero in frame 51. No pulse reaches the bins
+      // counted to 65,534 and 65,535.
+      for (int m = 0; m < MACROPIXELS; m++) begin
+        plant_target(targets, m, 1500 * m + 377, cfg, 2);
+        if (m != 2)
+          plant_target(targets, m, 1500 * m + 2811, cfg, 1);
+      end
+      shuffle(targets);
+
+      step("Bin 999 of bank 7 to 65,535 and bin 0 of bank 5 to 65,534");
+      saturated_before = saturated_words;
+      start_frame(51);
+      send_all(targets);
+      for (int k = 0; k < 65534; k++) begin
+        send(photon_event(2, 1, 999));
+        send(photon_event(1, 2, 0));
+      end
+      send(photon_event(2, 1, 999));
+      end_frame();
+      wait_results();
+      if (saturated_words != saturated_before + 1)
+        fail($sformatf("bench: %0d words of frame 51 carry the saturated bit, not the first of macropixel 2",
+                       saturated_words - saturated_before));
+
+      step("Next frame with the same returns and no saturated count");
+      saturated_before = saturated_words;
+      run_frame(52, targets);
+      wait_results();
+      if (saturated_words != saturated_before)
+        fail("bench: a word of frame 52 carries the saturated bit");
+
+      // Period 0, which neither frame 51 nor same_word brings to 65,535. Bin 0
+      // of bank 0 is the first count that the scan reads, just after the clear.
+      step("Bin 0 of bank 0 to 65,535 and bin 1023 of bank 9 to 65,534");
+      saturated_before = saturated_words;
+      start_frame(53);
+      send_all(targets);
+      for (int k = 0; k < 65534; k++) begin
+        send(photon_event(0, 0, 0));
+        send(photon_event(3, 0, 1023));
+      end
+      send(photon_event(0, 0, 0));
+      end_frame();
+      wait_results();
+      if (saturated_words != saturated_before + 2)
+        fail($sformatf("bench: %0d words of frame 53 carry the saturated bit, not both of macropixel 0",
+                       saturated_words - saturated_before));
+      check_status("saturated_bit");
+    endtask
+
     // ==========================================================================
     // wrap: returns at bins 0, 1, N-2 and N-1 of every period
     // ==========================================================================
@@ -1683,20 +1751,21 @@
           step($sformatf("Test %s", names[k]));
         end
         case (names[k])
-          "workload":     test_workload();
-          "saturate":     test_saturate();
-          "full_queue":   test_full_queue();
-          "same_word":    test_same_word();
-          "wrap":         test_wrap();
-          "pairing":      test_pairing();
-          "backpressure": test_backpressure();
-          "malformed":    test_malformed();
-          "ring":         test_ring();
-          "resets":       test_resets();
-          "bist":         test_bist();
-          "random":       test_random();
-          "ready_race":   test_ready_race();
-          default:        fail($sformatf("unknown test %s", names[k]));
+          "workload":      test_workload();
+          "saturate":      test_saturate();
+          "full_queue":    test_full_queue();
+          "same_word":     test_same_word();
+          "saturated_bit": test_saturated_bit();
+          "wrap":          test_wrap();
+          "pairing":       test_pairing();
+          "backpressure":  test_backpressure();
+          "malformed":     test_malformed();
+          "ring":          test_ring();
+          "resets":        test_resets();
+          "bist":          test_bist();
+          "random":        test_random();
+          "ready_race":    test_ready_race();
+          default:         fail($sformatf("unknown test %s", names[k]));
         endcase
       end
     endtask
