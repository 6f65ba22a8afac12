module rpe_ahb_regs
  import rpe_pkg::*;
(
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic              irq,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [EVENTS-1:0] evt,
  input  logic [15:0]       unit_state
);

  localparam logic [2:0] SELECT_UNIT_STATE = 3'd7;

  logic              bus_hold;
  logic              bus_clear;
  logic              engine_hold;
  logic              engine_in_reset;
  logic              engine_clear;

  logic              transfer;
  logic              word;
  logic              hit_id;
  logic              hit_unit_state;
  logic              hit_status;
  logic              hit_enable;
  logic              hit_counter;
  logic              hit_engine;
  logic              legal;
  logic              refuse_now;

  logic              busy;
  logic              launched;
  logic              error_first;
  logic [2:0]        access_select;
  logic              access_write;
  logic              launch;
  logic              refuse;
  logic              finish;
  logic              acknowledge;

  logic              request_toggle;
  logic              request_clock;
  logic [2:0]        request_select;
  logic              request_write;
  logic [15:0]       request_data;
  logic              acknowledge_toggle;
  logic [15:0]       engine_read_data;

  logic              write_status;
  logic              write_enable;
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] status_next;
  logic [EVENTS-1:0] enable_next;
  logic [EVENTS-1:0] event_toggle;
  logic [EVENTS-1:0] event_copy;
  logic [EVENTS-1:0] event_set;
  logic [31:0]       bus_read_data;

  // crossing resets
  rpe_cdc_reset u_bus_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .reset_in(engine_hold),
    .reset_out(bus_hold),
    .remote_reset(engine_in_reset),
    .clear(bus_clear)
  );

  rpe_cdc_reset u_engine_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_in(bus_hold),
    .reset_out(engine_hold),
    .remote_reset(),
    .clear(engine_clear)
  );

  // address phase decode
  assign transfer = hsel && htrans[1] && hready;
  assign word = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign hit_id = haddr[11:2] == REG_ID[11:2];
  assign hit_unit_state = haddr[11:2] == REG_UNIT_STATE[11:2];
  assign hit_status = haddr[11:2] == REG_IRQ_STATUS[11:2];
  assign hit_enable = haddr[11:2] == REG_IRQ_ENABLE[11:2];
  assign hit_counter = haddr[11:5] == REG_COUNT_BASE[11:5] && haddr[4:2] < 3'(EVENTS);
  assign hit_engine = hit_unit_state || hit_counter;
  assign legal = word && (hit_id || hit_status || hit_enable || hit_engine);
  assign refuse_now = !legal || (hit_engine && engine_in_reset && !bus_hold);

  // engine access in its data phase. While the bus side's own hold lasts,
  // the engine's reset state is not yet known, so the access waits
  assign launch = busy && !launched && !bus_clear;
  assign refuse = busy && engine_in_reset && !bus_hold;
  assign finish = busy && launched && acknowledge;

  // response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_first <= 1'b0;
      busy <= 1'b0;
      launched <= 1'b0;
      access_select <= 3'd0;
      access_write <= 1'b0;
      write_status <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_status <= 1'b0;
      write_enable <= 1'b0;
      if (error_first) begin
        error_first <= 1'b0;
        hreadyout <= 1'b1;
      end else if (busy) begin
        if (refuse) begin
          busy <= 1'b0;
          launched <= 1'b0;
          error_first <= 1'b1;
          hresp <= 1'b1;
        end else if (finish) begin
          busy <= 1'b0;
          launched <= 1'b0;
          hreadyout <= 1'b1;
        end else if (launch) begin
          launched <= 1'b1;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        if (transfer) begin
          if (refuse_now) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            error_first <= 1'b1;
          end else if (hit_engine) begin
            hreadyout <= 1'b0;
            busy <= 1'b1;
            access_select <= hit_counter ? haddr[4:2] : SELECT_UNIT_STATE;
            access_write <= hwrite;
          end else begin
            write_status <= hwrite && hit_status;
            write_enable <= hwrite && hit_enable;
          end
        end
      end
    end
  end

  // interrupt registers after this cycle's write and events
  assign status_next = (irq_status & ~(write_status ? hwdata[EVENTS-1:0] : '0)) | event_set;
  assign enable_next = write_enable ? hwdata[EVENTS-1:0] : irq_enable;

  // read data, which shows a write of the previous transfer
  always_comb begin
    bus_read_data = 32'd0;
    if (hit_id) begin
      bus_read_data = ID_VALUE;
    end
    if (hit_status) begin
      bus_read_data[EVENTS-1:0] = status_next;
    end
    if (hit_enable) begin
      bus_read_data[EVENTS-1:0] = enable_next;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (finish) begin
      hrdata <= {16'd0, engine_read_data};
    end else if (transfer) begin
      hrdata <= bus_read_data;
    end
  end

  // request to the engine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_toggle <= 1'b0;
    end else if (bus_clear) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  rpe_clock_gate u_request_gate (
    .clk(hclk),
    .enable(launch),
    .scan_en(scan_en),
    .gclk(request_clock)
  );

  // no reset, so that a bus reset cannot change the word while the engine
  // samples it. The write data is taken in the data phase, where the master
  // holds it through the wait states
  always_ff @(posedge request_clock) begin
    request_select <= access_select;
    request_write <= access_write;
    request_data <= hwdata[15:0];
  end

  rpe_cdc_edge u_acknowledge (
    .clk(hclk),
    .rst_n(hresetn),
    .clear(bus_clear),
    .toggle(acknowledge_toggle),
    .level(),
    .change(acknowledge)
  );

  // engine domain
  rpe_ahb_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(engine_clear),
    .request_toggle(request_toggle),
    .request_select(request_select),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(engine_read_data),
    .evt(evt),
    .unit_state(unit_state),
    .event_toggle(event_toggle),
    .event_copy(event_copy)
  );

  // event crossings, whose synchronized copies return as acknowledges
  for (genvar k = 0; k < EVENTS; k++) begin : g_event
    rpe_cdc_edge u_event (
      .clk(hclk),
      .rst_n(hresetn),
      .clear(bus_clear),
      .toggle(event_toggle[k]),
      .level(event_copy[k]),
      .change(event_set[k])
    );
  end

  // interrupt registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq_enable <= enable_next;
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
