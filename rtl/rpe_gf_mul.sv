module rpe_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // low byte of the field polynomial 0x11d
  localparam logic [7:0] REDUCTION = 8'h1d;

  logic [7:0] multiple [8];
  logic [7:0] sum [9];

  assign multiple[0] = a;
  assign sum[0] = 8'h00;

  // multiple[i] = a * x^i
  for (genvar i = 1; i < 8; i++) begin : g_shift
    assign multiple[i] = {multiple[i-1][6:0], 1'b0} ^ (multiple[i-1][7] ? REDUCTION : 8'h00);
  end

  for (genvar i = 0; i < 8; i++) begin : g_sum
    assign sum[i+1] = sum[i] ^ (multiple[i] & {8{b[i]}});
  end

  assign product = sum[8];

endmodule
