// Scorodite-RSU top-level testbench
`timescale 1ns/1ps

module scorodite_rsu_tb;

  localparam real RING_HALF_NS = 25.0;
  localparam real HOST_LAUNCH_NS = 10.0;
  localparam real HOST_SAMPLE_LEAD_NS = 5.0;
  localparam real OUTPUT_BUDGET_NS = 20.0;
  localparam real ADC_HALF_NS = 10.0;
  localparam real ADC_LAUNCH_NS = 4.0;
  localparam real RPT_READY_DELAY_NS = 2.0;
  localparam integer MAX_ERRORS = 10;

  // configuration at reset: lane edges 8192, 2731, -2731, -8192, bit_cycles 8,
  // subcarrier_step 26214, carrier_step 0, gains 2, 5, 8, report_enable
  localparam [127:0] CONFIG_RESET = {16'h2000, 16'h0AAB, 16'hF555, 16'hE000, 64'h0866_6600_0000_8528};

  // chip ports
  reg        core_clk;
  reg        rst_n;
  reg        test_mode;
  reg        scan_en;
  reg        ring_in;
  reg        ring_load;
  reg        ring_clk;
  reg        tap_tdi;
  reg        tap_tms;
  reg        tap_trst_n;
  reg        adc_clk;
  reg        adc_frame;
  reg [15:0] adc_data;
  reg        rpt_ready;
  wire       ring_out;
  wire       tap_tdo;
  wire       rpt_clk;
  wire       rpt_valid;
  wire       rpt_last;
  wire [7:0] rpt_data;

  scorodite_rsu dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_clk   (ring_clk),
    .tap_tdi    (tap_tdi),
    .tap_tms    (tap_tms),
    .tap_trst_n (tap_trst_n),
    .adc_clk    (adc_clk),
    .adc_frame  (adc_frame),
    .adc_data   (adc_data),
    .rpt_ready  (rpt_ready),
    .ring_out   (ring_out),
    .tap_tdo    (tap_tdo),
    .rpt_clk    (rpt_clk),
    .rpt_valid  (rpt_valid),
    .rpt_last   (rpt_last),
    .rpt_data   (rpt_data)
  );

  // run state
  string  test_name;
  string  case_path;
  real    core_period_ns;
  real    core_high_ns;
  integer core_cycles;
  reg     clocks_running = 1'b0;
  reg     outputs_checked;
  integer error_count;
  real    watchdog_ns;
  integer release_adc_edges;

  // time-stamp origin: the core cycle at which the datapath last left reset
  integer stamp_origin_cycle;

  // counting of sets: sets_taken must equal adc_sets_sent - adc_sets_base
  integer adc_sets_base;
  reg     snapshot_checks;
  reg     drops_expected;
  reg     status_previous_valid;
  reg [127:0] status_previous;
  reg     monitor_on;
  reg     monitor_busy;

  // snapshots in order, with the case set on the bus at their load
  localparam integer SNAPSHOT_MAX = 1024;
  reg [127:0] snapshot_status [0:SNAPSHOT_MAX-1];
  integer snapshot_set [0:SNAPSHOT_MAX-1];
  integer snapshot_cycle [0:SNAPSHOT_MAX-1];
  integer snapshot_count;

  // Icarus 13 reports known values as unknown in $isunknown, so an XOR
  // reduction, unknown whenever one bit is, stands in for it.
  function automatic reg has_unknown(input [255:0] value);
    has_unknown = ((^value) === 1'bx);
  endfunction

  // The simulator copies a task into every place that calls it, so the
  // verdict is printed by one process of its own and the callers only wake it.
  event finish_request;
  event finish_never;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= MAX_ERRORS) -> finish_request;
  endtask

  task automatic fatal(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    finish_run;
  endtask

  task automatic finish_run;
    -> finish_request;
    @(finish_never);
  endtask

  initial begin : verdict
    @(finish_request);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  end

  `include "adc_driver.svh"
  `include "report_receiver.svh"
  `include "ring_host.svh"
  `include "tap_host.svh"
  `include "record_check.svh"

  // core_clk from +period_ns, split into whole picoseconds
  initial begin : core_clock
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_period_ns - core_high_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycles = core_cycles + 1;

  // no output unknown once reset has acted
  always @(posedge core_clk) begin
    if (outputs_checked && has_unknown({ring_out, tap_tdo, rpt_clk, rpt_valid, rpt_last, rpt_data})) begin
      fail($sformatf("output unknown: ring_out %b tap_tdo %b rpt_clk %b rpt_valid %b rpt_last %b rpt_data %b",
                     ring_out, tap_tdo, rpt_clk, rpt_valid, rpt_last, rpt_data));
      outputs_checked = 1'b0;
    end
  end

  // Core cycle at which the set after each frame's last bit goes out
  task automatic adc_note_set(input integer index);
    integer f;
    for (f = 0; f < case_frame_count; f = f + 1)
      if (case_frame_end[f] == index) case_frame_cycle[f] = core_cycles;
  endtask

  // Chip reset

  // rst_n and tap_trst_n low together for 200 ns with TCK stopped, released
  // between two adc_clk edges
  task automatic chip_reset_pulse;
    #(1.0);
    rst_n = 1'b0;
    tap_trst_n = 1'b0;
    ring_load = 1'b0;
    ring_in = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    rx_active = 1'b0;
    rx_launch_checked = 1'b0;
    outputs_checked = 1'b0;
    #(200.0);
    if (rpt_clk !== 1'b0 || rpt_valid !== 1'b0 || tap_tdo !== 1'b0)
      fail($sformatf("during rst_n: rpt_clk %b rpt_valid %b tap_tdo %b", rpt_clk, rpt_valid, tap_tdo));
    wait_between_adc_edges;
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    release_adc_edges = adc_rising_edges;
    stamp_origin_cycle = core_cycles;
    tap_at_reset = 1'b1;
    ring_loads = 0;
    ring_config = CONFIG_RESET;
    ring_loaded_config = CONFIG_RESET;
    snapshot_count = 0;
    rx_byte_count = 0;
    rx_stalled = 1'b0;
    rx_after_last = 1'b0;
    rx_port_in_reset = 1'b0;
    status_previous_valid = 1'b0;
    track_forget_all;
    fork
      check_rpt_clk_starts;
    join_none
  endtask

  // rpt_clk runs within 6 core cycles of the release and rises within 2 more
  task automatic check_rpt_clk_starts;
    integer cycles;
    cycles = 0;
    while (rpt_clk !== 1'b1 && cycles < 8) begin
      @(posedge core_clk);
      #(0.1);
      cycles = cycles + 1;
    end
    if (rpt_clk !== 1'b1)
      fail("rpt_clk does not start after rst_n");
    rx_active = 1'b1;
    rx_launch_checked = 1'b1;
    outputs_checked = 1'b1;
  endtask

  // The ring loses two edges after rst_n: two idle cycles, then the first
  // transaction shifts on the third rising edge. The first readout is the
  // reset image, and the first load puts zeros in the status half.
  task automatic ring_after_reset(input [127:0] first_config);
    host_idle(2);
    ring_config = first_config;
    ring_transaction;
    if (ring_readout !== {128'h0, CONFIG_RESET})
      fail($sformatf("ring after rst_n reads %h, expected the reset image %h", ring_readout, {128'h0, CONFIG_RESET}));
    ring_transaction;
    ring_check_echo("first write after rst_n");
    if (ring_readout[255:128] !== 128'h0)
      fail($sformatf("status after the first load %h, expected 0", ring_readout[255:128]));
  endtask

  // Events that count adc_clk edges happen 5 ns away from them
  task automatic wait_between_adc_edges;
    real phase;
    phase = $realtime - 10.0 * $floor($realtime / 10.0);
    if (phase < 4.999 || phase > 5.001) #(phase < 5.0 ? 5.0 - phase : 15.0 - phase);
  endtask

  // Reset, start the case's stream at the first rising adc_clk edge that
  // must be taken (the fourth after the release), and bring up the ring.
  task automatic chip_start(input reg stream);
    chip_reset_pulse;
    adc_next_set = 0;
    adc_sets_base = adc_sets_sent;
    if (stream) adc_start_edge = release_adc_edges + 4;
    ring_after_reset(CONFIG_RESET);
  endtask

  // Status snapshots

  // Read a fresh snapshot and check it against the sets sent and the last one
  task automatic read_status(input string where);
    ring_read_status;
    status_check(where);
  endtask

  task automatic status_check(input string where);
    integer sent;
    if (!ring_readout_fresh) return;
    status_unpack;
    sent = ring_load_sets[ring_snapshot_load % RING_HISTORY] - adc_sets_base;
    if (snapshot_checks && (status_sets_taken + 3 < sent || status_sets_taken > sent + 5))
      fail($sformatf("%s: sets_taken %0d with %0d sets sent at the load", where, status_sets_taken, sent));
    if (status_sets_dropped !== 16'h0 && !drops_expected)
      fail($sformatf("%s: sets_dropped %0d", where, status_sets_dropped));
    if (status_previous_valid) begin
      if (status_sets_taken < status_previous[31:0] || status_frames_good < status_previous[63:48]
          || status_records_committed < status_previous[127:112]
          || status_records_dropped < status_previous[111:96])
        fail($sformatf("%s: counters went back: %h after %h", where, ring_readout[255:128], status_previous));
    end
    status_previous = ring_readout[255:128];
    status_previous_valid = 1'b1;
    if (snapshot_count < SNAPSHOT_MAX) begin
      snapshot_status[snapshot_count] = ring_readout[255:128];
      snapshot_set[snapshot_count] = ring_load_next_set[ring_snapshot_load % RING_HISTORY];
      snapshot_cycle[snapshot_count] = status_cycle;
      snapshot_count = snapshot_count + 1;
    end
  endtask

  // Counters read back to back while the case runs, one snapshot a transaction
  task automatic monitor_start;
    monitor_on = 1'b1;
    monitor_busy = 1'b1;
    fork
      begin
        while (monitor_on) begin
          ring_transaction;
          ring_check_echo("counting");
          status_check("counting");
        end
        monitor_busy = 1'b0;
      end
    join_none
  endtask

  task automatic monitor_stop;
    monitor_on = 1'b0;
    wait (!monitor_busy);
  endtask

  // Take sets_taken as the new origin (after sets were ignored on purpose)
  task automatic anchor_sets;
    adc_sets_base = adc_sets_sent - status_sets_taken;
  endtask

  task automatic wait_expected(input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (expect_next < expect_count && $realtime < limit) #(200.0);
  endtask

  // Stop the bus at the end of the case and check every counter, the frame
  // counters exactly for a case with zero samples between its bursts
  task automatic final_checks(input integer frames_good, input integer records_committed,
                              input integer records_dropped, input integer bad_crc_min,
                              input integer aborted_min);
    wait (adc_next_set >= adc_set_count && adc_next_set >= case_frame_end[case_frame_count - 1] + 800);
    monitor_stop;
    adc_stop;
    wait_expected(8000.0 * core_period_ns);
    read_status("final");
    status_print("final");
    if (status_sets_taken != adc_sets_sent - adc_sets_base)
      fail($sformatf("final: sets_taken %0d, %0d sets sent", status_sets_taken, adc_sets_sent - adc_sets_base));
    if (status_frames_good != frames_good)
      fail($sformatf("final: frames_good %0d, expected %0d", status_frames_good, frames_good));
    if (case_gated && status_frames_bad_crc != bad_crc_min)
      fail($sformatf("final: frames_bad_crc %0d, expected %0d", status_frames_bad_crc, bad_crc_min));
    if (status_frames_bad_crc < bad_crc_min)
      fail($sformatf("final: frames_bad_crc %0d, expected at least %0d", status_frames_bad_crc, bad_crc_min));
    if (case_gated && status_frames_aborted != aborted_min)
      fail($sformatf("final: frames_aborted %0d, expected %0d", status_frames_aborted, aborted_min));
    if (status_frames_aborted < aborted_min)
      fail($sformatf("final: frames_aborted %0d, expected at least %0d", status_frames_aborted, aborted_min));
    if (status_records_committed != records_committed)
      fail($sformatf("final: records_committed %0d, expected %0d", status_records_committed, records_committed));
    if (status_records_dropped != records_dropped)
      fail($sformatf("final: records_dropped %0d, expected %0d", status_records_dropped, records_dropped));
    expect_all_received("final");
  endtask

  `include "tests.svh"

  // Run selection
  initial begin : main
    error_count = 0;
    core_cycles = 0;
    outputs_checked = 1'b0;
    // resets start high so that the first assertion is an edge
    rst_n = 1'b1;
    tap_trst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    ring_in = 1'b0;
    ring_load = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    rpt_ready = 1'b0;
    adc_enable = 1'b0;
    adc_start_now = 1'b0;
    adc_cut_request = 1'b0;
    adc_start_edge = -1;
    adc_transfer = ADC_IDLE;
    adc_next_set = 0;
    adc_sets_sent = 0;
    adc_sets_base = 0;
    adc_set_count = 0;
    adc_rising_edges = 0;
    adc_word = 160'h0;
    adc_half_ns = ADC_HALF_NS;
    adc_gap_every = 0;
    adc_gap_left = 0;
    adc_common = 1'b0;
    adc_gain = 1;
    adc_shift = 0;
    adc_turns = 16'h0;
    adc_blocked = 8'h0;
    rx_record_count = 0;
    rx_byte_count = 0;
    rx_bytes_total = 0;
    rx_abandoned = 0;
    rx_ready_mode = READY_HIGH;
    rx_stall_after = -1;
    rx_rpt_edges = 0;
    rx_last_edge = 0;
    rx_start_gap = 0;
    rx_after_last = 1'b0;
    rx_lfsr = 16'hACE1;
    rx_ready_now = 1'b0;
    rx_active = 1'b0;
    rx_port_in_reset = 1'b0;
    rx_reset_time = 0.0;
    rx_seen_valid = 1'b0;
    rx_seen_last = 1'b0;
    rx_seen_data = 8'h0;
    rx_seen_time = 0.0;
    rx_stalled = 1'b0;
    rx_stalled_word = 9'h0;
    rx_rise_time = 0.0;
    rx_rpt_period = 0.0;
    rx_launch_checked = 1'b0;
    ring_config = CONFIG_RESET;
    ring_loaded_config = CONFIG_RESET;
    ring_loading = CONFIG_RESET;
    ring_readout = 256'h0;
    ring_readout_fresh = 1'b0;
    ring_readout_clean = 1'b0;
    ring_dirty = 1'b1;
    host_running = 1'b0;
    ring_clk = 1'b1;
    ring_loads = 0;
    ring_snapshot_load = -1;
    ring_load_action = LOAD_NOTHING;
    ring_load_rpt_edges = 0;
    ring_load_rpt_bytes = 0;
    tap_at_reset = 1'b1;
    case_record_count = 0;
    case_frame_count = 0;
    case_name = "none";
    case_gated = 1'b0;
    stamp_origin_cycle = 0;
    snapshot_checks = 1'b1;
    drops_expected = 1'b0;
    snapshot_count = 0;
    monitor_on = 1'b0;
    monitor_busy = 1'b0;
    status_previous_valid = 1'b0;
    expect_clear;
    track_forget_all;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_path)) case_path = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.333;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    $display("test %s, core_clk period %0.3f ns", test_name, core_period_ns);

    watchdog_ns = run_time_limit(test_name);
    fork
      begin : watchdog
        #(watchdog_ns);
        fatal($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    clocks_running = 1'b1;
    run_test(test_name);
    finish_run;
  end

endmodule
