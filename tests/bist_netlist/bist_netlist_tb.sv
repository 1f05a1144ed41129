// Memory BIST through the TAP on the chip netlist, optionally with one macro bit stuck
`timescale 1ns/10ps

module bist_netlist_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real TCK_HALF_NS = 25.0;
  localparam real RESULT_WAIT_NS = 43000.0;
  localparam real TIMEOUT_NS = 200000.0;
  localparam [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam [3:0] IR_MBIST_LOG = 4'b1010;
  localparam [31:0] IDCODE_VALUE = 32'h15C0D001;

  reg        core_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        tck = 1'b1;
  reg        tap_tms = 1'b1;
  reg        tap_tdi = 1'b0;
  reg        tap_trst_n = 1'b0;
  wire       ring_out;
  wire       tap_tdo;
  wire       rpt_clk;
  wire       rpt_valid;
  wire       rpt_last;
  wire [7:0] rpt_data;

  // The ADC clock and data stay low, because the datapath is in reset for
  // the whole run and nothing on the bus can reach the macros.
  scorodite_rsu dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .ring_clk   (tck),
    .ring_in    (1'b0),
    .ring_load  (1'b0),
    .ring_out   (ring_out),
    .tap_tdi    (tap_tdi),
    .tap_tms    (tap_tms),
    .tap_trst_n (tap_trst_n),
    .tap_tdo    (tap_tdo),
    .adc_clk    (1'b0),
    .adc_frame  (1'b0),
    .adc_data   (16'h0000),
    .rpt_ready  (1'b0),
    .rpt_clk    (rpt_clk),
    .rpt_valid  (rpt_valid),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // Stuck-at control of each macro model, written by the runner
  `include "stuck_at.svh"

  integer     errors = 0;
  real        tck_edge_time;
  reg [3:0]   ir_captured;
  reg [255:0] dr_out;

  task automatic error(input string text);
    errors = errors + 1;
    $display("BIST-NETLIST ERROR at %0.1f ns: %0s", $realtime, text);
  endtask

  // One TCK cycle. It starts 10 ns after a rising edge: TMS and TDI change,
  // TCK falls at 25 ns, TDO is sampled at 45 ns and TCK rises at 50 ns.
  task automatic tck_cycle(input reg tms, input reg tdi, output reg tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF_NS - 10.0);
    tck = 1'b0;
    #(TCK_HALF_NS - 5.0);
    tdo = tap_tdo;
    if (tdo !== 1'b0 && tdo !== 1'b1) error($sformatf("tap_tdo is %b", tdo));
    #(5.0);
    tck = 1'b1;
    tck_edge_time = $realtime;
    #(10.0);
  endtask

  // IR scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input [3:0] code);
    integer index;
    reg tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (index = 0; index < 4; index = index + 1) begin
      tck_cycle(index == 3, code[index], tdo);
      ir_captured[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    if (ir_captured !== 4'b0001) error($sformatf("IR captured %b, expected 0001", ir_captured));
  endtask

  // DR scan of length bits, bit 0 first, from Run-Test/Idle back to
  // Run-Test/Idle. tck_edge_time is then the edge that leaves Update-DR.
  task automatic scan_dr(input integer length, input [255:0] din);
    integer index;
    reg tdo;
    dr_out = 256'h0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (index = 0; index < length; index = index + 1) begin
      tck_cycle(index == length - 1, din[index], tdo);
      dr_out[index] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  initial begin
    #(TIMEOUT_NS);
    $display("BIST-NETLIST ERROR: time-out at %0.1f ns", $realtime);
    $finish;
  end

  integer stuck_macro;
  integer stuck_address;
  integer stuck_bit;
  integer stuck_value;
  real    start_time;
  reg     tdo;

  initial begin
    if (!$value$plusargs("stuck_macro=%d", stuck_macro)) stuck_macro = -1;
    if (stuck_macro >= 0) begin
      if (!$value$plusargs("stuck_address=%d", stuck_address) || !$value$plusargs("stuck_bit=%d", stuck_bit)
          || !$value$plusargs("stuck_value=%d", stuck_value)) begin
        $display("BIST-NETLIST ERROR: +stuck_address, +stuck_bit and +stuck_value are needed with +stuck_macro");
        $finish;
      end
      #(1.0);
      stuck_at(stuck_macro, stuck_address, stuck_bit, stuck_value[0]);
      $display("BIST-NETLIST stuck macro %0d address %0d bit %0d at %0d", stuck_macro, stuck_address, stuck_bit,
               stuck_value[0]);
    end else begin
      $display("BIST-NETLIST clean models");
    end

    // Reset, then two TCK cycles in Test-Logic-Reset for the ring and TAP
    // reset synchronizers
    #(201.0);
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    #(9.0);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    // The TAP works: IDCODE after reset, nothing logged yet
    scan_dr(32, 256'h0);
    if (dr_out[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE %h, expected %h", dr_out[31:0], IDCODE_VALUE));
    scan_ir(IR_MBIST_STATUS);
    scan_dr(12, 256'h0);
    if (dr_out[11:0] !== 12'h000) error($sformatf("MBIST_STATUS %h before the run, expected 000", dr_out[11:0]));

    // Start, then leave TCK high until every capture reads the result
    scan_ir(IR_MBIST_CTRL);
    scan_dr(1, 256'h1);
    start_time = tck_edge_time;
    $display("BIST-NETLIST started at %0.1f ns", start_time);
    #(start_time + RESULT_WAIT_NS - $realtime);

    // Result
    scan_ir(IR_MBIST_STATUS);
    scan_dr(12, 256'h0);
    $display("BIST-NETLIST status %03h", dr_out[11:0]);
    scan_ir(IR_MBIST_LOG);
    scan_dr(240, 256'h0);
    $display("BIST-NETLIST log %060h", dr_out[239:0]);
    $display("BIST-NETLIST DONE errors %0d at %0.1f ns", errors, $realtime);
    $finish;
  end

endmodule
