module rpe_egress
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dctx_valid,
  output logic         dctx_ready,
  input  logic [2:0]   dctx_id,
  input  logic [1:0]   dctx_unit,
  input  logic [3:0]   dctx_op,
  input  logic [15:0]  dctx_app_tag,
  input  logic [31:0]  dctx_ref_tag,

  input  logic [3:0]   unit_poison,
  input  logic         dclose_valid,
  input  logic         dclose_poison,

  input  logic         gb_valid,
  output logic         gb_ready,
  input  logic [255:0] gb_data,
  input  logic         gb_dest,
  input  logic         gb_err,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [2:0]   m_axis_tid,
  output logic         m_axis_tdest,

  output logic         dsts_valid,
  output logic [31:0]  dsts_data,
  output logic         evt_res_err,
  output logic         evt_drain_done
);

  // drain contexts, oldest at head
  logic [1:0]  entry_valid;
  logic [1:0]  entry_closed;
  logic [1:0]  entry_poison;
  logic [2:0]  entry_id [2];
  logic [1:0]  entry_unit [2];
  logic [3:0]  entry_op [2];
  logic [15:0] entry_app_tag [2];
  logic [31:0] entry_ref_tag [2];
  logic        head;
  logic        tail;
  logic        dctx_push;
  logic        close_target;
  logic        drain_end;
  logic        poison;

  assign dctx_ready = !entry_valid[tail];
  assign dctx_push = dctx_valid && dctx_ready;
  assign close_target = entry_valid[head] && !entry_closed[head] ? head : !head;
  assign poison = entry_closed[head] ? entry_poison[head] : unit_poison[entry_unit[head]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_closed <= 2'b00;
      entry_poison <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      if (dctx_push) begin
        entry_valid[tail] <= 1'b1;
        entry_closed[tail] <= 1'b0;
        tail <= !tail;
      end
      if (dclose_valid) begin
        entry_closed[close_target] <= 1'b1;
        entry_poison[close_target] <= dclose_poison;
      end
      if (drain_end) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dctx_push) begin
      entry_id[tail] <= dctx_id;
      entry_unit[tail] <= dctx_unit;
      entry_op[tail] <= dctx_op;
      entry_app_tag[tail] <= dctx_app_tag;
      entry_ref_tag[tail] <= dctx_ref_tag;
    end
  end

  // result beat register; beat 64 of each strip is a tuple-only beat without gb data
  logic         e1_valid;
  logic         e1_dest;
  logic         e1_err;
  logic [6:0]   e1_beat;
  logic [255:0] e1_data;
  logic [5:0]   beat_count;
  logic [1:0]   tail_count;
  logic         out_ready;
  logic         e1_load;
  logic         e1_take;
  logic         gb_take;
  logic         tail_load;

  assign e1_load = !e1_valid || out_ready;
  assign e1_take = e1_valid && out_ready;
  assign gb_ready = out_ready && tail_count == 2'd0;
  assign gb_take = gb_valid && gb_ready;
  assign tail_load = e1_load && tail_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_dest <= 1'b0;
      e1_err <= 1'b0;
      e1_beat <= 7'd0;
      beat_count <= 6'd0;
      tail_count <= 2'd0;
    end else begin
      if (e1_load) begin
        e1_valid <= gb_take || tail_load;
      end

      if (gb_take) begin
        e1_dest <= gb_dest;
        e1_err <= gb_err;
        e1_beat <= {1'b0, beat_count};
      end else if (tail_load) begin
        e1_dest <= tail_count == 2'd1;
        e1_err <= 1'b0;
        e1_beat <= 7'd64;
      end

      if (gb_take && gb_dest) begin
        beat_count <= beat_count + 6'd1;
      end
      if (gb_take && gb_dest && beat_count == 6'd63) begin
        tail_count <= 2'd2;
      end else if (tail_load) begin
        tail_count <= tail_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gb_take) begin
      e1_data <= gb_data;
    end
  end

  // tuple insertion
  logic [191:0] residual [2];
  logic [15:0]  crc_state [2];
  logic [191:0] previous;
  logic [2:0]   shift;
  logic         at_tuple;
  logic [1:0]   tuple_sector;
  logic [15:0]  guard;
  logic [15:0]  app_tag;
  logic [31:0]  ref_tag;
  logic [63:0]  tuple;
  logic [255:0] result;

  assign previous = residual[e1_dest];
  assign shift = e1_beat[6:4];
  assign at_tuple = e1_beat[3:0] == 4'd0 && shift != 3'd0;
  assign tuple_sector = e1_beat[5:4] - 2'd1;
  assign guard = crc_state[e1_dest] ^ {16{poison}};
  assign app_tag = entry_app_tag[head];
  assign ref_tag = entry_ref_tag[head] + 32'(tuple_sector);
  assign tuple = {
    ref_tag[7:0],
    ref_tag[15:8],
    ref_tag[23:16],
    ref_tag[31:24],
    app_tag[7:0],
    app_tag[15:8],
    guard[7:0],
    guard[15:8]
  };

  always_comb begin
    if (at_tuple) begin
      case (shift)
        3'd1: result = {e1_data[191:0], tuple};
        3'd2: result = {e1_data[127:0], tuple, previous[191:128]};
        3'd3: result = {e1_data[63:0], tuple, previous[191:64]};
        default: result = {tuple, previous};
      endcase
    end else begin
      case (shift)
        3'd0: result = e1_data;
        3'd1: result = {e1_data[191:0], previous[191:128]};
        3'd2: result = {e1_data[127:0], previous[191:64]};
        default: result = {e1_data[63:0], previous};
      endcase
    end
  end

  rpe_skid #(
    .WIDTH(261)
  ) u_output_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(e1_valid),
    .in_ready(out_ready),
    .in_data({entry_id[head], e1_dest, e1_beat[6], result}),
    .out_valid(m_axis_tvalid),
    .out_ready(m_axis_tready),
    .out_data({m_axis_tid, m_axis_tdest, m_axis_tlast, m_axis_tdata})
  );

  // sector guards
  logic        data_take;
  logic [15:0] beat_remainder;
  logic [15:0] state_advanced;
  logic        e2_valid;
  logic        e2_dest;
  logic        e2_first;
  logic [15:0] e2_remainder;

  assign data_take = e1_take && !e1_beat[6];
  assign drain_end = e1_take && e1_beat[6] && e1_dest;

  rpe_crc16 u_beat_crc (
    .crc_in(16'd0),
    .data(e1_data),
    .crc_out(beat_remainder)
  );

  rpe_crc16 u_state_crc (
    .crc_in(crc_state[e2_dest]),
    .data(256'd0),
    .crc_out(state_advanced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_dest <= 1'b0;
      e2_first <= 1'b0;
    end else begin
      e2_valid <= data_take;
      if (data_take) begin
        e2_dest <= e1_dest;
        e2_first <= e1_beat[3:0] == 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      residual[e1_dest] <= e1_data[255:64];
      e2_remainder <= beat_remainder;
    end
    if (e2_valid) begin
      crc_state[e2_dest] <= (e2_first ? 16'd0 : state_advanced) ^ e2_remainder;
    end
  end

  // drain status
  logic drain_failed;
  logic result_done;

  assign result_done = m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tdest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_failed <= 1'b0;
      dsts_data <= 32'd0;
      dsts_valid <= 1'b0;
      evt_res_err <= 1'b0;
      evt_drain_done <= 1'b0;
    end else begin
      if (drain_end) begin
        drain_failed <= 1'b0;
      end else if (data_take && e1_err) begin
        drain_failed <= 1'b1;
      end

      if (drain_end) begin
        dsts_data <= '0;
        dsts_data[STS_ID_LSB +: 3] <= entry_id[head];
        dsts_data[STS_UNIT_LSB +: 2] <= entry_unit[head];
        dsts_data[STS_OP_LSB +: 4] <= entry_op[head];
        dsts_data[STS_POISON] <= poison;
        dsts_data[STS_RES_ERR] <= drain_failed;
      end

      dsts_valid <= result_done;
      evt_drain_done <= result_done;
      evt_res_err <= result_done && dsts_data[STS_RES_ERR];
    end
  end

endmodule
