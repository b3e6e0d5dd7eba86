--- a/tests/chain_tb.sv
+++ b/tests/chain_tb.sv
@@ -11,6 +11,7 @@
   localparam int EAST_LEAD = 32;
   localparam int EAST_LAG = 64;
   localparam int RESET_EDGES = 3;
+  localparam logic [3:0] SOLVER_COMMIT = 4'd9;
   localparam int SUBARRAYS = 8;
   localparam int SUBCARRIERS = 1584;
   localparam real PI = 3.14159265358979;
@@ -20,13 +21,7 @@
   string reset_point = "middle";
   string skew_name = "";
   bit  preset_skew = 0;
-  bit  late = 0;
   int  seed = 1;
-  int  reset_instance = -1;
-  int  reset_symbol = -1;
-  int  reset_cycle = -1;
-  int  reset_last_cycle = -1;
-  int  reset_gap = -1;
   int  stage = 0;
   int  start_cycle = 0;
   int  finished = 0;
@@ -65,6 +60,7 @@
 
   // Per-carrier results for the latency figure
   int tlast_cycles [CARRIERS][$];
+  int tlast_tags [CARRIERS][$];
   int first_cycles [CARRIERS][$];
   int first_inputs [CARRIERS][$];
   int skew [CARRIERS];
@@ -74,7 +70,35 @@
 
   // Cycle in which a west sum of each tag last reached the carrier
   int west_cycle [CARRIERS][int];
-  int reset_west = -1;
+
+  // Reset plan of the vectors, one entry per reset
+  // A reset falls at beat RESET_BEAT of its symbol, after the last beat and before the sum leaves, or while the
+  // total of the symbol passes. A reset with a release is held into that symbol and lets go at beat RESET_BEAT.
+  localparam int RESET_INSIDE = 0;
+  localparam int RESET_SUM = 1;
+  localparam int RESET_TOTAL = 2;
+  localparam int RESET_BEAT = 1584;
+  int reset_count = 0;
+  int reset_instance [$];
+  int reset_symbol [$];
+  int reset_kind [$];
+  int reset_release [$];
+  int reset_phase [$];
+  bit reset_reached [$];
+  int reset_cycle [$];
+  int reset_last_cycle [$];
+  int reset_gap [$];
+  int reset_west [$];
+  int reset_tag [$];
+
+  // Whether each carrier's cascade was in reset when the total of a tag reached its east edge
+  bit total_in_reset [CARRIERS][int];
+
+  // Cycle in which each carrier's local sum of a tag was ready
+  int local_cycle [CARRIERS][int];
+
+  // Solver restarts seen, by tag
+  bit restart_seen [CARRIERS][int];
 
   // Cycle in which each symbol's local sum was ready
   int ready_cycle [CARRIERS][int];
@@ -274,13 +298,45 @@
     // Time the local sum of each symbol
     // The local sum has no port, so this reads the solver's output inside the instance.
     always @(posedge clk) begin
-      if (stage >= 2 && rst_n[i] === 1'b1 && dut.loc_valid === 1'b1)
+      if (stage >= 2 && rst_n[i] === 1'b1 && dut.loc_valid === 1'b1) begin
+        local_cycle[i][int'(dut.loc_tag)] = agent.cycle;
         foreach (agent.tlast_tag[k])
           if (agent.tlast_tag[k] == dut.loc_tag) begin
             ready_cycle[i][k] = agent.cycle;
             $display("carrier %0d: local sum of symbol %0d ready %0d cycles after its last beat", i, k,
                      agent.cycle - agent.tlast_cycle[k]);
           end
+      end
+    end
+
+    // Note whether the cascade was in reset when a total reached the east edge
+    // The east input register takes the pulse at this edge, so the reset that counts is the one before it.
+    always @(posedge clk)
+      if (stage >= 2 && total_valid[i + 1] === 1'b1)
+        total_in_reset[i][int'(total_tag[i + 1])] = dut.rst_cascade === 1'b1;
+
+    // Check each restart decision of the solver against the model
+    // The decision is taken in the commit state of a symbol that has its total, and the model lists one for every
+    // such symbol.
+    always @(posedge clk) begin
+      string key;
+      string seen;
+      string model;
+      int tag;
+      if (stage >= 2 && dut.u_solver.state == SOLVER_COMMIT && dut.u_solver.timed_out === 1'b0) begin
+        tag = int'(dut.u_solver.symbol_tag);
+        key = $sformatf("%0d.restart_%0d", i, tag);
+        restart_seen[i][tag] = 1;
+        seen = dut.u_solver.restart === 1'b1 ? "restarted" : "kept";
+        if (!agent.expect_value.exists(key)) begin
+          agent.fail($sformatf("solver closed symbol %0d with a total, which the model does not", tag));
+        end else if (int'(dut.u_solver.restart) != int'(agent.expect_value[key])) begin
+          model = agent.expect_value[key] != 0 ? "restarts" : "keeps it";
+          agent.fail($sformatf("solver %s the origin at symbol %0d, the model %s", seen, tag, model));
+        end else if (dut.u_solver.restart === 1'b1) begin
+          $display("carrier %0d: origin restarted at symbol %0d", i, tag);
+        end
+      end
     end
 
     // Measure the rotation of each symbol's weights against the DMRS symbol they were estimated in
@@ -362,12 +418,13 @@
       int size;
       int target;
       int delay;
+      int tag;
       agent.name = $sformatf("carrier %0d", i);
       wait (stage >= 1);
       agent.seed(seed * 4 + i);
       agent.case_restart();
       agent.load_case(folder, $sformatf("%0d", i));
-      if (i == reset_instance)
+      if (carrier_reset(i))
         agent.read_output({folder, $sformatf("/out%0d_reset.hex", i)}, 1);
       agent.apply_config(0);
       agent.sink_check = 1;
@@ -381,64 +438,122 @@
       agent.pace_start = start_cycle + skew[i];
       agent.source_start(agent.in_data.size());
 
-      // Reset this carrier in mid-symbol
-      if (i == reset_instance && !late) begin
-        target = agent.symbol_first[reset_symbol] + 1584;
-        while (agent.source_index < target && !broken)
-          @(posedge clk);
-        @(posedge clk);
-        #(period_ns * real'(agent.random_range(2, 98)) / 100.0);
-        $display("carrier %0d: rst_n at beat 1584 of symbol %0d", i, reset_symbol);
-        rst_n[i] = 0;
-        agent.compute_reset(1);
-        #(RESET_NS);
-        rst_n[i] = 1;
-      end
+      // Apply the resets of this carrier in the order of the plan
+      for (int j = 0; j < reset_count && !broken; j++) begin
+        if (reset_instance[j] != i)
+          continue;
 
-      // Reset this carrier between the last beat of a symbol and its sum
-      // The shortest gap of the earlier symbols bounds the reset point, and the edges that the reset needs to
-      // reach the cascade must fit in it too.
-      if (i == reset_instance && late) begin
-        while (agent.tlast_cycle.size() <= reset_symbol && !broken)
+        // Reset in mid-symbol, at the same time as every other carrier reset inside the same symbol
+        if (reset_kind[j] == RESET_INSIDE) begin
+          target = agent.symbol_first[reset_symbol[j]] + RESET_BEAT;
+          while (agent.source_index < target && !broken)
+            @(posedge clk);
+          reset_reached[j] = 1;
+          while (!inside_group_reached(j) && !broken)
+            @(posedge clk);
           @(posedge clk);
-        reset_last_cycle = agent.tlast_cycle[reset_symbol];
-        foreach (sum_gap[i][k])
-          if (k < reset_symbol && (reset_gap < 0 || sum_gap[i][k] < reset_gap))
-            reset_gap = sum_gap[i][k];
-        if (reset_gap < 4 * RESET_EDGES) begin
-          agent.fail($sformatf("no room for a reset between the last beat and the sum (%0d cycles)", reset_gap));
-          broken = 1;
-        end else if (i > 0) begin
-          // Reset an instance with a west neighbour only once it holds the west sum, so that the reset clears it
-          while (!west_cycle[i].exists(int'(agent.tlast_tag[reset_symbol])) && !broken)
+          #(period_ns * real'(reset_phase[j]) / 100.0);
+          $display("carrier %0d: rst_n at beat %0d of symbol %0d", i,
+                   agent.source_index - agent.symbol_first[reset_symbol[j]], reset_symbol[j]);
+          reset_cycle[j] = agent.cycle;
+          rst_n[i] = 0;
+          agent.compute_reset(1);
+          #(RESET_NS);
+          rst_n[i] = 1;
+        end
+
+        // Reset between the last beat of a symbol and its sum
+        // The shortest gap of the earlier symbols bounds the reset point, and the edges that the reset needs to
+        // reach the cascade must fit in it too.
+        if (reset_kind[j] == RESET_SUM) begin
+          while (agent.tlast_cycle.size() <= reset_symbol[j] && !broken)
             @(posedge clk);
-          reset_west = west_cycle[i][int'(agent.tlast_tag[reset_symbol])];
-          $display("carrier %0d: west sum of symbol %0d came %0d cycles after its last beat", i, reset_symbol,
-                   reset_west - reset_last_cycle);
-          target = reset_west + 2;
-          if (target < reset_last_cycle + reset_gap / 4)
-            target = reset_last_cycle + reset_gap / 4;
-          if (target > reset_last_cycle + reset_gap - 4 * RESET_EDGES) begin
-            agent.fail($sformatf("west sum of symbol %0d came %0d cycles after the last beat, no room for a reset",
-                                 reset_symbol, reset_west - reset_last_cycle));
+          reset_last_cycle[j] = agent.tlast_cycle[reset_symbol[j]];
+          reset_tag[j] = int'(agent.tlast_tag[reset_symbol[j]]);
+          foreach (sum_gap[i][k])
+            if (k < reset_symbol[j] && (reset_gap[j] < 0 || sum_gap[i][k] < reset_gap[j]))
+              reset_gap[j] = sum_gap[i][k];
+          if (reset_gap[j] < 4 * RESET_EDGES) begin
+            agent.fail($sformatf("no room for a reset between the last beat and the sum (%0d cycles)", reset_gap[j]));
             broken = 1;
+          end else if (i > 0) begin
+            // Reset an instance with a west neighbour only once it holds the west sum, so that the reset clears it
+            while (!west_cycle[i].exists(int'(agent.tlast_tag[reset_symbol[j]])) && !broken)
+              @(posedge clk);
+            reset_west[j] = west_cycle[i][int'(agent.tlast_tag[reset_symbol[j]])];
+            $display("carrier %0d: west sum of symbol %0d came %0d cycles after its last beat", i, reset_symbol[j],
+                     reset_west[j] - reset_last_cycle[j]);
+            target = reset_west[j] + 2;
+            if (target < reset_last_cycle[j] + reset_gap[j] / 4)
+              target = reset_last_cycle[j] + reset_gap[j] / 4;
+            if (target > reset_last_cycle[j] + reset_gap[j] - 4 * RESET_EDGES) begin
+              agent.fail($sformatf("west sum of symbol %0d came %0d cycles after the last beat, no room for a reset",
+                                   reset_symbol[j], reset_west[j] - reset_last_cycle[j]));
+              broken = 1;
+            end else begin
+              delay = agent.random_range(target - reset_last_cycle[j], reset_gap[j] - 4 * RESET_EDGES);
+            end
           end else begin
-            delay = agent.random_range(target - reset_last_cycle, reset_gap - 4 * RESET_EDGES);
+            delay = agent.random_range(reset_gap[j] / 4, reset_gap[j] / 2);
+          end
+          if (!broken) begin
+            while (agent.cycle < reset_last_cycle[j] + delay)
+              @(posedge clk);
+            #(period_ns * real'(agent.random_range(2, 98)) / 100.0);
+            reset_cycle[j] = agent.cycle;
+            $display("carrier %0d: rst_n %0d cycles after the last beat of symbol %0d, earlier sums after %0d or more",
+                     i, reset_cycle[j] - reset_last_cycle[j], reset_symbol[j], reset_gap[j]);
+            rst_n[i] = 0;
+            agent.compute_reset(1);
+            #(RESET_NS);
+            if (reset_release[j] < 0)
+              rst_n[i] = 1;
+          end
+
+          // Hold the reset into the release symbol and drop the beats that fall due meanwhile, as the radio goes on
+          // sending them, so that the carrier resumes in step with the others. The cascade lines of the dropped
+          // symbols are skipped with them.
+          if (!broken && reset_release[j] >= 0) begin
+            agent.source_withdraw();
+            target = agent.symbol_first[reset_release[j]] + RESET_BEAT;
+            while (agent.cycle < agent.pace_start + target * BEAT_INTERVAL && !broken)
+              @(posedge clk);
+            for (int k = agent.source_index; k < target; k++)
+              if (agent.in_last[k])
+                agent.last_count++;
+            $display("carrier %0d: rst_n released at beat %0d of symbol %0d, beats %0d to %0d dropped", i, RESET_BEAT,
+                     reset_release[j], agent.source_index, target - 1);
+            agent.source_index = target;
+            rst_n[i] = 1;
+            agent.source_start(agent.in_data.size());
           end
-        end else begin
-          delay = agent.random_range(reset_gap / 4, reset_gap / 2);
         end
-        if (!broken) begin
-          while (agent.cycle < reset_last_cycle + delay)
+
+        // Reset while the total passes, once the carrier's own sum has left
+        // The east end sends its total four cycles after it holds both its local sum and the west sum, and the
+        // reset reaches the cascade in two.
+        if (reset_kind[j] == RESET_TOTAL) begin
+          while (agent.tlast_cycle.size() <= reset_symbol[j] && !broken)
             @(posedge clk);
-          #(period_ns * real'(agent.random_range(2, 98)) / 100.0);
-          reset_cycle = agent.cycle;
-          $display("carrier %0d: rst_n %0d cycles after the last beat of symbol %0d, earlier sums after %0d or more",
-                   i, reset_cycle - reset_last_cycle, reset_symbol, reset_gap);
-          rst_n[i] = 0;
-          agent.compute_reset(1);
-          #(RESET_NS);
-          rst_n[i] = 1;
+          tag = int'(agent.tlast_tag[reset_symbol[j]]);
+          reset_tag[j] = tag;
+          reset_last_cycle[j] = agent.tlast_cycle[reset_symbol[j]];
+          while (!(local_cycle[CARRIERS - 1].exists(tag) && west_cycle[CARRIERS - 1].exists(tag)) && !broken)
+            @(posedge clk);
+          if (!sum_gap[i].exists(reset_symbol[j])) begin
+            agent.fail($sformatf("own sum of symbol %0d has not left when the east end closes the chain",
+                                 reset_symbol[j]));
+            broken = 1;
+          end else begin
+            #(period_ns * real'(agent.random_range(2, 98)) / 100.0);
+            reset_cycle[j] = agent.cycle;
+            $display("carrier %0d: rst_n %0d cycles after the last beat of symbol %0d, as the east end closes %s", i,
+                     reset_cycle[j] - reset_last_cycle[j], reset_symbol[j], "the chain");
+            rst_n[i] = 0;
+            agent.compute_reset(1);
+            #(RESET_NS);
+            rst_n[i] = 1;
+          end
         end
       end
 
@@ -469,8 +584,10 @@
                          expected_value(i, "reg_errors", 0), 0);
 
       // Hand over the timing records
-      foreach (agent.tlast_cycle[k])
+      foreach (agent.tlast_cycle[k]) begin
         tlast_cycles[i].push_back(agent.tlast_cycle[k]);
+        tlast_tags[i].push_back(int'(agent.tlast_tag[k]));
+      end
       foreach (agent.out_first_cycle[k]) begin
         first_cycles[i].push_back(agent.out_first_cycle[k]);
         first_inputs[i].push_back(agent.out_input_index[k]);
@@ -479,6 +596,14 @@
     end
   end
 
+  function automatic longint expected_plan(int index, string key, longint fallback);
+    string name;
+    name = $sformatf("reset%0d.%s", index, key);
+    if (carrier[0].agent.expect_value.exists(name))
+      return carrier[0].agent.expect_value[name];
+    return fallback;
+  endfunction
+
   function automatic longint expected_value(int index, string key, longint fallback);
     string name;
     name = $sformatf("%0d.%s", index, key);
@@ -537,25 +662,74 @@
       totals_seen++;
     end
 
-  // Check that the reset fell between the last beat and the sum
-  function automatic void check_reset_point();
-    if (reset_cycle < 0) begin
-      carrier[0].agent.fail("no reset after the last beat");
-      return;
+  // Tell whether a carrier is reset anywhere in the plan
+  function automatic bit carrier_reset(int index);
+    foreach (reset_instance[j])
+      if (reset_instance[j] == index)
+        return 1;
+    return 0;
+  endfunction
+
+  // Tell whether every carrier reset inside the same symbol as reset j has reached its reset beat
+  function automatic bit inside_group_reached(int j);
+    foreach (reset_kind[k])
+      if (reset_kind[k] == RESET_INSIDE && reset_symbol[k] == reset_symbol[j] && !reset_reached[k])
+        return 0;
+    return 1;
+  endfunction
+
+  // Check that each reset fell where the plan puts it
+  function automatic void check_reset_points();
+    int index;
+    for (int j = 0; j < reset_count; j++) begin
+      index = reset_instance[j];
+      if (reset_cycle[j] < 0) begin
+        carrier[0].agent.fail($sformatf("carrier %0d: no reset in symbol %0d", index, reset_symbol[j]));
+        continue;
+      end
+
+      // Between the last beat and the sum, with the west sum held
+      if (reset_kind[j] == RESET_SUM) begin
+        if (reset_cycle[j] <= reset_last_cycle[j])
+          carrier[0].agent.fail($sformatf("rst_n at cycle %0d, not after the last beat of symbol %0d at cycle %0d",
+                                          reset_cycle[j], reset_symbol[j], reset_last_cycle[j]));
+        if (reset_cycle[j] + RESET_EDGES > reset_last_cycle[j] + reset_gap[j])
+          carrier[0].agent.fail($sformatf("rst_n at cycle %0d reaches the cascade after the sum is due at cycle %0d",
+                                          reset_cycle[j], reset_last_cycle[j] + reset_gap[j]));
+        if (sum_gap[index].exists(reset_symbol[j]))
+          carrier[0].agent.fail($sformatf("carrier %0d sent the sum of symbol %0d after %0d cycles, %s %0d", index,
+                                          reset_symbol[j], sum_gap[index][reset_symbol[j]], "rst_n came after",
+                                          reset_cycle[j] - reset_last_cycle[j]));
+        if (index > 0 && (reset_west[j] < 0 || reset_west[j] >= reset_cycle[j]))
+          carrier[0].agent.fail($sformatf("rst_n at cycle %0d, before the west sum of symbol %0d arrived",
+                                          reset_cycle[j], reset_symbol[j]));
+      end
+
+      // While the total passes
+      if (reset_kind[j] == RESET_TOTAL &&
+          !(total_in_reset[index].exists(reset_tag[j]) && total_in_reset[index][reset_tag[j]]))
+        carrier[0].agent.fail($sformatf("the total of symbol %0d reached carrier %0d with its cascade out of reset",
+                                        reset_symbol[j], index));
     end
-    if (reset_cycle <= reset_last_cycle)
-      carrier[0].agent.fail($sformatf("rst_n at cycle %0d, not after the last beat of symbol %0d at cycle %0d",
-                                      reset_cycle, reset_symbol, reset_last_cycle));
-    if (reset_cycle + RESET_EDGES > reset_last_cycle + reset_gap)
-      carrier[0].agent.fail($sformatf("rst_n at cycle %0d reaches the cascade after the sum is due at cycle %0d",
-                                      reset_cycle, reset_last_cycle + reset_gap));
-    if (sum_gap[reset_instance].exists(reset_symbol))
-      carrier[0].agent.fail($sformatf("carrier %0d sent the sum of symbol %0d after %0d cycles, rst_n came after %0d",
-                                      reset_instance, reset_symbol, sum_gap[reset_instance][reset_symbol],
-                                      reset_cycle - reset_last_cycle));
-    if (reset_instance > 0 && (reset_west < 0 || reset_west >= reset_cycle))
-      carrier[0].agent.fail($sformatf("rst_n at cycle %0d, before the west sum of symbol %0d arrived", reset_cycle,
-                                      reset_symbol));
+  endfunction
+
+  // Check that the solver of every carrier took each restart decision that the model lists
+  function automatic void check_restarts_seen();
+    string key;
+    int checked;
+    checked = 0;
+    for (int c = 0; c < CARRIERS; c++)
+      for (int tag = 0; tag < 16; tag++) begin
+        key = $sformatf("%0d.restart_%0d", c, tag);
+        if (!carrier[0].agent.expect_value.exists(key))
+          continue;
+        if (restart_seen[c].exists(tag))
+          checked++;
+        else
+          carrier[0].agent.fail($sformatf("carrier %0d: no restart decision at symbol %0d, which the model closes %s",
+                                          c, tag, "with a total"));
+      end
+    $display("%0d restart decisions checked against the model", checked);
   endfunction
 
   // Read the rotation that the model allows each carrier's symbols
@@ -678,11 +852,13 @@
   endfunction
 
   // Worst first-weight latency, from the latest carrier's last beat
+  // Symbols are matched by tag, because a carrier held in reset drops whole symbols.
   function automatic int chain_latency();
     int worst;
     int latest;
     int first;
     int symbol;
+    int taken;
     int complete;
     worst = 0;
     for (int k = 0; k < tlast_cycles[0].size(); k++) begin
@@ -690,15 +866,19 @@
       first = 0;
       complete = 1;
       for (int c = 0; c < CARRIERS; c++) begin
+        taken = -1;
+        foreach (tlast_tags[c][n])
+          if (tlast_tags[c][n] == tlast_tags[0][k])
+            taken = n;
         symbol = -1;
         foreach (first_inputs[c][j])
-          if (first_inputs[c][j] == k)
+          if (taken >= 0 && first_inputs[c][j] == taken)
             symbol = j;
-        if (symbol < 0 || k >= tlast_cycles[c].size()) begin
+        if (symbol < 0) begin
           complete = 0;
         end else begin
-          if (tlast_cycles[c][k] > latest)
-            latest = tlast_cycles[c][k];
+          if (tlast_cycles[c][taken] > latest)
+            latest = tlast_cycles[c][taken];
           if (first_cycles[c][symbol] > first)
             first = first_cycles[c][symbol];
         end
@@ -719,9 +899,11 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("reset_point=%s", reset_point));
     void'($value$plusargs("skew=%s", skew_name));
-    late = reset_point == "late" || reset_point == "late_east" || skew_name != "";
-    if (reset_point != "middle" && reset_point != "late" && reset_point != "late_east") begin
-      $display("ERROR +reset_point=%s, expected middle, late or late_east", reset_point);
+    if (reset_point != "middle" && reset_point != "late" && reset_point != "late_east" &&
+        reset_point != "held_east" && reset_point != "middle_sum" && reset_point != "middle_total" &&
+        reset_point != "east_then_middle" && reset_point != "middle_then_east" && reset_point != "all") begin
+      $display("ERROR +reset_point=%s, expected middle, late, late_east, held_east, middle_sum, middle_total, %s",
+               reset_point, "east_then_middle, middle_then_east or all");
       broken = 1;
     end
     if (skew_name != "" && reset_point != "middle") begin
@@ -732,7 +914,7 @@
       folder = {folder, "/chain4"};
     if (skew_name != "")
       folder = {folder, "_skew_", skew_name};
-    else if (late)
+    else if (reset_point != "middle")
       folder = {folder, "_", reset_point};
     for (int c = 0; c < CARRIERS; c++)
       rst_n[c] = 1;
@@ -740,20 +922,42 @@
     for (int c = 0; c < CARRIERS; c++)
       skew[c] = carrier[0].agent.random_range(0, MAX_SKEW);
 
-    // Read where the reset goes
+    // Read where the resets go
     carrier[0].agent.read_expect({folder, "/expect.txt"});
-    if (carrier[0].agent.expect_value.exists("reset_instance"))
-      reset_instance = int'(carrier[0].agent.expect_value["reset_instance"]);
-    if (carrier[0].agent.expect_value.exists("reset_symbol"))
-      reset_symbol = int'(carrier[0].agent.expect_value["reset_symbol"]);
-    if (reset_instance < 0 || reset_instance >= CARRIERS || reset_symbol < 1) begin
-      $display("ERROR %s/expect.txt names no reset_instance and reset_symbol", folder);
+    if (carrier[0].agent.expect_value.exists("resets"))
+      reset_count = int'(carrier[0].agent.expect_value["resets"]);
+    if (reset_count < 1) begin
+      $display("ERROR %s/expect.txt names no resets", folder);
       broken = 1;
     end
-    if (late != carrier[0].agent.expect_value.exists("reset_after_last")) begin
-      $display("ERROR %s holds no vectors for a reset at the %s point", folder, reset_point);
-      broken = 1;
+    for (int j = 0; j < reset_count; j++) begin
+      reset_instance.push_back(int'(expected_plan(j, "instance", -1)));
+      reset_symbol.push_back(int'(expected_plan(j, "symbol", -1)));
+      reset_kind.push_back(int'(expected_plan(j, "point", -1)));
+      reset_release.push_back(int'(expected_plan(j, "release", -1)));
+      reset_phase.push_back(carrier[0].agent.random_range(2, 98));
+      reset_reached.push_back(0);
+      reset_cycle.push_back(-1);
+      reset_last_cycle.push_back(-1);
+      reset_gap.push_back(-1);
+      reset_west.push_back(-1);
+      reset_tag.push_back(-1);
+      if (reset_instance[j] < 0 || reset_instance[j] >= CARRIERS || reset_symbol[j] < 1 || reset_kind[j] < 0 ||
+          reset_kind[j] > RESET_TOTAL || (reset_release[j] >= 0 && (reset_kind[j] != RESET_SUM ||
+                                                                     reset_release[j] <= reset_symbol[j] + 1))) begin
+        $display("ERROR %s/expect.txt: reset %0d at instance %0d, symbol %0d, point %0d, release %0d", folder, j,
+                 reset_instance[j], reset_symbol[j], reset_kind[j], reset_release[j]);
+        broken = 1;
+      end
     end
+
+    // Let the carriers reset inside one symbol go together
+    for (int j = 0; j < reset_count; j++)
+      for (int k = 0; k < j; k++)
+        if (reset_kind[j] == RESET_INSIDE && reset_kind[k] == RESET_INSIDE && reset_symbol[j] == reset_symbol[k]) begin
+          reset_phase[j] = reset_phase[k];
+          break;
+        end
     if (carrier[0].agent.expect_value.exists("lanes"))
       lanes = int'(carrier[0].agent.expect_value["lanes"]);
     if (lanes < 1 || lanes > SUBARRAYS) begin
@@ -771,24 +975,30 @@
       for (int c = 0; c < CARRIERS; c++)
         skew[c] = int'(carrier[0].agent.expect_value[$sformatf("%0d.skew", c)]);
 
-    // Let the carriers east of the reset one lag its east neighbour
-    // That neighbour sends its sum only after a west time-out, and the carriers east of it must take that sum
-    // within their own wait. The vectors assume they do.
-    if (late && !preset_skew && reset_instance < CARRIERS - 1) begin
-      skew[reset_instance + 1] = carrier[0].agent.random_range(0, MAX_SKEW - EAST_LEAD);
-      for (int c = reset_instance + 2; c < CARRIERS; c++)
-        skew[c] = carrier[0].agent.random_range(skew[reset_instance + 1] + EAST_LEAD, MAX_SKEW);
-    end
-
-    // Let a reset east end lag the others, so that the west sum reaches it before its own sum is ready
-    if (late && !preset_skew && reset_instance == CARRIERS - 1) begin
-      latest_skew = 0;
-      for (int c = 0; c < CARRIERS - 1; c++) begin
-        skew[c] = carrier[0].agent.random_range(0, MAX_SKEW - EAST_LAG);
-        if (skew[c] > latest_skew)
-          latest_skew = skew[c];
+    for (int j = 0; j < reset_count && !preset_skew; j++) begin
+      if (reset_kind[j] != RESET_SUM)
+        continue;
+
+      // Let a carrier reset before its sum lag the carriers west of it, so that the west sum reaches it before
+      // its own sum is ready
+      if (reset_instance[j] > 0) begin
+        latest_skew = 0;
+        for (int c = 0; c < reset_instance[j]; c++) begin
+          skew[c] = carrier[0].agent.random_range(0, MAX_SKEW - EAST_LAG);
+          if (skew[c] > latest_skew)
+            latest_skew = skew[c];
+        end
+        skew[reset_instance[j]] = carrier[0].agent.random_range(latest_skew + EAST_LAG, MAX_SKEW);
+      end
+
+      // Let the carriers east of the reset one lag its east neighbour
+      // That neighbour sends its sum only after a west time-out, and the carriers east of it must take that sum
+      // within their own wait. The vectors assume they do.
+      if (reset_instance[j] < CARRIERS - 1) begin
+        skew[reset_instance[j] + 1] = carrier[0].agent.random_range(0, MAX_SKEW - EAST_LEAD);
+        for (int c = reset_instance[j] + 2; c < CARRIERS; c++)
+          skew[c] = carrier[0].agent.random_range(skew[reset_instance[j] + 1] + EAST_LEAD, MAX_SKEW);
       end
-      skew[CARRIERS - 1] = carrier[0].agent.random_range(latest_skew + EAST_LAG, MAX_SKEW);
     end
     $display("chain, seed %0d, %s, skew %0d %0d %0d %0d cycles", seed, folder, skew[0], skew[1], skew[2], skew[3]);
 
@@ -816,13 +1026,13 @@
     wait (finished == CARRIERS || broken);
 
     repeat (2) @(posedge clk);
-    if (late)
-      check_reset_point();
+    check_reset_points();
     if (!broken && totals_seen != total_lines)
       carrier[0].agent.fail($sformatf("%0d chain totals seen, %0d expected", totals_seen, total_lines));
     if (!broken) begin
       check_ready(tlast_cycles[0].size());
       check_rotations_done();
+      check_restarts_seen();
     end
     if (!broken)
       $display("FIGURE latency_cycles %0d", chain_latency());
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -30,7 +30,9 @@
 test=reset_compute seed=7
 test=reset_apb seed=11
 test=reset_both seed=13"
-chain_runs="seed=1 reset_point=late reset_point=late_east skew=take skew=bound skew=beyond"
+chain_runs="seed=1 reset_point=late reset_point=late_east skew=take skew=bound skew=beyond skew=beyond_east
+reset_point=held_east reset_point=middle_sum reset_point=middle_total reset_point=east_then_middle
+reset_point=middle_then_east reset_point=all"
 
 # The clock-gate cell comes from the PDK unless a model stands in tb/
 cell_models=""
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -29,46 +29,65 @@
 Cases
 -----
 
-=================== ======== =============================================================================================
-Case                POSITION Content
-=================== ======== =============================================================================================
-workload            0        One slot, symbols 0 to 13 back to back, DMRS in 2 and 11, PTRS in every odd symbol
-channels            3        Six-tap channels, smoother (0.25, 0.5, 0.25), dense PTRS, a symbol without PTRS
-corner_values       3        Saturated DMRS with descrambled values of 65,536, a dead subarray (zero PTRS power),
-                             a phase step of 0.43 turn and then a wrap across half a turn, LAMBDA 0 and 0xFFFF,
-                             WEIGHT_SHIFT 63 and 0, smoother (-2, 2, 0.5), and two runs of groups whose estimates
-                             alternate between opposite full-scale corners on every live port, so that rotated
-                             weights saturate I and Q both ways in every lane
-chain_ends          3, 1, 2  Two symbols at each of POSITION 3, 1 and 2, changed by CTRL writes between symbols
-tag_errors          0        A west sum with a wrong tag, a missing west sum, a total with a wrong tag before the right
-                             one, a missing total, a total with a wrong tag only, a short and a long symbol (framing
-                             errors, the second one a DMRS symbol), then a DMRS symbol and three PTRS symbols at
-                             LAMBDA 0xFFFF and WEIGHT_SHIFT 0 whose west sums are large and make the cascade add
-                             carry from bit 29 (twice) or bit 25 through the top bit
-apb_change          3        Writes between symbols to every RW register, plus writes to ID and to unmapped addresses
-two_slots           3        Two slots with different channels, so the second DMRS symbol overwrites every SRAM word
-first_weights       3        A PTRS and a plain symbol before the first DMRS symbol, so their weights are zero
-resets              0        rst_n in the middle of the third symbol, then resync through its tlast beat
-chain4              1 0 0 2  Four instances, each with its own DMRS positions, and a reset of the east end in symbol 2
-chain4_late         1 0 0 2  The inputs of chain4, with the west end reset after the last beat of symbol 2 and before
-                             its sum leaves. Its expected weights hold when the instances east of instance 1 start at
-                             least three cycles after it, so that a late west sum is taken rather than timed out
-chain4_late_east    1 0 0 2  The inputs of chain4, with the east end reset after its last beat of symbol 2, once it
-                             holds the west sum and before its total leaves. No total of symbol 2 returns, so every
-                             other instance times out, and the next total brings the east end's new phase origin
-chain4_skew_take    1 0 0 2  The stimulus of chain4 with DMRS at both ends in symbols 0 and 4, instance 1 reset after
-                             its last beat of symbol 2 once it holds the west sum, and the local sums of symbol 2
-                             ready at cycles 0, 60, 148 and 151. Instance 2 times out on the west sum, and the east end
-                             takes its late sum in the last cycle of its wait
-chain4_skew_bound   1 0 0 2  As chain4_skew_take with instance 2 at cycle 149, so the east end misses the late sum by
-                             one cycle and times out too. Its total reaches the west end in the last cycle of that
-                             instance's wait, at the skew bound of 151 cycles
-chain4_skew_beyond  1 0 0 2  As chain4_skew_bound with every instance but the west end one cycle later, 152 cycles of
-                             skew, so the west end times out on the total of symbol 2
-negative_mean       3        A dead even subarray and a falling phase ramp, so that every PTRS mean is negative, at
-                             LAMBDA 0x4000 and WEIGHT_SHIFT 0 (a denominator near 2^20), then LAMBDA 0 in the last
-                             symbol
-=================== ======== =============================================================================================
+======================= ======== =======================================================================================
+Case                    POSITION Content
+======================= ======== =======================================================================================
+workload                0        One slot, symbols 0 to 13 back to back, DMRS in 2 and 11, PTRS in every odd symbol
+channels                3        Six-tap channels, smoother (0.25, 0.5, 0.25), dense PTRS, a symbol without PTRS
+corner_values           3        Saturated DMRS with descrambled values of 65,536, a dead subarray (zero PTRS power), a
+                                 phase step of 0.43 turn and then a wrap across half a turn, LAMBDA 0 and 0xFFFF,
+                                 WEIGHT_SHIFT 63 and 0, smoother (-2, 2, 0.5), and two runs of groups whose estimates
+                                 alternate between opposite full-scale corners on every live port, so that rotated
+                                 weights saturate I and Q both ways in every lane
+chain_ends              3, 1, 2  Two symbols at each of POSITION 3, 1 and 2, changed by CTRL writes between symbols
+tag_errors              0        A west sum with a wrong tag, a missing west sum, a total with a wrong tag before the
+                                 right one, a missing total, a total with a wrong tag only, a short and a long symbol
+                                 (framing errors, the second one a DMRS symbol), then a DMRS symbol and three PTRS
+                                 symbols at LAMBDA 0xFFFF and WEIGHT_SHIFT 0 whose west sums are large and make the
+                                 cascade add carry from bit 29 (twice) or bit 25 through the top bit
+apb_change              3        Writes between symbols to every RW register, plus writes to ID and to unmapped
+                                 addresses
+two_slots               3        Two slots with different channels, so the second DMRS symbol overwrites every SRAM word
+first_weights           3        A PTRS and a plain symbol before the first DMRS symbol, so their weights are zero
+resets                  0        rst_n in the middle of the third symbol, then resync through its tlast beat
+chain4                  1 0 0 2  Four instances, each with its own DMRS positions, and the east end reset in symbol 2
+chain4_late             1 0 0 2  The inputs of chain4, with the west end reset after the last beat of symbol 2 and
+                                 before its sum leaves. Its expected weights hold when the instances east of instance 1
+                                 start at least three cycles after it, so that a late west sum is taken rather than
+                                 timed out
+chain4_late_east        1 0 0 2  The inputs of chain4, with the east end reset after its last beat of symbol 2, once it
+                                 holds the west sum and before its total leaves. No total of symbol 2 returns, so every
+                                 other instance times out. Every instance drops its ref at the next total, the first of
+                                 the east end's new origin
+chain4_skew_take        1 0 0 2  The stimulus of chain4 with DMRS at both ends in symbols 0 and 4, instance 1 reset
+                                 after its last beat of symbol 2 once it holds the west sum, and the local sums of
+                                 symbol 2 ready at cycles 0, 60, 148 and 151. Instance 2 times out on the west sum, and
+                                 the east end takes its late sum in the last cycle of its wait
+chain4_skew_bound       1 0 0 2  As chain4_skew_take with instance 2 at cycle 149, so the east end misses the late sum
+                                 by one cycle and times out too. Its total reaches the west end in the last cycle of
+                                 that instance's wait, at the skew bound of 151 cycles
+chain4_skew_beyond      1 0 0 2  As chain4_skew_bound with every instance but the west end one cycle later, 152 cycles
+                                 of skew, so the west end times out on the total of symbol 2
+chain4_skew_beyond_east 1 0 0 2  As chain4_skew_beyond, with the east end also reset inside symbol 3. Instance 2
+                                 contributes to the total of 3, the first of the new origin, and the west end drops its
+                                 ref on it because it missed the total of 2
+chain4_held_east        1 0 0 2  Eight symbols, DMRS in 1 and 4 at the west end, in 1 and 6, 2 and 6, and 0, 4 and 6 at
+                                 the others. The east end is reset after its last beat of symbol 2 and held until beat
+                                 1,584 of symbol 4. It drops symbol 3, so every other instance times out on the totals
+                                 of 2 and 3, and the total of 4 starts the new origin
+chain4_middle_sum       1 0 0 2  The stimulus of chain4_held_east, with instance 2 reset after its last beat of symbol
+                                 3, once it holds the west sum. The east end times out on the west sum
+chain4_middle_total     1 0 0 2  The stimulus of chain4_held_east, with instance 2 reset while the total of symbol 3
+                                 passes it. It forwards the total, so instances 0 and 1 take it and keep their ref
+chain4_east_then_middle 1 0 0 2  The stimulus of chain4_held_east, with the east end reset after its last beat of symbol
+                                 2, and instance 1 while the total of symbol 3, the first of the new origin, passes it
+chain4_middle_then_east 1 0 0 2  The stimulus of chain4_held_east, with instance 2 reset while the total of symbol 2
+                                 passes it, and the east end after its last beat of symbol 3
+chain4_all              1 0 0 2  The stimulus of chain4_held_east, all four instances reset together inside symbol 2
+negative_mean           3        A dead even subarray and a falling phase ramp, so that every PTRS mean is negative, at
+                                 LAMBDA 0x4000 and WEIGHT_SHIFT 0 (a denominator near 2^20), then LAMBDA 0 in the last
+                                 symbol
+======================= ======== =======================================================================================
 
 Files
 -----
@@ -87,7 +106,7 @@
 ``casc.hex``                   neighbours and expected cascade traffic, one line per input symbol
 ``expect.txt``                 counts, register values and per-symbol solver values
 ``config<i>.hex`` and others   the same files for instance i of the chain cases (``in<i>``, ``out<i>``, ``casc<i>``,
-                               and ``out<i>_reset.hex`` of the reset instance)
+                               and ``out<i>_reset.hex`` of each reset instance)
 ``totals.hex``                 the chain's total per symbol (chain4)
 ``rotation.hex``               the rotation bound per instance and symbol (chain4)
 ============================== ==================================================================================
@@ -167,11 +186,18 @@
 lanes                   lane count of the expected output
 symbols                 input symbols in ``in.hex``, discarded ones included
 beats_in, beats_out     lines of ``in.hex`` and ``out.hex`` without the comment
-reset_symbol            index of the input symbol in which rst_n is asserted (resets, chain4)
+reset_symbol            index of the input symbol in which rst_n is asserted (resets)
 beats_out_reset         lines of ``out_reset.hex``
-reset_instance          instance that is reset (chain cases)
-reset_after_last        1 where the reset falls after the last beat of ``reset_symbol`` (chain4_late,
-                        chain4_late_east, chain4_skew_*)
+resets                  number of resets in a chain case, each given by the ``reset<j>.`` keys below
+reset<j>.instance       instance that reset j hits
+reset<j>.symbol         index of the input symbol of reset j
+reset<j>.point          where reset j falls: 0 at beat 1,584 of the symbol, 1 after its last beat and before the
+                        instance's sum leaves, 2 after the sum leaves and while the total of the symbol passes the
+                        instance
+reset<j>.release        index of the input symbol in which a held reset ends, at beat 1,584. The instance drops the
+                        symbols in between (chain4_held_east)
+restart_T               1 where the solver restarts its origin on the total of the symbol with tag T, else 0, for
+                        every symbol that the instance closes with a total (chain cases)
 skew                    cycles by which the bench delays an instance's input (chain4_skew_*)
 ready_T                 cycle in which an instance's local sum of input symbol T is ready, against the same origin
                         for every instance (chain4_skew_*). A missing key marks a sum that the reset lost
@@ -204,6 +230,18 @@
 
 In chain4_late_east the reset of the east end falls after the west sum of symbol 2 has reached it, which clears that
 sum, so the east end counts no dropped tag. ``totals.hex`` has no line for symbol 2, because no total of it leaves.
+Every other instance has missed that total, so it drops its ``ref`` at the next one, the first of the east end's new
+origin.
+
+The longer cases place up to four resets, which ``expect.txt`` lists. Every instance that is reset has its own
+``out<i>_reset.hex``. A reset at point 2 falls once the east end holds both its local sum and the west sum of the
+symbol, and the bench checks that the instance's cascade is still in reset when the total reaches its east edge. The
+instance forwards the total and counts nothing. In chain4_held_east the bench drops the beats of the east end that
+fall due while it is held in reset, as the radio goes on sending, and skips the ``casc3.hex`` line of the dropped
+symbol, which is still written.
+
+For every instance and every symbol that it closes with a total, the bench compares the solver's restart decision with
+the ``restart_T`` key.
 
 The chain4_skew folders give the cascade's timing instead of leaving it to the bench. The model times every exchange
 from the cycles in which the local sums are ready, 111 cycles after a symbol's last beat or 132 after a good DMRS
@@ -221,5 +259,8 @@
 the sum of w times the conjugate of the same weight of symbol D, whose rotation is zero, and fails when it differs
 from IDEAL by more than BOUND. MODEL is the worst error of the model's own weights, for comparison. BOUND is
 ``rotation_epsilon`` plus k times ``phase_step``, where k counts the symbols that the error's terms span as the
-specification derives it (Chain phase origin). ``rotation_epsilon`` is 256. Over 120 model runs of the chain cases
-with seeds 1 to 24 (1 to 16 for the skew cases), the error outside any recovery reached 173.
+specification derives it (Chain phase origin). ``rotation_epsilon`` is 256. Over 208 model runs of the thirteen chain
+cases with seeds 1 to 16, the error outside any recovery reached 173.
+
+The origin that the east end starts after a reset enters these terms on its own, and it must cancel in every rotation.
+Where it does not, the error grows with the time that the chain has run, and the generator stops with an error.
