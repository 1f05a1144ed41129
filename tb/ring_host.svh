// Configuration ring host; it makes ring_clk, which is also TCK

  localparam integer RING_BITS = 256;
  localparam integer RING_HISTORY = 64;

  // configuration field positions
  localparam integer CFG_CORE_RESET = 0;
  localparam integer CFG_ADC_RESET = 1;
  localparam integer CFG_REPORT_RESET = 2;
  localparam integer CFG_REPORT_ENABLE = 3;

  reg         host_running;
  reg         tap_at_reset;
  reg [127:0] ring_config;
  reg [255:0] ring_readout;
  reg [127:0] ring_loading;
  reg [127:0] ring_loaded_config;
  reg [127:0] ring_echo_expected;
  reg         ring_readout_fresh;
  reg         ring_readout_clean;
  reg         ring_dirty;
  integer     ring_loads;
  integer     ring_load_cycle [0:RING_HISTORY-1];
  integer     ring_load_sets [0:RING_HISTORY-1];
  integer     ring_load_next_set [0:RING_HISTORY-1];
  integer     ring_snapshot_load;
  real        ring_edge_time;
  integer     ring_load_rpt_edges;
  integer     ring_load_rpt_bytes;
  integer     ring_load_action;

  localparam integer LOAD_NOTHING = 0;
  localparam integer LOAD_REPLAY_CASE = 1;
  localparam integer LOAD_ADC_FOURTH_EDGE = 2;

  // status fields of one snapshot
  reg [31:0] status_sets_taken;
  reg [15:0] status_sets_dropped;
  reg [15:0] status_frames_good;
  reg [15:0] status_frames_bad_crc;
  reg [15:0] status_frames_aborted;
  reg [15:0] status_records_dropped;
  reg [15:0] status_records_committed;
  integer    status_cycle;

  // The host makes ring_clk itself, one cycle per step, and stops it high
  // between accesses. A step starts 10 ns after the previous rising edge:
  // inputs change, ring_clk falls at 25 ns, TDO is read at 30 ns, ring_out
  // and TDO at 45 ns, and ring_clk rises at 50 ns. A first step after a stop
  // is delayed so that its rising edge lies half way between two adc_clk
  // edges.
  task automatic host_start;
    real phase;
    if (!host_running) begin
      phase = $realtime - 10.0 * $floor($realtime / 10.0);
      if (phase < 4.999 || phase > 5.001) #(phase < 5.0 ? 5.0 - phase : 15.0 - phase);
      host_running = 1'b1;
    end
  endtask

  task automatic host_stop;
    host_running = 1'b0;
  endtask

  // TDO changes after the rising edge and must be valid 20 ns before the
  // next one, so it is read at 20 ns and at 5 ns before that edge. The
  // cycle runs in the host process below, which the callers wake, so that
  // the compiled bench holds one copy of it rather than one under every ring
  // and TAP task.
  event host_cycle_start;
  event host_cycle_end;
  reg   host_ring_bit;
  reg   host_tdo_bit;

  task automatic host_cycle(output reg ring_bit, output reg tdo_bit);
    -> host_cycle_start;
    @(host_cycle_end);
    ring_bit = host_ring_bit;
    tdo_bit = host_tdo_bit;
  endtask

  initial begin : host
    reg tdo_early;
    forever begin
      @(host_cycle_start);
      #(RING_HALF_NS - HOST_LAUNCH_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS - OUTPUT_BUDGET_NS);
      tdo_early = tap_tdo;
      #(OUTPUT_BUDGET_NS - HOST_SAMPLE_LEAD_NS);
      host_ring_bit = ring_out;
      host_tdo_bit = tap_tdo;
      if (has_unknown({ring_out, tap_tdo}) && outputs_checked)
        fail($sformatf("ring_out %b tap_tdo %b unknown", ring_out, tap_tdo));
      if (tdo_early !== host_tdo_bit)
        fail($sformatf("tap_tdo changed from %b to %b less than 20 ns before rising TCK", tdo_early, host_tdo_bit));
      #(HOST_SAMPLE_LEAD_NS);
      ring_clk = 1'b1;
      ring_edge_time = $realtime;
      if (ring_load) ring_load_edge;
      #(HOST_LAUNCH_NS);
      -> host_cycle_end;
    end
  end

  // At the load edge itself: what the bench must know of it, and the
  // action the running test has asked for
  task automatic ring_load_edge;
    if (ring_loading[CFG_REPORT_RESET] && !rx_port_in_reset) rx_port_reset_begin;
    if (!ring_loading[CFG_REPORT_RESET] && rx_port_in_reset) rx_port_reset_end;
    ring_load_cycle[ring_loads % RING_HISTORY] = core_cycles;
    ring_load_sets[ring_loads % RING_HISTORY] = adc_sets_sent;
    ring_load_next_set[ring_loads % RING_HISTORY] = adc_next_set;
    ring_load_rpt_edges = rx_rpt_edges;
    ring_load_rpt_bytes = rx_bytes_total;
    ring_loads = ring_loads + 1;
    case (ring_load_action)
      LOAD_REPLAY_CASE: begin
        adc_next_set = 0;
        adc_start_now = 1'b1;
        adc_sets_base = adc_sets_sent;
        stamp_origin_cycle = core_cycles;
      end
      LOAD_ADC_FOURTH_EDGE: adc_start_edge = adc_rising_edges + 4;
      default: ;
    endcase
    ring_load_action = LOAD_NOTHING;
  endtask

  // Idle cycles with ring_load low and TMS as it is
  task automatic host_idle(input integer cycles);
    integer i;
    reg ring_bit;
    reg tdo_bit;
    host_start;
    ring_load = 1'b0;
    ring_dirty = 1'b1;
    for (i = 0; i < cycles; i = i + 1) host_cycle(ring_bit, tdo_bit);
  endtask

  // One ring step. ring_out is sampled before the edge, so it shows the old
  // R[0]. TMS stays high while the ring is used, so the TAP rests in
  // Test-Logic-Reset.
  task automatic ring_step(input reg in_bit, input reg load_bit, output reg out_bit);
    reg tdo_bit;
    host_start;
    tap_tms = 1'b1;
    tap_at_reset = 1'b1;
    ring_in = in_bit;
    ring_load = load_bit;
    host_cycle(out_bit, tdo_bit);
  endtask

  // Shift the whole ring (bit 0 first) with the host's configuration, then load.
  // The readout is R as the previous load left it, so its status half is the
  // snapshot requested two loads back. The transaction runs in a process of
  // its own, like the host cycle.
  event ring_transaction_start;
  event ring_transaction_end;
  reg   ring_busy = 1'b0;
  reg   ring_hold_load = 1'b0;
  reg   ring_load_waiting = 1'b0;

  task automatic ring_transaction;
    if (ring_busy) fail("bench: a ring transaction started while one is running");
    -> ring_transaction_start;
    @(ring_transaction_end);
  endtask

  initial begin : ring_transactions
    integer i;
    reg [255:0] word;
    reg bit_out;
    forever begin
      @(ring_transaction_start);
      ring_busy = 1'b1;
      word = {128'h0, ring_config};
      ring_loading = ring_config;
      ring_readout_clean = !ring_dirty;
      ring_echo_expected = ring_loaded_config;
      for (i = 0; i < RING_BITS; i = i + 1) begin
        ring_step(word[i], 1'b0, bit_out);
        ring_readout[i] = bit_out;
      end
      ring_snapshot_load = ring_loads - 2;
      ring_readout_fresh = (ring_snapshot_load >= 0);

      // ring_clk stops high until the test places the load edge, 40 ns
      // after it clears ring_hold_load
      if (ring_hold_load) begin
        ring_load_waiting = 1'b1;
        wait (!ring_hold_load);
        ring_load_waiting = 1'b0;
      end
      ring_step(1'b0, 1'b1, bit_out);
      ring_loaded_config = ring_loading;
      ring_in = 1'b0;
      ring_load = 1'b0;
      ring_dirty = 1'b0;
      host_stop;
      ring_busy = 1'b0;
      -> ring_transaction_end;
    end
  end

  // Meaningful only when no edge came between the previous load and the shift
  task automatic ring_check_echo(input string where);
    if (ring_readout_clean && ring_readout[127:0] !== ring_echo_expected)
      fail($sformatf("%s: ring echo %h, configuration loaded %h", where, ring_readout[127:0], ring_echo_expected));
  endtask

  task automatic status_unpack;
    if (!ring_readout_clean || !ring_readout_fresh)
      fail("bench: status taken from a readout that holds no snapshot");
    status_sets_taken = ring_readout[159:128];
    status_sets_dropped = ring_readout[175:160];
    status_frames_good = ring_readout[191:176];
    status_frames_bad_crc = ring_readout[207:192];
    status_frames_aborted = ring_readout[223:208];
    status_records_dropped = ring_readout[239:224];
    status_records_committed = ring_readout[255:240];
    status_cycle = ring_load_cycle[ring_snapshot_load % RING_HISTORY];
  endtask

  // Fresh counters: request a snapshot now and shift it out two loads later
  task automatic ring_read_status;
    ring_transaction;
    ring_check_echo("status read");
    ring_transaction;
    ring_check_echo("status read");
    ring_transaction;
    ring_check_echo("status read");
    status_unpack;
  endtask

  task automatic ring_set_bit(input integer position, input reg value);
    reg [127:0] next;
    next = ring_config;
    next[position] = value;
    ring_config = next;
    ring_transaction;
  endtask

  task automatic status_print(input string label);
    $display("%0.3f ns: %s: sets_taken %0d sets_dropped %0d good %0d bad_crc %0d aborted %0d rec_dropped %0d rec_committed %0d",
             $realtime, label, status_sets_taken, status_sets_dropped, status_frames_good, status_frames_bad_crc,
             status_frames_aborted, status_records_dropped, status_records_committed);
  endtask
