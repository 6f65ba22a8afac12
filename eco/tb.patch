--- a/tb/pacaya_rpe_tb.sv
+++ b/tb/pacaya_rpe_tb.sv
@@ -190,6 +190,14 @@
         watchdog_cycles = 30000;
         run_hazards();
       end
+      "verify": begin
+        watchdog_cycles = 30000;
+        run_verify();
+      end
+      "verify_stalls": begin
+        watchdog_cycles = 30000;
+        run_verify_stalls();
+      end
       default: begin
         fail($sformatf("unknown test '%s'", test));
       end
--- a/tb/rpe_tb_runs.svh
+++ b/tb/rpe_tb_runs.svh
@@ -1031,3 +1031,304 @@
   wait_cycles(40);
   check_counters("after the hazards");
 endtask
+
+// verify stripes changed at rest: P and Q come from the good data, and the changed strip is sealed
+// again, so its guards pass and only the verify drain can find the change
+localparam int CHANGE_NONE = 0;
+localparam int CHANGE_DATA = 1;
+localparam int CHANGE_P = 2;
+localparam int CHANGE_Q = 3;
+
+int flag_drain [$];
+bit flag_wanted [$];
+
+function automatic void want_flag(int drain, bit flagged);
+  flag_drain.push_back(drain);
+  flag_wanted.push_back(flagged);
+endfunction
+
+// a result strip of zero bytes, for a drain to be compared against
+function automatic int zero_result();
+  int n;
+  n = stimulus::new_record();
+  for (int k = 0; k < UNIT_BYTES; k++) begin
+    set_strip_byte(n, k, 8'd0);
+  end
+  return n;
+endfunction
+
+function automatic int queue_verify(logic [1:0] unit, int data_count, int change, int data_byte, logic [7:0] flip,
+                                    bit offer_drain);
+  int data_list [$];
+  int p_strip;
+  int q_strip;
+  int target;
+  int result [2];
+  int drain;
+  logic [7:0] coef;
+  logic [15:0] app_tag;
+  logic [31:0] ref_tag;
+  app_tag = 16'(random_word());
+  ref_tag = random_word();
+  for (int i = 0; i < data_count; i++) begin
+    data_list.push_back(stimulus::new_strip(take_ident(), unit, OP_ACC_DATA, 5'((7 * i + int'(unit)) % 30),
+                                            app_tag, ref_tag));
+  end
+  p_strip = stimulus::new_strip(take_ident(), unit, OP_ACC_P, 5'd0, app_tag, ref_tag);
+  q_strip = stimulus::new_strip(take_ident(), unit, OP_ACC_Q, 5'd0, app_tag, ref_tag);
+  stimulus::fill_parity(p_strip, q_strip, data_list);
+
+  target = change == CHANGE_DATA ? data_list[0] : (change == CHANGE_P ? p_strip : q_strip);
+  if (change != CHANGE_NONE) begin
+    set_strip_byte(target, data_byte, strip_byte(target, data_byte) ^ flip);
+    stimulus::seal_strip(target);
+  end
+
+  // the drain sends P' and Q', which are zero but at the changed byte
+  result[0] = zero_result();
+  result[1] = zero_result();
+  coef = gf_pow(int'(desc_word[data_list[0]][10:6]));
+  case (change)
+    CHANGE_DATA: begin
+      set_strip_byte(result[0], data_byte, flip);
+      set_strip_byte(result[1], data_byte, gf_mul(coef, flip));
+    end
+    CHANGE_P: set_strip_byte(result[0], data_byte, flip);
+    CHANGE_Q: set_strip_byte(result[1], data_byte, flip);
+    default: ;
+  endcase
+
+  foreach (data_list[i]) begin
+    offer(data_list[i]);
+  end
+  offer(p_strip);
+  offer(q_strip);
+  drain = stimulus::new_drain(take_ident(), unit, OP_DRAIN_VERIFY, 5'd0, 5'd0, app_tag, ref_tag);
+  reference_strip[drain][0] = result[0];
+  reference_strip[drain][1] = result[1];
+  want_flag(drain, change != CHANGE_NONE);
+  if (offer_drain) begin
+    offer(drain);
+  end
+  return drain;
+endfunction
+
+// a byte of one slice word and byte half, at a random place in the half
+function automatic int word_byte(int beat, int slice, int half);
+  return 32 * beat + 8 * slice + 4 * half + random_range(0, 3);
+endfunction
+
+// a change of one random bit
+function automatic logic [7:0] one_bit();
+  return 8'(1 << random_range(0, 7));
+endfunction
+
+// P/Q and rebuild drains of complete stripes, which are never flagged
+function automatic int queue_plain(logic [1:0] unit, logic [3:0] drain_op);
+  int drain;
+  drain = stimulus::queue_stripe(unit, 3, drain_op, 1'b0, 1'b0);
+  want_flag(drain, 1'b0);
+  return drain;
+endfunction
+
+// every stripe streamed first, then the drains offered together, so that each starts in the cycle
+// after the previous one's last read and, with the egress ready, their results leave without a gap
+task automatic drain_back_to_back(input int drains [$], input string what);
+  wait_until_idle();
+  foreach (drains[i]) begin
+    offer(drains[i]);
+  end
+  wait_until_idle();
+  for (int i = 1; i < drains.size(); i++) begin
+    if (egress_ready_percent >= 100 && first_out_cycle[drains[i]] - done_cycle[drains[i - 1]] > 2) begin
+      fail($sformatf("bench: %s, drain %0d left %0d cycles after the one before", what, drains[i],
+                     first_out_cycle[drains[i]] - done_cycle[drains[i - 1]]));
+    end
+  end
+endtask
+
+// the model's flag for each drain against the run's own, and RESULT_ERRORS against the run's count;
+// the status words have already been held to the model
+task automatic check_flags(input string what);
+  int flagged;
+  flagged = 0;
+  foreach (flag_drain[i]) begin
+    if (expect_res_err[flag_drain[i]] != flag_wanted[i]) begin
+      fail($sformatf("bench model flags drain %0d with res_err %0b, the run expects %0b", flag_drain[i],
+                     expect_res_err[flag_drain[i]], flag_wanted[i]));
+    end
+    if (done_cycle[flag_drain[i]] < 0) begin
+      fail($sformatf("%s: drain %0d never ended", what, flag_drain[i]));
+    end
+    flagged += int'(flag_wanted[i]);
+  end
+  ahb_check(REG_COUNT_BASE + 12'(4 * EVT_RES_ERR), 32'(flagged), what);
+endtask
+
+// verify drains: a consistent stripe passes, and a changed byte of a data strip (in every slice and
+// byte half), of the stored P or of the stored Q is flagged without reaching a neighbouring drain
+task automatic run_verify();
+  int drains [$];
+  int busy [$];
+  int drain;
+  int earliest;
+  int latest;
+  logic [15:0] app_tag;
+  logic [31:0] ref_tag;
+
+  // consistent 8+2 stripe
+  void'(queue_verify(2'd0, 8, CHANGE_NONE, 0, 8'd0, 1'b1));
+  wait_until_idle();
+  wait_cycles(40);
+  ahb_check(REG_IRQ_STATUS, 32'h40, "a consistent stripe verified");
+  check_flags("a consistent stripe verified");
+
+  // one data byte in each slice and byte half
+  for (int slice = 0; slice < 4; slice++) begin
+    for (int half = 0; half < 2; half++) begin
+      void'(queue_verify(2'(2 * slice + half), 2, CHANGE_DATA, word_byte(random_range(1, 62), slice, half),
+                         one_bit(), 1'b1));
+    end
+  end
+  wait_until_idle();
+
+  // stored P only and stored Q only, each in both byte halves
+  void'(queue_verify(2'd0, 1, CHANGE_P, word_byte(random_range(1, 62), 2, 0), one_bit(), 1'b1));
+  void'(queue_verify(2'd1, 1, CHANGE_P, word_byte(random_range(1, 62), 1, 1), one_bit(), 1'b1));
+  void'(queue_verify(2'd2, 1, CHANGE_Q, word_byte(random_range(1, 62), 3, 0), one_bit(), 1'b1));
+  void'(queue_verify(2'd3, 1, CHANGE_Q, word_byte(random_range(1, 62), 0, 1), one_bit(), 1'b1));
+  wait_until_idle();
+  wait_cycles(40);
+  ahb_check(REG_IRQ_STATUS, 32'h60, "changed stripes verified");
+  check_flags("changed stripes verified");
+
+  // an empty unit fails verification, with zero results
+  drain = stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_VERIFY, 5'd0, 5'd0, 16'h5a5a, 32'h0000_0100);
+  reference_strip[drain][0] = zero_result();
+  reference_strip[drain][1] = zero_result();
+  want_flag(drain, 1'b1);
+  offer(drain);
+  wait_until_idle();
+
+  // a consistent stripe verified while unit 1 streams, so that an accumulate of a written, nonzero
+  // word takes the slot before each drain read
+  app_tag = 16'(random_word());
+  ref_tag = random_word();
+  busy.push_back(stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'd4, app_tag, ref_tag));
+  offer(busy[0]);
+  wait_streamed(busy[0]);
+  drain = queue_verify(2'd0, 8, CHANGE_NONE, 0, 8'd0, 1'b1);
+  for (int i = 0; i < 4; i++) begin
+    busy.push_back(stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'(5 + i), app_tag, ref_tag));
+    offer(busy[busy.size() - 1]);
+  end
+  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
+  wait_until_idle();
+  earliest = first_beat_cycle[busy[1]];
+  latest = last_beat_cycle[busy[busy.size() - 1]];
+  if (earliest > first_out_cycle[drain] - 10 || latest < first_out_cycle[drain] + 120) begin
+    fail($sformatf("bench: unit 1 streamed in cycles %0d to %0d, not across the verify drain from cycle %0d",
+                   earliest, latest, first_out_cycle[drain] - 10));
+  end
+
+  // the first and the last address, each between clean verify drains
+  drains.delete();
+  drains.push_back(queue_verify(2'd0, 2, CHANGE_NONE, 0, 8'd0, 1'b0));
+  drains.push_back(queue_verify(2'd1, 2, CHANGE_DATA, word_byte(0, 3, 1), one_bit(), 1'b0));
+  drains.push_back(queue_verify(2'd2, 2, CHANGE_NONE, 0, 8'd0, 1'b0));
+  drains.push_back(queue_verify(2'd3, 2, CHANGE_DATA, word_byte(63, 0, 0), one_bit(), 1'b0));
+  drain_back_to_back(drains, "first and last address");
+  drains.delete();
+  drains.push_back(queue_verify(2'd0, 2, CHANGE_NONE, 0, 8'd0, 1'b0));
+  drains.push_back(queue_verify(2'd1, 2, CHANGE_Q, word_byte(63, 2, 1), one_bit(), 1'b0));
+  drains.push_back(queue_verify(2'd2, 2, CHANGE_P, word_byte(0, 1, 0), one_bit(), 1'b0));
+  drains.push_back(queue_verify(2'd3, 2, CHANGE_NONE, 0, 8'd0, 1'b0));
+  drain_back_to_back(drains, "last and first address");
+
+  // verify drains right after a P/Q drain and right before a rebuild
+  drains.delete();
+  drains.push_back(queue_plain(2'd0, OP_DRAIN_PQ));
+  drains.push_back(queue_verify(2'd1, 2, CHANGE_NONE, 0, 8'd0, 1'b0));
+  drains.push_back(queue_plain(2'd2, OP_DRAIN_REBUILD));
+  drain_back_to_back(drains, "clean verify between P/Q and rebuild");
+  drains.delete();
+  drains.push_back(queue_plain(2'd3, OP_DRAIN_PQ));
+  drains.push_back(queue_verify(2'd0, 2, CHANGE_DATA, word_byte(0, 0, 0), one_bit(), 1'b0));
+  drains.push_back(queue_verify(2'd1, 2, CHANGE_DATA, word_byte(63, 3, 1), one_bit(), 1'b0));
+  drains.push_back(queue_plain(2'd2, OP_DRAIN_REBUILD));
+  drain_back_to_back(drains, "flagged verify between P/Q and rebuild");
+
+  wait_cycles(40);
+  check_flags("after the verify drains");
+  check_counters("after the verify drains");
+endtask
+
+// verify drains while their results wait in full staging buffers, so that res_ready and
+// m_axis_tready stall with flagged and clean entries queued behind each other
+task automatic run_verify_stalls();
+  int drains [$];
+  int change;
+  int beat;
+
+  // one stored byte of an 8+2 stripe changed in its last word (slice 3, low half, Q) or its first
+  // word (slice 0, high half, P), with a P/Q drain and a rebuild right behind, egress ready 25%
+  for (int pass = 0; pass < 2; pass++) begin
+    drains.delete();
+    if (pass == 0) begin
+      drains.push_back(queue_verify(2'd0, 8, CHANGE_Q, 32 * 63 + 24, 8'h01, 1'b0));
+    end else begin
+      drains.push_back(queue_verify(2'd0, 8, CHANGE_P, 4, 8'h01, 1'b0));
+    end
+    drains.push_back(queue_plain(2'd1, OP_DRAIN_PQ));
+    drains.push_back(queue_plain(2'd2, OP_DRAIN_REBUILD));
+    egress_ready_percent = 25;
+    drain_back_to_back(drains, "stored byte changed, egress ready 25%");
+    egress_ready_percent = 100;
+    check_flags("stored byte changed, egress ready 25%");
+  end
+
+  // four drains each with the egress ready one cycle in three, at random, or stopped for long
+  // spells; the changes sit at the first and last address, next to clean drains
+  for (int mode = 0; mode < 3; mode++) begin
+    drains.delete();
+    for (int u = 0; u < 4; u++) begin
+      change = (u + mode) % 4;
+      if (u == 3 && mode == 2) begin
+        drains.push_back(queue_plain(2'(u), OP_DRAIN_REBUILD));
+      end else begin
+        beat = (u + mode / 2) % 2 == 0 ? 63 : 0;
+        drains.push_back(queue_verify(2'(u), 2, change, word_byte(beat, random_range(0, 3), random_range(0, 1)),
+                                      8'(random_range(1, 255)), 1'b0));
+      end
+    end
+    wait_until_idle();
+
+    case (mode)
+      0: egress_ready_period = 3;
+      1: begin
+        egress_ready_percent = 30;
+        status_ready_percent = 40;
+      end
+      default: ;
+    endcase
+    foreach (drains[i]) begin
+      offer(drains[i]);
+    end
+    if (mode == 2) begin
+      while (work_outstanding()) begin
+        egress_hold = 1'b1;
+        wait_cycles(random_range(30, 90));
+        egress_hold = 1'b0;
+        wait_cycles(random_range(3, 25));
+      end
+    end
+    wait_until_idle();
+    egress_ready_period = 0;
+    egress_ready_percent = 100;
+    status_ready_percent = 100;
+  end
+
+  wait_cycles(40);
+  check_flags("after the stalled verify drains");
+  check_counters("after the stalled verify drains");
+endtask
