module rpe_context_table
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // accepted descriptors
  input  logic        accumulate_valid,
  input  logic        drain_valid,
  input  logic [2:0]  take_id,
  input  logic [1:0]  take_unit,
  input  logic [3:0]  take_op,
  input  logic [15:0] take_app_tag,
  input  logic [31:0] take_ref_tag,
  input  logic [31:0] take_coef,
  output logic [3:0]  unit_busy,
  // sequencer
  input  logic        last_valid,
  input  logic [1:0]  last_unit,
  input  logic        close_valid,
  output logic        start_valid,
  output logic [1:0]  start_unit,
  output logic [1:0]  start_type,
  output logic [31:0] start_coef,
  // strip retirement
  input  logic        ret_valid,
  input  logic [1:0]  ret_unit,
  input  logic        ret_guard_err,
  input  logic        ret_app_err,
  input  logic        ret_ref_err,
  input  logic        ret_len_err,
  // egress
  output logic        dctx_valid,
  input  logic        dctx_ready,
  output logic [2:0]  dctx_id,
  output logic [1:0]  dctx_unit,
  output logic [3:0]  dctx_op,
  output logic [15:0] dctx_app_tag,
  output logic [31:0] dctx_ref_tag,
  output logic [3:0]  unit_poison,
  output logic        dclose_valid,
  output logic        dclose_poison,
  // registers
  output logic [15:0] unit_state
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] PENDING = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // pending drains in acceptance order
  // At most one drain per unit is pending or active, so four entries never
  // overflow.
  logic [1:0]  write_index;
  logic [1:0]  head_index;
  logic [2:0]  pending;
  logic [2:0]  entry_id [4];
  logic [1:0]  entry_unit [4];
  logic [3:0]  entry_op [4];
  logic [15:0] entry_app_tag [4];
  logic [31:0] entry_ref_tag [4];
  logic [31:0] entry_coef [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [2:0]  id;
    logic [1:0]  unit;
    logic [3:0]  op;
    logic [15:0] app_tag;
    logic [31:0] ref_tag;
    logic [31:0] coef;

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(drain_valid && (write_index == 2'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= take_id;
      unit <= take_unit;
      op <= take_op;
      app_tag <= take_app_tag;
      ref_tag <= take_ref_tag;
      coef <= take_coef;
    end

    assign entry_id[i] = id;
    assign entry_unit[i] = unit;
    assign entry_op[i] = op;
    assign entry_app_tag[i] = app_tag;
    assign entry_ref_tag[i] = ref_tag;
    assign entry_coef[i] = coef;
  end

  assign dctx_id = entry_id[head_index];
  assign dctx_unit = entry_unit[head_index];
  assign dctx_op = entry_op[head_index];
  assign dctx_app_tag = entry_app_tag[head_index];
  assign dctx_ref_tag = entry_ref_tag[head_index];
  assign start_unit = dctx_unit;
  assign start_coef = entry_coef[head_index];

  always_comb begin
    case (dctx_op)
      OP_DRAIN_REBUILD: start_type = DRAIN_REBUILD;
      OP_DRAIN_VERIFY: start_type = DRAIN_VERIFY;
      default: start_type = DRAIN_PQ;
    endcase
  end

  // unit state
  logic [1:0] state [4];
  logic [3:0] strips [4];
  logic [3:0] poison;
  logic       active;
  logic [1:0] active_unit;
  logic [3:0] strips_done;

  for (genvar u = 0; u < 4; u++) begin : g_unit
    assign unit_busy[u] = state[u][1];
    assign strips_done[u] = strips[u] == 4'd0;
    assign unit_state[2*u +: 2] = state[u];
  end

  assign unit_poison = poison;
  assign unit_state[11:8] = poison;
  assign unit_state[15:12] = 4'd0;

  // drain start
  // The head starts in the cycle after its unit's last accumulate command
  // left the sequencer, because forwarding covers the writes in flight.
  assign start_valid = (pending != 3'd0) && strips_done[dctx_unit] && !active && dctx_ready;
  assign dctx_valid = start_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      head_index <= 2'd0;
      pending <= 3'd0;
      active <= 1'b0;
      active_unit <= 2'd0;
    end else begin
      if (drain_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (start_valid) begin
        head_index <= head_index + 1'b1;
        active_unit <= dctx_unit;
      end
      pending <= pending + 3'(drain_valid) - 3'(start_valid);
      active <= start_valid || (active && !close_valid);
    end
  end

  // per unit
  logic [3:0] errored;

  for (genvar u = 0; u < 4; u++) begin : g_update
    logic binds;
    logic ended;
    logic closes;

    assign binds = accumulate_valid && (take_unit == 2'(u));
    assign ended = last_valid && (last_unit == 2'(u));
    assign closes = close_valid && (active_unit == 2'(u));
    assign errored[u] = ret_valid && (ret_unit == 2'(u)) && (ret_guard_err || ret_app_err || ret_ref_err || ret_len_err);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[u] <= IDLE;
        strips[u] <= 4'd0;
        poison[u] <= 1'b0;
      end else begin
        if (closes) begin
          state[u] <= IDLE;
        end else if (start_valid && (dctx_unit == 2'(u))) begin
          state[u] <= DRAINING;
        end else if (drain_valid && (take_unit == 2'(u))) begin
          state[u] <= PENDING;
        end else if (binds) begin
          state[u] <= OPEN;
        end

        strips[u] <= strips[u] + 4'(binds) - 4'(ended);
        poison[u] <= !closes && (poison[u] || errored[u]);
      end
    end
  end

  // poison copy for the egress, taken when the last read issues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dclose_valid <= 1'b0;
      dclose_poison <= 1'b0;
    end else begin
      dclose_valid <= close_valid;
      dclose_poison <= poison[active_unit] || errored[active_unit];
    end
  end

endmodule
