// failures and the end of a run
int error_count = 0;
string first_error = "";

function automatic void fail(string message);
  error_count++;
  if (error_count == 1) begin
    first_error = message;
  end
  if (error_count <= 25) begin
    $display("%0.1f ns, cycle %0d: error: %s", $realtime, cycle, message);
  end
endfunction

int strips_checked = 0;
int drains_checked = 0;
int results_compared = 0;
int statuses_checked = 0;

function automatic void finish_run();
  $display("%0d strips, %0d drains (%0d with their data compared) and %0d status words checked",
           strips_checked, drains_checked, results_compared, statuses_checked);
  if (error_count == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
  end
  $finish;
endfunction

// engine reset seen from outside: the synchronizer releases on the second edge
int release_edges = 0;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    release_edges <= 0;
  end else if (release_edges < 1000) begin
    release_edges <= release_edges + 1;
  end
end

wire engine_running = rst_n && release_edges >= 2;

always @(negedge clk) begin
  if (cycle > 2 && !engine_running) begin
    if (s_axis_tready || desc_ready || m_axis_tvalid || sts_valid) begin
      fail($sformatf("a port is ready or valid during engine reset (tready %b desc_ready %b tvalid %b sts_valid %b)",
                     s_axis_tready, desc_ready, m_axis_tvalid, sts_valid));
    end
  end
end

// watchdog and progress
int watchdog_cycles = 100000;
int progress_cycle = 0;
bit engine_flush = 1'b0;

// ingress stream
int active_strips [$];
int next_beat [MAX_DESC];
int stream_policy = 0;
int stream_idle_percent = 0;
bit stream_hold = 1'b0;
int stream_turn = -1;
int stream_current = -1;

localparam int POLICY_IN_ORDER = 0;
localparam int POLICY_ROUND_ROBIN = 1;
localparam int POLICY_RANDOM = 2;

function automatic void activate(int n);
  next_beat[n] = 0;
  active_strips.push_back(n);
endfunction

function automatic logic [255:0] beat_data(int n, int beat);
  logic [255:0] data;
  for (int i = 0; i < 32; i++) begin
    data[8 * i +: 8] = image[n][32 * beat + i];
  end
  return data;
endfunction

function automatic void leave_stream(int n);
  int found;
  found = -1;
  foreach (active_strips[i]) begin
    if (found < 0 && active_strips[i] == n) begin
      found = i;
    end
  end
  if (found >= 0) begin
    active_strips.delete(found);
    if (found <= stream_turn) begin
      stream_turn--;
    end
  end
endfunction

function automatic void stream_transfer(int n);
  int beat;
  logic [1:0] unit;
  beat = next_beat[n];
  progress_cycle = cycle;
  if (beat == 0) begin
    first_beat_cycle[n] = cycle;
  end
  if (beat >= unbound_from[n]) begin
    count_event(EVT_UNBOUND, 1);
  end
  next_beat[n]++;
  if (next_beat[n] == beat_count[n]) begin
    last_beat_cycle[n] = cycle;
    leave_stream(n);
    if (is_strip[n]) begin
      unit = desc_word[n][1:0];
      unit_open_strips[unit]--;
      unit_last_beat[unit] = cycle;
    end
  end
endfunction

function automatic int choose_strip();
  int count;
  count = active_strips.size();
  if (stream_hold || count == 0 || !random_percent(100 - stream_idle_percent)) begin
    return -1;
  end
  case (stream_policy)
    POLICY_IN_ORDER: begin
      return active_strips[0];
    end
    POLICY_ROUND_ROBIN: begin
      stream_turn = (stream_turn + 1) % count;
      return active_strips[stream_turn];
    end
    default: begin
      return active_strips[random_range(0, count - 1)];
    end
  endcase
endfunction

initial begin : stream_driver
  bit fired;
  int n;
  forever begin
    @(negedge clk);
    fired = 1'b0;
    if (s_axis_tvalid && s_axis_tready && engine_running) begin
      stream_transfer(stream_current);
      fired = 1'b1;
    end
    @(posedge clk);
    #(drive_delay);
    if (engine_flush) begin
      s_axis_tvalid = 1'b0;
      stream_current = -1;
      active_strips.delete();
      stream_turn = -1;
    end else begin
      if (fired) begin
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid) begin
        n = choose_strip();
        if (n >= 0) begin
          stream_current = n;
          s_axis_tvalid = 1'b1;
          s_axis_tdata = beat_data(n, next_beat[n]);
          s_axis_tid = desc_ident[n];
          s_axis_tlast = next_beat[n] == tlast_beat[n];
        end
      end
    end
  end
end

// descriptors, offered in queue order
int desc_queue [$];
int desc_current = -1;
int desc_idle_percent = 0;
int drain_order [$];
int egress_ready_percent = 100;
int egress_ready_period = 0;
bit egress_hold = 1'b0;

localparam int AFTER_NOTHING = 0;
localparam int AFTER_STRIP = 1;
localparam int AFTER_DRAIN = 2;

typedef struct {
  int n;
  int after;
  logic [31:0] word;
} status_expect_t;

status_expect_t status_expect [$];

function automatic void expect_status(int n, int after, logic [31:0] word);
  status_expect_t entry;
  entry.n = n;
  entry.after = after;
  entry.word = word;
  status_expect.push_back(entry);
endfunction

function automatic logic [31:0] status_head(int n);
  logic [31:0] word;
  word = 32'd0;
  word[2:0] = desc_ident[n];
  word[4:3] = desc_word[n][1:0];
  word[8:5] = desc_word[n][5:2];
  return word;
endfunction

// the unbound report of one episode
function automatic void expect_unbound(int n);
  logic [31:0] word;
  word = 32'd0;
  word[2:0] = desc_ident[n];
  word[8:5] = OP_UNBOUND;
  word[STS_UNBOUND] = 1'b1;
  expect_status(n, AFTER_NOTHING, word);
endfunction

function automatic void on_accept(int n);
  logic [31:0] word;
  logic [1:0] unit;
  unit = desc_word[n][1:0];
  accept_cycle[n] = cycle;
  progress_cycle = cycle;
  word = status_head(n);
  if (descriptor_invalid(desc_word[n])) begin
    word[STS_OP_ERR] = 1'b1;
    expect_status(n, AFTER_NOTHING, word);
  end else if (is_strip[n]) begin
    accumulate_strip(n);
    expect_status(n, AFTER_STRIP, word | strip_flags[n]);
    activate(n);
  end else begin
    uncontended[n] = unit_open_strips[unit] == 0 && cycle - unit_last_beat[unit] >= 16
                     && drain_order.size() == 0 && egress_ready_percent >= 100 && egress_ready_period == 0
                     && !egress_hold;
    start_drain(n);
    check_expectation(n);
    word[STS_POISON] = expect_poison[n];
    word[STS_RES_ERR] = expect_res_err[n];
    expect_status(n, AFTER_DRAIN, word);
    drain_order.push_back(n);
  end
endfunction

initial begin : descriptor_driver
  bit fired;
  bit ready_before;
  ready_before = 1'b0;
  forever begin
    @(negedge clk);
    fired = 1'b0;
    if (engine_running) begin
      if (desc_ready && ready_before) begin
        fail("desc_ready high for two cycles in a row");
      end
      if (desc_valid && desc_ready) begin
        on_accept(desc_current);
        fired = 1'b1;
      end
    end
    ready_before = desc_ready;
    @(posedge clk);
    #(drive_delay);
    if (engine_flush) begin
      desc_valid = 1'b0;
      desc_queue.delete();
    end else begin
      if (fired) begin
        desc_valid = 1'b0;
      end
      if (!desc_valid && desc_queue.size() != 0 && random_percent(100 - desc_idle_percent)) begin
        desc_current = desc_queue.pop_front();
        offer_cycle[desc_current] = cycle;
        desc_valid = 1'b1;
        desc_data = desc_word[desc_current];
        desc_id = desc_ident[desc_current];
      end
    end
  end
end

// egress stream: result strips of the drains in acceptance order, both carrying the drain
// descriptor's tags (R7)
logic [7:0] received [2][STRIP_BYTES];
int egress_beat = 0;

function automatic void check_drain(int n);
  logic [15:0] crc;
  logic [15:0] guard;
  logic [15:0] app_tag;
  logic [31:0] ref_tag;
  logic [7:0] data;
  int mismatches;
  int result;
  int k;
  int base;
  mismatches = 0;
  crc = 16'd0;
  for (int index = 0; index < 2 * UNIT_BYTES; index++) begin
    result = index / UNIT_BYTES;
    k = index % UNIT_BYTES;
    data = received[result][image_offset(k)];
    crc = crc_byte(crc, data);
    if (expect_known[n] && data != expect_out[n][result][k]) begin
      if (mismatches < 4) begin
        fail($sformatf("drain %0d (id %0d unit %0d op %0d) out%0d byte %0d: expected %02h, got %02h",
                       n, desc_ident[n], desc_word[n][1:0], desc_word[n][5:2], result, k,
                       expect_out[n][result][k], data));
      end
      mismatches++;
    end
    if (k % 512 == 511) begin
      base = 520 * (k / 512);
      guard = {received[result][base + 512], received[result][base + 513]};
      app_tag = {received[result][base + 514], received[result][base + 515]};
      ref_tag = {received[result][base + 516], received[result][base + 517], received[result][base + 518],
                 received[result][base + 519]};
      if (expect_poison[n]) begin
        crc = ~crc;
      end
      if (guard != crc || app_tag != desc_word[n][31:16] || ref_tag != desc_word[n][63:32] + 32'(k / 512)) begin
        fail($sformatf("drain %0d out%0d sector %0d: tuple %04h %04h %08h, expected %04h %04h %08h (poison %0b)",
                       n, result, k / 512, guard, app_tag, ref_tag, crc, desc_word[n][31:16],
                       desc_word[n][63:32] + 32'(k / 512), expect_poison[n]));
      end
      crc = 16'd0;
    end
  end
  if (mismatches > 4) begin
    fail($sformatf("drain %0d: %0d result bytes wrong in all", n, mismatches));
  end
  drains_checked++;
  if (expect_known[n]) begin
    results_compared++;
  end
endfunction

function automatic void egress_transfer();
  int n;
  int beat;
  int dest;
  progress_cycle = cycle;
  if (drain_order.size() == 0) begin
    fail($sformatf("egress beat with no drain outstanding (tid %0d tdest %0d)", m_axis_tid, m_axis_tdest));
    return;
  end
  n = drain_order[0];
  beat = egress_beat / 2;
  dest = egress_beat % 2;
  if (egress_beat == 0) begin
    first_out_cycle[n] = cycle;
  end
  if (m_axis_tdest != 1'(dest) || m_axis_tid != desc_ident[n] || m_axis_tlast != (beat == STRIP_BEATS - 1)) begin
    fail($sformatf("drain %0d egress beat %0d: tdest %0d tid %0d tlast %0d, expected %0d %0d %0d",
                   n, egress_beat, m_axis_tdest, m_axis_tid, m_axis_tlast, dest, desc_ident[n],
                   beat == STRIP_BEATS - 1));
  end
  for (int i = 0; i < 32; i++) begin
    received[dest][32 * beat + i] = m_axis_tdata[8 * i +: 8];
  end
  egress_beat++;
  if (egress_beat == 2 * STRIP_BEATS) begin
    done_cycle[n] = cycle;
    check_drain(n);
    void'(drain_order.pop_front());
    egress_beat = 0;
  end
endfunction

initial begin : egress_monitor
  bit stalled;
  logic [260:0] held;
  stalled = 1'b0;
  forever begin
    @(negedge clk);
    if (engine_running) begin
      if (stalled && (!m_axis_tvalid || held != {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tdest})) begin
        fail("egress beat dropped or changed before its transfer");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        egress_transfer();
      end
      stalled = m_axis_tvalid && !m_axis_tready;
      held = {m_axis_tdata, m_axis_tlast, m_axis_tid, m_axis_tdest};
    end else begin
      stalled = 1'b0;
    end
    @(posedge clk);
    #(drive_delay);
    if (engine_flush) begin
      drain_order.delete();
      egress_beat = 0;
    end
    if (egress_ready_period > 0) begin
      m_axis_tready = !egress_hold && cycle % egress_ready_period == 0;
    end else begin
      m_axis_tready = !egress_hold && random_percent(egress_ready_percent);
    end
  end
end

// status words
int status_ready_percent = 100;
bit status_hold = 1'b0;

function automatic void status_transfer(logic [31:0] word);
  int found;
  int n;
  progress_cycle = cycle;
  found = -1;
  foreach (status_expect[i]) begin
    if (found < 0 && status_expect[i].word[8:0] == word[8:0]) begin
      found = i;
    end
  end
  if (found < 0) begin
    fail($sformatf("unexpected status word %08h (id %0d unit %0d op %0d)", word, word[2:0], word[4:3], word[8:5]));
    return;
  end
  n = status_expect[found].n;
  if (word != status_expect[found].word) begin
    fail($sformatf("status of descriptor %0d (id %0d unit %0d op %0d): %08h, expected %08h",
                   n, word[2:0], word[4:3], word[8:5], word, status_expect[found].word));
  end
  if (status_expect[found].after == AFTER_STRIP && (last_beat_cycle[n] < 0 || last_beat_cycle[n] >= cycle)) begin
    fail($sformatf("status of strip %0d before its last beat", n));
  end
  if (status_expect[found].after == AFTER_DRAIN && (done_cycle[n] < 0 || done_cycle[n] >= cycle)) begin
    fail($sformatf("status of drain %0d before its last result beat", n));
  end
  statuses_checked++;
  if (status_expect[found].after == AFTER_STRIP) begin
    strips_checked++;
  end
  status_expect.delete(found);
endfunction

initial begin : status_monitor
  bit stalled;
  logic [31:0] held;
  stalled = 1'b0;
  forever begin
    @(negedge clk);
    if (engine_running) begin
      if (stalled && (!sts_valid || held != sts_data)) begin
        fail("status word dropped or changed before its transfer");
      end
      if (sts_valid && sts_ready) begin
        status_transfer(sts_data);
      end
      stalled = sts_valid && !sts_ready;
      held = sts_data;
    end else begin
      stalled = 1'b0;
    end
    @(posedge clk);
    #(drive_delay);
    if (engine_flush) begin
      status_expect.delete();
    end
    sts_ready = !status_hold && random_percent(status_ready_percent);
  end
end

// watchdog, and a stall with work outstanding
function automatic bit work_outstanding();
  return desc_queue.size() != 0 || desc_valid || active_strips.size() != 0 || drain_order.size() != 0
         || status_expect.size() != 0;
endfunction

function automatic void describe_outstanding();
  $display("outstanding: %0d descriptors queued (offered %0b), %0d strips streaming, %0d drains, %0d status words",
           desc_queue.size(), desc_valid, active_strips.size(), drain_order.size(), status_expect.size());
  if (desc_valid) begin
    $display("  offered descriptor %0d: id %0d word %016h since cycle %0d",
             desc_current, desc_ident[desc_current], desc_word[desc_current], offer_cycle[desc_current]);
  end
  foreach (active_strips[i]) begin
    $display("  strip %0d id %0d at beat %0d", active_strips[i], desc_ident[active_strips[i]],
             next_beat[active_strips[i]]);
  end
  foreach (drain_order[i]) begin
    $display("  drain %0d id %0d unit %0d accepted at %0d", drain_order[i], desc_ident[drain_order[i]],
             desc_word[drain_order[i]][1:0], accept_cycle[drain_order[i]]);
  end
  foreach (status_expect[i]) begin
    $display("  status %08h of descriptor %0d", status_expect[i].word, status_expect[i].n);
  end
endfunction

always @(posedge clk) begin
  if (cycle >= watchdog_cycles) begin
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    describe_outstanding();
    finish_run();
  end
  if (work_outstanding() && engine_running && !engine_flush && cycle - progress_cycle > 3000) begin
    fail("no transfer for 3000 cycles with work outstanding");
    describe_outstanding();
    finish_run();
  end
end

// AHB-Lite master, one transfer at a time in its own process
function automatic string direction(bit write);
  if (write) begin
    return "write";
  end
  return "read";
endfunction

real hclk_drive = 2.0;
int ahb_timeout = 400;
bit ahb_request = 1'b0;
bit ahb_request_write;
logic [11:0] ahb_request_address;
logic [2:0] ahb_request_size;
logic [31:0] ahb_request_data;
bit ahb_request_aligned;
logic [31:0] ahb_read_data;
bit ahb_error;
int ahb_address_waits;
int ahb_data_waits;

initial begin : ahb_master
  int waits;
  bit error_first;
  forever begin
    wait (ahb_request);
    if (!ahb_request_aligned) begin
      @(posedge hclk);
      #(hclk_drive);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ahb_request_address;
    hwrite = ahb_request_write;
    hsize = ahb_request_size;
    waits = 0;
    @(negedge hclk);
    while (!hready && hresetn && waits < ahb_timeout) begin
      @(negedge hclk);
      waits++;
    end
    ahb_address_waits = waits;
    @(posedge hclk);
    #(hclk_drive);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = ahb_request_write ? ahb_request_data : 32'd0;
    error_first = 1'b0;
    @(negedge hclk);
    while (!hreadyout && hresetn && waits < ahb_timeout) begin
      error_first = hresp;
      @(negedge hclk);
      waits++;
    end
    ahb_read_data = hrdata;
    ahb_error = hresp;
    ahb_data_waits = waits - ahb_address_waits;

    // the master abandons a transfer that hresetn interrupts
    if (!hresetn) begin
      ahb_error = 1'b1;
    end else begin
      if (waits >= ahb_timeout) begin
        fail($sformatf("AHB %s of %03h did not complete", direction(ahb_request_write), ahb_request_address));
      end
      if (hresp && !error_first) begin
        fail($sformatf("AHB ERROR response to %03h without its first cycle", ahb_request_address));
      end
      if (!hresp && error_first) begin
        fail($sformatf("AHB response to %03h raised hresp and then ended OKAY", ahb_request_address));
      end
    end
    ahb_request = 1'b0;
  end
end

task automatic ahb_start(input bit write, input logic [11:0] address, input logic [2:0] size,
                         input logic [31:0] write_data, input bit aligned);
  ahb_request_write = write;
  ahb_request_address = address;
  ahb_request_size = size;
  ahb_request_data = write_data;
  ahb_request_aligned = aligned;
  ahb_request = 1'b1;
endtask

task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, input bit aligned,
                            output logic [31:0] read_data, output bit error);
  ahb_start(write, address, size, write_data, aligned);
  wait (!ahb_request);
  read_data = ahb_read_data;
  error = ahb_error;
endtask

task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
  bit error;
  ahb_transfer(1'b0, address, 3'd2, 32'd0, 1'b0, data, error);
  if (error) begin
    fail($sformatf("AHB read of %03h ended with ERROR", address));
  end
endtask

task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] unused;
  bit error;
  ahb_transfer(1'b1, address, 3'd2, data, 1'b0, unused, error);
  if (error) begin
    fail($sformatf("AHB write of %03h ended with ERROR", address));
  end
endtask

task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
  logic [31:0] data;
  ahb_read(address, data);
  if (data != expected) begin
    fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  end
endtask

task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
  logic [31:0] data;
  bit error;
  ahb_transfer(write, address, size, 32'hffff_ffff, 1'b0, data, error);
  if (!error) begin
    fail($sformatf("AHB %s of %03h with hsize %0d ended OKAY, expected ERROR", direction(write), address, size));
  end
endtask

task automatic check_counters(input string what);
  int k;
  k = 0;
  while (k < 7) begin
    ahb_check(REG_COUNT_BASE + 12'(4 * k), 32'(expect_count[k]), $sformatf("%s, counter %0d", what, k));
    k++;
  end
endtask
