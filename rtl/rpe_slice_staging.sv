module rpe_slice_staging
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [63:0] write_out0,
  input  logic [63:0] write_out1,
  input  logic        write_err,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_err
);

  localparam int INDEX_BITS = $clog2(OUT_DEPTH);
  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(OUT_DEPTH - 1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] next_index;
  logic [COUNT_BITS-1:0] count;
  logic                  showing_out1;

  // entries
  logic [63:0] entry_out0 [OUT_DEPTH];
  logic [63:0] entry_out1 [OUT_DEPTH];
  logic        entry_err [OUT_DEPTH];

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] out0;
    logic [63:0] out1;
    logic        err;

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(write && (write_index == INDEX_BITS'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out0 <= write_out0;
      out1 <= write_out1;
      err <= write_err;
    end

    assign entry_out0[i] = out0;
    assign entry_out1[i] = out1;
    assign entry_err[i] = err;
  end

  // head handshake
  // the head register shows out0 and then out1 of the entry at head_index.
  // an entry written into an empty buffer also goes straight to the head, to
  // keep the drain latency
  logic                  pop;
  logic                  retire;
  logic                  load;
  logic                  from_entry;
  logic                  fill;
  logic [INDEX_BITS-1:0] read_index;
  logic [63:0]           read_beat;

  assign pop = res_valid && res_ready;
  assign retire = pop && showing_out1;
  assign load = !res_valid || pop;
  assign from_entry = res_valid && (!showing_out1 || (count != COUNT_BITS'(1)));
  assign fill = load && (from_entry || write);

  assign next_index = (head_index == LAST_INDEX) ? '0 : head_index + 1'b1;
  assign read_index = showing_out1 ? next_index : head_index;
  assign read_beat = showing_out1 ? entry_out0[read_index] : entry_out1[read_index];

  // pointers and head control
  // there is no full check, because the sequencer issues a drain read only
  // with a credit for a free entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      head_index <= '0;
      count <= '0;
      res_valid <= 1'b0;
      showing_out1 <= 1'b0;
      res_err <= 1'b0;
    end else begin
      if (write) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end

      if (retire) begin
        head_index <= next_index;
      end

      if (write && !retire) begin
        count <= count + 1'b1;
      end else if (retire && !write) begin
        count <= count - 1'b1;
      end

      if (load) begin
        res_valid <= from_entry || write;
        showing_out1 <= res_valid && !showing_out1;
      end

      if (fill) begin
        res_err <= from_entry ? entry_err[read_index] : write_err;
      end
    end
  end

  // head data
  always_ff @(posedge clk) begin
    if (fill) begin
      res_data <= from_entry ? read_beat : write_out0;
    end
  end

endmodule
