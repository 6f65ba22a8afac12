module rpe_solver
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  op,
  input  logic [4:0]  index_a,
  input  logic [4:0]  index_b,
  output logic [31:0] coef
);

  // field arithmetic over 0x11d, g = 2
  function automatic logic [7:0] times_g(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] over_g(input logic [7:0] value);
    return value[0] ? ((value ^ 8'h1d) >> 1) | 8'h80 : value >> 1;
  endfunction

  // g^i or g^-i for i = 0 to 31
  function automatic logic [255:0] power_table(input logic negative);
    logic [255:0] table_bits;
    logic [7:0]   value;
    value = 8'h01;
    for (int i = 0; i < 32; i++) begin
      table_bits[8*i +: 8] = value;
      value = negative ? over_g(value) : times_g(value);
    end
    return table_bits;
  endfunction

  // 1/(g^k ^ 1) for k = -32 to 31 in two's complement, 0 at k = 0
  function automatic logic [511:0] pair_table();
    logic [511:0] table_bits;
    logic [7:0]   power;
    logic [7:0]   value;
    logic [7:0]   inverse;
    table_bits = '0;
    for (int k = -32; k < 32; k++) begin
      power = 8'h01;
      for (int i = 0; i < (k < 0 ? -k : k); i++) begin
        power = k < 0 ? over_g(power) : times_g(power);
      end
      value = 8'h01;
      inverse = 8'h01;
      for (int e = 0; e < 255; e++) begin
        if (k != 0 && value == (power ^ 8'h01)) begin
          table_bits[8*(k & 63) +: 8] = inverse;
        end
        value = times_g(value);
        inverse = over_g(inverse);
      end
    end
    return table_bits;
  endfunction

  localparam logic [255:0] POWER = power_table(1'b0);
  localparam logic [255:0] NEGATIVE_POWER = power_table(1'b1);
  localparam logic [511:0] PAIR = pair_table();

  localparam logic [1:0] IDENTITY = 2'd0;
  localparam logic [1:0] TWO_DATA = 2'd1;
  localparam logic [1:0] DATA_AND_P = 2'd2;
  localparam logic [1:0] DATA_AND_Q = 2'd3;

  // For two data strips, A0 = 1/(g^(a-b) ^ 1), A1 = A0 ^ 1 and
  // B0 = B1 = g^-b * A0, so a table indexed by a - b and one multiply cover
  // every pair.
  logic [1:0] kind;
  logic [5:0] distance;
  logic [7:0] first;
  logic [7:0] second;

  assign distance = 6'(index_a) - 6'(index_b);

  always_comb begin
    kind = IDENTITY;
    if (op == OP_DRAIN_REBUILD) begin
      if (index_b == INDEX_P) begin
        kind = DATA_AND_P;
      end else if (index_b == INDEX_Q) begin
        kind = DATA_AND_Q;
      end else begin
        kind = TWO_DATA;
      end
    end
  end

  always_comb begin
    first = PAIR[8*distance +: 8];
    if (kind == DATA_AND_Q) begin
      first = POWER[8*index_a +: 8];
    end
  end

  assign second = NEGATIVE_POWER[8*(kind == DATA_AND_P ? index_a : index_b) +: 8];

  // first stage
  logic [1:0] solve_kind;
  logic [7:0] solve_first;
  logic [7:0] solve_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_kind <= IDENTITY;
      solve_first <= 8'h00;
      solve_second <= 8'h00;
    end else begin
      solve_kind <= kind;
      solve_first <= first;
      solve_second <= second;
    end
  end

  // second stage, {b1, a1, b0, a0}
  logic [7:0] product;

  rpe_gf_mul u_mul (
    .a(solve_second),
    .b(solve_first),
    .product(product)
  );

  always_comb begin
    case (solve_kind)
      TWO_DATA: coef = {product, solve_first ^ 8'h01, product, solve_first};
      DATA_AND_P: coef = {solve_second, 8'h01, solve_second, 8'h00};
      DATA_AND_Q: coef = {8'h01, solve_first, 8'h00, 8'h01};
      default: coef = {8'h01, 8'h00, 8'h00, 8'h01};
    endcase
  end

endmodule
