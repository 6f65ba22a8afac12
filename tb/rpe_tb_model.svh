// random numbers, the same sequence on every simulator
int unsigned random_state = 32'h2545_f491;

function automatic int unsigned random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_range(int low, int high);
  return low + int'(random_word() % (high - low + 1));
endfunction

function automatic bit random_percent(int percent);
  if (percent >= 100) begin
    return 1'b1;
  end
  if (percent <= 0) begin
    return 1'b0;
  end
  return random_range(0, 99) < percent;
endfunction

// GF(2^8) with polynomial 0x11d and generator 2, and the T10 guard (CRC16 0x8bb7, initial value 0,
// msb first), both from tables built once
logic [7:0] gf_exp_table [256];
logic [7:0] gf_log_table [256];
logic [15:0] crc_table [256];

function automatic void build_tables();
  logic [7:0] value;
  logic [15:0] crc;
  value = 8'd1;
  for (int i = 0; i < 255; i++) begin
    gf_exp_table[i] = value;
    gf_log_table[value] = 8'(i);
    value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  end
  gf_exp_table[255] = 8'd1;
  gf_log_table[0] = 8'd0;
  for (int b = 0; b < 256; b++) begin
    crc = {8'(b), 8'h00};
    for (int i = 0; i < 8; i++) begin
      crc = crc[15] ? ({crc[14:0], 1'b0} ^ 16'h8bb7) : {crc[14:0], 1'b0};
    end
    crc_table[b] = crc;
  end
endfunction

function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
  if (a == 8'd0 || b == 8'd0) begin
    return 8'd0;
  end
  return gf_exp_table[(int'(gf_log_table[a]) + int'(gf_log_table[b])) % 255];
endfunction

function automatic logic [7:0] gf_pow(int exponent);
  return gf_exp_table[(exponent % 255 + 255) % 255];
endfunction

function automatic logic [7:0] gf_inv(logic [7:0] a);
  return gf_exp_table[(255 - int'(gf_log_table[a])) % 255];
endfunction

function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
  return {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ data];
endfunction

// descriptor validity and drain coefficients {B1, A1, B0, A0}
function automatic bit descriptor_invalid(logic [63:0] word);
  logic [3:0] op;
  logic [4:0] index_a;
  logic [4:0] index_b;
  op = word[5:2];
  index_a = word[10:6];
  index_b = word[15:11];
  case (op)
    OP_ACC_DATA: return index_a > MAX_DATA_INDEX;
    OP_ACC_P, OP_ACC_Q, OP_DRAIN_PQ, OP_DRAIN_VERIFY: return 1'b0;
    OP_DRAIN_REBUILD: return index_a > MAX_DATA_INDEX || index_b == index_a;
    default: return 1'b1;
  endcase
endfunction

function automatic logic [31:0] drain_coefficients(logic [63:0] word);
  logic [4:0] a;
  logic [4:0] b;
  logic [7:0] divisor;
  logic [7:0] inverse;
  a = word[10:6];
  b = word[15:11];
  if (word[5:2] != OP_DRAIN_REBUILD) begin
    return {8'd1, 8'd0, 8'd0, 8'd1};
  end
  if (b == INDEX_P) begin
    return {gf_pow(-int'(a)), 8'd1, gf_pow(-int'(a)), 8'd0};
  end
  if (b == INDEX_Q) begin
    return {8'd1, gf_pow(int'(a)), 8'd0, 8'd1};
  end
  divisor = gf_pow(int'(a)) ^ gf_pow(int'(b));
  inverse = gf_inv(divisor);
  return {inverse, gf_mul(gf_pow(int'(a)), inverse), inverse, gf_mul(gf_pow(int'(b)), inverse)};
endfunction

// descriptors and their strips, numbered in order of creation
localparam int MAX_DESC = 1024;
localparam int STRIP_BEATS = 65;
localparam int STRIP_BYTES = 2080;
localparam int UNIT_BYTES = 2048;
localparam int IMAGE_BYTES = 68 * 32;

logic [63:0] desc_word [MAX_DESC];
logic [2:0] desc_ident [MAX_DESC];
bit is_strip [MAX_DESC];
bit is_drain [MAX_DESC];
logic [7:0] image [MAX_DESC][IMAGE_BYTES];
int beat_count [MAX_DESC];
int tlast_beat [MAX_DESC];
int unbound_from [MAX_DESC];
bit full_strip [MAX_DESC];
logic [31:0] strip_flags [MAX_DESC];
int bad_guards [MAX_DESC];
int bad_app_tags [MAX_DESC];
int bad_ref_tags [MAX_DESC];

logic [7:0] expect_out [MAX_DESC][2][UNIT_BYTES];
bit expect_known [MAX_DESC];
bit expect_poison [MAX_DESC];
bit expect_res_err [MAX_DESC];
bit uncontended [MAX_DESC];

int offer_cycle [MAX_DESC];
int accept_cycle [MAX_DESC];
int first_beat_cycle [MAX_DESC];
int last_beat_cycle [MAX_DESC];
int first_out_cycle [MAX_DESC];
int done_cycle [MAX_DESC];

int desc_total = 0;
int next_ident = 0;
int ident_limit = 8;

function automatic logic [2:0] take_ident();
  logic [2:0] ident;
  ident = 3'(next_ident % ident_limit);
  next_ident = (next_ident + 1) % ident_limit;
  return ident;
endfunction

function automatic int image_offset(int data_byte);
  return (data_byte / 512) * 520 + data_byte % 512;
endfunction

function automatic logic [7:0] strip_byte(int n, int data_byte);
  return image[n][image_offset(data_byte)];
endfunction

function automatic void set_strip_byte(int n, int data_byte, logic [7:0] value);
  image[n][image_offset(data_byte)] = value;
endfunction

// error injection
function automatic void corrupt_guard(int n, int sector);
  image[n][520 * sector + 513] ^= 8'h5a;
  strip_flags[n][STS_GUARD_ERR] = 1'b1;
  bad_guards[n]++;
endfunction

function automatic void corrupt_app_tag(int n, int sector);
  image[n][520 * sector + 515] ^= 8'h81;
  strip_flags[n][STS_APP_ERR] = 1'b1;
  bad_app_tags[n]++;
endfunction

function automatic void corrupt_ref_tag(int n, int sector);
  image[n][520 * sector + 519] ^= 8'h04;
  strip_flags[n][STS_REF_ERR] = 1'b1;
  bad_ref_tags[n]++;
endfunction

function automatic void end_strip_early(int n, int last_beat);
  beat_count[n] = last_beat + 1;
  tlast_beat[n] = last_beat;
  full_strip[n] = 1'b0;
  strip_flags[n][STS_LENGTH_ERR] = 1'b1;
endfunction

function automatic void drop_tlast(int n, int extra_beats);
  beat_count[n] = STRIP_BEATS + extra_beats;
  tlast_beat[n] = STRIP_BEATS + extra_beats - 1;
  strip_flags[n][STS_LENGTH_ERR] = 1'b1;
endfunction

// strips of the last stripe in sending order, and what each drain's results must equal
int stripe_sent [$];
int reference_strip [MAX_DESC][2];
int case_position [MAX_DESC];

// creation of descriptors and strips, kept out of line to keep the simulator build small
class stimulus;

  static function automatic int new_record();
    int n;
    n = desc_total;
    if (n >= MAX_DESC) begin
      fail("descriptor table full");
      n = MAX_DESC - 1;
    end else begin
      desc_total++;
    end
    is_strip[n] = 1'b0;
    is_drain[n] = 1'b0;
    beat_count[n] = 0;
    tlast_beat[n] = -1;
    unbound_from[n] = 1 << 20;
    full_strip[n] = 1'b0;
    strip_flags[n] = 32'd0;
    bad_guards[n] = 0;
    bad_app_tags[n] = 0;
    bad_ref_tags[n] = 0;
    expect_known[n] = 1'b0;
    expect_poison[n] = 1'b0;
    expect_res_err[n] = 1'b0;
    uncontended[n] = 1'b0;
    reference_strip[n][0] = -1;
    reference_strip[n][1] = -1;
    case_position[n] = -1;
    offer_cycle[n] = -1;
    accept_cycle[n] = -1;
    first_beat_cycle[n] = -1;
    last_beat_cycle[n] = -1;
    first_out_cycle[n] = -1;
    done_cycle[n] = -1;
    return n;
  endfunction

  static function automatic int new_strip(logic [2:0] ident, logic [1:0] unit, logic [3:0] op,
                                          logic [4:0] index, logic [15:0] app_tag, logic [31:0] ref_tag);
    int n;
    n = new_record();
    is_strip[n] = 1'b1;
    desc_word[n] = {ref_tag, app_tag, 5'd0, index, op, unit};
    desc_ident[n] = ident;
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      image[n][i] = 8'(random_word());
    end
    seal_strip(n);
    beat_count[n] = STRIP_BEATS;
    tlast_beat[n] = STRIP_BEATS - 1;
    unbound_from[n] = STRIP_BEATS;
    full_strip[n] = 1'b1;
    return n;
  endfunction

  static function automatic int new_drain(logic [2:0] ident, logic [1:0] unit, logic [3:0] op,
                                          logic [4:0] index_a, logic [4:0] index_b,
                                          logic [15:0] app_tag, logic [31:0] ref_tag);
    int n;
    n = new_record();
    is_drain[n] = 1'b1;
    desc_word[n] = {ref_tag, app_tag, index_b, index_a, op, unit};
    desc_ident[n] = ident;
    return n;
  endfunction

  // beats on an identifier that has no bound descriptor
  static function automatic int new_unbound_beats(logic [2:0] ident, int count);
    int n;
    n = new_record();
    desc_word[n] = 64'd0;
    desc_ident[n] = ident;
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      image[n][i] = 8'(random_word());
    end
    beat_count[n] = count;
    tlast_beat[n] = count - 1;
    unbound_from[n] = 0;
    return n;
  endfunction

  // tuples from the descriptor's tags and the guard over each sector
  static function automatic void seal_strip(int n);
    logic [15:0] crc;
    logic [15:0] app_tag;
    logic [31:0] ref_tag;
    int base;
    app_tag = desc_word[n][31:16];
    crc = 16'd0;
    for (int k = 0; k < UNIT_BYTES; k++) begin
      crc = crc_byte(crc, strip_byte(n, k));
      if (k % 512 == 511) begin
        base = 520 * (k / 512);
        ref_tag = desc_word[n][63:32] + 32'(k / 512);
        image[n][base + 512] = crc[15:8];
        image[n][base + 513] = crc[7:0];
        image[n][base + 514] = app_tag[15:8];
        image[n][base + 515] = app_tag[7:0];
        image[n][base + 516] = ref_tag[31:24];
        image[n][base + 517] = ref_tag[23:16];
        image[n][base + 518] = ref_tag[15:8];
        image[n][base + 519] = ref_tag[7:0];
        crc = 16'd0;
      end
    end
  endfunction

  // stored P and Q strips of a stripe given by its data strips
  static function automatic void fill_parity(int p_strip, int q_strip, int data_strips[$]);
    logic [7:0] p;
    logic [7:0] q;
    for (int k = 0; k < UNIT_BYTES; k++) begin
      p = 8'd0;
      q = 8'd0;
      foreach (data_strips[j]) begin
        p ^= strip_byte(data_strips[j], k);
        q ^= gf_mul(gf_pow(int'(desc_word[data_strips[j]][10:6])), strip_byte(data_strips[j], k));
      end
      set_strip_byte(p_strip, k, p);
      set_strip_byte(q_strip, k, q);
    end
    seal_strip(p_strip);
    seal_strip(q_strip);
  endfunction

  // one stripe of data_count data strips with its stored P and Q; the drain type sets which strips
  // are sent, and the strips that its results must equal become the drain's reference
  static function automatic int queue_stripe(logic [1:0] unit, int data_count, logic [3:0] drain_op,
                                             bit shuffle, bit offer_drain);
    int indices [30];
    int data_list [$];
    int pick;
    int swap;
    int lost_a;
    int lost_b;
    int p_strip;
    int q_strip;
    int drain;
    logic [4:0] index_a;
    logic [4:0] index_b;
    logic [15:0] app_tag;
    logic [31:0] ref_tag;
    app_tag = 16'(random_word());
    ref_tag = random_word();
    for (int i = 0; i < 30; i++) begin
      indices[i] = i;
    end
    for (int i = 29; i > 0; i--) begin
      pick = random_range(0, i);
      swap = indices[i];
      indices[i] = indices[pick];
      indices[pick] = swap;
    end
    for (int i = 0; i < data_count; i++) begin
      data_list.push_back(new_strip(take_ident(), unit, OP_ACC_DATA, 5'(indices[i]), app_tag, ref_tag));
    end
    p_strip = new_strip(3'd0, unit, OP_ACC_P, 5'd0, app_tag, ref_tag);
    q_strip = new_strip(3'd0, unit, OP_ACC_Q, 5'd0, app_tag, ref_tag);
    fill_parity(p_strip, q_strip, data_list);

    index_a = 5'd0;
    index_b = 5'd0;
    stripe_sent.delete();
    lost_a = -1;
    lost_b = -1;
    if (drain_op == OP_DRAIN_REBUILD) begin
      lost_a = data_list[random_range(0, data_count - 1)];
      pick = data_count > 1 ? random_range(0, 2) : random_range(1, 2);
      if (pick == 0) begin
        lost_b = lost_a;
        while (lost_b == lost_a) begin
          lost_b = data_list[random_range(0, data_count - 1)];
        end
      end else begin
        lost_b = pick == 1 ? p_strip : q_strip;
      end
      index_a = desc_word[lost_a][10:6];
      index_b = pick == 0 ? desc_word[lost_b][10:6] : (pick == 1 ? INDEX_P : INDEX_Q);
    end
    foreach (data_list[i]) begin
      if (data_list[i] != lost_a && data_list[i] != lost_b) begin
        stripe_sent.push_back(data_list[i]);
      end
    end
    if (drain_op == OP_DRAIN_VERIFY || (drain_op == OP_DRAIN_REBUILD && lost_b != p_strip)) begin
      desc_ident[p_strip] = take_ident();
      stripe_sent.push_back(p_strip);
    end
    if (drain_op == OP_DRAIN_VERIFY || (drain_op == OP_DRAIN_REBUILD && lost_b != q_strip)) begin
      desc_ident[q_strip] = take_ident();
      stripe_sent.push_back(q_strip);
    end
    if (shuffle) begin
      for (int i = stripe_sent.size() - 1; i > 0; i--) begin
        pick = random_range(0, i);
        swap = stripe_sent[i];
        stripe_sent[i] = stripe_sent[pick];
        stripe_sent[pick] = swap;
      end
    end
    foreach (stripe_sent[i]) begin
      offer(stripe_sent[i]);
    end

    drain = new_drain(take_ident(), unit, drain_op, index_a, index_b, app_tag, ref_tag);
    case (drain_op)
      OP_DRAIN_PQ: begin
        reference_strip[drain][0] = p_strip;
        reference_strip[drain][1] = q_strip;
      end
      OP_DRAIN_REBUILD: begin
        reference_strip[drain][0] = lost_a;
        reference_strip[drain][1] = lost_b;
      end
      default: begin
        reference_strip[drain][0] = -2;
        reference_strip[drain][1] = -2;
      end
    endcase
    if (offer_drain) begin
      offer(drain);
    end
    return drain;
  endfunction

endclass

// open units as the engine must hold them, updated at each acceptance
logic [7:0] unit_p [4][UNIT_BYTES];
logic [7:0] unit_q [4][UNIT_BYTES];
bit unit_written [4][64];
bit unit_poison [4];
bit unit_partial [4];
int unit_open_strips [4];
int unit_last_beat [4];

// counters in register order, and the events seen since the last clear
int expect_count [7];
logic [6:0] expect_events = 7'd0;

function automatic void count_event(int index, int amount);
  if (amount > 0) begin
    expect_count[index] = expect_count[index] + amount > 16'hffff ? 16'hffff : expect_count[index] + amount;
    expect_events[index] = 1'b1;
  end
endfunction

function automatic void clear_units();
  for (int u = 0; u < 4; u++) begin
    for (int w = 0; w < 64; w++) begin
      unit_written[u][w] = 1'b0;
    end
    unit_poison[u] = 1'b0;
    unit_partial[u] = 1'b0;
    unit_open_strips[u] = 0;
    unit_last_beat[u] = -1;
  end
endfunction

function automatic void accumulate_strip(int n);
  logic [1:0] unit;
  logic [3:0] op;
  logic [7:0] coef;
  logic [7:0] data;
  unit = desc_word[n][1:0];
  op = desc_word[n][5:2];
  coef = op == OP_ACC_DATA ? gf_pow(int'(desc_word[n][10:6])) : 8'd1;
  if (!full_strip[n]) begin
    unit_partial[unit] = 1'b1;
  end else begin
    for (int k = 0; k < UNIT_BYTES; k++) begin
      if (!unit_written[unit][k / 32]) begin
        unit_p[unit][k] = 8'd0;
        unit_q[unit][k] = 8'd0;
      end
      data = strip_byte(n, k);
      if (op != OP_ACC_Q) begin
        unit_p[unit][k] ^= data;
      end
      if (op != OP_ACC_P) begin
        unit_q[unit][k] ^= gf_mul(coef, data);
      end
      if (k % 32 == 31) begin
        unit_written[unit][k / 32] = 1'b1;
      end
    end
  end
  if (strip_flags[n][12:9] != 4'd0) begin
    unit_poison[unit] = 1'b1;
  end
  unit_open_strips[unit]++;
  count_event(EVT_GUARD, bad_guards[n]);
  count_event(EVT_APP_TAG, bad_app_tags[n]);
  count_event(EVT_REF_TAG, bad_ref_tags[n]);
  count_event(EVT_LENGTH, int'(strip_flags[n][STS_LENGTH_ERR]));
endfunction

function automatic void start_drain(int n);
  logic [1:0] unit;
  logic [31:0] coef;
  logic [7:0] p;
  logic [7:0] q;
  bit res_err;
  unit = desc_word[n][1:0];
  coef = drain_coefficients(desc_word[n]);
  res_err = 1'b0;
  for (int k = 0; k < UNIT_BYTES; k++) begin
    if (!unit_written[unit][k / 32]) begin
      res_err = 1'b1;
    end
    p = unit_written[unit][k / 32] ? unit_p[unit][k] : 8'd0;
    q = unit_written[unit][k / 32] ? unit_q[unit][k] : 8'd0;
    expect_out[n][0][k] = gf_mul(coef[7:0], p) ^ gf_mul(coef[15:8], q);
    expect_out[n][1][k] = gf_mul(coef[23:16], p) ^ gf_mul(coef[31:24], q);
  end
  for (int w = 0; w < 64; w++) begin
    unit_written[unit][w] = 1'b0;
  end
  expect_known[n] = !unit_partial[unit];
  expect_poison[n] = unit_poison[unit];
  expect_res_err[n] = res_err;
  unit_poison[unit] = 1'b0;
  unit_partial[unit] = 1'b0;
  count_event(EVT_RES_ERR, int'(res_err));
  count_event(EVT_DRAIN_DONE, 1);
endfunction
