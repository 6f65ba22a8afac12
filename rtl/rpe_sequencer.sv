module rpe_sequencer
  import rpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // repacked beats
  input  logic         rb_valid,
  output logic         rb_ready,
  input  logic [1:0]   rb_unit,
  input  logic [5:0]   rb_beat,
  input  logic [1:0]   rb_merge,
  input  logic [7:0]   rb_coef,
  input  logic [255:0] rb_data,
  input  logic         rb_last,
  input  logic         rb_nop,
  output logic         last_valid,
  output logic [1:0]   last_unit,
  // drain
  input  logic         start_valid,
  input  logic [1:0]   start_unit,
  input  logic [1:0]   start_type,
  input  logic [31:0]  start_coef,
  output logic         close_valid,
  // slice commands
  output logic         cmd_valid,
  output logic         cmd_drain,
  output logic [1:0]   cmd_unit,
  output logic [5:0]   cmd_beat,
  output logic [1:0]   cmd_mode,
  output logic [7:0]   cmd_coef,
  output logic [255:0] cmd_data,
  // slice results
  input  logic [3:0]   res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data,
  input  logic [3:0]   res_err,
  // gather
  output logic         gb_valid,
  input  logic         gb_ready,
  output logic [255:0] gb_data,
  output logic         gb_dest,
  output logic         gb_err
);

  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);

  // slot arbitration
  // A drain read takes the slot when it holds a credit and did not take the
  // previous one. Every other slot goes to the next repacked beat.
  logic                   draining;
  logic                   read_gap;
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             drain_unit;
  logic [1:0]             drain_type;
  logic [5:0]             drain_beat;
  logic [31:0]            drain_coef;
  logic                   read_issue;
  logic                   beat_take;
  logic                   beat_issue;
  logic                   credit_return;

  assign read_issue = draining && !read_gap && (credits != '0);
  assign rb_ready = !read_issue;
  assign beat_take = rb_valid && !read_issue;
  assign beat_issue = beat_take && !rb_nop;

  assign last_valid = beat_take && rb_last;
  assign last_unit = rb_unit;
  assign close_valid = read_issue && (drain_beat == 6'd63);

  // active drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      read_gap <= 1'b0;
      credits <= CREDIT_BITS'(OUT_DEPTH);
      drain_unit <= 2'd0;
      drain_type <= 2'd0;
      drain_beat <= 6'd0;
      drain_coef <= 32'd0;
    end else begin
      draining <= start_valid || (draining && !close_valid);
      read_gap <= read_issue;
      credits <= credits - CREDIT_BITS'(read_issue) + CREDIT_BITS'(credit_return);
      if (start_valid) begin
        drain_unit <= start_unit;
        drain_type <= start_type;
        drain_beat <= 6'd0;
        drain_coef <= start_coef;
      end else if (read_issue) begin
        drain_beat <= drain_beat + 1'b1;
      end
    end
  end

  // command registers at the slice pins
  logic         issue;
  logic         data_clk;
  logic         upper_clk;

  assign issue = read_issue || beat_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_drain <= 1'b0;
      cmd_unit <= 2'd0;
      cmd_beat <= 6'd0;
      cmd_mode <= 2'd0;
      cmd_coef <= 8'd0;
    end else begin
      cmd_valid <= issue;
      if (read_issue) begin
        cmd_drain <= 1'b1;
        cmd_unit <= drain_unit;
        cmd_beat <= drain_beat;
        cmd_mode <= drain_type;
      end else if (beat_issue) begin
        cmd_drain <= 1'b0;
        cmd_unit <= rb_unit;
        cmd_beat <= rb_beat;
        cmd_mode <= rb_merge;
        cmd_coef <= rb_coef;
      end
    end
  end

  // A drain carries {b1, a1, b0, a0} in bits 31:0 of every slice and leaves
  // bits 63:32 as they were.
  rpe_clock_gate u_data_gate (
    .clk(clk),
    .enable(issue),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  rpe_clock_gate u_upper_gate (
    .clk(clk),
    .enable(beat_issue),
    .scan_en(scan_en),
    .gclk(upper_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic [31:0] lower;
    logic [31:0] upper;

    always_ff @(posedge data_clk) begin
      lower <= read_issue ? drain_coef : rb_data[64*k +: 32];
    end

    always_ff @(posedge upper_clk) begin
      upper <= rb_data[64*k+32 +: 32];
    end

    assign cmd_data[64*k +: 64] = {upper, lower};
  end

  // gather registers
  // The four slices run in lockstep and are popped together, out0 and then
  // out1 of each staging entry. The second pop frees the entry. res_ready
  // depends on top registers only, so no path runs from a slice's outputs
  // back into its inputs within one cycle.
  logic pop;
  logic second_half;
  logic gather_clk;

  assign res_ready = !gb_valid || gb_ready;
  assign pop = (&res_valid) && res_ready;
  assign credit_return = pop && second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gb_valid <= 1'b0;
      gb_dest <= 1'b0;
      gb_err <= 1'b0;
      second_half <= 1'b0;
    end else begin
      gb_valid <= pop || (gb_valid && !gb_ready);
      if (pop) begin
        gb_dest <= second_half;
        gb_err <= |res_err;
        second_half <= !second_half;
      end
    end
  end

  rpe_clock_gate u_gather_gate (
    .clk(clk),
    .enable(pop),
    .scan_en(scan_en),
    .gclk(gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gb_data <= res_data;
  end

endmodule
