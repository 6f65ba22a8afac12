// the reference model against known values
function automatic void check_reference_model();
  string digits;
  logic [15:0] crc;
  logic [31:0] coef;
  logic [7:0] da;
  logic [7:0] db;
  logic [7:0] p;
  logic [7:0] q;
  digits = "123456789";
  crc = 16'd0;
  for (int i = 0; i < 9; i++) begin
    crc = crc_byte(crc, digits[i]);
  end
  if (crc != 16'hd0db) begin
    fail($sformatf("bench CRC16 of '123456789' is %04h, not d0db", crc));
  end
  if (gf_pow(8) != 8'h1d || gf_mul(8'h53, gf_inv(8'h53)) != 8'h01 || gf_mul(gf_pow(-3), gf_pow(3)) != 8'h01) begin
    fail("bench GF(2^8) arithmetic is wrong");
  end

  // two lost data strips 3 and 7 of a stripe holding 0x11 and 0xc4
  da = 8'h11;
  db = 8'hc4;
  p = da ^ db;
  q = gf_mul(gf_pow(3), da) ^ gf_mul(gf_pow(7), db);
  coef = drain_coefficients({32'd0, 16'd0, 5'd7, 5'd3, OP_DRAIN_REBUILD, 2'd0});
  if ((gf_mul(coef[7:0], p) ^ gf_mul(coef[15:8], q)) != da
      || (gf_mul(coef[23:16], p) ^ gf_mul(coef[31:24], q)) != db) begin
    fail("bench rebuild coefficients are wrong");
  end
endfunction

// helpers
task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

task automatic wait_hclk(input int count);
  repeat (count) @(posedge hclk);
endtask

task automatic wait_until_idle();
  while (work_outstanding()) begin
    @(posedge clk);
  end
endtask

task automatic wait_accepted(input int n);
  while (accept_cycle[n] < 0) begin
    @(posedge clk);
  end
endtask

task automatic wait_streamed(input int n);
  while (last_beat_cycle[n] < 0) begin
    @(posedge clk);
  end
endtask

// irq is sampled a few hclk cycles after the register access that changes it
task automatic check_irq(input bit expected, input string what);
  repeat (3) @(posedge hclk);
  #(hclk_drive);
  if (irq !== expected) begin
    fail(what);
  end
endtask

// engine registers answer ERROR until the crossing has left its reset, so the bench polls and
// reports the time
task automatic wait_engine_registers(input real since, input string what);
  logic [31:0] data;
  bit error;
  error = 1'b1;
  while (error && $realtime - since < 1000.0) begin
    ahb_transfer(1'b0, REG_COUNT_BASE + 12'h18, 3'd2, 32'd0, 1'b0, data, error);
  end
  if (error) begin
    fail($sformatf("engine registers still answer ERROR 1000 ns after %s", what));
  end else begin
    $display("engine registers answer OKAY %0.1f ns after %s", $realtime - since, what);
  end
endtask

task automatic wait_drained(input int n);
  while (done_cycle[n] < 0) begin
    @(posedge clk);
  end
endtask

function automatic void offer(int n);
  desc_queue.push_back(n);
endfunction

// the model's expectation against the stripe itself, or against the case file
function automatic void check_expectation(int n);
  logic [7:0] wanted;
  logic [63:0] word;
  string source;
  int wrong;
  wrong = 0;
  source = "stripe";
  if (case_position[n] >= 0) begin
    source = "case file";
  end
  for (int r = 0; r < 2; r++) begin
    for (int k = 0; k < UNIT_BYTES; k++) begin
      if (case_position[n] >= 0) begin
        word = case_words[case_position[n] + 256 * r + k / 8];
        wanted = word[8 * (k % 8) +: 8];
      end else if (reference_strip[n][r] == -2) begin
        wanted = 8'd0;
      end else if (reference_strip[n][r] >= 0) begin
        wanted = strip_byte(reference_strip[n][r], k);
      end else begin
        wanted = expect_out[n][r][k];
      end
      if (wanted != expect_out[n][r][k]) begin
        if (wrong == 0) begin
          fail($sformatf("bench model and the %0s disagree on drain %0d out%0d byte %0d: %02h against %02h",
                         source, n, r, k, expect_out[n][r][k], wanted));
        end
        wrong++;
        expect_out[n][r][k] = wanted;
      end
    end
  end
endfunction

function automatic int worst_drain_latency(output int measured);
  int worst;
  worst = -1;
  measured = 0;
  for (int n = 0; n < desc_total; n++) begin
    if (is_drain[n] && uncontended[n] && first_out_cycle[n] >= 0) begin
      measured++;
      if (first_out_cycle[n] - accept_cycle[n] > worst) begin
        worst = first_out_cycle[n] - accept_cycle[n];
      end
    end
  end
  return worst;
endfunction

// sustained 8+2 generate units, descriptors queued ahead of their strips (R2, R6), and uncontended
// drains at the end for the latency figure (R6)
task automatic run_workload();
  int units;
  int first;
  int last;
  int drain;
  int measured;
  int latency;
  units = 12;
  first = -1;
  for (int u = 0; u < units; u++) begin
    last = stimulus::queue_stripe(2'(u % 4), 8, OP_DRAIN_PQ, 1'b0, 1'b1);
    if (first < 0) begin
      first = stripe_sent[0];
    end
  end
  wait_drained(last);
  $display("FIGURE unit_cycles %0d", (done_cycle[last] - first_beat_cycle[first] + units / 2) / units);

  // the first eight descriptors can all be bound, so each is taken in the third cycle of its offer
  for (int n = first; n < first + 8; n++) begin
    if (accept_cycle[n] - offer_cycle[n] != 2) begin
      fail($sformatf("descriptor %0d offered in cycle %0d and taken in cycle %0d", n, offer_cycle[n], accept_cycle[n]));
    end
  end

  for (int k = 0; k < 2; k++) begin
    drain = stimulus::queue_stripe(2'(k), 8, k == 0 ? OP_DRAIN_PQ : OP_DRAIN_REBUILD, 1'b0, 1'b0);
    wait_until_idle();
    wait_cycles(24);
    offer(drain);
    wait_until_idle();
  end
  latency = worst_drain_latency(measured);
  if (measured == 0) begin
    fail("no uncontended drain was measured");
  end
  $display("FIGURE drain_latency %0d", latency);
  wait_cycles(40);
  check_counters("after the workload");
endtask

// strips interleaved beat by beat, so that one word is merged in consecutive cycles and two
// cycles apart, with P-only and Q-only merges among them (R1)
task automatic run_interleave();
  int group [$];
  int n;
  logic [3:0] op;
  logic [15:0] app_tag;
  logic [31:0] ref_tag;
  stream_policy = POLICY_ROUND_ROBIN;

  // two strips of unit 0, then three of unit 1 with stored P and Q
  for (int phase = 0; phase < 2; phase++) begin
    app_tag = 16'(random_word());
    ref_tag = random_word();
    stream_hold = 1'b1;
    group.delete();
    group.push_back(stimulus::new_strip(take_ident(), 2'(phase), OP_ACC_DATA, phase == 0 ? 5'd3 : 5'd4,
                                        app_tag, ref_tag));
    if (phase == 0) begin
      group.push_back(stimulus::new_strip(take_ident(), 2'(phase), OP_ACC_DATA, 5'd9, app_tag, ref_tag));
    end else begin
      group.push_back(stimulus::new_strip(take_ident(), 2'(phase), OP_ACC_P, 5'd0, app_tag, ref_tag));
      group.push_back(stimulus::new_strip(take_ident(), 2'(phase), OP_ACC_Q, 5'd0, app_tag, ref_tag));
    end
    foreach (group[i]) begin
      offer(group[i]);
    end
    if (phase == 0) begin
      offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
    end else begin
      offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_REBUILD, 5'd4, INDEX_Q, app_tag, ref_tag));
    end
    wait_accepted(group[group.size() - 1]);
    stream_hold = 1'b0;
    while (active_strips.size() != 0) begin
      @(posedge clk);
    end
  end

  // eight strips of units 2 and 3, every identifier in use
  app_tag = 16'(random_word());
  ref_tag = random_word();
  stream_hold = 1'b1;
  group.delete();
  for (int i = 0; i < 8; i++) begin
    if (i % 2 == 0) begin
      n = stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'(i / 2), app_tag, ref_tag);
    end else begin
      op = i == 5 ? OP_ACC_P : (i == 7 ? OP_ACC_Q : OP_ACC_DATA);
      n = stimulus::new_strip(take_ident(), 2'd3, op, 5'(20 + i), app_tag, ref_tag);
    end
    group.push_back(n);
    offer(n);
  end
  wait_accepted(group[7]);
  stream_hold = 1'b0;
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_VERIFY, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // a consistent stripe of six data strips with P and Q, one word in eight consecutive cycles
  stream_hold = 1'b1;
  n = stimulus::queue_stripe(2'd0, 6, OP_DRAIN_VERIFY, 1'b1, 1'b1);
  wait_accepted(stripe_sent[stripe_sent.size() - 1]);
  stream_hold = 1'b0;
  wait_until_idle();
  wait_cycles(40);
  check_counters("after the interleaved strips");
endtask

// every case of the case file in its order, with stored P and Q strips in the rebuilds (R1), then
// sustained runs of its 8+2 rebuild cases and of its verify cases for their own unit_cycles figures
localparam int CASE_WORDS = 1 << 18;
logic [63:0] case_words [CASE_WORDS];
int case_first_strip;

function automatic int queue_case(int start, logic [1:0] unit);
  logic [63:0] header;
  logic [63:0] word;
  logic [15:0] app_tag;
  logic [31:0] ref_tag;
  int position;
  int n;
  int drain;
  header = case_words[start];
  app_tag = 16'(random_word());
  ref_tag = random_word();
  position = start + 1;
  case_first_strip = -1;
  for (int s = 0; s < int'(header[21:14]); s++) begin
    word = case_words[position];
    n = stimulus::new_strip(take_ident(), unit, word[3:0], word[8:4], app_tag, ref_tag);
    for (int k = 0; k < UNIT_BYTES; k++) begin
      set_strip_byte(n, k, case_words[position + 1 + k / 8][8 * (k % 8) +: 8]);
    end
    stimulus::seal_strip(n);
    offer(n);
    if (case_first_strip < 0) begin
      case_first_strip = n;
    end
    position += 257;
  end
  drain = stimulus::new_drain(take_ident(), unit, header[3:0], header[8:4], header[13:9], app_tag, ref_tag);
  case_position[drain] = position;
  offer(drain);
  return drain;
endfunction

task automatic run_rebuild();
  int count;
  int position;
  int first;
  int last;
  int units;
  int starts [$];
  int chosen [$];
  logic [63:0] header;
  case_words[0] = 64'd0;
  $readmemh("tests/cases/drains.hex", case_words);
  count = int'(case_words[0]);
  if (count == 0) begin
    fail("tests/cases/drains.hex holds no case");
    return;
  end
  position = 1;
  for (int c = 0; c < count; c++) begin
    starts.push_back(position);
    position += 1 + 257 * int'(case_words[position][21:14]) + 512;
    if (position > CASE_WORDS) begin
      fail("tests/cases/drains.hex is larger than the bench reads");
      return;
    end
  end
  foreach (starts[c]) begin
    void'(queue_case(starts[c], 2'(c % 4)));
  end
  wait_until_idle();

  units = 8;
  for (int kind = 0; kind < 2; kind++) begin
    chosen.delete();
    foreach (starts[c]) begin
      header = case_words[starts[c]];
      if (kind == 0 && header[3:0] == OP_DRAIN_REBUILD && header[21:14] == 8'd8
          || kind == 1 && header[3:0] == OP_DRAIN_VERIFY) begin
        chosen.push_back(starts[c]);
      end
    end
    if (chosen.size() == 0) begin
      fail($sformatf("the case file has no case of drain type %0d", kind == 0 ? OP_DRAIN_REBUILD : OP_DRAIN_VERIFY));
    end else begin
      first = -1;
      for (int u = 0; u < units; u++) begin
        last = queue_case(chosen[u % chosen.size()], 2'(u % 4));
        if (first < 0) begin
          first = case_first_strip;
        end
      end
      wait_until_idle();
      if (kind == 0) begin
        $display("FIGURE rebuild_unit_cycles %0d", (done_cycle[last] - first_beat_cycle[first] + units / 2) / units);
      end else begin
        $display("FIGURE verify_unit_cycles %0d", (done_cycle[last] - first_beat_cycle[first] + units / 2) / units);
      end
    end
  end
  wait_cycles(40);
  check_counters("after the case file");
endtask

// random traffic with random ready on both outputs, gaps on both inputs and long egress stalls
task automatic run_backpressure();
  int units;
  int op;
  stream_policy = POLICY_RANDOM;
  stream_idle_percent = 15;
  desc_idle_percent = 30;
  egress_ready_percent = 55;
  status_ready_percent = 40;
  units = 14;
  for (int u = 0; u < units; u++) begin
    op = random_range(0, 2);
    void'(stimulus::queue_stripe(2'(random_range(0, 3)), random_range(1, 8), 4'(OP_DRAIN_PQ + op), 1'b1, 1'b1));
  end

  // long stalls fill the staging buffers, or the status queue so that the descriptor port stops
  while (work_outstanding()) begin
    wait_cycles(300);
    if (random_percent(50)) begin
      egress_hold = 1'b1;
      wait_cycles(random_range(20, 60));
      egress_hold = 1'b0;
    end else begin
      status_hold = 1'b1;
      wait_cycles(random_range(100, 400));
      status_hold = 1'b0;
    end
  end
  egress_ready_percent = 100;
  status_ready_percent = 100;
  wait_cycles(40);
  check_counters("after random traffic");
endtask

// guard, tag and length errors poison their units (R3), unbound beats are dropped and reported
// without stalling the stream (R2), invalid descriptors and an empty drain
task automatic run_malformed();
  int n;
  int first;
  int taken;
  logic [15:0] app_tag;
  logic [31:0] ref_tag;
  ahb_write(REG_IRQ_ENABLE, 32'h7f);
  app_tag = 16'h3c5a;
  ref_tag = 32'h0010_0000;

  n = stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd2, app_tag, ref_tag);
  corrupt_guard(n, 1);
  corrupt_guard(n, 2);
  offer(n);
  offer(stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd5, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));

  n = stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'd1, app_tag, ref_tag);
  corrupt_app_tag(n, 2);
  offer(n);
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_VERIFY, 5'd0, 5'd0, app_tag, ref_tag));

  n = stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'd7, app_tag, ref_tag);
  corrupt_ref_tag(n, 3);
  offer(n);
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_REBUILD, 5'd7, INDEX_P, app_tag, ref_tag));

  // errors in the first and last sectors, and all three kinds in one strip
  n = stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'd8, app_tag, ref_tag);
  corrupt_app_tag(n, 3);
  offer(n);
  n = stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'd9, app_tag, ref_tag);
  corrupt_ref_tag(n, 0);
  offer(n);
  n = stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'd10, app_tag, ref_tag);
  corrupt_guard(n, 0);
  corrupt_app_tag(n, 1);
  corrupt_ref_tag(n, 3);
  offer(n);
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // the short strip ends inside sector 2, whose tuple is never reached
  n = stimulus::new_strip(take_ident(), 2'd3, OP_ACC_DATA, 5'd3, app_tag, ref_tag);
  end_strip_early(n, 40);
  offer(n);
  offer(stimulus::new_strip(take_ident(), 2'd3, OP_ACC_DATA, 5'd4, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // drains with different outcomes queued back to back behind a slow egress
  egress_ready_percent = 25;
  n = stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd20, app_tag, ref_tag);
  corrupt_guard(n, 2);
  offer(n);
  offer(stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'd21, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_VERIFY, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  n = stimulus::new_strip(take_ident(), 2'd3, OP_ACC_DATA, 5'd22, app_tag, ref_tag);
  corrupt_app_tag(n, 0);
  offer(n);
  offer(stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_REBUILD, 5'd22, INDEX_Q, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  egress_ready_percent = 100;

  // an empty drain queued behind a full one, with the egress ready in one cycle of four, still
  // reports res_err
  egress_ready_period = 4;
  offer(stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd23, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  egress_ready_period = 0;

  // beat 64 without tlast, and one more beat with that identifier
  n = stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd6, app_tag, ref_tag);
  drop_tlast(n, 1);
  expect_unbound(n);
  offer(n);
  offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // five beats on an identifier with nothing bound, then a second episode after it was bound again
  n = stimulus::new_unbound_beats(3'd6, 5);
  expect_unbound(n);
  activate(n);
  wait_until_idle();
  offer(stimulus::new_strip(3'd6, 2'd1, OP_ACC_DATA, 5'd11, app_tag, ref_tag));
  offer(stimulus::new_drain(3'd7, 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  n = stimulus::new_unbound_beats(3'd6, 3);
  expect_unbound(n);
  activate(n);
  wait_until_idle();

  // invalid descriptors bind nothing; the accumulate on unit 2 leaves it empty for the last drain
  offer(stimulus::new_drain(3'd5, 2'd2, 4'd3, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(3'd1, 2'd2, 4'd7, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(3'd2, 2'd2, OP_ACC_DATA, 5'd30, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(3'd3, 2'd2, OP_DRAIN_REBUILD, 5'd9, 5'd9, app_tag, ref_tag));
  offer(stimulus::new_drain(3'd4, 2'd2, OP_DRAIN_REBUILD, 5'd31, 5'd2, app_tag, ref_tag));
  offer(stimulus::new_drain(3'd0, 2'd2, 4'd15, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  n = stimulus::new_unbound_beats(3'd5, 2);
  expect_unbound(n);
  activate(n);
  offer(stimulus::new_drain(3'd3, 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // every identifier bound and retired, then one beat on each, those of identifiers 1 to 7 while a
  // new strip of identifier 0 is bound
  for (int k = 0; k < 8; k++) begin
    offer(stimulus::new_strip(3'(k), 2'(k % 4), OP_ACC_DATA, 5'(k), app_tag, ref_tag));
  end
  for (int k = 0; k < 4; k++) begin
    offer(stimulus::new_drain(3'(k), 2'(k), OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  end
  wait_until_idle();
  n = stimulus::new_strip(3'd0, 2'd0, OP_ACC_DATA, 5'd12, app_tag, ref_tag);
  offer(n);
  wait_accepted(n);
  stream_policy = POLICY_ROUND_ROBIN;
  for (int k = 1; k < 8; k++) begin
    n = stimulus::new_unbound_beats(3'(k), 1);
    expect_unbound(n);
    activate(n);
  end
  wait_until_idle();
  stream_policy = POLICY_IN_ORDER;
  n = stimulus::new_unbound_beats(3'd0, 1);
  expect_unbound(n);
  activate(n);
  offer(stimulus::new_drain(3'd1, 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // sixteen descriptors fill the status queue and stop the descriptor port; unbound beats of
  // identifiers bound before, each a new episode, must still have their reports delivered
  for (int k = 2; k < 5; k++) begin
    offer(stimulus::new_strip(3'(k), 2'd0, OP_ACC_DATA, 5'(10 + k), app_tag, ref_tag));
  end
  offer(stimulus::new_drain(3'd7, 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  status_hold = 1'b1;
  first = desc_total;
  for (int k = 0; k < 24; k++) begin
    offer(stimulus::new_drain(3'(k % 2), 2'(k % 4), 4'd3, 5'd0, 5'd0, app_tag, ref_tag));
  end
  while (desc_queue.size() != 0 && (!desc_valid || cycle - offer_cycle[desc_current] < 30)) begin
    @(posedge clk);
  end
  taken = 0;
  for (int m = first; m < desc_total; m++) begin
    if (accept_cycle[m] >= 0) begin
      taken++;
    end
  end
  if (taken < STATUS_DEPTH || taken == 24) begin
    fail($sformatf("descriptor port took %0d descriptors with no status word read", taken));
  end
  for (int k = 2; k < 5; k++) begin
    n = stimulus::new_unbound_beats(3'(k), 1);
    expect_unbound(n);
    activate(n);
  end
  wait_cycles(60);
  status_hold = 1'b0;
  wait_until_idle();

  wait_cycles(40);
  check_counters("after malformed strips");
  ahb_check(REG_UNIT_STATE, 32'd0, "no unit open or poisoned");
  ahb_check(REG_IRQ_STATUS, 32'(expect_events), "every event seen");
  check_irq(1'b1, "irq low with events pending and enabled");
  ahb_write(REG_IRQ_STATUS, 32'h7f);
  ahb_check(REG_IRQ_STATUS, 32'd0, "after clearing every event");
  check_irq(1'b0, "irq high after every event was cleared");
endtask

// rst_n alone in mid-traffic: engine registers answer ERROR during it (R5), hclk registers keep
// their values, no event or repeated write comes out of the crossing (R4), and a descriptor offered
// in the first cycle after the synchronized release is taken with its first beat
task automatic run_engine_reset();
  int drain;
  int first;
  int release_cycle;
  real released;
  real synchronized;
  real held_until;
  real sampled;
  logic [31:0] value;
  bit error;
  ahb_write(REG_IRQ_ENABLE, 32'h40);
  ahb_write(REG_COUNT_BASE, 32'h33);
  expect_count[EVT_GUARD] = 32'h33;
  drain = stimulus::queue_stripe(2'd0, 8, OP_DRAIN_PQ, 1'b0, 1'b1);
  void'(stimulus::queue_stripe(2'd1, 8, OP_DRAIN_PQ, 1'b0, 1'b1));
  while (first_out_cycle[drain] < 0) begin
    @(posedge clk);
  end
  wait_cycles(5);

  // the reset lands in the wait states of a counter write, which must be applied whole or not at all
  ahb_start(1'b1, REG_COUNT_BASE + 12'h0c, 3'd2, 32'h55, 1'b0);
  repeat (3) @(posedge hclk);
  @(posedge clk);
  #(clk_period * 0.37);
  rst_n = 1'b0;
  engine_flush = 1'b1;
  wait (!ahb_request);
  ahb_expect_error(1'b0, REG_COUNT_BASE, 3'd2);
  ahb_expect_error(1'b1, REG_COUNT_BASE, 3'd2);
  ahb_expect_error(1'b0, REG_UNIT_STATE, 3'd2);
  ahb_check(REG_IRQ_ENABLE, 32'h40, "IRQ_ENABLE during engine reset");
  ahb_check(REG_ID, ID_VALUE, "ID during engine reset");
  wait_cycles(8);
  ahb_write(REG_IRQ_STATUS, 32'h7f);
  clear_units();
  for (int k = 0; k < 7; k++) begin
    expect_count[k] = 0;
  end
  expect_events = 7'd0;
  engine_flush = 1'b0;

  @(posedge clk);
  #(clk_period * 0.61);
  rst_n = 1'b1;
  released = $realtime;
  @(negedge clk);
  drain = stimulus::queue_stripe(2'd2, 8, OP_DRAIN_PQ, 1'b0, 1'b1);
  first = stripe_sent[0];
  @(posedge clk);
  synchronized = $realtime;
  #(drive_delay);
  release_cycle = cycle;
  wait_accepted(first);
  if (offer_cycle[first] != release_cycle) begin
    fail($sformatf("bench offered the first descriptor in cycle %0d, not %0d", offer_cycle[first], release_cycle));
  end
  if (accept_cycle[first] - offer_cycle[first] > 2) begin
    fail($sformatf("descriptor offered after the engine reset taken after %0d cycles, expected 2",
                   accept_cycle[first] - offer_cycle[first]));
  end
  while (first_beat_cycle[first] < 0) begin
    @(posedge clk);
  end
  if (first_beat_cycle[first] != accept_cycle[first] + 1) begin
    fail($sformatf("first beat after the engine reset taken in cycle %0d, offered in %0d",
                   first_beat_cycle[first], accept_cycle[first] + 1));
  end

  // the engine holds its crossing reset for 12 cycles after the synchronized release, so a read
  // whose address phase comes at the last hclk edge before then still ends with ERROR
  held_until = synchronized + 12.0 * clk_period;
  @(posedge hclk);
  while ($realtime + 2.0 * hclk_period < held_until) begin
    @(posedge hclk);
  end
  sampled = $realtime + hclk_period;
  if (sampled >= held_until) begin
    fail("bench: the read inside the engine's crossing reset hold comes too late");
  end
  #(hclk_drive);
  ahb_transfer(1'b0, REG_COUNT_BASE, 3'd2, 32'd0, 1'b1, value, error);
  if (!error) begin
    fail($sformatf("engine register read sampled %0.1f ns after the synchronized release of rst_n ended OKAY",
                   sampled - synchronized));
  end
  wait_engine_registers(released, "the engine reset");
  ahb_check(REG_IRQ_STATUS, 32'd0, "no event out of the engine reset");
  ahb_check(REG_COUNT_BASE, 32'd0, "guard counter cleared and not written again");
  ahb_read(REG_COUNT_BASE + 12'h0c, value);
  if (value != 32'd0 && value != 32'h55) begin
    fail($sformatf("length counter %08h after a write of 55 interrupted by the engine reset", value));
  end
  ahb_write(REG_COUNT_BASE + 12'h0c, 32'd0);
  wait_until_idle();
  wait_cycles(40);
  check_counters("after the engine reset");
  ahb_check(REG_IRQ_STATUS, 32'h40, "drain done after the engine reset");
  check_irq(1'b1, "irq low with drain done enabled");
endtask

// hresetn alone in mid-traffic: engine traffic completes, events during it are delivered, the engine
// does not apply the last register write again (R4), and a transfer in the first cycle after it is
// taken (R5)
task automatic run_ahb_reset();
  real released;
  logic [31:0] value;
  int drain;
  int later;
  int n;
  int fewest;
  int most;
  logic [31:0] unused;
  bit error;
  ident_limit = 6;
  stream_policy = POLICY_ROUND_ROBIN;
  ahb_write(REG_IRQ_ENABLE, 32'h01);
  ahb_write(REG_COUNT_BASE + 12'h10, 32'd100);
  expect_count[EVT_UNBOUND] = 100;
  drain = stimulus::queue_stripe(2'd0, 4, OP_DRAIN_PQ, 1'b0, 1'b1);
  later = stimulus::queue_stripe(2'd1, 8, OP_DRAIN_REBUILD, 1'b0, 1'b1);
  wait_cycles(100);

  // hresetn lands in the wait states of a counter write, which must be applied whole or not at all
  ahb_start(1'b1, REG_COUNT_BASE + 12'h0c, 3'd2, 32'h77, 1'b0);
  repeat (3) @(posedge hclk);
  #(hclk_drive);
  hresetn = 1'b0;
  wait (!ahb_request);
  check_irq(1'b0, "irq high during hresetn");
  n = stimulus::new_unbound_beats(3'd7, 3);
  expect_unbound(n);
  activate(n);
  wait_drained(drain);
  wait_streamed(n);
  wait_cycles(10);
  if (done_cycle[later] >= 0) begin
    fail("bench: the second drain ended before hresetn was released");
  end

  @(posedge hclk);
  #(hclk_drive);
  hresetn = 1'b1;
  released = $realtime;
  ahb_transfer(1'b1, REG_IRQ_ENABLE, 3'd2, 32'h50, 1'b1, unused, error);
  if (error || ahb_address_waits != 0) begin
    fail($sformatf("AHB write in the first cycle after hresetn: ERROR %0d, address phase held %0d cycles",
                   error, ahb_address_waits));
  end
  ahb_check(REG_IRQ_ENABLE, 32'h50, "write in the first cycle after hresetn");
  wait_engine_registers(released, "hresetn");
  ahb_check(REG_COUNT_BASE + 12'h10, 32'd103, "unbound counter across hresetn");
  ahb_read(REG_COUNT_BASE + 12'h0c, value);
  if (value != 32'd0 && value != 32'h77) begin
    fail($sformatf("length counter %08h after a write of 77 interrupted by hresetn", value));
  end
  expect_count[EVT_LENGTH] = int'(value);
  wait_hclk(20);
  ahb_check(REG_IRQ_STATUS, 32'h50, "events of the hresetn window");
  if (done_cycle[later] >= 0) begin
    fail("bench: the second drain ended before the events were checked");
  end
  check_irq(1'b1, "irq low with enabled events pending after hresetn");
  wait_until_idle();
  wait_cycles(40);
  check_counters("after hresetn");

  // a second hresetn with the engine idle, then a counter read in its first cycle, which waits out
  // the 12 hclk cycles of the bus side's crossing reset and then crosses as usual
  fewest = ahb_timeout;
  most = 0;
  for (int k = 0; k < 4; k++) begin
    ahb_check(REG_COUNT_BASE + 12'h18, 32'(expect_count[EVT_DRAIN_DONE]), "drains done before the second hresetn");
    fewest = ahb_data_waits < fewest ? ahb_data_waits : fewest;
    most = ahb_data_waits > most ? ahb_data_waits : most;
  end
  @(posedge hclk);
  #(hclk_drive);
  hresetn = 1'b0;
  wait_hclk(3);
  #(hclk_drive);
  hresetn = 1'b1;
  ahb_transfer(1'b0, REG_COUNT_BASE + 12'h18, 3'd2, 32'd0, 1'b1, value, error);
  if (error || value != 32'(expect_count[EVT_DRAIN_DONE])) begin
    fail($sformatf("counter read in the first cycle after hresetn: ERROR %0d, data %08h", error, value));
  end
  if (ahb_data_waits < fewest + 12 || ahb_data_waits > most + 13) begin
    fail($sformatf("counter read in the first cycle after hresetn took %0d wait states, %0d to %0d without the reset",
                   ahb_data_waits, fewest, most));
  end
endtask

// register access across the crossing
task automatic run_registers();
  int n;
  int total;
  int first_counted;
  int last_before;
  logic [31:0] value;
  logic [15:0] app_tag;
  logic [31:0] ref_tag;
  app_tag = 16'h0a0b;
  ref_tag = 32'h0000_4000;
  ahb_check(REG_ID, ID_VALUE, "ID");
  ahb_check(REG_UNIT_STATE, 32'd0, "UNIT_STATE after reset");
  ahb_check(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
  ahb_check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
  check_counters("after reset");

  // counters: read back, upper half zero
  for (int k = 0; k < 7; k++) begin
    ahb_write(REG_COUNT_BASE + 12'(4 * k), 32'h0000_1000 + 32'(k * 32'h0111));
  end
  for (int k = 0; k < 7; k++) begin
    ahb_check(REG_COUNT_BASE + 12'(4 * k), 32'h0000_1000 + 32'(k * 32'h0111), "counter written");
  end
  ahb_write(REG_COUNT_BASE, 32'hffff_ffff);
  ahb_check(REG_COUNT_BASE, 32'h0000_ffff, "counter upper half");
  for (int k = 0; k < 7; k++) begin
    ahb_write(REG_COUNT_BASE + 12'(4 * k), 32'd0);
  end
  check_counters("after counters cleared");

  // enables
  ahb_write(REG_IRQ_ENABLE, 32'h55);
  ahb_check(REG_IRQ_ENABLE, 32'h55, "IRQ_ENABLE");
  ahb_write(REG_IRQ_ENABLE, 32'h2a);
  ahb_check(REG_IRQ_ENABLE, 32'h2a, "IRQ_ENABLE");
  ahb_write(REG_IRQ_ENABLE, 32'h00);

  // wrong size or address ends with ERROR and changes nothing
  ahb_expect_error(1'b1, REG_IRQ_ENABLE, 3'd0);
  ahb_expect_error(1'b1, REG_COUNT_BASE + 12'h18, 3'd1);
  ahb_expect_error(1'b0, REG_ID, 3'd1);
  ahb_expect_error(1'b0, REG_ID, 3'd0);
  ahb_expect_error(1'b0, REG_COUNT_BASE, 3'd3);
  ahb_expect_error(1'b0, 12'h004, 3'd2);
  ahb_expect_error(1'b0, 12'h00c, 3'd2);
  ahb_expect_error(1'b0, 12'h018, 3'd2);
  ahb_expect_error(1'b0, 12'h03c, 3'd2);
  ahb_expect_error(1'b1, 12'h040, 3'd2);
  ahb_expect_error(1'b0, 12'h800, 3'd2);
  ahb_expect_error(1'b1, 12'hffc, 3'd2);
  ahb_check(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after a byte write");
  ahb_check(REG_COUNT_BASE + 12'h18, 32'd0, "DRAINS_DONE after a halfword write");

  // events, enables and write-one-to-clear
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  wait_cycles(40);
  ahb_check(REG_IRQ_STATUS, 32'h60, "result error and drain done");
  check_irq(1'b0, "irq high with every event disabled");
  ahb_write(REG_IRQ_ENABLE, 32'h40);
  check_irq(1'b1, "irq low with drain done pending and enabled");
  ahb_write(REG_IRQ_STATUS, 32'h40);
  ahb_check(REG_IRQ_STATUS, 32'h20, "after clearing drain done");
  check_irq(1'b0, "irq high after its event was cleared");
  ahb_write(REG_IRQ_ENABLE, 32'h20);
  check_irq(1'b1, "irq low with result error pending and enabled");
  ahb_write(REG_IRQ_STATUS, 32'h20);
  ahb_check(REG_IRQ_STATUS, 32'h00, "after clearing result error");
  check_irq(1'b0, "irq high after every event was cleared");
  ahb_write(REG_IRQ_ENABLE, 32'h00);
  check_counters("after an empty drain");

  // saturation
  ahb_write(REG_COUNT_BASE + 12'h18, 32'h0000_fffe);
  expect_count[EVT_DRAIN_DONE] = 32'hfffe;
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  wait_cycles(40);
  check_counters("drains done saturated");

  // unit state: one open unit, one open and poisoned
  offer(stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'd1, app_tag, ref_tag));
  n = stimulus::new_strip(take_ident(), 2'd3, OP_ACC_DATA, 5'd2, app_tag, ref_tag);
  corrupt_guard(n, 0);
  offer(n);
  wait_until_idle();
  wait_cycles(40);
  ahb_check(REG_UNIT_STATE, 32'h0000_0850, "units 2 and 3 open, unit 3 poisoned");
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();
  wait_cycles(40);
  ahb_check(REG_UNIT_STATE, 32'd0, "units closed");

  // a drain pending behind a strip held back, then draining behind a stopped egress
  stream_hold = 1'b1;
  n = stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'd3, app_tag, ref_tag);
  offer(n);
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  while (desc_queue.size() != 0 || desc_valid) begin
    @(posedge clk);
  end
  wait_cycles(40);
  ahb_check(REG_UNIT_STATE, 32'h0000_0008, "drain pending on unit 1");
  egress_hold = 1'b1;
  stream_hold = 1'b0;
  wait_streamed(n);
  wait_cycles(200);
  ahb_check(REG_UNIT_STATE, 32'h0000_000c, "unit 1 draining behind a stopped egress");
  egress_hold = 1'b0;
  wait_until_idle();
  wait_cycles(40);
  ahb_check(REG_UNIT_STATE, 32'd0, "units closed");
  check_counters("after the unit state check");

  // a counter write racing increments: one unbound beat per cycle before, during and after it
  total = 240;
  n = stimulus::new_unbound_beats(3'd4, total);
  expect_unbound(n);
  activate(n);
  while (next_beat[n] < 60) begin
    @(posedge clk);
  end
  first_counted = next_beat[n];
  ahb_write(REG_COUNT_BASE + 12'h10, 32'h0000_0100);
  last_before = next_beat[n];
  if (last_before >= total) begin
    fail("bench: the unbound beats ended before the counter write completed");
  end
  wait_until_idle();
  wait_cycles(40);
  ahb_read(REG_COUNT_BASE + 12'h10, value);
  if (value < 32'h100 + 32'(total - last_before) || value > 32'h100 + 32'(total - first_counted + 16)) begin
    fail($sformatf("UNBOUND_BEATS %0d after a write of 256 during beats %0d to %0d of %0d",
                   value, first_counted, last_before, total));
  end
  expect_count[EVT_UNBOUND] = int'(value);
  check_counters("after the racing write");
endtask

// cases from the design review, each with its check
task automatic run_hazards();
  int a1;
  int a2;
  int d1;
  int b1;
  int p1;
  int e1;
  int n1;
  int x;
  int y;
  int s1;
  int s2;
  logic [31:0] value;
  logic [15:0] app_tag;
  logic [31:0] ref_tag;

  // R1: a P-only strip, then a Q-only strip, sent first into slots that held an earlier stripe
  void'(stimulus::queue_stripe(2'd1, 3, OP_DRAIN_PQ, 1'b0, 1'b1));
  void'(stimulus::queue_stripe(2'd2, 3, OP_DRAIN_PQ, 1'b0, 1'b1));
  wait_until_idle();
  app_tag = 16'(random_word());
  ref_tag = random_word();
  offer(stimulus::new_strip(take_ident(), 2'd1, OP_ACC_P, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_strip(take_ident(), 2'd2, OP_ACC_Q, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'd17, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_until_idle();

  // R2, R6: an accumulate for a unit whose drain is pending waits, then starts the next stripe
  app_tag = 16'(random_word());
  ref_tag = random_word();
  a1 = stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd1, app_tag, ref_tag);
  a2 = stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd2, app_tag, ref_tag);
  d1 = stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag);
  b1 = stimulus::new_strip(take_ident(), 2'd0, OP_ACC_DATA, 5'd3, app_tag, ref_tag);
  offer(a1);
  offer(a2);
  offer(d1);
  offer(b1);
  offer(stimulus::new_drain(take_ident(), 2'd0, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_accepted(b1);
  if (accept_cycle[b1] <= last_beat_cycle[a2] || last_beat_cycle[a2] < 0) begin
    fail($sformatf("accumulate for a unit with a pending drain taken in cycle %0d, before its stripe ended",
                   accept_cycle[b1]));
  end
  wait_until_idle();

  // R3: a poisoned unit drains slowly while the next stripe's descriptor waits and then reopens it
  app_tag = 16'(random_word());
  ref_tag = random_word();
  p1 = stimulus::new_strip(take_ident(), 2'd3, OP_ACC_DATA, 5'd8, app_tag, ref_tag);
  corrupt_guard(p1, 0);
  e1 = stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_VERIFY, 5'd0, 5'd0, app_tag, ref_tag);
  n1 = stimulus::new_strip(take_ident(), 2'd3, OP_ACC_DATA, 5'd9, app_tag, ref_tag);
  offer(p1);
  offer(e1);
  offer(n1);
  offer(stimulus::new_drain(take_ident(), 2'd3, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  egress_ready_percent = 20;
  wait_accepted(n1);
  wait_drained(e1);
  egress_ready_percent = 100;
  if (accept_cycle[n1] >= done_cycle[e1]) begin
    fail("the unit did not reopen while its poisoned drain was still leaving");
  end
  wait_until_idle();

  // R3, R4: guard errors on the last beats of two interleaved strips in consecutive cycles
  wait_cycles(40);
  ahb_write(REG_IRQ_STATUS, 32'h7f);
  ahb_write(REG_IRQ_ENABLE, 32'h01);
  app_tag = 16'(random_word());
  ref_tag = random_word();
  stream_policy = POLICY_ROUND_ROBIN;
  stream_hold = 1'b1;
  x = stimulus::new_strip(take_ident(), 2'd1, OP_ACC_DATA, 5'd4, app_tag, ref_tag);
  y = stimulus::new_strip(take_ident(), 2'd2, OP_ACC_DATA, 5'd5, app_tag, ref_tag);
  corrupt_guard(x, 3);
  corrupt_guard(y, 3);
  offer(x);
  offer(y);
  wait_accepted(y);
  stream_hold = 1'b0;
  offer(stimulus::new_drain(take_ident(), 2'd1, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  offer(stimulus::new_drain(take_ident(), 2'd2, OP_DRAIN_PQ, 5'd0, 5'd0, app_tag, ref_tag));
  wait_streamed(y);
  if (last_beat_cycle[y] != last_beat_cycle[x] + 1) begin
    fail($sformatf("bench: last beats in cycles %0d and %0d, not consecutive",
                   last_beat_cycle[x], last_beat_cycle[y]));
  end
  wait_until_idle();
  wait_cycles(40);
  ahb_read(REG_IRQ_STATUS, value);
  if (value[EVT_GUARD] !== 1'b1) begin
    fail($sformatf("IRQ_STATUS %08h without the guard event after two guard errors", value));
  end
  check_irq(1'b1, "irq low after two guard errors with the guard event enabled");
  ahb_write(REG_IRQ_STATUS, 32'h7f);
  ahb_write(REG_IRQ_ENABLE, 32'h00);
  stream_policy = POLICY_IN_ORDER;

  // two descriptors with one identifier: the second waits for the first strip to retire
  app_tag = 16'(random_word());
  ref_tag = random_word();
  s1 = stimulus::new_strip(3'd3, 2'd0, OP_ACC_DATA, 5'd20, app_tag, ref_tag);
  s2 = stimulus::new_strip(3'd3, 2'd0, OP_ACC_DATA, 5'd21, app_tag, ref_tag);
  offer(s1);
  offer(s2);
  offer(stimulus::new_drain(3'd3, 2'd0, OP_DRAIN_REBUILD, 5'd20, 5'd21, app_tag, ref_tag));
  wait_accepted(s2);
  if (last_beat_cycle[s1] < 0 || accept_cycle[s2] <= last_beat_cycle[s1]) begin
    fail($sformatf("second descriptor of identifier 3 taken in cycle %0d, before the first strip retired",
                   accept_cycle[s2]));
  end
  wait_until_idle();
  wait_cycles(40);
  check_counters("after the hazards");
endtask
