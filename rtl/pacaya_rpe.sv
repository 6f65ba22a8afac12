module pacaya_rpe
  import rpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  // ingress stream
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  input  logic [255:0]          s_axis_tdata,
  input  logic                  s_axis_tlast,
  input  logic [2:0]            s_axis_tid,
  // descriptors
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [63:0]           desc_data,
  input  logic [2:0]            desc_id,
  // egress stream
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [255:0]          m_axis_tdata,
  output logic                  m_axis_tlast,
  output logic [2:0]            m_axis_tid,
  output logic                  m_axis_tdest,
  // status
  output logic                  sts_valid,
  input  logic                  sts_ready,
  output logic [31:0]           sts_data,
  // ahb-lite
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,
  input  logic [3:0]            hprot,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic                  irq,
  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // the top's own chains are stitched by the flow
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SLICE_SCAN_LSB = TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

  // engine reset
  logic engine_rst_n;

  rpe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(engine_rst_n)
  );

  // descriptor port
  logic [7:0]  id_bound;
  logic [3:0]  unit_busy;
  logic        status_room;
  logic        status_reserve;
  logic        status_release;
  logic        desc_checking;
  logic [2:0]  sample_id;
  logic [1:0]  sample_unit;
  logic [3:0]  sample_op;
  logic [4:0]  sample_index_a;
  logic [4:0]  sample_index_b;
  logic [15:0] sample_app_tag;
  logic [31:0] sample_ref_tag;
  logic        accumulate_valid;
  logic        drain_valid;
  logic        error_valid;
  logic [31:0] solved_coef;

  rpe_desc_port u_desc (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_id(desc_id),
    .id_bound(id_bound),
    .unit_busy(unit_busy),
    .status_room(status_room),
    .status_reserve(status_reserve),
    .status_release(status_release),
    .checking(desc_checking),
    .sample_id(sample_id),
    .sample_unit(sample_unit),
    .sample_op(sample_op),
    .sample_index_a(sample_index_a),
    .sample_index_b(sample_index_b),
    .sample_app_tag(sample_app_tag),
    .sample_ref_tag(sample_ref_tag),
    .accumulate_valid(accumulate_valid),
    .drain_valid(drain_valid),
    .error_valid(error_valid)
  );

  rpe_solver u_solver (
    .clk(clk),
    .rst_n(engine_rst_n),
    .op(sample_op),
    .index_a(sample_index_a),
    .index_b(sample_index_b),
    .coef(solved_coef)
  );

  // ingress realigner
  logic         rb_valid;
  logic         rb_ready;
  logic [1:0]   rb_unit;
  logic [5:0]   rb_beat;
  logic [1:0]   rb_merge;
  logic [7:0]   rb_coef;
  logic [255:0] rb_data;
  logic         rb_last;
  logic         rb_nop;
  logic         ret_valid;
  logic [2:0]   ret_id;
  logic [1:0]   ret_unit;
  logic [3:0]   ret_op;
  logic         ret_guard_err;
  logic         ret_app_err;
  logic         ret_ref_err;
  logic         ret_len_err;
  logic         evt_guard;
  logic         evt_app;
  logic         evt_ref;
  logic         evt_length;
  logic         evt_unbound;
  logic         ub_valid;
  logic         ub_ready;
  logic [2:0]   ub_id;

  rpe_ingress u_ingress (
    .clk(clk),
    .rst_n(engine_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .bind_valid(accumulate_valid),
    .bind_id(sample_id),
    .bind_unit(sample_unit),
    .bind_op(sample_op),
    .bind_index(sample_index_a),
    .bind_app_tag(sample_app_tag),
    .bind_ref_tag(sample_ref_tag),
    .id_bound(id_bound),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_unit(rb_unit),
    .rb_beat(rb_beat),
    .rb_merge(rb_merge),
    .rb_coef(rb_coef),
    .rb_data(rb_data),
    .rb_last(rb_last),
    .rb_nop(rb_nop),
    .ret_valid(ret_valid),
    .ret_id(ret_id),
    .ret_unit(ret_unit),
    .ret_op(ret_op),
    .ret_guard_err(ret_guard_err),
    .ret_app_err(ret_app_err),
    .ret_ref_err(ret_ref_err),
    .ret_len_err(ret_len_err),
    .evt_guard(evt_guard),
    .evt_app(evt_app),
    .evt_ref(evt_ref),
    .evt_length(evt_length),
    .evt_unbound(evt_unbound),
    .ub_valid(ub_valid),
    .ub_ready(ub_ready),
    .ub_id(ub_id)
  );

  // context table
  logic        last_valid;
  logic [1:0]  last_unit;
  logic        close_valid;
  logic        start_valid;
  logic [1:0]  start_unit;
  logic [1:0]  start_type;
  logic [31:0] start_coef;
  logic        dctx_valid;
  logic        dctx_ready;
  logic [2:0]  dctx_id;
  logic [1:0]  dctx_unit;
  logic [3:0]  dctx_op;
  logic [15:0] dctx_app_tag;
  logic [31:0] dctx_ref_tag;
  logic [3:0]  unit_poison;
  logic        dclose_valid;
  logic        dclose_poison;
  logic [15:0] unit_state;

  rpe_context_table u_ctx (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .accumulate_valid(accumulate_valid),
    .drain_valid(drain_valid),
    .take_id(sample_id),
    .take_unit(sample_unit),
    .take_op(sample_op),
    .take_app_tag(sample_app_tag),
    .take_ref_tag(sample_ref_tag),
    .take_coef(solved_coef),
    .unit_busy(unit_busy),
    .last_valid(last_valid),
    .last_unit(last_unit),
    .close_valid(close_valid),
    .start_valid(start_valid),
    .start_unit(start_unit),
    .start_type(start_type),
    .start_coef(start_coef),
    .ret_valid(ret_valid),
    .ret_unit(ret_unit),
    .ret_guard_err(ret_guard_err),
    .ret_app_err(ret_app_err),
    .ret_ref_err(ret_ref_err),
    .ret_len_err(ret_len_err),
    .dctx_valid(dctx_valid),
    .dctx_ready(dctx_ready),
    .dctx_id(dctx_id),
    .dctx_unit(dctx_unit),
    .dctx_op(dctx_op),
    .dctx_app_tag(dctx_app_tag),
    .dctx_ref_tag(dctx_ref_tag),
    .unit_poison(unit_poison),
    .dclose_valid(dclose_valid),
    .dclose_poison(dclose_poison),
    .unit_state(unit_state)
  );

  // write-back sequencer
  logic         cmd_valid;
  logic         cmd_drain;
  logic [1:0]   cmd_unit;
  logic [5:0]   cmd_beat;
  logic [1:0]   cmd_mode;
  logic [7:0]   cmd_coef;
  logic [255:0] cmd_data;
  logic [3:0]   res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic [3:0]   res_err;
  logic         gb_valid;
  logic         gb_ready;
  logic [255:0] gb_data;
  logic         gb_dest;
  logic         gb_err;

  rpe_sequencer u_seq (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .rb_valid(rb_valid),
    .rb_ready(rb_ready),
    .rb_unit(rb_unit),
    .rb_beat(rb_beat),
    .rb_merge(rb_merge),
    .rb_coef(rb_coef),
    .rb_data(rb_data),
    .rb_last(rb_last),
    .rb_nop(rb_nop),
    .last_valid(last_valid),
    .last_unit(last_unit),
    .start_valid(start_valid),
    .start_unit(start_unit),
    .start_type(start_type),
    .start_coef(start_coef),
    .close_valid(close_valid),
    .cmd_valid(cmd_valid),
    .cmd_drain(cmd_drain),
    .cmd_unit(cmd_unit),
    .cmd_beat(cmd_beat),
    .cmd_mode(cmd_mode),
    .cmd_coef(cmd_coef),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_err(res_err),
    .gb_valid(gb_valid),
    .gb_ready(gb_ready),
    .gb_data(gb_data),
    .gb_dest(gb_dest),
    .gb_err(gb_err)
  );

  // parity slices
  rpe_slice u_slice0 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_LSB +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_LSB +: SLICE_CHAINS]),
    .cmd_valid(cmd_valid),
    .cmd_drain(cmd_drain),
    .cmd_unit(cmd_unit),
    .cmd_beat(cmd_beat),
    .cmd_mode(cmd_mode),
    .cmd_coef(cmd_coef),
    .cmd_data(cmd_data[63:0]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready),
    .res_data(res_data[63:0]),
    .res_err(res_err[0])
  );

  rpe_slice u_slice1 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_LSB + SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_LSB + SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid(cmd_valid),
    .cmd_drain(cmd_drain),
    .cmd_unit(cmd_unit),
    .cmd_beat(cmd_beat),
    .cmd_mode(cmd_mode),
    .cmd_coef(cmd_coef),
    .cmd_data(cmd_data[127:64]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready),
    .res_data(res_data[127:64]),
    .res_err(res_err[1])
  );

  rpe_slice u_slice2 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_LSB + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_LSB + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid(cmd_valid),
    .cmd_drain(cmd_drain),
    .cmd_unit(cmd_unit),
    .cmd_beat(cmd_beat),
    .cmd_mode(cmd_mode),
    .cmd_coef(cmd_coef),
    .cmd_data(cmd_data[191:128]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready),
    .res_data(res_data[191:128]),
    .res_err(res_err[2])
  );

  rpe_slice u_slice3 (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SLICE_SCAN_LSB + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_LSB + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid(cmd_valid),
    .cmd_drain(cmd_drain),
    .cmd_unit(cmd_unit),
    .cmd_beat(cmd_beat),
    .cmd_mode(cmd_mode),
    .cmd_coef(cmd_coef),
    .cmd_data(cmd_data[255:192]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready),
    .res_data(res_data[255:192]),
    .res_err(res_err[3])
  );

  assign scan_out[SLICE_SCAN_LSB-1:0] = '0;

  // egress realigner
  logic        dsts_valid;
  // verilator lint_off UNUSEDSIGNAL
  // bits 31:17 of the drain word are zero
  logic [31:0] dsts_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        evt_res_err;
  logic        evt_drain_done;

  rpe_egress u_egress (
    .clk(clk),
    .rst_n(engine_rst_n),
    .dctx_valid(dctx_valid),
    .dctx_ready(dctx_ready),
    .dctx_id(dctx_id),
    .dctx_unit(dctx_unit),
    .dctx_op(dctx_op),
    .dctx_app_tag(dctx_app_tag),
    .dctx_ref_tag(dctx_ref_tag),
    .unit_poison(unit_poison),
    .dclose_valid(dclose_valid),
    .dclose_poison(dclose_poison),
    .gb_valid(gb_valid),
    .gb_ready(gb_ready),
    .gb_data(gb_data),
    .gb_dest(gb_dest),
    .gb_err(gb_err),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .dsts_valid(dsts_valid),
    .dsts_data(dsts_data),
    .evt_res_err(evt_res_err),
    .evt_drain_done(evt_drain_done)
  );

  // status queue
  rpe_status_queue u_status (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .reserve(status_reserve),
    .release_reserved(status_release),
    .desc_checking(desc_checking),
    .desc_room(status_room),
    .ret_valid(ret_valid),
    .ret_id(ret_id),
    .ret_unit(ret_unit),
    .ret_op(ret_op),
    .ret_guard_err(ret_guard_err),
    .ret_app_err(ret_app_err),
    .ret_ref_err(ret_ref_err),
    .ret_len_err(ret_len_err),
    .dsts_valid(dsts_valid),
    .dsts_data(dsts_data[STS_UNBOUND:0]),
    .error_valid(error_valid),
    .error_id(sample_id),
    .error_unit(sample_unit),
    .error_op(sample_op),
    .ub_valid(ub_valid),
    .ub_ready(ub_ready),
    .ub_id(ub_id),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data)
  );

  // registers and crossings
  logic [EVENTS-1:0] evt;

  assign evt[EVT_GUARD] = evt_guard;
  assign evt[EVT_APP_TAG] = evt_app;
  assign evt[EVT_REF_TAG] = evt_ref;
  assign evt[EVT_LENGTH] = evt_length;
  assign evt[EVT_UNBOUND] = evt_unbound;
  assign evt[EVT_RES_ERR] = evt_res_err;
  assign evt[EVT_DRAIN_DONE] = evt_drain_done;

  rpe_ahb_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .clk(clk),
    .rst_n(engine_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .evt(evt),
    .unit_state(unit_state)
  );

endmodule
