module rpe_cdc_edge (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic toggle,
  output logic level,
  output logic change
);

  logic last;

  // one stage more than the crossing reset's synchronizer, so that a reset
  // of the far side reaches this side as a clear no later than the toggle
  // edge that the reset causes
  rpe_sync #(
    .STAGES(3),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .d(toggle),
    .q(level)
  );

  // edge detector follows the synchronizer, also while cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 1'b0;
    end else begin
      last <= level;
    end
  end

  assign change = (level != last) && !clear;

endmodule
