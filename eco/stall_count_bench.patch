--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=reset_sweep +seed=8 +verilator+rand+reset+2",
       "+test=counter_sweep +seed=9 +verilator+rand+reset+2",
       "+test=mixed +seed=10",
-      "+test=cases +seed=11"
+      "+test=cases +seed=11",
+      "+test=stalls +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/ffe_tb.sv
+++ b/tb/ffe_tb.sv
@@ -31,6 +31,14 @@
   localparam int COUNTER_LAG = 16;
   localparam int HISTORY = 1024;
   localparam int APB_WAIT_LIMIT = 64;
+  localparam real PCLK_NS = 10.0;
+  localparam int RST_APPLY_PCLK = 8;
+  localparam int PRESETN_APPLY_PCLK = 12;
+
+  // The clk copy of enable as the ports tell it
+  localparam int ENABLE_OFF = 0;
+  localparam int ENABLE_ON = 1;
+  localparam int ENABLE_UNSURE = 2;
 
   // Ports
   logic clk = 1'b0;
@@ -134,6 +142,13 @@
   int history_epoch [HISTORY];
   longint counter_high_at_effect [5];
 
+  // The clk copy of enable is taken to follow CTRL once STATUS has shown the CTRL write applied,
+  // 8 pclk cycles after rst_n ends and 12 after apb_presetn ends. At time zero the pclk side is
+  // unknown until apb_presetn has ended.
+  bit enable_write_open = 1'b0;
+  bit enable_preset_open = 1'b1;
+  real enable_unsure_until = 0.0;
+
   // Checks switched by the tests
   bit expect_ready_high = 1'b0;
   bit expect_ready_low = 1'b0;
@@ -256,6 +271,17 @@
     endcase
   endfunction
 
+  // What the configuration transfers bring to the copy, and the copy itself
+  function automatic int sent_enable();
+    if (enable_write_open || enable_preset_open || $realtime < enable_unsure_until)
+      return ENABLE_UNSURE;
+    return reg_ctrl[0] ? ENABLE_ON : ENABLE_OFF;
+  endfunction
+
+  function automatic int clk_enable();
+    return clk_in_reset ? ENABLE_OFF : sent_enable();
+  endfunction
+
   always @(posedge clk) begin : clk_monitor
     logic sample_rst;
     logic sample_desc_valid;
@@ -375,14 +401,17 @@
       end
     end
 
-    // Stall count, unsure in the edges where the counter leaves its reset
-    if (armed && sample_desc_valid === 1'b1 && sample_desc_ready !== 1'b1) begin
-      if (rst_high_edges >= 3 && rst_high_edges <= 5 && (clk_in_reset || since_end == 1))
-        stall_high++;
-      else if (!clearing_edge) begin
-        stall_low++;
-        stall_high++;
-      end
+    // Stall count: desc_valid high, desc_ready low and the clk copy of enable at 1. A clock where
+    // the ports leave the copy unsure may or may not count.
+    if (armed && !clearing_edge && sample_desc_valid === 1'b1 && sample_desc_ready !== 1'b1) begin
+      case (clk_enable())
+        ENABLE_ON: begin
+          stall_low++;
+          stall_high++;
+        end
+        ENABLE_UNSURE: stall_high++;
+        default: ;
+      endcase
     end
 
     // Reset bookkeeping
@@ -409,6 +438,8 @@
     if (end_edge) begin
       clk_in_reset = 1'b0;
       reset_end_edge = clk_edges;
+      if (sent_enable() != ENABLE_OFF && enable_unsure_until < $realtime + RST_APPLY_PCLK * PCLK_NS)
+        enable_unsure_until = $realtime + RST_APPLY_PCLK * PCLK_NS;
     end
 
     prev_hold = armed && !clk_in_reset && sample_exp_valid === 1'b1 && sample_exp_ready !== 1'b1;
@@ -449,6 +480,10 @@
     end
 
     if (preset_low_edges == 4) begin
+      // A sure 0 stays, because every transfer carries 0. Anything else is unsure until the reset ends.
+      if (sent_enable() != ENABLE_OFF)
+        enable_preset_open = 1'b1;
+      enable_write_open = 1'b0;
       pclk_in_reset = 1'b1;
       preset_effect_edge = pclk_edges;
       pclk_armed = 1'b1;
@@ -460,6 +495,9 @@
     if (pclk_in_reset && preset_high_edges == 4) begin
       pclk_in_reset = 1'b0;
       preset_end_edge = pclk_edges;
+      if (enable_preset_open && enable_unsure_until < $realtime + PRESETN_APPLY_PCLK * PCLK_NS)
+        enable_unsure_until = $realtime + PRESETN_APPLY_PCLK * PCLK_NS;
+      enable_preset_open = 1'b0;
     end
   end
 
@@ -834,7 +872,10 @@
       if (!expect_error) begin
         last_write_pclk = pclk_edges;
         case (addr & 12'hFFC)
-          CTRL: reg_ctrl = data & 32'h1;
+          CTRL: begin
+            reg_ctrl = data & 32'h1;
+            enable_write_open = 1'b1;
+          end
           FLOW_LIMIT: reg_limit = data & 32'h3F;
           GAP_UNIT: reg_unit = data & 32'h1F;
           default: ;
@@ -952,8 +993,10 @@
         pclk_align();
         started = pclk_edges;
         apb_read(STATUS, status);
-        if (status === 32'h1)
+        if (status === 32'h1) begin
+          enable_write_open = 1'b0;
           return;
+        end
         if (status !== 32'h0)
           fail($sformatf("STATUS reads %h", status));
         if (timed && started > last_write_pclk + APPLY_PCLK + 1) begin
@@ -2490,6 +2533,178 @@
                names.size(), drain_total_clocks, drain_total_gaps);
     endtask
 
+    //--------------------------------------------------------------------------
+    // Run 12: STALL_COUNT with descriptors held while the engine is disabled
+
+    longint stall_mark_value = 0;
+    longint stall_mark_low = 0;
+    longint stall_mark_unsure = -1;
+    int stall_mark_epoch = -1;
+    int stall_exact_checks = 0;
+
+    // A descriptor put on the port, to stay there until it is taken
+    task hold_desc(bit [63:0] d);
+      if (desc_request_serial != desc_done_serial)
+        fail("bench: descriptor offered while another is open");
+      desc_request = d;
+      desc_request_serial++;
+      wait (desc_valid === 1'b1 && desc_data === d);
+    endtask
+
+    task wait_taken();
+      wait (desc_done_serial == desc_request_serial);
+    endtask
+
+    task wait_enable_sure(string why);
+      int n;
+      clk_align();
+      n = 0;
+      while (clk_enable() == ENABLE_UNSURE) begin
+        clk_step();
+        n++;
+        if (n > 2000) begin
+          fail($sformatf("bench: clk copy of enable still unsure after %0d clocks (%s)", n, why));
+          return;
+        end
+      end
+    endtask
+
+    function bit [63:0] one_record_flow();
+      int slot;
+      slot = rng.range(0, 1023);
+      while (model.count[slot] != 0)
+        slot = rng.range(0, 1023);
+      return make_with_gap(slot, 0, 1'b1);
+    endfunction
+
+    // Read STALL_COUNT while the bench's count stands still. With no unsure clock since rst_n the
+    // value must equal the count; otherwise, with no unsure clock since the previous read here, it
+    // must have risen by exactly the clocks counted since then. The read's range is checked anyway.
+    task check_stalls(string where);
+      bit [31:0] value;
+      bit abandoned;
+      longint low;
+      longint unsure;
+      string verdict;
+
+      low = stall_low;
+      unsure = stall_high - stall_low;
+      clk_wait(COUNTER_LAG);
+      read_counter(STALLS, value, abandoned);
+      if (abandoned) begin
+        fail($sformatf("read of STALL_COUNT %s abandoned", where));
+        return;
+      end
+      if (stall_low != low || stall_high - stall_low != unsure)
+        fail($sformatf("bench: stall count moved during the read %s", where));
+
+      verdict = $sformatf("within %0d to %0d", stall_low, stall_high);
+      if (unsure == 0) begin
+        stall_exact_checks++;
+        verdict = $sformatf("exactly %0d", stall_low);
+        if (longint'(value) != stall_low)
+          fail($sformatf("STALL_COUNT reads %0d %s, expected exactly %0d", value, where, stall_low));
+      end else if (stall_mark_epoch == reset_epoch && unsure == stall_mark_unsure) begin
+        stall_exact_checks++;
+        verdict = $sformatf("exactly %0d more than %0d", stall_low - stall_mark_low, stall_mark_value);
+        if (longint'(value) - stall_mark_value != stall_low - stall_mark_low)
+          fail($sformatf("STALL_COUNT rose by %0d %s, expected exactly %0d",
+                         longint'(value) - stall_mark_value, where, stall_low - stall_mark_low));
+      end
+      $display("stalls %s: STALL_COUNT %0d, expected %s", where, value, verdict);
+      stall_mark_value = longint'(value);
+      stall_mark_low = stall_low;
+      stall_mark_unsure = unsure;
+      stall_mark_epoch = reset_epoch;
+    endtask
+
+    task test_stalls();
+      gen_min_frames = 1'b0;
+      gen_global_time = 1'b0;
+      gen_slot_list.delete();
+      gen_run_max = 1;
+      gen_idle_per_mille = 0;
+      ready_mode = 0;
+
+      // Enable 0 from the start, then rst_n: a descriptor held all along is no stall
+      wait_enable_sure("after the start-up resets");
+      expect_ready_low = 1'b1;
+      hold_desc(one_record_flow());
+      clk_wait(rng.range(300, 500));
+      check_stalls("with enable 0 after the start-up resets");
+      pulse_rst_n(rng.range(8, 16));
+      wait_clk_reset_end();
+      clk_wait(SWEEP_CLOCKS + rng.range(100, 300));
+      check_stalls("with enable 0 after rst_n");
+
+      // Enable with the descriptor held
+      expect_ready_low = 1'b0;
+      apb_write(CTRL, 1);
+      wait_applied();
+      wait_taken();
+      check_stalls("after enable");
+
+      // Export held low until the queues are full, then enable 0 with descriptors still offered
+      gen_slot_lo = 0;
+      gen_slot_hi = 1023;
+      gen_end_per_mille = 1000;
+      ready_mode = 2;
+      traffic_start();
+      clk_wait(rng.range(800, 1200));
+      if (desc_ready !== 1'b0)
+        fail("desc_ready still high with exp_ready held low");
+      check_counters();
+      apb_write(CTRL, 0);
+      wait_applied();
+      clk_wait(2);
+      expect_ready_low = 1'b1;
+      check_stalls("with enable 0 and the export full");
+      clk_wait(rng.range(300, 500));
+      check_stalls("with enable 0 and the export full, later");
+
+      // The export drains while the descriptor stays on the port
+      ready_mode = 0;
+      drain();
+      check_stalls("with enable 0 and the export drained");
+
+      // Enable 0 in mid-traffic with the export free
+      expect_ready_low = 1'b0;
+      apb_write(CTRL, 1);
+      wait_applied();
+      wait_desc_ready(2000, "after enable returned to 1");
+      gen_slot_hi = 255;
+      gen_end_per_mille = 30;
+      clk_wait(rng.range(300, 600));
+      apb_write(CTRL, 0);
+      wait_applied();
+      clk_wait(2);
+      expect_ready_low = 1'b1;
+      drain();
+      check_stalls("with enable 0 in mid-traffic");
+      clk_wait(rng.range(200, 400));
+      check_stalls("with enable 0 in mid-traffic, later");
+      expect_ready_low = 1'b0;
+      apb_write(CTRL, 1);
+      wait_applied();
+      traffic_stop();
+      drain();
+
+      // rst_n with enable 1 and a descriptor held through it: it counts once the clk copy is back
+      fork
+        pulse_rst_n(rng.range(8, 16));
+        begin
+          wait (clk_in_reset);
+          hold_desc(one_record_flow());
+        end
+      join
+      wait_clk_reset_end();
+      wait_taken();
+      drain();
+      check_stalls("after rst_n with enable 1");
+      check_counters_exact();
+      $display("stalls: %0d exact reads of STALL_COUNT", stall_exact_checks);
+    endtask
+
   endclass
 
   //--------------------------------------------------------------------------
@@ -2565,6 +2780,7 @@
       "counter_sweep": bench.test_counter_sweep();
       "mixed": bench.test_mixed();
       "cases": bench.test_cases();
+      "stalls": bench.test_stalls();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
