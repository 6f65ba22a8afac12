module rpe_cdc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_in,
  output logic reset_out,
  output logic remote_reset,
  output logic clear
);

  // the hold must outlast the other side's reaction, which sees this reset,
  // clears its toggles and lets the cleared values cross back before this
  // side samples them again. Twelve cycles give at least twice that time at
  // either clock
  localparam int HOLD_CYCLES = 12;

  logic [3:0] hold_count;

  // local indicator, held after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 4'(HOLD_CYCLES);
      reset_out <= 1'b1;
    end else begin
      if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      reset_out <= hold_count != 4'd0;
    end
  end

  // the far side counts as in reset until its indicator is known
  rpe_sync #(
    .STAGES(2),
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .d(reset_in),
    .q(remote_reset)
  );

  assign clear = reset_out || remote_reset;

endmodule
