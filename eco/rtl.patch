diff -ruN a/rtl/galatea_msr.sv b/rtl/galatea_msr.sv
--- a/rtl/galatea_msr.sv
+++ b/rtl/galatea_msr.sv
@@ -514,6 +514,7 @@
 
   // EVENTS
   logic [15:0] event_drops;
+  logic        drops_clear;
 
   msr_event_queue u_events (
     .clk                  (cclk),
@@ -541,6 +542,7 @@
     .config_refused       (config_refused),
     .evt_data             (evt_data),
     .evt_valid            (evt_valid),
+    .drops_clear          (drops_clear),
     .event_drops          (event_drops)
   );
 
@@ -601,6 +603,7 @@
     .symbol_error_count (symbol_error_count),
     .partial_discard    (partial_discard),
     .event_drops        (event_drops),
+    .drops_clear        (drops_clear),
     .crc_last           (crc_last),
     .frames_ended       (frames_ended),
     .committed_pointer  (store_committed_pointer),
diff -ruN a/rtl/msr_ahb_regs.sv b/rtl/msr_ahb_regs.sv
--- a/rtl/msr_ahb_regs.sv
+++ b/rtl/msr_ahb_regs.sv
@@ -26,7 +26,7 @@
   output logic [10:0]                 request_address,  // haddr[12:2]
   output logic                        request_write,
   output logic                        request_commit,
-  output logic [7:0]                  request_data,     // STORE_RELEASE value
+  output logic [7:0]                  request_data,     // STORE_RELEASE or COUNTER_CLEAR value
   output logic                        shadow_enable,
   output logic [6:0]                  shadow_delay,
   output logic [MAX_STREAMS-1:0][5:0] shadow_start,
@@ -91,6 +91,7 @@
   logic       status_space;
   logic       stream_space;
   logic       window_space;
+  logic       clear_space;
   logic [2:0] local_index;
   logic       decode_error;
   logic       core_access;
@@ -103,15 +104,17 @@
     status_space  = haddr[15:6] == 10'h004 && haddr[5:2] <= 4'd2;
     stream_space  = haddr[15:6] == 10'h005;
     window_space  = haddr[15:12] == 4'h1 && 32'(haddr[11:10]) < STREAM_COUNT;
+    clear_space   = haddr[15:2] == 14'h0043;
     local_index   = haddr[4:2];
 
     decode_error  = hsize != 3'b010 || haddr[1:0] != 2'b00
-                 || !(local_space || status_space || stream_space || window_space)
+                 || !(local_space || status_space || stream_space || window_space || clear_space)
                  || (hwrite && local_space && local_index == 3'd0)
                  || (hwrite && (status_space || window_space))
-                 || (hwrite && stream_space && haddr[3:2] != 2'd3);
+                 || (hwrite && stream_space && haddr[3:2] != 2'd3)
+                 || (!hwrite && clear_space);
 
-    core_access   = status_space || stream_space || window_space;
+    core_access   = status_space || stream_space || window_space || clear_space;
     commit_write  = hwrite && local_space && local_index == 3'd3;
     local_write   = hwrite && local_space && local_index != 3'd3;
   end
diff -ruN a/rtl/msr_core_regs.sv b/rtl/msr_core_regs.sv
--- a/rtl/msr_core_regs.sv
+++ b/rtl/msr_core_regs.sv
@@ -12,7 +12,7 @@
   input  logic [10:0]                  request_address,  // haddr[12:2]
   input  logic                         request_write,
   input  logic                         request_commit,
-  input  logic [7:0]                   request_data,     // STORE_RELEASE value
+  input  logic [7:0]                   request_data,     // STORE_RELEASE or COUNTER_CLEAR value
   input  logic                         shadow_enable,
   input  logic [6:0]                   shadow_delay,
   input  logic [MAX_STREAMS-1:0][5:0]  shadow_start,
@@ -47,6 +47,7 @@
   input  logic [3:0]                   symbol_error_count,
   input  logic                         partial_discard,
   input  logic [15:0]                  event_drops,
+  output logic                         drops_clear,
   input  logic [MAX_STREAMS-1:0][47:0] crc_last,
   input  logic [MAX_STREAMS-1:0][15:0] frames_ended,
 
@@ -110,9 +111,12 @@
   logic          access_present;
   logic [31:0]   register_value;
   logic          legal;
+  logic          clear_access;
+  logic [2:0]    counter_clear;
 
   assign access_stream  = access_address[10] ? access_address[9:8] : access_address[3:2];
   assign access_present = 32'(access_stream) < STREAM_COUNT;
+  assign clear_access   = access_address[9:4] == 6'b000100;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -149,7 +153,7 @@
             if (access_commit) begin
               state <= CHECK;
             end else if (access_write) begin
-              release_valid[access_stream] <= access_present;
+              release_valid[access_stream] <= access_present && !clear_access;
               acknowledge_toggle           <= !acknowledge_toggle;
               response_ok                  <= 1'b1;
               state                        <= IDLE;
@@ -193,6 +197,18 @@
     end
   end
 
+  // COUNTER_CLEAR takes effect at the edge that answers the write, the same
+  // edge at which a STORE_RELEASE write would raise release_valid.
+  always_comb begin
+    counter_clear = 3'b000;
+    if (!rst && !ahb_reset_seen && absorb == 2'd0 && state == ACCESS
+        && !access_commit && access_write && clear_access) begin
+      counter_clear = access_data[2:0];
+    end
+  end
+
+  assign drops_clear = counter_clear[2];
+
   // The held request is copied once the toggle has been seen, so no logic
   // sits on the crossing paths.
   always_ff @(posedge clk) begin
@@ -271,10 +287,17 @@
       loss_total  <= '0;
       error_total <= '0;
     end else begin
-      if (loss_count && loss_total != 16'hFFFF) begin
+      // A clear keeps what is counted at its own edge
+      if (counter_clear[0]) begin
+        loss_total <= 16'(loss_count);
+      end else if (loss_count && loss_total != 16'hFFFF) begin
         loss_total <= loss_total + 16'd1;
       end
-      error_total <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
+      if (counter_clear[1]) begin
+        error_total <= 16'(symbol_error_count) + 16'(partial_discard);
+      end else begin
+        error_total <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
+      end
     end
   end
 
diff -ruN a/rtl/msr_event_queue.sv b/rtl/msr_event_queue.sv
--- a/rtl/msr_event_queue.sv
+++ b/rtl/msr_event_queue.sv
@@ -33,6 +33,7 @@
   // configuration events
   input  logic        config_applied,
   input  logic        config_refused,
+  input  logic        drops_clear,
 
   output logic [63:0] evt_data,
   output logic        evt_valid,
@@ -171,7 +172,7 @@
     end else begin
       refused     <= arriving & ~accepted;
       drops_now   <= refused_total;
-      event_drops <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
+      event_drops <= drops_clear ? 16'(drops_now) : (drops_sum[16] ? 16'hFFFF : drops_sum[15:0]);
     end
   end
 
