module rpe_status_queue
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // reservations
  input  logic        reserve,
  input  logic        release_reserved,
  input  logic        desc_checking,
  output logic        desc_room,
  // strip retirement
  input  logic        ret_valid,
  input  logic [2:0]  ret_id,
  input  logic [1:0]  ret_unit,
  input  logic [3:0]  ret_op,
  input  logic        ret_guard_err,
  input  logic        ret_app_err,
  input  logic        ret_ref_err,
  input  logic        ret_len_err,
  // drain completion
  input  logic        dsts_valid,
  input  logic [16:0] dsts_data,
  // invalid descriptor
  input  logic        error_valid,
  input  logic [2:0]  error_id,
  input  logic [1:0]  error_unit,
  input  logic [3:0]  error_op,
  // unbound report
  input  logic        ub_valid,
  output logic        ub_ready,
  input  logic [2:0]  ub_id,
  // status port
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data
);

  localparam int WIDTH = STS_UNBOUND + 1;

  // words
  logic [WIDTH-1:0] ret_word;
  logic [WIDTH-1:0] local_word;
  logic             local_valid;

  always_comb begin
    ret_word = '0;
    ret_word[STS_ID_LSB +: 3] = ret_id;
    ret_word[STS_UNIT_LSB +: 2] = ret_unit;
    ret_word[STS_OP_LSB +: 4] = ret_op;
    ret_word[STS_GUARD_ERR] = ret_guard_err;
    ret_word[STS_APP_ERR] = ret_app_err;
    ret_word[STS_REF_ERR] = ret_ref_err;
    ret_word[STS_LENGTH_ERR] = ret_len_err;
  end

  // An invalid descriptor's word and an unbound report share one write port,
  // and the invalid descriptor's word, which holds a reservation, goes first.
  always_comb begin
    local_word = '0;
    if (error_valid) begin
      local_word[STS_ID_LSB +: 3] = error_id;
      local_word[STS_UNIT_LSB +: 2] = error_unit;
      local_word[STS_OP_LSB +: 4] = error_op;
      local_word[STS_OP_ERR] = 1'b1;
    end else begin
      local_word[STS_ID_LSB +: 3] = ub_id;
      local_word[STS_OP_LSB +: 4] = OP_UNBOUND;
      local_word[STS_UNBOUND] = 1'b1;
    end
  end

  // space
  // Free counts the entries neither filled nor reserved. While a descriptor
  // is being checked, an unbound report leaves the last free entry to it.
  logic [4:0] filled;
  logic [4:0] free;
  logic       unbound_push;

  assign desc_room = free != 5'd0;
  assign ub_ready = !error_valid && ((free > 5'd1) || ((free == 5'd1) && !desc_checking));
  assign unbound_push = ub_valid && ub_ready;
  assign local_valid = error_valid || unbound_push;

  // write ports in arrival order: retirement, drain, local
  // Pushes of one cycle go to consecutive entries. With four banks of four
  // entries each bank takes at most one of them.
  logic [3:0]       write_index;
  logic [1:0]       pushes;
  logic [WIDTH-1:0] first_word;
  logic [WIDTH-1:0] second_word;

  assign pushes = 2'(ret_valid) + 2'(dsts_valid) + 2'(local_valid);
  assign first_word = ret_valid ? ret_word : (dsts_valid ? dsts_data : local_word);
  assign second_word = (ret_valid && dsts_valid) ? dsts_data : local_word;

  logic [WIDTH-1:0] entry [16];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]       order;
    logic [1:0]       row;
    logic [WIDTH-1:0] bank_word;

    assign order = 2'(b) - write_index[1:0];
    assign row = 2'((write_index + 4'(order)) >> 2);

    always_comb begin
      case (order)
        2'd0: bank_word = first_word;
        2'd1: bank_word = second_word;
        default: bank_word = local_word;
      endcase
    end

    for (genvar r = 0; r < 4; r++) begin : g_row
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      rpe_clock_gate u_gate (
        .clk(clk),
        .enable((order < pushes) && (row == 2'(r))),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= bank_word;
      end

      assign entry[4*r+b] = word;
    end
  end

  // read into the output buffer
  logic [3:0]       read_index;
  logic             out_ready;
  logic             pop;
  logic [WIDTH-1:0] out_word;

  assign pop = (filled != 5'd0) && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      filled <= 5'd0;
      free <= 5'(STATUS_DEPTH);
    end else begin
      write_index <= write_index + 4'(pushes);
      read_index <= read_index + 4'(pop);
      filled <= filled + 5'(pushes) - 5'(pop);
      free <= free - 5'(reserve) + 5'(release_reserved) - 5'(unbound_push) + 5'(pop);
    end
  end

  rpe_skid #(
    .WIDTH(WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(filled != 5'd0),
    .in_ready(out_ready),
    .in_data(entry[read_index]),
    .out_valid(sts_valid),
    .out_ready(sts_ready),
    .out_data(out_word)
  );

  assign sts_data = {{(32 - WIDTH){1'b0}}, out_word};

endmodule
