diff -ruN a/tb/galatea_msr_tb.sv b/tb/galatea_msr_tb.sv
--- a/tb/galatea_msr_tb.sv
+++ b/tb/galatea_msr_tb.sv
@@ -87,6 +87,7 @@
 
   // CASE FILES
   string       test_name;
+  string       cases_folder;
   string       folder;
   bit          loaded;
   logic [34:0] lane_memory [4][MAX_LANE_WORDS];
@@ -109,6 +110,7 @@
     longint fields;
     int     link;
     int     optional;
+    int     lossy;
   } event_t;
 
   // Expected items wait in arrays with a head and a tail index, because an
@@ -213,8 +215,8 @@
     event_t item;
     open_case("events.txt", fd);
     while (1) begin
-      got = $fscanf(fd, "%d %d %h %d %d\n", kind, stream, item.fields, item.link, item.optional);
-      if (got != 5) begin
+      got = $fscanf(fd, "%d %d %h %d %d %d\n", kind, stream, item.fields, item.link, item.optional, item.lossy);
+      if (got != 6) begin
         if (!$feof(fd)) fail("events.txt has a line that does not parse");
         break;
       end
@@ -509,19 +511,26 @@
   endtask
 
   // EVENT CHECK
+  // Lossy events come from a stretch that fills the event queue. Each one
+  // that is passed over is counted as missing, and the count must equal
+  // EVENT_DROPS as read by an rdlost step.
   longint last_event_ts [6];
   longint events_checked;
+  longint events_missing;
 
   initial begin
     for (int kind = 0; kind < 6; kind++) begin
       last_event_ts[kind] = 0;
     end
     events_checked = 0;
+    events_missing = 0;
   end
 
   task automatic match_event(input int index, input longint fields, input longint mask, input string what);
     event_t item;
-    for (int attempt = 0; attempt < 2; attempt++) begin
+    int     attempt;
+    attempt = 0;
+    while (attempt < 2) begin
       if (events_left(index) == 0) begin
         fail($sformatf("%s: unexpected event %0h", what, fields));
         return;
@@ -531,11 +540,17 @@
         event_head[index]++;
         return;
       end
+      if (item.lossy != 0) begin
+        event_head[index]++;
+        events_missing++;
+        continue;
+      end
       if (item.optional == 0) begin
         fail($sformatf("%s: event %0h, expected %0h", what, fields, item.fields));
         return;
       end
       drain_optional(index);
+      attempt++;
     end
     fail($sformatf("%s: event %0h after a reset", what, fields));
   endtask
@@ -633,7 +648,7 @@
   localparam int RESET_AHB   = 2;
 
   int step_number;
-  int hreset_after;                     // wait cycles of an rdhrst read before hresetn
+  int hreset_after;                     // wait cycles of an rdhrst or wrhrst access before hresetn
 
   task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [2:0] size, input logic [1:0] trans, input int reset_mode,
@@ -679,7 +694,7 @@
       @(posedge bus_clock);
       #1;
       if (reset_mode == RESET_AHB) begin
-        if (ready) fail($sformatf("step %0d: read did not wait, so hresetn could not meet it", step_number));
+        if (ready) fail($sformatf("step %0d: access did not wait, so hresetn could not meet it", step_number));
         if (low_cycles + 1 >= hreset_after) begin
           hresetn = 1'b0;
           aborted = 1'b1;
@@ -727,6 +742,7 @@
   longint mark_edge [2];
   longint mark_words [2];
   bit     marked [2];
+  longint lost_read;                    // value of the last rdlost step, -1 before one
 
   task automatic check_fields(input int got, input int wanted);
     if (got != wanted) fail($sformatf("script step %0d does not parse", step_number));
@@ -791,6 +807,19 @@
           access(1'b0, values[0][15:0], '0, values[1][31:0], values[2][31:0], int'(values[3]), int'(values[4]),
                  int'(values[5]), int'(values[6]), RESET_NONE);
         end
+        "rdlost": begin
+          got = $fscanf(fd, "%h %h %d\n", values[0], values[1], values[2]);
+          check_fields(got, 3);
+          transfer(1'b0, values[0][15:0], '0, 3'd2, 2'd2, RESET_NONE, error, value, low_cycles, aborted);
+          if (error || longint'(low_cycles) > values[2]) begin
+            fail($sformatf("step %0d: read %h failed", step_number, values[0][15:0]));
+          end
+          if ((value & values[1][31:0]) == 0) begin
+            fail($sformatf("step %0d: read %h gave %h, expected a non-zero count under mask %h", step_number,
+                           values[0][15:0], value, values[1][31:0]));
+          end
+          lost_read = longint'(value & values[1][31:0]);
+        end
         "hdr": begin
           got = $fscanf(fd, "%h %d %d\n", values[0], values[1], values[2]);
           check_fields(got, 3);
@@ -846,6 +875,13 @@
           hreset_after = int'(values[1]);
           transfer(1'b0, values[0][15:0], '0, 3'd2, 2'd2, RESET_AHB, error, value, low_cycles, aborted);
         end
+        "wrhrst": begin
+          got = $fscanf(fd, "%h %h %d\n", values[0], values[1], values[2]);
+          check_fields(got, 3);
+          hreset_after = int'(values[2]);
+          transfer(1'b1, values[0][15:0], values[1][31:0], 3'd2, 2'd2, RESET_AHB, error, value, low_cycles,
+                   aborted);
+        end
         "mark": begin
           got = $fscanf(fd, "%d\n", values[0]);
           check_fields(got, 1);
@@ -878,6 +914,10 @@
       end
     end
     for (int index = 4; index < 24; index++) begin
+      while (events_left(index) > 0 && event_memory[index][event_head[index]].lossy != 0) begin
+        event_head[index]++;
+        events_missing++;
+      end
       repeat (8) drain_optional(index);
       if (events_left(index) > 0) begin
         left = $sformatf("%s %0d events of kind %0d stream %0d left, first %0h;", left, events_left(index),
@@ -885,8 +925,16 @@
       end
     end
     if (left != "") fail({"expected output missing:", left});
+    if (events_missing != 0 && lost_read < 0) begin
+      fail($sformatf("%0d lossy events missing, but the run has no rdlost step", events_missing));
+    end
+    if (lost_read >= 0 && events_missing != lost_read) begin
+      fail($sformatf("%0d lossy events missing, but EVENT_DROPS read %0d", events_missing, lost_read));
+    end
+    if (failed) return;
     $display("checked %0d pixel words and %0d events; latency minus delay %0d to %0d; longest AHB wait %0d",
              words_checked, events_checked, latency_least, latency_most, wait_most);
+    if (lost_read >= 0) $display("events lost to a full queue %0d, EVENT_DROPS read %0d", events_missing, lost_read);
     if (marked[0] && marked[1]) begin
       $display("FIGURE link_words_per_cycle %0.4f",
                real'(mark_words[1] - mark_words[0]) / real'(mark_edge[1] - mark_edge[0]));
@@ -933,10 +981,18 @@
     mark_edge[1] = 0;
     mark_words[0] = 0;
     mark_words[1] = 0;
+    lost_read = -1;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    folder = {"tests/cases/", test_name, "/"};
+    // case folders, tests/cases/ unless +cases=FOLDER
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = "tests/cases/";
+    end
+    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
+      cases_folder = {cases_folder, "/"};
+    end
+    folder = {cases_folder, test_name, "/"};
     for (int index = 0; index < 24; index++) begin
       event_head[index] = 0;
       event_tail[index] = 0;
