module rpe_ahb_engine
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              request_toggle,
  input  logic [2:0]        request_select,
  input  logic              request_write,
  input  logic [15:0]       request_data,
  output logic              acknowledge_toggle,
  output logic [15:0]       read_data,
  input  logic [EVENTS-1:0] evt,
  input  logic [15:0]       unit_state,
  output logic [EVENTS-1:0] event_toggle,
  input  logic [EVENTS-1:0] event_copy
);

  logic              request_change;
  logic              capture_clock;
  logic [2:0]        select;
  logic              write;
  logic [15:0]       data;
  logic              act;
  logic              perform;
  logic              read_clock;
  logic [15:0]       read_word;
  logic [15:0]       data_plus;
  logic [15:0]       count [EVENTS];
  logic [EVENTS-1:0] event_ack;
  logic [EVENTS-1:0] outstanding;
  logic [EVENTS-1:0] ack_last;
  logic              clear_last;
  logic [EVENTS-1:0] send;
  logic [EVENTS-1:0] pending;

  // register request
  rpe_cdc_edge u_request (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .toggle(request_toggle),
    .level(),
    .change(request_change)
  );

  // the gates also open during reset, so that the clock reaches these
  // registers while their asynchronous reset is held
  rpe_clock_gate u_capture_gate (
    .clk(clk),
    .enable(request_change || !rst_n),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      select <= 3'd0;
      write <= 1'b0;
      data <= 16'd0;
    end else begin
      select <= request_select;
      write <= request_write;
      data <= request_data;
    end
  end

  // access, one cycle after capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act <= 1'b0;
    end else begin
      act <= request_change;
    end
  end

  assign perform = act && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (perform) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // read data
  always_comb begin
    read_word = unit_state;
    for (int k = 0; k < EVENTS; k++) begin
      if (select == 3'(k)) begin
        read_word = count[k];
      end
    end
  end

  rpe_clock_gate u_read_gate (
    .clk(clk),
    .enable(perform && !write),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  // no reset, so that an engine reset cannot change the word while the bus
  // side samples it
  always_ff @(posedge read_clock) begin
    read_data <= read_word;
  end

  // saturating counters
  assign data_plus = data == 16'hffff ? data : data + 16'd1;

  for (genvar k = 0; k < EVENTS; k++) begin : g_counter
    logic        load;
    logic        counter_clock;
    logic [15:0] value;
    logic [15:0] value_plus;

    assign load = perform && write && select == 3'(k);
    assign value_plus = value == 16'hffff ? value : value + 16'd1;

    rpe_clock_gate u_gate (
      .clk(clk),
      .enable(load || evt[k] || !rst_n),
      .scan_en(scan_en),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (load && evt[k]) begin
        value <= data_plus;
      end else if (load) begin
        value <= data;
      end else begin
        value <= value_plus;
      end
    end

    assign count[k] = value;
  end

  // event toggles
  for (genvar k = 0; k < EVENTS; k++) begin : g_event
    rpe_sync #(
      .STAGES(3),
      .RESET_VALUE(1'b0)
    ) u_ack (
      .clk(clk),
      .rst_n(rst_n),
      .clear(clear),
      .d(event_copy[k]),
      .q(event_ack[k])
    );
  end

  // a toggle is sent only once the last one has come back, and an event in
  // the cycle of a send is carried by that toggle
  assign outstanding = event_toggle ^ event_ack;
  assign send = clear ? '0 : pending & ~outstanding;

  // a toggle still outstanding when the crossing is cleared may never have
  // reached the bus side, so its event is sent again afterwards. The copy
  // from the cycle before the clear is used, because a bus reset can change
  // the returned copy in the first cycle of the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_last <= 1'b1;
      ack_last <= '0;
    end else begin
      clear_last <= clear;
      ack_last <= event_ack;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      event_toggle <= '0;
    end else if (clear) begin
      pending <= pending | evt | (clear_last ? '0 : event_toggle ^ ack_last);
      event_toggle <= '0;
    end else begin
      pending <= (pending | evt) & ~send;
      event_toggle <= event_toggle ^ send;
    end
  end

endmodule
