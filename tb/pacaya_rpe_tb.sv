module pacaya_rpe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rpe_pkg::*;

  function automatic real period_from_plusargs();
    real period;
    period = 7.5;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // clocks and resets
  real clk_period = period_from_plusargs();
  real drive_delay = clk_period / 4.0;

  real hclk_period = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int cycle = 0;

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = !clk;
    end
  end

  // hclk starts off phase so that its edges drift against clk
  initial begin
    #1.3;
    forever begin
      #(hclk_period / 2.0);
      hclk = !hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic [2:0] s_axis_tid = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic [2:0] desc_id = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [2:0] m_axis_tid;
  logic m_axis_tdest;
  logic sts_valid;
  logic sts_ready = 1'b0;
  logic [31:0] sts_data;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  // single slave on the bus
  assign hready = hreadyout;

  pacaya_rpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_id(desc_id),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tdest(m_axis_tdest),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "rpe_tb_model.svh"
  `include "rpe_tb_ports.svh"
  `include "rpe_tb_runs.svh"

  initial begin : main
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    end
    build_tables();
    check_reference_model();
    clear_units();

    // power-on reset: hresetn leaves on an hclk edge, rst_n between clk edges
    repeat (4) @(posedge hclk);
    #(hclk_drive);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b1;
    wait (engine_running);
    wait_engine_registers($realtime, "the power-on reset");

    case (test)
      "workload": begin
        watchdog_cycles = 40000;
        run_workload();
      end
      "interleave": begin
        watchdog_cycles = 20000;
        run_interleave();
      end
      "rebuild": begin
        watchdog_cycles = 400000;
        run_rebuild();
      end
      "backpressure": begin
        watchdog_cycles = 80000;
        run_backpressure();
      end
      "malformed": begin
        watchdog_cycles = 30000;
        run_malformed();
      end
      "engine_reset": begin
        watchdog_cycles = 20000;
        run_engine_reset();
      end
      "ahb_reset": begin
        watchdog_cycles = 20000;
        run_ahb_reset();
      end
      "registers": begin
        watchdog_cycles = 30000;
        run_registers();
      end
      "hazards": begin
        watchdog_cycles = 30000;
        run_hazards();
      end
      default: begin
        fail($sformatf("unknown test '%s'", test));
      end
    endcase
    wait_until_idle();
    finish_run();
  end

endmodule
