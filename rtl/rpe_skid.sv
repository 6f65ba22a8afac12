module rpe_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // output register plus one skid register; in_ready is registered
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_valid_next;

  wire take = in_valid && in_ready;
  wire load = out_ready || !out_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (load) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!load && take) begin
      skid_data <= in_data;
    end
  end

endmodule
