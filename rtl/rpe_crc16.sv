module rpe_crc16 (
  input  logic [15:0]  crc_in,
  input  logic [255:0] data,
  output logic [15:0]  crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h8bb7;

  // The serial register is unrolled at elaboration into one parity set per
  // result bit, so each bit maps to a balanced XOR tree and not to a chain
  // 256 deep.
  function automatic logic [16 * 272 - 1:0] parity_sets();
    logic [16 * 272 - 1:0] state;
    logic [271:0] feedback;
    state = '0;
    for (int k = 0; k < 16; k++) begin
      state[272 * k + 256 + k] = 1'b1;
    end
    // byte 0 first, most significant bit first
    for (int n = 0; n < 256; n++) begin
      feedback = state[272 * 15 +: 272];
      feedback[8 * (n / 8) + 7 - n % 8] = !feedback[8 * (n / 8) + 7 - n % 8];
      for (int k = 15; k > 0; k--) begin
        state[272 * k +: 272] = POLYNOMIAL[k] ? state[272 * (k - 1) +: 272] ^ feedback : state[272 * (k - 1) +: 272];
      end
      state[271:0] = feedback;
    end
    return state;
  endfunction

  localparam logic [16 * 272 - 1:0] PARITY_SETS = parity_sets();

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      crc_out[k] = ^(PARITY_SETS[272 * k +: 272] & {crc_in, data});
    end
  end

endmodule
