// Report port receiver

  localparam integer RX_MAX_RECORDS = 64;
  localparam integer READY_HIGH = 0;
  localparam integer READY_LOW = 1;
  localparam integer READY_PATTERN = 2;
  localparam integer READY_PULSES = 3;
  localparam real    LAUNCH_WINDOW_NS = 1.0;

  reg [127:0] rx_records [0:RX_MAX_RECORDS-1];
  integer     rx_gaps [0:RX_MAX_RECORDS-1];
  integer     rx_record_count;
  reg [127:0] rx_assembly;
  integer     rx_byte_count;
  integer     rx_bytes_total;
  integer     rx_abandoned;
  integer     rx_ready_mode;
  integer     rx_stall_after;
  integer     rx_rpt_edges;
  integer     rx_last_edge;
  integer     rx_start_gap;
  reg         rx_after_last;
  reg [15:0]  rx_lfsr;
  reg         rx_ready_now;
  reg         rx_active;
  reg         rx_port_in_reset;
  real        rx_reset_time;
  reg         rx_seen_valid;
  reg         rx_seen_last;
  reg [7:0]   rx_seen_data;
  real        rx_seen_time;
  reg         rx_stalled;
  reg [8:0]   rx_stalled_word;
  real        rx_rise_time;
  real        rx_rpt_period;
  reg         rx_launch_checked;

  // Outputs change on rising rpt_clk, so they are read at the falling edge
  always @(negedge rpt_clk) begin
    rx_seen_valid = rpt_valid;
    rx_seen_last = rpt_last;
    rx_seen_data = rpt_data;
    rx_seen_time = $realtime;
  end

  // Edges before the first rst_n come from unreset flops, so they must not
  // step the ready pattern.
  reg rx_chip_reset_seen = 1'b0;

  always @(negedge rst_n) rx_chip_reset_seen = 1'b1;

  always @(posedge rpt_clk) if (rx_chip_reset_seen) begin
    rx_rpt_period = $realtime - rx_rise_time;
    rx_rise_time = $realtime;
    rx_rpt_edges = rx_rpt_edges + 1;
    if (rx_active) rx_edge;
    #(RPT_READY_DELAY_NS);
    rx_ready_now = rx_next_ready(rx_ready_mode);
    rpt_ready = rx_ready_now;
    if (rx_ready_mode == READY_PULSES) rx_ready_pulse;
  end

  // A pulse on rpt_ready that starts and ends between two rising rpt_clk
  // edges, so that no edge samples it: in turn across the whole cycle, across
  // the falling edge, and in the last third. Each covers core_clk edges.
  task automatic rx_ready_pulse;
    real rise;
    real fall;
    case (rx_rpt_edges % 3)
      0: begin rise = 1.0; fall = rx_rpt_period - 3.0; end
      1: begin rise = 0.4 * rx_rpt_period; fall = 0.6 * rx_rpt_period; end
      default: begin rise = 0.65 * rx_rpt_period; fall = rx_rpt_period - 3.0; end
    endcase
    fork
      begin
        #(rise);
        if (rx_ready_mode == READY_PULSES) rpt_ready = 1'b1;
        #(fall - rise);
        rpt_ready = rx_ready_now;
      end
    join_none
  endtask

  // The outputs are launched just after a rising rpt_clk edge and change at
  // no other time, which the timing constraints rely on. The check of a
  // change waits a picosecond, so that an edge at the same time has been
  // seen. A report soft reset may clear the port at its load edge.
  always @(rpt_data or rpt_valid or rpt_last) begin
    if (rx_launch_checked) rx_check_launch($realtime);
  end

  task automatic rx_check_launch(input real change_time);
    fork
      begin
        #(0.001);
        if ((change_time < rx_rise_time || change_time > rx_rise_time + LAUNCH_WINDOW_NS)
            && (change_time < rx_reset_time || change_time > rx_reset_time + LAUNCH_WINDOW_NS))
          fail($sformatf("report outputs changed at %0.3f ns, last rising rpt_clk edge at %0.3f ns", change_time,
                         rx_rise_time));
      end
    join_none
  endtask

  function automatic reg rx_next_ready(input integer mode);
    reg feedback;
    feedback = rx_lfsr[15] ^ rx_lfsr[13] ^ rx_lfsr[12] ^ rx_lfsr[10];
    rx_lfsr = {rx_lfsr[14:0], feedback};
    case (mode)
      READY_HIGH: rx_next_ready = 1'b1;
      READY_LOW: rx_next_ready = 1'b0;
      READY_PATTERN: rx_next_ready = rx_lfsr[0] | rx_lfsr[3];
      default: rx_next_ready = 1'b0;
    endcase
  endfunction

  // One rising rpt_clk edge: a byte moves when valid and ready are both high
  task automatic rx_edge;
    if (has_unknown({rx_seen_valid, rx_seen_last, rx_seen_data}) && rx_seen_valid !== 1'b0)
      fail($sformatf("report port unknown: valid %b last %b data %h", rx_seen_valid, rx_seen_last, rx_seen_data));
    if (rx_seen_last === 1'b1 && rx_seen_valid !== 1'b1)
      fail("rpt_last high while rpt_valid is low");

    if (rx_port_in_reset) begin
      if (rx_seen_time > rx_reset_time && rx_seen_valid)
        fail("rpt_valid high while the report port is in reset");
    end else begin
      if (rx_stalled) begin
        if (!rx_seen_valid)
          fail("rpt_valid withdrawn before its byte was taken");
        else if ({rx_seen_last, rx_seen_data} !== rx_stalled_word)
          fail($sformatf("report byte changed while stalled: %h to %h", rx_stalled_word, {rx_seen_last, rx_seen_data}));
      end
      if (rx_after_last && rx_seen_valid)
        fail("rpt_valid high in the cycle after a record's last byte");
      rx_after_last = 1'b0;
      rx_stalled = rx_seen_valid && !rx_ready_now;
      rx_stalled_word = {rx_seen_last, rx_seen_data};
      if (rx_seen_valid && rx_ready_now) rx_take(rx_seen_data, rx_seen_last);
    end
  endtask

  task automatic rx_take(input [7:0] data, input reg last);
    rx_bytes_total = rx_bytes_total + 1;
    if (rx_byte_count == 0) rx_start_gap = rx_rpt_edges - rx_last_edge;
    if (last) begin
      rx_after_last = 1'b1;
      rx_last_edge = rx_rpt_edges;
    end
    if (rx_bytes_total == rx_stall_after) rx_ready_mode = READY_LOW;
    if (rx_byte_count == 0 && data[7:4] !== 4'hA)
      fail($sformatf("record does not start with a header byte: %h", data));
    rx_assembly[8 * rx_byte_count +: 8] = data;
    if (last !== (rx_byte_count == 15))
      fail($sformatf("rpt_last %b with byte %0d of a record", last, rx_byte_count));
    if (last || rx_byte_count == 15) begin
      rx_record_done;
      rx_byte_count = 0;
    end else begin
      rx_byte_count = rx_byte_count + 1;
    end
  endtask

  task automatic rx_record_done;
    integer i;
    reg [7:0] parity;
    parity = 8'h0;
    for (i = 0; i < 15; i = i + 1) parity = parity ^ rx_assembly[8 * i +: 8];
    if (rx_assembly[7:2] !== 6'b1010_00)
      fail($sformatf("record header %h", rx_assembly[7:0]));
    if (rx_assembly[127:120] !== parity)
      fail($sformatf("record check byte %h, XOR of bytes 0..14 is %h", rx_assembly[127:120], parity));
    $display("%0.3f ns: record %0d %h", $realtime, rx_record_count, rx_assembly);
    if (rx_record_count < RX_MAX_RECORDS) begin
      rx_records[rx_record_count] = rx_assembly;
      rx_gaps[rx_record_count] = rx_start_gap;
    end
    rx_record_count = rx_record_count + 1;
    expect_record(rx_assembly);
  endtask

  // Called by the bench at the load that asserts the report reset: a partly
  // received record is thrown away and the next byte must start a record.
  task automatic rx_port_reset_begin;
    rx_port_in_reset = 1'b1;
    rx_reset_time = $realtime;
    rx_stalled = 1'b0;
    rx_after_last = 1'b0;
    if (rx_byte_count != 0) rx_abandoned = rx_abandoned + 1;
    rx_byte_count = 0;
  endtask

  task automatic rx_port_reset_end;
    rx_port_in_reset = 1'b0;
  endtask
