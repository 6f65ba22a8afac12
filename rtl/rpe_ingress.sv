module rpe_ingress
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tid,

  input  logic         bind_valid,
  input  logic [2:0]   bind_id,
  input  logic [1:0]   bind_unit,
  input  logic [3:0]   bind_op,
  input  logic [4:0]   bind_index,
  input  logic [15:0]  bind_app_tag,
  input  logic [31:0]  bind_ref_tag,
  output logic [7:0]   id_bound,

  output logic         rb_valid,
  input  logic         rb_ready,
  output logic [1:0]   rb_unit,
  output logic [5:0]   rb_beat,
  output logic [1:0]   rb_merge,
  output logic [7:0]   rb_coef,
  output logic [255:0] rb_data,
  output logic         rb_last,
  output logic         rb_nop,

  output logic         ret_valid,
  output logic [2:0]   ret_id,
  output logic [1:0]   ret_unit,
  output logic [3:0]   ret_op,
  output logic         ret_guard_err,
  output logic         ret_app_err,
  output logic         ret_ref_err,
  output logic         ret_len_err,

  output logic         evt_guard,
  output logic         evt_app,
  output logic         evt_ref,
  output logic         evt_length,
  output logic         evt_unbound,

  output logic         ub_valid,
  input  logic         ub_ready,
  output logic [2:0]   ub_id
);

  function automatic logic [255:0] generator_powers();
    logic [255:0] powers;
    logic [7:0] power;
    power = 8'd1;
    for (int k = 0; k < 32; k++) begin
      powers[8 * k +: 8] = power;
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
    end
    return powers;
  endfunction

  localparam logic [255:0] GENERATOR_POWERS = generator_powers();

  // strip contexts
  logic [7:0]   bound;
  logic [7:0]   open;
  logic [7:0]   unbound_reported;
  logic [7:0]   guard_failed;
  logic [7:0]   app_failed;
  logic [7:0]   ref_failed;
  logic [6:0]   position [8];
  logic [1:0]   strip_unit [8];
  logic [1:0]   strip_op [8];
  logic [7:0]   strip_coef [8];
  logic [15:0]  strip_app_tag [8];
  logic [31:0]  expected_ref_tag [8];
  logic [191:0] residual [8];
  logic [15:0]  crc_state [8];

  assign id_bound = bound;

  // input buffer
  logic         bind_hit;
  logic [260:0] arriving_beat;
  logic [260:0] held_beat;
  logic         beat_valid;
  logic         beat_take;

  assign bind_hit = bind_valid && bind_id == s_axis_tid;

  // A beat is stamped with the open state of its identifier on arrival, so a
  // beat sent before its descriptor was bound stays unbound even when it waits
  // in the buffer until after the bind.
  assign arriving_beat = {
    open[s_axis_tid] || bind_hit,
    s_axis_tid,
    s_axis_tlast,
    s_axis_tdata
  };

  rpe_skid #(
    .WIDTH(261)
  ) u_input_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(s_axis_tvalid),
    .in_ready(s_axis_tready),
    .in_data(arriving_beat),
    .out_valid(beat_valid),
    .out_ready(beat_take),
    .out_data(held_beat)
  );

  logic [255:0] beat_data;
  logic         beat_last;
  logic [2:0]   beat_id;
  logic         beat_open;

  assign beat_data = held_beat[255:0];
  assign beat_last = held_beat[256];
  assign beat_id = held_beat[259:257];
  assign beat_open = held_beat[260];

  // beat position in the strip
  logic [6:0] count;
  logic [5:0] count_before;
  logic       at_gap;
  logic       at_end;
  logic       at_tuple;
  logic       beat_bound;
  logic       strip_end;
  logic       carries_data;
  logic [1:0] data_sector;
  logic [5:0] data_beat;
  logic [1:0] tuple_sector;

  assign count = position[beat_id];
  assign count_before = count[5:0] - 6'd1;
  assign at_gap = count == 7'd16;
  assign at_end = count == 7'd64;
  assign at_tuple = count[3:0] == 4'd0 && count[6:4] != 3'd0;
  assign beat_bound = beat_open && open[beat_id];
  assign strip_end = beat_last || at_end;
  assign carries_data = !at_gap;
  assign data_sector = count[6:4] == 3'd0 ? 2'd0 : count_before[5:4];
  assign data_beat = count[6:4] == 3'd0 ? count[5:0] : count_before[5:0];
  assign tuple_sector = count[5:4] - 2'd1;

  // repacking
  logic [191:0] previous;
  logic [255:0] repacked;
  logic [63:0]  tuple;
  logic [1:0]   merge;

  assign previous = residual[beat_id];
  assign tuple = beat_data[64 * tuple_sector +: 64];

  always_comb begin
    case (data_sector)
      2'd0: repacked = beat_data;
      2'd1: repacked = {beat_data[63:0], previous};
      2'd2: repacked = {beat_data[127:0], previous[191:64]};
      default: repacked = {beat_data[191:0], previous[191:128]};
    endcase
  end

  always_comb begin
    case (strip_op[beat_id])
      2'd0: merge = MERGE_PQ;
      2'd1: merge = MERGE_P;
      default: merge = MERGE_Q;
    endcase
  end

  // repacked beat register
  logic        packed_valid;
  logic        packed_done;
  logic        packed_load;
  logic        strip_beat;
  logic        dropped_beat;
  logic [2:0]  packed_id;
  logic        packed_crc_data;
  logic        packed_crc_first;
  logic        packed_check;
  logic [15:0] packed_guard;
  logic [15:0] packed_app_tag;
  logic [31:0] packed_ref_tag;
  logic        packed_end;
  logic        packed_length_error;

  assign packed_done = packed_valid && (!rb_valid || rb_ready);
  assign packed_load = !packed_valid || packed_done;
  assign beat_take = packed_load && !ub_valid;
  assign strip_beat = beat_valid && beat_take && beat_bound;
  assign dropped_beat = beat_valid && beat_take && !beat_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
      rb_valid <= 1'b0;
    end else if (packed_load) begin
      packed_valid <= strip_beat;
      rb_valid <= strip_beat && (carries_data || strip_end);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_unit <= 2'd0;
      rb_beat <= 6'd0;
      rb_merge <= 2'd0;
      rb_coef <= 8'd0;
      rb_last <= 1'b0;
      rb_nop <= 1'b0;
      packed_id <= 3'd0;
      packed_crc_data <= 1'b0;
      packed_crc_first <= 1'b0;
      packed_check <= 1'b0;
      packed_end <= 1'b0;
      packed_length_error <= 1'b0;
    end else if (strip_beat) begin
      rb_unit <= strip_unit[beat_id];
      rb_beat <= data_beat;
      rb_merge <= merge;
      rb_coef <= strip_coef[beat_id];
      rb_last <= strip_end;
      rb_nop <= !carries_data;
      packed_id <= beat_id;
      packed_crc_data <= carries_data;
      packed_crc_first <= carries_data && data_beat[3:0] == 4'd0;
      packed_check <= at_tuple;
      packed_end <= strip_end;
      packed_length_error <= beat_last != at_end;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_beat) begin
      rb_data <= repacked;
      packed_guard <= {tuple[7:0], tuple[15:8]};
      packed_app_tag <= {tuple[23:16], tuple[31:24]};
      packed_ref_tag <= {tuple[39:32], tuple[47:40], tuple[55:48], tuple[63:56]};
    end
  end

  // beat remainder
  logic [15:0] beat_remainder;

  rpe_crc16 u_beat_crc (
    .crc_in(16'd0),
    .data(rb_data),
    .crc_out(beat_remainder)
  );

  logic        summed_valid;
  logic [2:0]  summed_id;
  logic        summed_crc_data;
  logic        summed_crc_first;
  logic        summed_check;
  logic [15:0] summed_guard;
  logic        summed_app_error;
  logic        summed_ref_error;
  logic        summed_end;
  logic        summed_length_error;
  logic [15:0] summed_remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed_valid <= 1'b0;
      summed_id <= 3'd0;
      summed_crc_data <= 1'b0;
      summed_crc_first <= 1'b0;
      summed_check <= 1'b0;
      summed_app_error <= 1'b0;
      summed_ref_error <= 1'b0;
      summed_end <= 1'b0;
      summed_length_error <= 1'b0;
    end else begin
      summed_valid <= packed_done;
      if (packed_done) begin
        summed_id <= packed_id;
        summed_crc_data <= packed_crc_data;
        summed_crc_first <= packed_crc_first;
        summed_check <= packed_check;
        summed_app_error <= packed_app_tag != strip_app_tag[packed_id];
        summed_ref_error <= packed_ref_tag != expected_ref_tag[packed_id];
        summed_end <= packed_end;
        summed_length_error <= packed_length_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packed_done) begin
      summed_guard <= packed_guard;
      summed_remainder <= beat_remainder;
    end
  end

  // The expected reference tag steps by one at every tuple, which keeps an
  // adder out of the compare path.
  always_ff @(posedge clk) begin
    if (packed_done && packed_check) begin
      expected_ref_tag[packed_id] <= expected_ref_tag[packed_id] + 32'd1;
    end
    if (bind_valid) begin
      expected_ref_tag[bind_id] <= bind_ref_tag;
    end
  end

  // guard check
  logic [15:0] sector_state;
  logic [15:0] state_advanced;
  logic [15:0] running_crc;
  logic [15:0] guard_computed;
  logic        guard_mismatch;

  assign sector_state = crc_state[summed_id];

  rpe_crc16 u_state_crc (
    .crc_in(sector_state),
    .data(256'd0),
    .crc_out(state_advanced)
  );

  assign running_crc = (summed_crc_first ? 16'd0 : state_advanced) ^ summed_remainder;
  assign guard_computed = summed_crc_data ? running_crc : sector_state;
  assign guard_mismatch = guard_computed != summed_guard;

  always_ff @(posedge clk) begin
    if (summed_valid && summed_crc_data) begin
      crc_state[summed_id] <= running_crc;
    end
  end

  logic       checked_valid;
  logic [2:0] checked_id;
  logic       checked_end;
  logic       checked_length_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_id <= 3'd0;
      checked_end <= 1'b0;
      checked_length_error <= 1'b0;
      evt_guard <= 1'b0;
      evt_app <= 1'b0;
      evt_ref <= 1'b0;
    end else begin
      checked_valid <= summed_valid;
      checked_id <= summed_id;
      checked_end <= summed_valid && summed_end;
      checked_length_error <= summed_length_error;
      evt_guard <= summed_valid && summed_check && guard_mismatch;
      evt_app <= summed_valid && summed_check && summed_app_error;
      evt_ref <= summed_valid && summed_check && summed_ref_error;
    end
  end

  // strip retirement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_id <= 3'd0;
      ret_unit <= 2'd0;
      ret_op <= 4'd0;
      ret_guard_err <= 1'b0;
      ret_app_err <= 1'b0;
      ret_ref_err <= 1'b0;
      ret_len_err <= 1'b0;
      evt_length <= 1'b0;
    end else begin
      ret_valid <= checked_end;
      evt_length <= checked_end && checked_length_error;
      if (checked_end) begin
        ret_id <= checked_id;
        ret_unit <= strip_unit[checked_id];
        ret_op <= {2'b00, strip_op[checked_id]};
        ret_guard_err <= guard_failed[checked_id] || evt_guard;
        ret_app_err <= app_failed[checked_id] || evt_app;
        ret_ref_err <= ref_failed[checked_id] || evt_ref;
        ret_len_err <= checked_length_error;
      end
    end
  end

  // unbound beats
  logic report_unbound;

  assign report_unbound = dropped_beat && !unbound_reported[beat_id];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ub_valid <= 1'b0;
      ub_id <= 3'd0;
      evt_unbound <= 1'b0;
    end else begin
      evt_unbound <= dropped_beat;
      if (report_unbound) begin
        ub_valid <= 1'b1;
        ub_id <= beat_id;
      end else if (ub_ready) begin
        ub_valid <= 1'b0;
      end
    end
  end

  // context updates, bind last so that it takes priority
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= 8'd0;
      open <= 8'd0;
      unbound_reported <= 8'd0;
      guard_failed <= 8'd0;
      app_failed <= 8'd0;
      ref_failed <= 8'd0;
      for (int id = 0; id < 8; id++) begin
        position[id] <= 7'd0;
      end
    end else begin
      if (strip_beat) begin
        position[beat_id] <= count + 7'd1;
      end
      if (strip_beat && strip_end) begin
        open[beat_id] <= 1'b0;
      end
      if (report_unbound) begin
        unbound_reported[beat_id] <= 1'b1;
      end

      if (checked_valid) begin
        guard_failed[checked_id] <= guard_failed[checked_id] || evt_guard;
        app_failed[checked_id] <= app_failed[checked_id] || evt_app;
        ref_failed[checked_id] <= ref_failed[checked_id] || evt_ref;
      end

      if (ret_valid) begin
        bound[ret_id] <= 1'b0;
      end

      if (bind_valid) begin
        bound[bind_id] <= 1'b1;
        open[bind_id] <= 1'b1;
        unbound_reported[bind_id] <= 1'b0;
        guard_failed[bind_id] <= 1'b0;
        app_failed[bind_id] <= 1'b0;
        ref_failed[bind_id] <= 1'b0;
        position[bind_id] <= 7'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strip_beat) begin
      residual[beat_id] <= beat_data[255:64];
    end

    if (bind_valid) begin
      strip_unit[bind_id] <= bind_unit;
      strip_op[bind_id] <= bind_op[1:0];
      strip_coef[bind_id] <= bind_op == OP_ACC_DATA ? GENERATOR_POWERS[8 * bind_index +: 8] : 8'd1;
      strip_app_tag[bind_id] <= bind_app_tag;
    end
  end

endmodule
