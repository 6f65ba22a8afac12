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

  // drain contexts, in drain order
  logic [1:0]  entry_valid;
  logic [1:0]  entry_closed;
  logic [1:0]  entry_poison;
  logic [2:0]  entry_id [2];
  logic [1:0]  entry_unit [2];
  logic [3:0]  entry_op [2];
  logic [15:0] entry_app_tag [2];
  logic [31:0] entry_ref_tag [2];
  logic        read_slot;
  logic        write_slot;
  logic        dctx_push;
  logic        close_target;
  logic        drain_end;
  logic        poison;

  assign dctx_ready = !entry_valid[write_slot];
  assign dctx_push = dctx_valid && dctx_ready;
  assign close_target = entry_valid[read_slot] && !entry_closed[read_slot] ? read_slot : !read_slot;
  assign poison = entry_closed[read_slot] ? entry_poison[read_slot] : unit_poison[entry_unit[read_slot]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_closed <= 2'b00;
      entry_poison <= 2'b00;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      if (dctx_push) begin
        entry_valid[write_slot] <= 1'b1;
        entry_closed[write_slot] <= 1'b0;
        write_slot <= !write_slot;
      end
      if (dclose_valid) begin
        entry_closed[close_target] <= 1'b1;
        entry_poison[close_target] <= dclose_poison;
      end
      if (drain_end) begin
        entry_valid[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dctx_push) begin
      entry_id[write_slot] <= dctx_id;
      entry_unit[write_slot] <= dctx_unit;
      entry_op[write_slot] <= dctx_op;
      entry_app_tag[write_slot] <= dctx_app_tag;
      entry_ref_tag[write_slot] <= dctx_ref_tag;
    end
  end

  // result item register
  // Beat 64 of each result strip carries only a tuple. It enters as a closing
  // item without gb data, and gb is held off for those two cycles.
  logic         item_valid;
  logic         item_dest;
  logic         item_err;
  logic [6:0]   item_beat;
  logic [255:0] item_data;
  logic [31:0]  item_ref_tag;
  logic [1:0]   load_sector;
  logic [5:0]   beat_count;
  logic [1:0]   closing_count;
  logic         out_ready;
  logic         item_load;
  logic         item_take;
  logic         gb_take;
  logic         closing_load;

  assign item_load = !item_valid || out_ready;
  assign item_take = item_valid && out_ready;
  assign gb_ready = out_ready && closing_count == 2'd0;
  assign gb_take = gb_valid && gb_ready;
  assign closing_load = item_load && closing_count != 2'd0;
  assign load_sector = closing_count != 2'd0 ? 2'd3 : beat_count[5:4] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_dest <= 1'b0;
      item_err <= 1'b0;
      item_beat <= 7'd0;
      beat_count <= 6'd0;
      closing_count <= 2'd0;
    end else begin
      if (item_load) begin
        item_valid <= gb_take || closing_load;
      end

      if (gb_take) begin
        item_dest <= gb_dest;
        item_err <= gb_err;
        item_beat <= {1'b0, beat_count};
      end else if (closing_load) begin
        item_dest <= closing_count == 2'd1;
        item_err <= 1'b0;
        item_beat <= 7'd64;
      end

      if (gb_take && gb_dest) begin
        beat_count <= beat_count + 6'd1;
      end
      if (gb_take && gb_dest && beat_count == 6'd63) begin
        closing_count <= 2'd2;
      end else if (closing_load) begin
        closing_count <= closing_count - 2'd1;
      end
    end
  end

  // The reference tag of the tuple is formed one stage early to keep the
  // adder off the output path. It is stale only on beat 0 of a drain, which
  // carries no tuple.
  always_ff @(posedge clk) begin
    if (gb_take) begin
      item_data <= gb_data;
    end
    if (gb_take || closing_load) begin
      item_ref_tag <= entry_ref_tag[read_slot] + 32'(load_sector);
    end
  end

  // tuple insertion
  logic [191:0] latest;
  logic [191:0] previous;
  logic [15:0]  crc_state [2];
  logic [2:0]   shift;
  logic         at_tuple;
  logic [15:0]  guard;
  logic [15:0]  app_tag;
  logic [63:0]  tuple;
  logic [255:0] result;

  assign shift = item_beat[6:4];
  assign at_tuple = item_beat[3:0] == 4'd0 && shift != 3'd0;
  assign guard = crc_state[item_dest] ^ {16{poison}};
  assign app_tag = entry_app_tag[read_slot];
  assign tuple = {
    item_ref_tag[7:0],
    item_ref_tag[15:8],
    item_ref_tag[23:16],
    item_ref_tag[31:24],
    app_tag[7:0],
    app_tag[15:8],
    guard[7:0],
    guard[15:8]
  };

  always_comb begin
    if (at_tuple) begin
      case (shift)
        3'd1: result = {item_data[191:0], tuple};
        3'd2: result = {item_data[127:0], tuple, previous[191:128]};
        3'd3: result = {item_data[63:0], tuple, previous[191:64]};
        default: result = {tuple, previous};
      endcase
    end else begin
      case (shift)
        3'd0: result = item_data;
        3'd1: result = {item_data[191:0], previous[191:128]};
        3'd2: result = {item_data[127:0], previous[191:64]};
        default: result = {item_data[63:0], previous};
      endcase
    end
  end

  rpe_skid #(
    .WIDTH(261)
  ) u_output_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(item_valid),
    .in_ready(out_ready),
    .in_data({entry_id[read_slot], item_dest, item_beat[6], result}),
    .out_valid(m_axis_tvalid),
    .out_ready(m_axis_tready),
    .out_data({m_axis_tid, m_axis_tdest, m_axis_tlast, m_axis_tdata})
  );

  // sector guards
  logic        data_take;
  logic [15:0] beat_remainder;
  logic [15:0] state_advanced;
  logic        summed_valid;
  logic        summed_dest;
  logic        summed_first;
  logic [15:0] summed_remainder;

  assign data_take = item_take && !item_beat[6];
  assign drain_end = item_take && item_beat[6] && item_dest;

  rpe_crc16 u_beat_crc (
    .crc_in(16'd0),
    .data(item_data),
    .crc_out(beat_remainder)
  );

  rpe_crc16 u_state_crc (
    .crc_in(crc_state[summed_dest]),
    .data(256'd0),
    .crc_out(state_advanced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed_valid <= 1'b0;
      summed_dest <= 1'b0;
      summed_first <= 1'b0;
    end else begin
      summed_valid <= data_take;
      if (data_take) begin
        summed_dest <= item_dest;
        summed_first <= item_beat[3:0] == 4'd0;
      end
    end
  end

  // Out0 and out1 strictly alternate, so the residual of a strip is always the
  // item before the latest one. Closing items shift stale data in, which is never
  // read because no data beat follows them in the same drain.
  always_ff @(posedge clk) begin
    if (item_take) begin
      latest <= item_data[255:64];
      previous <= latest;
    end
    if (data_take) begin
      summed_remainder <= beat_remainder;
    end
    if (summed_valid) begin
      crc_state[summed_dest] <= (summed_first ? 16'd0 : state_advanced) ^ summed_remainder;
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
      end else if (data_take && item_err) begin
        drain_failed <= 1'b1;
      end

      if (drain_end) begin
        dsts_data <= '0;
        dsts_data[STS_ID_LSB +: 3] <= entry_id[read_slot];
        dsts_data[STS_UNIT_LSB +: 2] <= entry_unit[read_slot];
        dsts_data[STS_OP_LSB +: 4] <= entry_op[read_slot];
        dsts_data[STS_POISON] <= poison;
        dsts_data[STS_RES_ERR] <= drain_failed;
      end

      dsts_valid <= result_done;
      evt_drain_done <= result_done;
      evt_res_err <= result_done && dsts_data[STS_RES_ERR];
    end
  end

endmodule
