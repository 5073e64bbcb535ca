diff -ruN a/rtl/top/ldpc_top.sv b/rtl/top/ldpc_top.sv
--- a/rtl/top/ldpc_top.sv
+++ b/rtl/top/ldpc_top.sv
@@ -72,6 +72,11 @@
   logic [7:0] cw_addr;
   logic [31:0] cw_data;
 
+  // statistics
+  logic count_clear;
+  logic [31:0] cw_count;
+  logic [31:0] fail_count;
+
   // power
   logic pgood;
   logic request;
@@ -285,12 +290,30 @@
     .cw_valid(cw_valid),
     .cw_addr(cw_addr),
     .cw_data(cw_data),
+    .count_clear(count_clear),
     .power_on(power_on),
     .drained(drained),
     .pgood(pgood),
     .busy(busy),
     .engine_idle(spine_idle_down[ROWS]),
-    .lost(lost)
+    .lost(lost),
+    .cw_count(cw_count),
+    .fail_count(fail_count)
+  );
+
+  // decoding statistics
+  stats u_stats (
+    .clk(clk),
+    .reset_n(release_n),
+    .phase(phase),
+    .clear(count_clear),
+    .valid(m_axis_tvalid),
+    .ready(m_axis_tready),
+    .last(m_axis_tlast),
+    .parity_ok(m_axis_tuser[8]),
+    .error(m_axis_tuser[13]),
+    .cw_count(cw_count),
+    .fail_count(fail_count)
   );
 
   assign quiet = drained_south && !engine_pending;
diff -ruN a/rtl/top/regs.sv b/rtl/top/regs.sv
--- a/rtl/top/regs.sv
+++ b/rtl/top/regs.sv
@@ -35,13 +35,16 @@
   output logic cw_valid,
   output logic [7:0] cw_addr,
   output logic [31:0] cw_data,
+  output logic count_clear,
 
   input  logic power_on,
   input  logic drained,
   input  logic pgood,
   input  logic busy,
   input  logic [7:0] engine_idle,
-  input  logic lost
+  input  logic lost,
+  input  logic [31:0] cw_count,
+  input  logic [31:0] fail_count
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -52,6 +55,8 @@
   localparam logic [9:0] WORD_POWER = 10'h002;
   localparam logic [9:0] WORD_OFFSET = 10'h003;
   localparam logic [9:0] WORD_ITER_LIMIT = 10'h004;
+  localparam logic [9:0] WORD_CW_COUNT = 10'h005;
+  localparam logic [9:0] WORD_FAIL_COUNT = 10'h006;
   localparam logic [9:0] WORD_SLOT_0 = 10'h008;
   localparam logic [9:0] WORD_SLOT_1 = 10'h009;
 
@@ -155,7 +160,8 @@
 
   always_comb begin
     case (write_word)
-      WORD_CTRL, WORD_STATUS, WORD_POWER, WORD_OFFSET, WORD_ITER_LIMIT, WORD_SLOT_0, WORD_SLOT_1: write_known = 1'b1;
+      WORD_CTRL, WORD_STATUS, WORD_POWER, WORD_OFFSET, WORD_ITER_LIMIT, WORD_CW_COUNT, WORD_FAIL_COUNT, WORD_SLOT_0,
+          WORD_SLOT_1: write_known = 1'b1;
       default: write_known = 1'b0;
     endcase
     // only word-aligned addresses are registers
@@ -257,6 +263,16 @@
     end
   end
 
+  // a write to either counter clears both
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_reset_n) begin
+      count_clear <= 1'b0;
+    end else begin
+      count_clear <= do_write && write_strb[0] && write_aligned
+                     && (write_word == WORD_CW_COUNT || write_word == WORD_FAIL_COUNT);
+    end
+  end
+
   // control word window
   always_ff @(posedge cfg_clk) begin
     if (!cfg_reset_n) begin
@@ -295,6 +311,8 @@
       WORD_POWER: read_data[0] = power_req;
       WORD_OFFSET: read_data[3:0] = offset_q;
       WORD_ITER_LIMIT: read_data[3:0] = iter_limit_q;
+      WORD_CW_COUNT: read_data = cw_count;
+      WORD_FAIL_COUNT: read_data = fail_count;
       WORD_SLOT_0: read_data[4:0] = slot_0_q;
       WORD_SLOT_1: read_data[4:0] = slot_1_q;
       default: read_error = !read_window;
diff -ruN a/rtl/top/stats.sv b/rtl/top/stats.sv
--- a/rtl/top/stats.sv
+++ b/rtl/top/stats.sv
@@ -0,0 +1,68 @@
+module stats (
+  input  logic clk,
+  input  logic reset_n,
+  input  logic phase,
+  input  logic clear,
+  input  logic valid,
+  input  logic ready,
+  input  logic last,
+  input  logic parity_ok,
+  input  logic error,
+  output logic [31:0] cw_count,
+  output logic [31:0] fail_count
+);
+
+  logic counted;
+  logic failed;
+  logic counted_held;
+  logic failed_held;
+  logic clear_seen;
+  logic clear_held;
+  logic clear_now;
+  logic [1:0] increment;
+  logic [1:0] fail_increment;
+
+  // clear is a cfg_clk register, held for two clk cycles outside test mode, so only its first clk edge counts
+  assign clear_now = (clear && !clear_seen) || clear_held;
+
+  // a clear drops the beat held from the cfg_clk edge before it
+  assign increment = {1'b0, counted_held && !clear_now} + {1'b0, counted};
+  assign fail_increment = {1'b0, failed_held && !clear_now} + {1'b0, failed};
+
+  // last beats, one cycle ahead of the counters
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      counted <= 1'b0;
+      failed <= 1'b0;
+      clear_seen <= 1'b0;
+    end else begin
+      counted <= valid && ready && last;
+      failed <= valid && ready && last && (!parity_ok || error);
+      clear_seen <= clear;
+    end
+  end
+
+  // The counters change only at the clk edges between cfg_clk edges, so that the read data register never samples
+  // them at an edge that changes them. A beat and a clear that come at a cfg_clk edge are held until the next edge.
+  // The answer taken at the clearing edge is kept.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      counted_held <= 1'b0;
+      failed_held <= 1'b0;
+      clear_held <= 1'b0;
+      cw_count <= 32'd0;
+      fail_count <= 32'd0;
+    end else if (phase) begin
+      counted_held <= counted;
+      failed_held <= failed;
+      clear_held <= clear_now;
+    end else begin
+      counted_held <= 1'b0;
+      failed_held <= 1'b0;
+      clear_held <= 1'b0;
+      cw_count <= (clear_now ? 32'd0 : cw_count) + {30'd0, increment};
+      fail_count <= (clear_now ? 32'd0 : fail_count) + {30'd0, fail_increment};
+    end
+  end
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -32,6 +32,7 @@
     "rtl/top/regs.sv",
     "rtl/top/reset_release.sv",
     "rtl/top/skid_buffer.sv",
+    "rtl/top/stats.sv",
     "rtl/top/ldpc_top.sv"
   ],
   "inc": [],
