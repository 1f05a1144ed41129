// Runs of the testbench, one per +test= value

  function automatic real run_time_limit(input string name);
    if (name == "faded" || name == "frames")
      run_time_limit = 19.0e6;

    else if (name == "config")
      run_time_limit = 12.0e6;
    else if (name == "workload" || name == "backpressure" || name == "bist" || name == "reset_core"
             || name == "reset_report")
      run_time_limit = 4.0e6;
    else
      run_time_limit = 3.0e6;
  endfunction

  // Each run is a process of its own that starts when main chooses it, so
  // that the compiled bench splits into pieces that compile quickly.
  reg test_chosen = 1'b0;
  reg test_done = 1'b0;

  function automatic reg known_test(input string name);
    known_test = name == "workload" || name == "bist" || name == "ppm_fast" || name == "ppm_slow"
                 || name == "reset_core" || name == "reset_adc" || name == "reset_report" || name == "reset_tap"
                 || name == "frames" || name == "backpressure" || name == "config" || name == "faded";
  endfunction

  task automatic run_test(input string name);
    if (!known_test(name)) fatal($sformatf("unknown test %s", name));
    test_chosen = 1'b1;
    wait (test_done);
  endtask

  initial begin : run_workload
    wait (test_chosen);
    if (test_name == "workload") begin
      test_workload;
      test_done = 1'b1;
    end
  end

  initial begin : run_bist
    wait (test_chosen);
    if (test_name == "bist") begin
      test_bist;
      test_done = 1'b1;
    end
  end

  initial begin : run_ppm_fast
    wait (test_chosen);
    if (test_name == "ppm_fast") begin
      test_ppm(1'b1);
      test_done = 1'b1;
    end
  end

  initial begin : run_ppm_slow
    wait (test_chosen);
    if (test_name == "ppm_slow") begin
      test_ppm(1'b0);
      test_done = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (test_chosen);
    if (test_name == "reset_core") begin
      test_reset_core;
      test_done = 1'b1;
    end
  end

  initial begin : run_reset_adc
    wait (test_chosen);
    if (test_name == "reset_adc") begin
      test_reset_adc;
      test_done = 1'b1;
    end
  end

  initial begin : run_reset_report
    wait (test_chosen);
    if (test_name == "reset_report") begin
      test_reset_report;
      test_done = 1'b1;
    end
  end

  initial begin : run_reset_tap
    wait (test_chosen);
    if (test_name == "reset_tap") begin
      test_reset_tap;
      test_done = 1'b1;
    end
  end

  initial begin : run_frames
    wait (test_chosen);
    if (test_name == "frames") begin
      test_frames;
      test_done = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (test_chosen);
    if (test_name == "backpressure") begin
      test_backpressure;
      test_done = 1'b1;
    end
  end

  initial begin : run_config
    wait (test_chosen);
    if (test_name == "config") begin
      test_config;
      test_done = 1'b1;
    end
  end

  initial begin : run_faded
    wait (test_chosen);
    if (test_name == "faded") begin
      test_faded;
      test_done = 1'b1;
    end
  end

  task automatic wait_until(input real time_ns);
    if ($realtime < time_ns) #(time_ns - $realtime);
  endtask

  // Mid-frame set index of a case frame: 30 bit periods before its end
  function automatic integer mid_frame(input integer frame);
    mid_frame = case_frame_end[frame] - 1200;
  endfunction

  // Whole case with the counters read all along, every record and counter
  task automatic run_case(input string name, input integer ready_mode, input [127:0] config_word = CONFIG_RESET);
    expect_clear;
    case_load(name);
    expect_case_records;
    rx_ready_mode = ready_mode;
    chip_start(1'b1);
    ring_config = config_word;
    monitor_start;
    final_checks(case_info[3], case_record_count, 0, case_info[4], case_info[5]);
    check_frame_counters;
  endtask

  // Core cycles per set between two snapshots of sets_taken
  task automatic cycles_per_set(input integer from_set, output real per_set, output integer dropped);
    integer first;
    integer last;
    integer j;
    first = -1;
    last = -1;
    for (j = 0; j < snapshot_count; j = j + 1) begin
      if (first < 0 && snapshot_set[j] >= from_set) first = j;
      if (snapshot_set[j] <= adc_set_count) last = j;
    end
    per_set = 0.0;
    dropped = 0;
    if (first < 0 || last <= first || snapshot_status[last][31:0] <= snapshot_status[first][31:0]) begin
      fail("no two snapshots of sets_taken to measure the set rate");
    end else begin
      per_set = 1.0 * (snapshot_cycle[last] - snapshot_cycle[first])
                / (snapshot_status[last][31:0] - snapshot_status[first][31:0]);
      dropped = snapshot_status[last][47:32];
    end
  endtask

  // Sustained stream: core cycles per set over the whole case
  task automatic test_workload;
    real per_set;
    integer dropped;
    run_case("workload", READY_PATTERN);
    cycles_per_set(1000, per_set, dropped);
    $display("FIGURE cycles_per_set %0.4f", per_set);
    $display("FIGURE dropped_sets %0d", dropped);
  endtask

  // Sample rate 200 ppm off nominal against core_clk: no set lost
  task automatic test_ppm(input reg fast);
    real per_set;
    integer dropped;
    if (fast)
      adc_half_ns = ADC_HALF_NS * (1.0 - 200.0e-6);
    else
      adc_half_ns = ADC_HALF_NS * (1.0 + 200.0e-6);
    run_case("short", READY_PATTERN);
    cycles_per_set(500, per_set, dropped);
    $display("adc_clk half period %0.3f ns: %0.4f core cycles per set", adc_half_ns, per_set);
  endtask

  // Four frames in one burst; a frame of 120 payload octets with its
  // subcarrier 0.1% fast; bursts over zero samples that start at any
  // distance from the one before, back to back included; a burst at 64 LSB
  // 17 us after one at 480 LSB, both at 10 dB with the offsets at opposite
  // limits, whose carrier loops lock with other relative signs. Last, two
  // bursts of five frames at 12 dB, the second starting 10 us after the first
  // and half a bit off its bit grid, so its boundary must move in the bit sync.
  task automatic test_frames;
    run_case("frames", READY_PATTERN);
    run_case("long", READY_PATTERN);
    run_case("restart", READY_PATTERN);
    run_case("pairs", READY_PATTERN);
    run_case("sync", READY_PATTERN);
  endtask

  // Blocked, inverted, turned and weak elements; and two bursts with every
  // element at an amplitude of its own, where the second burst's bit boundary
  // is found only in its first frame and moves back by three cycles. Last, a
  // burst at the carrier offset limit with element 2 at 480 LSB and the others
  // at 100 LSB. Element 2 becomes the reference within the preamble, so the
  // frame is lost unless its own carrier loop pulls in. The same with element 3,
  // the second element of its datapath, whose subcarrier loop then steers the
  // bit timing. Then a burst at 12 dB
  // in which the strongest element's prompt turns its sign against the data
  // in the second opening flag, which must not turn the other elements'
  // combining signs. Last, a burst at 10 dB with element 7 at 480 LSB and the
  // others at 64 LSB, in which element 7's signal turns by half a turn in the
  // middle of the first frame: the seven others must decide the bits, and
  // only element 7's combining sign may turn.
  task automatic test_faded;
    run_case("faded", READY_HIGH);
    test_common_elements;
    test_quarter_element;
    test_quarter_steps;
    test_middle_elements;
    test_opposed_pair;
    test_steady_carrier;
    run_case("weak", READY_HIGH);
    run_case("drawn", READY_HIGH);
    run_case("strong", READY_HIGH);
    run_case("second", READY_HIGH);
    run_case("slip", READY_HIGH);
    run_case("turn", READY_HIGH);
  endtask

  // A case with element 0's samples on every element, arranged by adc_shift,
  // adc_turns and adc_blocked, the records expected at one phase unless
  // phase_defined is low. The lane is checked from the reported phase alone.
  task automatic run_common(input string name, input reg phase_defined, input [15:0] phase,
                            input integer tolerance, input integer gap_every, input [127:0] config_word);
    integer i;
    case_load(name);
    expect_clear;
    for (i = 0; i < case_record_count; i = i + 1) begin
      expect_case_record(i);
      expect_data[i][55:40] = phase;
      expect_mask[i][7:5] = {1'b0, phase_defined, phase_defined};
      expect_tolerance[i] = tolerance;
    end
    adc_gap_every = gap_every;
    adc_common = 1'b1;
    chip_start(1'b1);
    ring_config = config_word;
    monitor_start;
    final_checks(case_info[3], case_record_count, 0, case_info[4], case_info[5]);
    adc_common = 1'b0;
    adc_gain = 1;
    adc_shift = 0;
    adc_turns = 16'h0;
    adc_blocked = 8'h0;
    adc_gap_every = 0;
    adc_gap_left = 0;
  endtask

  // Element 0's samples on all eight elements, with one or two idle adc_clk
  // cycles after every third set. Every pair product is then real, so each
  // pair phase is 0 and the mean is the CORDIC's angle for a real vector,
  // which its rounding keeps within -8 to +2. The lane edges sit at 0, 1, -1
  // and 2.
  task automatic test_common_elements;
    reg [127:0] edges;
    edges = CONFIG_RESET;
    edges[127:64] = {16'd2, 16'hFFFF, 16'd1, 16'd0};
    run_common("short", 1'b1, 16'h0, COMMON_PHASE_TOLERANCE, 3, edges);
  endtask

  // Element 0's samples again, with element 7 a quarter turn ahead. Pair 6
  // then reads 16384 and the six other pairs stay real, so the mean is
  // 16384 / 7 = 2341. Because one pair sum differs from the other six, a
  // gather that mixes the pairs moves the mean by far more than the phase
  // tolerance.
  task automatic test_quarter_element;
    adc_turns[15:14] = 2'd1;
    run_common("short", 1'b1, QUARTER_PHASE, PHASE_TOLERANCE, 0, CONFIG_RESET);
  endtask

  // Element k turned by k quarter turns, at a sixteenth of the amplitude.
  // Every pair then reads a quarter turn, and the mean is 16384 within the
  // CORDIC's rounding. The pair sums are small, so an error of a few LSB in
  // the real part of each pair product turns every pair the same way, by
  // about 80 LSB for 512 in every product.
  task automatic test_quarter_steps;
    adc_turns = 16'hE4E4;
    adc_shift = STEPS_SHIFT;
    run_common("short", 1'b1, 16'd16384, COMMON_PHASE_TOLERANCE, 0, CONFIG_RESET);
  endtask

  // Element 0's samples on elements 2 to 5 and zeros on the others, which
  // then flag no symbol transitions, so the bit boundary rests on the votes of
  // four elements. Both frames must be decoded. A pair with a blocked
  // element has no defined phase, so the phase is not compared, and the lane
  // is checked from the reported phase.
  task automatic test_middle_elements;
    adc_blocked = 8'hC3;
    run_common("short", 1'b0, 16'h0, PHASE_TOLERANCE, 0, CONFIG_RESET);
  endtask

  // Element 0's samples on elements 0 and 1 alone, at 3/32 of the amplitude,
  // with element 1 turned by half a turn. In the first burst the two carrier
  // loops lock half a turn apart, so element 1's prompt is element 0's
  // negated, 272 to 401 LSB, and element 0 stays the reference. Element 1's
  // alignment share (its prompt over 8 against the sign of the bit sum, which
  // element 0 decides with its double share) is then -34 to -50 in every bit,
  // and its accumulator must settle near eight times that, below zero: with a
  // positive sign element 1 takes back half of element 0's share. The loops
  // lock in step in the second burst. The phase is not defined with six silent
  // elements.
  task automatic test_opposed_pair;
    adc_gain = 3;
    adc_shift = 5;
    adc_turns[3:2] = 2'd2;
    adc_blocked = 8'hFC;
    run_common("short", 1'b0, 16'h0, PHASE_TOLERANCE, 0, CONFIG_RESET);
  endtask

  // The lone case's samples on one element at a time, zeros on the other
  // seven. The element is then the reference, its carrier loop must pull in
  // 10 kHz with its own frequency aid and its subcarrier loop must follow
  // the subcarrier 0.1% fast with its own early and late correlators, or the
  // frame is lost: with seven elements at signal a broken loop costs only its
  // own share. The phase is not defined with seven silent elements.
  task automatic test_lone_elements;
    integer element;
    for (element = 0; element < 8; element = element + 1) begin
      adc_blocked = ~(8'h01 << element);
      run_common("lone", 1'b0, 16'h0, PHASE_TOLERANCE, 0, CONFIG_RESET);
    end
  endtask

  // The steady case, element 0's samples on every element. Its burst has no
  // carrier offset, so each carrier NCO comes to rest at one phase and reads
  // the same few table entries for the whole frame. An error in any entry
  // then turns that element's stored prompts and moves the phase, where a
  // turning NCO would average it out. The burst's carrier phase (279
  // degrees) keeps the NCOs away from the quadrant ends.
  task automatic test_steady_carrier;
    run_common("steady", 1'b1, 16'h0, COMMON_PHASE_TOLERANCE, 0, CONFIG_RESET);
  endtask

  // Memory BIST through the TAP

  task automatic bist_check_status(input [11:0] expected, input string where);
    tap_scan_dr(12, 256'h0);
    if (tap_dr_out[11:0] !== expected)
      fail($sformatf("%s: MBIST_STATUS %h, expected %h", where, tap_dr_out[11:0], expected));
  endtask

  task automatic bist_check_log_clean(input string where);
    tap_scan_ir(IR_MBIST_LOG);
    tap_scan_dr(240, 256'h0);
    if (tap_dr_out[239:0] !== 240'h0)
      fail($sformatf("%s: MBIST_LOG %h, expected 0", where, tap_dr_out[239:0]));
  endtask

  task automatic bist_start(output real start_time);
    tap_scan_ir(IR_MBIST_CTRL);
    tap_scan_dr(1, 256'h1);
    if (tap_dr_out[0] !== 1'b0)
      fail("MBIST_CTRL captured 1");
    start_time = tap_update_time;
  endtask

  // tap_trst_n pulse with TCK stopped; the host then gives the two edges in
  // which the TAP stays in Test-Logic-Reset
  task automatic tap_trst_pulse;
    tap_tms = 1'b1;
    tap_trst_n = 1'b0;
    #(1.0);
    if (tap_tdo !== 1'b0) fail("tap_tdo not 0 during tap_trst_n");
    #(100.0);
    wait_between_adc_edges;
    tap_trst_n = 1'b1;
    tap_at_reset = 1'b1;
    host_idle(2);
  endtask

  // Lane edges at a reported phase and one above it, so that every edge
  // decides the lane and a change of any edge bit shows
  function automatic [127:0] edges_at(input [127:0] config_word, input [15:0] phase, input reg swap);
    edges_at = config_word;
    edges_at[79:64] = swap ? phase + 16'd1 : phase;
    edges_at[95:80] = swap ? phase : phase + 16'd1;
    edges_at[111:96] = swap ? phase + 16'd1 : phase;
    edges_at[127:112] = swap ? phase : phase + 16'd1;
  endfunction

  task automatic test_bist;
    real start_time;
    real period;
    reg [127:0] first_record;
    reg [127:0] second_record;
    reg [127:0] edges_first;
    reg [127:0] edges_second;
    period = core_period_ns;
    case_load("short");
    expect_case_records;
    chip_start(1'b1);

    // identification
    tap_check_idcode("after rst_n");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0101);
    tap_check_bypass(4'b1011);
    tap_scan_ir(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    tap_scan_ir(IR_BYPASS);
    tap_reset_by_tms;
    tap_check_idcode("Test-Logic-Reset by TMS");

    tap_check_pauses;

    // nothing has run yet
    tap_scan_ir(IR_MBIST_STATUS);
    bist_check_status(12'h000, "before a run");
    bist_check_log_clean("before a run");

    // the case once, making two tracks
    wait (expect_next >= 2 && adc_next_set >= case_frame_end[case_frame_count - 1] + 800);
    first_record = rx_records[0];
    second_record = rx_records[1];

    // a run with the case on the ADC bus; the power window is printed from
    // the start edge
    bist_start(start_time);
    $display("FIGURE bist_start_ns %0.3f", start_time + 5.0 * period);
    $display("FIGURE bist_parallel_end_ns %0.3f", start_time + 2563.0 * period);
    adc_next_set = 0;
    track_forget_all;
    fork
      begin
        wait_until(start_time + 5000.0 * period);
        adc_stop;
        wait_until(start_time + 5126.0 * period);
        stamp_origin_cycle = core_cycles;
      end
    join_none

    // a second start while busy is ignored, and tap_trst_n leaves the run alone
    wait_until(start_time + 2600.0 * period);
    tap_scan_dr(1, 256'h1);
    wait_until(start_time + 3000.0 * period);
    tap_trst_pulse;
    host_stop;
    tap_check_idcode("after tap_trst_n during a run");

    // still running just before the earliest edge that can set done
    tap_scan_ir(IR_MBIST_STATUS);
    wait_until(start_time + 5124.0 * period - 150.0);
    bist_check_status(12'h000, "while running");
    if (tap_capture_time >= start_time + 5125.0 * period)
      fail("bench timing: status captured too late to see the run busy");

    // done and clean, read at least four TCK edges after done is set
    wait_until(start_time + 5126.0 * period);
    host_idle(3);
    bist_check_status(12'h003, "after the run");
    bist_check_log_clean("after the run");

    // the datapath was in reset from the start: nothing counted since then
    snapshot_checks = 1'b0;
    status_previous_valid = 1'b0;
    read_status("after the run");
    if (status_sets_taken != 0 || status_frames_good != 0 || status_records_committed != 2)
      fail($sformatf("after the run: sets_taken %0d, frames_good %0d, records_committed %0d", status_sets_taken,
                     status_frames_good, status_records_committed));

    // The datapath and the tables start afresh, so the case again gives the
    // same records exactly, as new tracks. The lane edges sit at each
    // record's phase while its lane is decided.
    edges_first = edges_at(CONFIG_RESET, first_record[55:40], 1'b0);
    edges_second = edges_at(CONFIG_RESET, second_record[55:40], 1'b1);
    first_record[63:56] = lane_of(first_record[55:40], edges_first);
    second_record[63:56] = lane_of(second_record[55:40], edges_second);
    expect_exact_record(first_record, case_record_frame[0]);
    expect_exact_record(second_record, case_record_frame[1]);
    ring_config = edges_first;
    ring_transaction;
    adc_next_set = 0;
    adc_sets_base = adc_sets_sent;
    adc_start_now = 1'b1;
    snapshot_checks = 1'b1;
    wait (expect_next >= 3);
    ring_config = edges_second;
    ring_transaction;
    final_checks(2, 4, 0, 0, 0);

    // a second run clears done at its start
    bist_start(start_time);
    tap_scan_ir(IR_MBIST_STATUS);
    bist_check_status(12'h000, "second run, just started");
    wait_until(start_time + 5126.0 * period);
    host_idle(3);
    bist_check_status(12'h003, "second run");
    bist_check_log_clean("second run");

    // rst_n ends a run: no done, and the datapath runs again. The cut falls in
    // the tables' third March element, where many words still read all ones,
    // valid bit included, so the case gives new tracks only if the valid
    // sweep after the reset has cleared them. The records repeat exactly, and
    // each record's edges are swapped against the replay before, so that
    // every edge is met at the phase and just above it.
    bist_start(start_time);
    wait_until(start_time + 1000.0 * period);
    track_forget_all;
    edges_first = edges_at(CONFIG_RESET, first_record[55:40], 1'b1);
    edges_second = edges_at(CONFIG_RESET, second_record[55:40], 1'b0);
    first_record[63:56] = lane_of(first_record[55:40], edges_first);
    second_record[63:56] = lane_of(second_record[55:40], edges_second);
    expect_exact_record(first_record, case_record_frame[0]);
    expect_exact_record(second_record, case_record_frame[1]);
    snapshot_checks = 1'b0;
    status_previous_valid = 1'b0;
    chip_reset_pulse;
    adc_next_set = 0;
    adc_sets_base = adc_sets_sent;
    adc_start_edge = release_adc_edges + 4;
    ring_after_reset(edges_first);
    wait_until(start_time + 5200.0 * period);
    tap_scan_ir(IR_MBIST_STATUS);
    bist_check_status(12'h000, "run cut by rst_n");
    bist_check_log_clean("run cut by rst_n");
    read_status("after rst_n in a run");
    if (status_sets_taken == 0)
      fail("after rst_n in a run: no set taken");
    snapshot_checks = 1'b1;
    wait (expect_next >= 5);
    ring_config = edges_second;
    ring_transaction;
    final_checks(2, 2, 0, 0, 0);
    bist_stuck_runs;
    tap_scan_ir(IR_IDCODE);
    tap_check_idcode("after the runs");
    expect_all_received("bist");
  endtask

  // One run with a bit stuck in each macro model in turn. March C- reads the
  // stuck address as 0 in three elements and as 1 in two, and the first
  // failing read is at that address, so the log holds the address, the bit
  // and a count of 3 for a bit stuck at 1, or 2 for one stuck at 0.
  task automatic bist_stuck_runs;
    integer macro;
    integer depth;
    integer width;
    real start_time;
    reg [239:0] log_expected;
    reg [11:0] status_expected;
    for (macro = 0; macro < 10; macro = macro + 1) begin
      depth = (macro < 8) ? 512 : 256;
      width = (macro < 8) ? 32 : 64;
      rsu_sram_faults::stuck_macro = macro;
      rsu_sram_faults::stuck_address = (97 * macro + 13) % depth;
      rsu_sram_faults::stuck_bit = (11 * macro + 5) % width;
      rsu_sram_faults::stuck_value = macro % 2;
      log_expected = 240'h0;
      log_expected[24 * macro +: 24] = {rsu_sram_faults::stuck_value ? 8'd3 : 8'd2, 6'(rsu_sram_faults::stuck_bit),
                                        9'(rsu_sram_faults::stuck_address), 1'b1};
      status_expected = 12'h001;
      status_expected[2 + macro] = 1'b1;
      bist_start(start_time);
      tap_scan_ir(IR_MBIST_STATUS);
      wait_until(start_time + 5126.0 * core_period_ns);
      host_idle(3);
      bist_check_status(status_expected, $sformatf("bit stuck in macro %0d", macro));
      tap_scan_ir(IR_MBIST_LOG);
      tap_scan_dr(240, 256'h0);
      if (tap_dr_out[239:0] !== log_expected)
        fail($sformatf("bit %0d stuck at %0d at address %0d of macro %0d: MBIST_LOG %h, expected %h",
                       rsu_sram_faults::stuck_bit, rsu_sram_faults::stuck_value, rsu_sram_faults::stuck_address,
                       macro, tap_dr_out[239:0], log_expected));
    end
    rsu_sram_faults::stuck_macro = -1;
  endtask

  // Core soft reset in mid-frame, with a committed record half sent
  task automatic test_reset_core;
    reg [127:0] replayed;
    reg [127:0] edges;
    case_load("short");
    expect_case_record(0);
    expect_case_record(0);
    expect_case_record(1);
    rx_stall_after = 5;
    chip_start(1'b1);

    wait (rx_bytes_total >= 5);
    adc_wait_set(mid_frame(1));
    snapshot_checks = 1'b0;
    ring_set_bit(CFG_CORE_RESET, 1'b1);

    // the committed record goes out whole while the datapath is in reset
    rx_ready_mode = READY_HIGH;
    wait_until($realtime + 2000.0);
    if (expect_next != 1) fail("record committed before the core reset not delivered");
    wait_until($realtime + 20000.0);
    adc_stop;

    // The datapath starts afresh, so the first frame again gives the record
    // sent before, exactly. All four lane edges sit at its phase.
    replayed = rx_records[0];
    edges = ring_config;
    edges[127:64] = {4{replayed[55:40]}};
    replayed[63:56] = lane_of(replayed[55:40], edges);
    expect_data[1] = replayed;
    expect_mask[1] = 16'h71FF;
    expect_exact[1] = 1'b1;

    // release, then the case again from its first set, sent right away
    ring_config = edges;
    ring_load_action = LOAD_REPLAY_CASE;
    ring_set_bit(CFG_CORE_RESET, 1'b0);
    track_forget_all;
    status_previous_valid = 1'b0;

    // the first sets after the release are all processed
    wait (adc_next_set >= 60);
    adc_stop;
    wait_until($realtime + 1000.0);
    snapshot_checks = 1'b1;
    read_status("after the core reset");
    if (status_sets_taken != 60)
      fail($sformatf("after the core reset: sets_taken %0d, 60 sets sent", status_sets_taken));
    if (status_frames_good != 0 || status_records_committed != 1 || status_records_dropped != 0)
      fail("after the core reset: frame or record counters wrong");
    $display("core reset: %0d of 60 sets taken after the release", status_sets_taken);
    adc_start_now = 1'b1;
    wait (expect_next >= 2);
    ring_config = CONFIG_RESET;
    ring_transaction;
    final_checks(2, 3, 0, 0, 0);

    // Three more replays of the first frame with edge 0 at its phase, and the
    // other edges just above it, at it, and alternating. The bist run meets
    // edge 0 just above a phase.
    replayed = rx_records[0];
    edges = CONFIG_RESET;
    edges[127:64] = {{3{replayed[55:40] + 16'd1}}, replayed[55:40]};
    replay_first_frame(replayed, edges);
    edges[127:64] = {4{replayed[55:40]}};
    replay_first_frame(replayed, edges);
    replay_first_frame(replayed, edges_at(CONFIG_RESET, replayed[55:40], 1'b0));
    adc_stop;
    wait_until($realtime + 1000.0);
    status_previous_valid = 1'b0;
    read_status("after the replays");
    if (status_sets_taken != adc_sets_sent - adc_sets_base || status_frames_good != 1
        || status_records_committed != 6 || status_records_dropped != 0)
      fail($sformatf("after the replays: sets_taken %0d of %0d sent, frames_good %0d, records_committed %0d",
                     status_sets_taken, adc_sets_sent - adc_sets_base, status_frames_good, status_records_committed));
    expect_all_received("reset_core");
  endtask

  // Core soft reset, then the case again from its first set with new lane
  // edges until the first frame's record is in. The datapath and the tables
  // start afresh, so the record repeats exactly.
  task automatic replay_first_frame(input [127:0] record, input [127:0] edges);
    reg [127:0] wanted;
    wanted = record;
    wanted[63:56] = lane_of(record[55:40], edges);
    ring_set_bit(CFG_CORE_RESET, 1'b1);
    adc_stop;
    track_forget_all;
    expect_exact_record(wanted, case_record_frame[0]);
    ring_config = edges;
    ring_load_action = LOAD_REPLAY_CASE;
    ring_set_bit(CFG_CORE_RESET, 1'b0);
    wait (expect_next >= expect_count);
  endtask

  // ADC soft reset in mid-frame; the first set at the fourth edge after it
  task automatic test_reset_adc;
    integer reset_load;
    integer sent;
    integer restart_set;
    case_load("short");
    expect_case_record(1);
    chip_start(1'b1);

    adc_wait_set(mid_frame(0));
    snapshot_checks = 1'b0;
    ring_set_bit(CFG_ADC_RESET, 1'b1);
    reset_load = ring_loads - 1;
    wait_until($realtime + 20000.0);
    adc_stop;
    read_status("during the ADC reset");
    sent = ring_load_sets[reset_load % RING_HISTORY] - adc_sets_base;
    if (status_sets_taken > sent || status_sets_taken + 4 < sent)
      fail($sformatf("during the ADC reset: sets_taken %0d with %0d sets sent before it", status_sets_taken, sent));
    anchor_sets;

    restart_set = adc_next_set;
    ring_load_action = LOAD_ADC_FOURTH_EDGE;
    ring_set_bit(CFG_ADC_RESET, 1'b0);
    wait (adc_next_set >= restart_set + 200);
    adc_stop;
    wait_until($realtime + 1000.0);
    snapshot_checks = 1'b1;
    read_status("after the ADC reset");
    if (status_sets_taken != adc_sets_sent - adc_sets_base)
      fail($sformatf("after the ADC reset: sets_taken %0d, %0d sets sent", status_sets_taken,
                     adc_sets_sent - adc_sets_base));
    $display("ADC reset: sets_taken %0d, %0d before the reset and %0d from the fourth edge after it",
             status_sets_taken, adc_sets_sent - adc_sets_base - (adc_next_set - restart_set),
             adc_next_set - restart_set);

    // a set broken off by adc_frame at its r2 is dropped, the next one taken
    adc_start_now = 1'b1;
    adc_cut_request = 1'b1;
    final_checks(1, 1, 0, 0, 0);

    // An ADC clock a third fast, far beyond the 200 ppm of operation, fills
    // the FIFO for 400 sets. Whole sets are then dropped and counted, so every
    // set sent is either taken or dropped.
    restart_set = adc_next_set;
    snapshot_checks = 1'b0;
    drops_expected = 1'b1;
    adc_half_ns = ADC_HALF_NS * 0.75;
    adc_start_now = 1'b1;
    wait (adc_next_set >= restart_set + 400);
    adc_stop;
    adc_half_ns = ADC_HALF_NS;
    wait_until($realtime + 1000.0);
    read_status("after the overrun");
    if (status_sets_dropped == 16'h0 || status_sets_taken + status_sets_dropped != adc_sets_sent - adc_sets_base)
      fail($sformatf("after the overrun: sets_taken %0d and sets_dropped %0d, %0d sets sent", status_sets_taken,
                     status_sets_dropped, adc_sets_sent - adc_sets_base));
    $display("ADC overrun: %0d of 400 sets dropped", status_sets_dropped);
  endtask

  // Report soft reset while a record is moving
  task automatic test_reset_report;
    integer first_edge;
    case_load("short");
    expect_case_record(0);
    expect_case_record(1);
    expect_mark_skipped(0);
    rx_stall_after = 5;
    chip_start(1'b1);

    wait (rx_bytes_total >= 5);
    wait_until($realtime + 1000.0);

    // ready rises 150 ns before the load edge, so bytes move when it comes
    ring_config[CFG_REPORT_RESET] = 1'b1;
    host_start;
    fork
      ring_transaction;
      begin
        #(256.0 * 2.0 * RING_HALF_NS + 4.0 * HOST_LAUNCH_NS - 150.0);
        rx_ready_mode = READY_HIGH;
      end
    join
    if (rx_abandoned != 1 || rx_bytes_total < 6)
      fail($sformatf("report reset did not meet a record in mid-transfer (%0d bytes, %0d abandoned)",
                     rx_bytes_total, rx_abandoned));
    $display("report reset: record abandoned after %0d of its bytes", rx_bytes_total);

    // records are committed meanwhile
    adc_wait_set(case_frame_end[case_record_frame[1]] + 800);
    read_status("during the report reset");
    if (status_records_committed != 2 || status_records_dropped != 0)
      fail($sformatf("during the report reset: %0d records committed, %0d dropped", status_records_committed,
                     status_records_dropped));

    // the port starts with the next record within a few edges of the release
    ring_set_bit(CFG_REPORT_RESET, 1'b0);
    while (rx_bytes_total == ring_load_rpt_bytes && rx_rpt_edges < ring_load_rpt_edges + 20) begin
      @(posedge rpt_clk);
      #(1.0);
    end
    first_edge = rx_rpt_edges - ring_load_rpt_edges;
    if (first_edge < 4 || first_edge > 8)
      fail($sformatf("first byte after the report reset at rpt_clk edge %0d", first_edge));
    $display("report reset: first byte after the release at rpt_clk edge %0d", first_edge);
    final_checks(2, 2, 0, 0, 0);
    test_reset_offered;
  endtask

  // Report soft reset while byte 0 of a record is offered and not taken,
  // which must not count as begun. The case runs again after a core reset
  // with rpt_ready low, so both records are committed and the first waits on
  // the port. A reset and its release one ring transaction later (1,542 core
  // cycles), then the first record must go out whole. rpt_ready falls with
  // its last byte, and the next reset comes 10 ns after byte 0 of the second
  // record is launched, less than one rpt_clk cycle. The second record must
  // then go out whole too.
  task automatic test_reset_offered;
    integer taken;
    integer loads;
    real limit;
    rx_ready_mode = READY_LOW;
    snapshot_checks = 1'b0;
    ring_set_bit(CFG_CORE_RESET, 1'b1);
    track_forget_all;
    expect_case_record(0);
    expect_case_record(1);
    ring_load_action = LOAD_REPLAY_CASE;
    ring_set_bit(CFG_CORE_RESET, 1'b0);
    adc_wait_set(case_frame_end[case_record_frame[1]] + 800);
    adc_stop;
    status_previous_valid = 1'b0;
    read_status("records waiting");
    if (status_records_committed != 4 || status_records_dropped != 0)
      fail($sformatf("records waiting: %0d records committed, %0d dropped", status_records_committed,
                     status_records_dropped));
    taken = rx_bytes_total;
    if (rx_seen_valid !== 1'b1 || rx_seen_data !== 8'hA1)
      fail($sformatf("records waiting: rpt_valid %b rpt_data %h, expected byte 0 of a new track", rx_seen_valid,
                     rx_seen_data));

    // reset and release with byte 0 on the port
    ring_set_bit(CFG_REPORT_RESET, 1'b1);
    loads = ring_loads;
    ring_set_bit(CFG_REPORT_RESET, 1'b0);
    $display("report reset with byte 0 offered: released %0d core cycles after the reset",
             ring_load_cycle[loads % RING_HISTORY] - ring_load_cycle[(loads - 1) % RING_HISTORY]);

    // the next reset shifted in, its load edge held back
    ring_config[CFG_REPORT_RESET] = 1'b1;
    ring_hold_load = 1'b1;
    fork
      ring_transaction;
    join_none
    wait (ring_load_waiting);

    // the first record whole, then rpt_ready low
    rx_stall_after = taken + 16;
    rx_ready_mode = READY_HIGH;
    limit = $realtime + 20000.0;
    while (rx_bytes_total < taken + 16 && $realtime < limit) begin
      @(posedge rpt_clk);
      #(0.5);
    end
    if (rx_bytes_total != taken + 16)
      fail($sformatf("record offered at the report reset: %0d of its 16 bytes sent after the release",
                     rx_bytes_total - taken));

    // load edge 43 ns after the last byte's edge
    #(2.5);
    ring_hold_load = 1'b0;
    @(posedge rpt_clk);
    #(5.0);
    if (rpt_valid !== 1'b1 || rx_seen_valid !== 1'b0)
      fail("second record not offered at the edge after the first record's last byte");
    wait (!ring_busy);
    $display("report reset: load edge %0.3f ns after rpt_valid rose", ring_edge_time - rx_rise_time);
    if (ring_edge_time - rx_rise_time >= rx_rpt_period)
      fail("bench: report reset not within one rpt_clk cycle of rpt_valid rising");

    ring_set_bit(CFG_REPORT_RESET, 1'b0);
    rx_ready_mode = READY_HIGH;
    wait_expected(2000.0 * core_period_ns);
    read_status("after the resets with byte 0 offered");
    if (status_records_committed != 4 || status_records_dropped != 0)
      fail($sformatf("after the resets with byte 0 offered: %0d records committed, %0d dropped",
                     status_records_committed, status_records_dropped));
    expect_all_received("report reset with byte 0 offered");
  endtask

  // tap_trst_n alone, then rst_n in mid-traffic
  task automatic test_reset_tap;
    reg [127:0] first_config;
    case_load("short");
    expect_case_record(0);
    expect_case_record(0);
    expect_case_record(1);
    expect_mark_skipped(0);
    rx_stall_after = 5;
    chip_start(1'b1);

    tap_scan_ir(IR_BYPASS);
    adc_wait_set(mid_frame(0));
    tap_trst_pulse;

    // the TAP follows TMS from the third edge, which leaves Test-Logic-Reset
    tap_leave_reset;
    tap_scan_dr(32, 256'h0);
    if (tap_dr_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("first access after tap_trst_n: IDCODE %h", tap_dr_out[31:0]));
    $display("tap_trst_n: IDCODE %h read from the third TCK edge on", tap_dr_out[31:0]);
    read_status("after tap_trst_n");

    // rst_n in mid-frame, with the first record stopped after five bytes; the
    // record is lost, and the first set after rst_n arrives too early and is
    // ignored
    adc_wait_set(mid_frame(1));
    if (rx_bytes_total != 5 || rx_seen_valid !== 1'b1)
      fail("bench: no record waiting in mid-transfer at rst_n");
    chip_reset_pulse;
    rx_ready_mode = READY_HIGH;
    adc_next_set = 0;
    adc_start_edge = release_adc_edges + 2;
    adc_sets_base = adc_sets_sent + 1;
    first_config = CONFIG_RESET;
    first_config[127:64] = {16'h1F40, 16'h0A8C, 16'hF574, 16'hE0C0};
    ring_after_reset(first_config);
    tap_check_idcode("after rst_n");
    final_checks(2, 2, 0, 0, 0);
    test_mode_check;
  endtask

  // In test mode rpt_clk follows core_clk, and the TAP, clocked from core_clk,
  // leaves reset with rst_n at the first edge. The edge that enters
  // Shift-DR puts bit 0 of IDCODE on TDO.
  task automatic test_mode_check;
    integer i;
    reg [31:0] tdo_bits;
    outputs_checked = 1'b0;
    rx_active = 1'b0;
    rx_launch_checked = 1'b0;
    test_mode = 1'b1;

    repeat (4) @(posedge core_clk);
    for (i = 0; i < 8; i = i + 1) begin
      @(posedge core_clk);
      #(1.0);
      if (rpt_clk !== 1'b1) fail("test mode: rpt_clk low after a rising core_clk edge");
      @(negedge core_clk);
      #(1.0);
      if (rpt_clk !== 1'b0) fail("test mode: rpt_clk high after a falling core_clk edge");
    end

    // Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR from the first edge
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    @(negedge core_clk);
    #(1.0);
    rst_n = 1'b1;
    @(posedge core_clk);
    #(1.0);
    tap_tms = 1'b1;
    @(posedge core_clk);
    #(1.0);
    tap_tms = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    for (i = 0; i < 32; i = i + 1) begin
      @(negedge core_clk);
      #(1.0);
      tdo_bits[i] = tap_tdo;
      @(posedge core_clk);
    end
    if (tdo_bits[31:0] !== IDCODE_VALUE)
      fail($sformatf("test mode: IDCODE not shifted out from the first edge after rst_n (%h)", tdo_bits));
    test_mode = 1'b0;
  endtask

  // rpt_ready low at every rising rpt_clk edge across five records, with a
  // pulse between every two edges: the fifth record is dropped whole
  task automatic test_backpressure;
    integer dropped_frame;
    integer i;
    case_load("workload");
    expect_case_records;
    expect_mark_skipped(4);
    dropped_frame = case_record_frame[4];
    frame_commits[dropped_frame] = 0;
    frame_drops[dropped_frame] = 1;
    rx_ready_mode = READY_PULSES;
    chip_start(1'b1);
    monitor_start;

    adc_wait_set(case_frame_end[dropped_frame] + 700);
    if (rx_bytes_total != 0) fail("bytes moved while rpt_ready was low");
    if (rx_seen_valid !== 1'b1) fail("no record offered while rpt_ready was low");
    rx_ready_mode = READY_HIGH;
    final_checks(case_info[3], 5, 1, case_info[4], case_info[5]);
    check_frame_counters;

    // the four stored records leave with one idle cycle between them
    for (i = 1; i < 4; i = i + 1)
      if (rx_gaps[i] != 2)
        fail($sformatf("record %0d started %0d rpt_clk edges after the last byte of the one before", i, rx_gaps[i]));
  endtask

  // New lane edges that move every edge across a phase, further than the
  // phase tolerance
  function automatic [127:0] edges_across(input [127:0] config_word, input [15:0] phase);
    integer i;
    integer value;
    edges_across = config_word;
    for (i = 0; i < 4; i = i + 1) begin
      if (lane_of(phase, CONFIG_RESET) < 2)
        value = $signed(phase) - 1000 * (4 - i);
      else
        value = $signed(phase) + 1000 * (i + 1);
      if (value < -32768 || value > 32767) value = 0;
      edges_across[64 + 16 * i +: 16] = value;
    end
  endfunction

  // Counters read all along; report_enable off for the first frame; new lane
  // edges in the middle of the second frame. Then the 1.5 MHz subcarrier
  // (subcarrier_step 19661, 6 cycles a bit) with the slow case, and last the
  // lone elements at the reset configuration.
  localparam [127:0] SLOW_CONFIG = {CONFIG_RESET[127:60], 4'd6, 16'd19661, CONFIG_RESET[39:0]};

  task automatic test_config;
    reg [127:0] edges_config;
    case_load("short");
    expect_case_record(1);
    edges_config = edges_across(CONFIG_RESET, case_records[1][55:40]);
    expect_relane(0, edges_config);
    frame_commits[case_record_frame[0]] = 0;
    chip_start(1'b1);
    ring_config[CFG_REPORT_ENABLE] = 1'b0;
    monitor_start;

    adc_wait_set(case_frame_end[case_record_frame[0]] + 700);
    ring_config[CFG_REPORT_ENABLE] = 1'b1;
    adc_wait_set(mid_frame(case_record_frame[1]));
    ring_config = edges_config;
    final_checks(2, 1, 0, 0, 0);
    check_frame_counters;

    run_case("slow", READY_PATTERN, SLOW_CONFIG);
    test_lone_elements;
  endtask
