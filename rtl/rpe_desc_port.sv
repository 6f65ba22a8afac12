module rpe_desc_port
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic [2:0]  desc_id,
  // binding state
  input  logic [7:0]  id_bound,
  input  logic [3:0]  unit_busy,
  input  logic        status_room,
  output logic        status_reserve,
  output logic        status_release,
  output logic        checking,
  // sampled descriptor
  output logic [2:0]  sample_id,
  output logic [1:0]  sample_unit,
  output logic [3:0]  sample_op,
  output logic [4:0]  sample_index_a,
  output logic [4:0]  sample_index_b,
  output logic [15:0] sample_app_tag,
  output logic [31:0] sample_ref_tag,
  // acceptance
  output logic        accumulate_valid,
  output logic        drain_valid,
  output logic        error_valid
);

  // sample registers
  logic        sample_clk;
  logic [63:0] sample_data;

  // open during reset too, so that the clock reaches the sample registers
  // while their asynchronous reset is held
  rpe_clock_gate u_sample_gate (
    .clk(clk),
    .enable((desc_valid && !checking && !desc_ready) || !rst_n),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= 64'd0;
      sample_id <= 3'd0;
    end else begin
      sample_data <= desc_data;
      sample_id <= desc_id;
    end
  end

  assign sample_unit = sample_data[DESC_UNIT_LSB +: 2];
  assign sample_op = sample_data[DESC_OP_LSB +: 4];
  assign sample_index_a = sample_data[DESC_INDEX_A_LSB +: 5];
  assign sample_index_b = sample_data[DESC_INDEX_B_LSB +: 5];
  assign sample_app_tag = sample_data[DESC_APP_TAG_LSB +: 16];
  assign sample_ref_tag = sample_data[DESC_REF_TAG_LSB +: 32];

  // decode
  logic accumulate;
  logic drain;
  logic index_a_bad;
  logic invalid;

  assign accumulate = (sample_op == OP_ACC_DATA) || (sample_op == OP_ACC_P) || (sample_op == OP_ACC_Q);
  assign drain = (sample_op == OP_DRAIN_PQ) || (sample_op == OP_DRAIN_REBUILD) || (sample_op == OP_DRAIN_VERIFY);
  assign index_a_bad = sample_index_a > 5'(MAX_DATA_INDEX);

  always_comb begin
    invalid = !accumulate && !drain;
    if (sample_op == OP_ACC_DATA && index_a_bad) begin
      invalid = 1'b1;
    end
    if (sample_op == OP_DRAIN_REBUILD && (index_a_bad || sample_index_b == sample_index_a)) begin
      invalid = 1'b1;
    end
  end

  // check
  // A valid accumulate or drain waits on a pending or active drain of its
  // unit. Every descriptor waits for its identifier and a status entry.
  logic pass;

  assign pass = checking && !id_bound[sample_id] && !(unit_busy[sample_unit] && !invalid) && status_room;
  assign status_reserve = pass;

  // take
  logic accept;

  assign accept = desc_ready && desc_valid;
  assign status_release = desc_ready && !desc_valid;
  assign accumulate_valid = accept && accumulate && !invalid;
  assign drain_valid = accept && drain && !invalid;

  // sample, check, take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
      desc_ready <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      checking <= (checking && !pass) || (desc_valid && !checking && !desc_ready);
      desc_ready <= pass;
      error_valid <= accept && invalid;
    end
  end

endmodule
