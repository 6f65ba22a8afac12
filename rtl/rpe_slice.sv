module rpe_slice
  import rpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the flow stitches the chains, and the slice has no test-mode logic of its own
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic                    cmd_valid,
  input  logic                    cmd_drain,
  input  logic [1:0]              cmd_unit,
  input  logic [5:0]              cmd_beat,
  input  logic [1:0]              cmd_mode,
  input  logic [7:0]              cmd_coef,
  input  logic [63:0]             cmd_data,
  output logic                    res_valid,
  input  logic                    res_ready,
  output logic [63:0]             res_data,
  output logic                    res_err
);

  assign scan_out = '0;

  // c0 command registers
  logic        c0_valid;
  logic        c0_drain;
  logic [7:0]  c0_addr;
  logic [1:0]  c0_mode;
  logic [7:0]  c0_coef;
  logic [63:0] c0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    c0_drain <= cmd_drain;
    c0_addr <= {cmd_unit, cmd_beat};
    c0_mode <= cmd_mode;
    c0_coef <= cmd_coef;
    c0_data <= cmd_data;
  end

  // written bitmap
  // the bit is updated in the lookup cycle, so the next command to the word
  // already sees it. a drain read leaves the word unwritten for the next unit
  logic [255:0] written;
  logic         word_written;

  assign word_written = written[c0_addr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (c0_valid) begin
      written[c0_addr] <= !c0_drain;
    end
  end

  // coefficient multiply
  logic [63:0] product;

  for (genvar k = 0; k < 8; k++) begin : g_coef
    rpe_gf_mul u_mul (
      .a(c0_coef),
      .b(c0_data[8*k +: 8]),
      .product(product[8*k +: 8])
    );
  end

  // c1 registers
  logic        c1_valid;
  logic        c1_drain;
  logic [7:0]  c1_addr;
  logic [1:0]  c1_mode;
  logic        c1_unwritten;
  logic [63:0] c1_data;
  logic [63:0] c1_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_drain <= c0_drain;
    c1_addr <= c0_addr;
    c1_mode <= c0_mode;
    c1_unwritten <= !word_written;
    c1_data <= c0_data;
    c1_product <= product;
  end

  // sram read on port a, write on port b
  logic [31:0] p_lo_read;
  logic [31:0] p_hi_read;
  logic [31:0] q_lo_read;
  logic [31:0] q_hi_read;
  logic        write_p;
  logic        write_q;
  logic [7:0]  c2_addr;
  logic [63:0] merged_p;
  logic [63:0] merged_q;

  rpe_sram_2p u_sram_p_lo (
    .clk(clk),
    .rd_en(c0_valid),
    .rd_addr(c0_addr),
    .rd_data(p_lo_read),
    .wr_en(write_p),
    .wr_addr(c2_addr),
    .wr_data(merged_p[31:0])
  );

  rpe_sram_2p u_sram_p_hi (
    .clk(clk),
    .rd_en(c0_valid),
    .rd_addr(c0_addr),
    .rd_data(p_hi_read),
    .wr_en(write_p),
    .wr_addr(c2_addr),
    .wr_data(merged_p[63:32])
  );

  rpe_sram_2p u_sram_q_lo (
    .clk(clk),
    .rd_en(c0_valid),
    .rd_addr(c0_addr),
    .rd_data(q_lo_read),
    .wr_en(write_q),
    .wr_addr(c2_addr),
    .wr_data(merged_q[31:0])
  );

  rpe_sram_2p u_sram_q_hi (
    .clk(clk),
    .rd_en(c0_valid),
    .rd_addr(c0_addr),
    .rd_data(q_hi_read),
    .wr_en(write_q),
    .wr_addr(c2_addr),
    .wr_data(merged_q[63:32])
  );

  // forwarding hazards
  // the word read in c1 is stale when the command in c2 writes it at the next
  // edge, or when the command in the last registers wrote it at the edge of the
  // read itself, as the sram then returns the old data. the younger writer wins
  logic        c2_valid;
  logic        last_valid;
  logic [7:0]  last_addr;
  logic        hit_last;
  logic        hit_prior;

  assign hit_last = c2_valid && (c2_addr == c1_addr);
  assign hit_prior = last_valid && (last_addr == c1_addr);

  // c2 registers
  logic        c2_drain;
  logic [1:0]  c2_mode;
  logic        c2_unwritten;
  logic [63:0] c2_data;
  logic [63:0] c2_product;
  logic        c2_use_last;
  logic        c2_use_prior;
  logic        c2_use_read;
  logic [63:0] c2_p_read;
  logic [63:0] c2_q_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_drain <= c1_drain;
    c2_addr <= c1_addr;
    c2_mode <= c1_mode;
    c2_unwritten <= c1_unwritten;
    c2_data <= c1_data;
    c2_product <= c1_product;
    c2_use_last <= !c1_unwritten && hit_last;
    c2_use_prior <= !c1_unwritten && !hit_last && hit_prior;
    c2_use_read <= !c1_unwritten && !hit_last && !hit_prior;
  end

  // sram capture with nothing in front, since the slow-corner access time
  // leaves no room for logic
  always_ff @(posedge clk) begin
    c2_p_read <= {p_hi_read, p_lo_read};
    c2_q_read <= {q_hi_read, q_lo_read};
  end

  // forwarding select and merge
  // an unwritten word takes zero as its old value, and its first accumulate
  // writes both halves so that no parity of the previous unit is left behind
  logic [63:0] last_p;
  logic [63:0] last_q;
  logic [63:0] prior_p;
  logic [63:0] prior_q;
  logic [63:0] old_p;
  logic [63:0] old_q;
  logic        take_p;
  logic        take_q;

  assign old_p = ({64{c2_use_last}} & last_p) | ({64{c2_use_prior}} & prior_p) | ({64{c2_use_read}} & c2_p_read);
  assign old_q = ({64{c2_use_last}} & last_q) | ({64{c2_use_prior}} & prior_q) | ({64{c2_use_read}} & c2_q_read);

  assign take_p = !c2_drain && ((c2_mode & MERGE_P) != 2'b00);
  assign take_q = !c2_drain && ((c2_mode & MERGE_Q) != 2'b00);

  assign merged_p = old_p ^ ({64{take_p}} & c2_data);
  assign merged_q = old_q ^ ({64{take_q}} & c2_product);

  assign write_p = c2_valid && !c2_drain && (take_p || c2_unwritten);
  assign write_q = c2_valid && !c2_drain && (take_q || c2_unwritten);

  // forward registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_addr <= c2_addr;
    last_p <= merged_p;
    last_q <= merged_q;
    prior_p <= last_p;
    prior_q <= last_q;
  end

  // rebuild multiply, coefficients {b1, a1, b0, a0}
  // the coefficient goes on the a side, so its shifted multiples are shared by
  // the eight lanes and stay off the forwarding path
  logic [63:0] rebuilt0;
  logic [63:0] rebuilt1;

  for (genvar k = 0; k < 8; k++) begin : g_rebuild
    logic [7:0] a0_p;
    logic [7:0] b0_q;
    logic [7:0] a1_p;
    logic [7:0] b1_q;

    rpe_gf_mul u_mul_a0 (
      .a(c2_data[7:0]),
      .b(old_p[8*k +: 8]),
      .product(a0_p)
    );

    rpe_gf_mul u_mul_b0 (
      .a(c2_data[15:8]),
      .b(old_q[8*k +: 8]),
      .product(b0_q)
    );

    rpe_gf_mul u_mul_a1 (
      .a(c2_data[23:16]),
      .b(old_p[8*k +: 8]),
      .product(a1_p)
    );

    rpe_gf_mul u_mul_b1 (
      .a(c2_data[31:24]),
      .b(old_q[8*k +: 8]),
      .product(b1_q)
    );

    assign rebuilt0[8*k +: 8] = a0_p ^ b0_q;
    assign rebuilt1[8*k +: 8] = a1_p ^ b1_q;
  end

  // c3 output register
  logic        drain_valid;
  logic        drain_err;
  logic [63:0] drain_out0;
  logic [63:0] drain_out1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= c2_valid && c2_drain;
    end
  end

  always_ff @(posedge clk) begin
    drain_err <= c2_unwritten;
    drain_out0 <= rebuilt0;
    drain_out1 <= rebuilt1;
  end

  // c4 staging buffer
  rpe_slice_staging u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(drain_valid),
    .write_out0(drain_out0),
    .write_out1(drain_out1),
    .write_err(drain_err),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_err(res_err)
  );

endmodule
