// Test cases from the reference model and the expected-record scoreboard

  localparam integer CASE_MAX_RECORDS = 64;
  localparam integer CASE_MAX_FRAMES = 64;
  localparam integer EXPECT_MAX = 64;
  localparam integer PHASE_TOLERANCE = 546;
  localparam integer COMMON_PHASE_TOLERANCE = 8;
  localparam [15:0]  QUARTER_PHASE = 16'd2341;
  localparam integer STEPS_SHIFT = 4;
  localparam integer FRAME_GOOD = 0;

  reg [127:0] case_records [0:CASE_MAX_RECORDS-1];
  reg [15:0]  case_masks [0:CASE_MAX_RECORDS-1];
  reg [31:0]  case_info [0:CASE_MAX_FRAMES+7];
  integer     case_record_count;
  integer     case_frame_count;
  integer     case_record_frame [0:CASE_MAX_RECORDS-1];
  integer     case_frame_end [0:CASE_MAX_FRAMES-1];
  integer     case_frame_cycle [0:CASE_MAX_FRAMES-1];
  integer     case_frame_outcome [0:CASE_MAX_FRAMES-1];
  integer     frame_commits [0:CASE_MAX_FRAMES-1];
  integer     frame_drops [0:CASE_MAX_FRAMES-1];
  string      case_name;
  reg         case_gated;

  // expected records in sending order
  reg [127:0] expect_data [0:EXPECT_MAX-1];
  reg [15:0]  expect_mask [0:EXPECT_MAX-1];
  integer     expect_frame [0:EXPECT_MAX-1];
  reg         expect_skip [0:EXPECT_MAX-1];
  reg         expect_exact [0:EXPECT_MAX-1];
  integer     expect_tolerance [0:EXPECT_MAX-1];
  integer     expect_count;
  integer     expect_next;

  // phase last reported for each track, to check the previous phase exactly
  reg [31:0]  track_id [0:255];
  reg [15:0]  track_phase [0:255];
  reg         track_known [0:255];

  task automatic case_load(input string name);
    string prefix;
    integer f;
    integer r;
    case_name = name;
    prefix = {case_path, "/", name};
    for (f = 0; f < CASE_MAX_FRAMES + 8; f = f + 1) case_info[f] = 32'h0;
    $readmemh({prefix, ".info.hex"}, case_info, 0, 7);
    adc_set_count = case_info[0];
    case_gated = case_info[7][0];
    case_record_count = case_info[1];
    case_frame_count = case_info[2];
    if (case_frame_count > 0 && case_frame_count <= CASE_MAX_FRAMES)
      $readmemh({prefix, ".info.hex"}, case_info, 0, 7 + case_frame_count);
    if (adc_set_count == 0 || adc_set_count > ADC_MAX_SETS || case_record_count > CASE_MAX_RECORDS
        || case_frame_count > CASE_MAX_FRAMES)
      fatal($sformatf("case %s: bad header (%0d sets, %0d records, %0d frames)", name, adc_set_count,
                      case_record_count, case_frame_count));
    // a file shorter than its header leaves the marker in its last word
    adc_sets[adc_set_count - 1] = {160{1'b1}};
    $readmemh({prefix, ".adc.hex"}, adc_sets, 0, adc_set_count - 1);
    if (adc_sets[adc_set_count - 1] === {160{1'b1}})
      fatal($sformatf("case %s: fewer sets than its header gives", name));
    if (case_record_count > 0) begin
      case_records[case_record_count - 1] = {128{1'b1}};
      case_masks[case_record_count - 1] = 16'h0;
      $readmemh({prefix, ".rec.hex"}, case_records, 0, case_record_count - 1);
      $readmemh({prefix, ".chk.hex"}, case_masks, 0, case_record_count - 1);
      if (case_records[case_record_count - 1] === {128{1'b1}} || case_masks[case_record_count - 1] === 16'h0)
        fatal($sformatf("case %s: fewer records than its header gives", name));
    end

    // the good frames give the records, in order
    r = 0;
    for (f = 0; f < case_frame_count; f = f + 1) begin
      case_frame_end[f] = case_info[8 + f][23:0];
      case_frame_outcome[f] = case_info[8 + f][27:24];
      case_frame_cycle[f] = -1;
      frame_commits[f] = (case_frame_outcome[f] == FRAME_GOOD);
      frame_drops[f] = 0;
      if (case_info[8 + f][27:24] == FRAME_GOOD) begin
        if (r < CASE_MAX_RECORDS) case_record_frame[r] = f;
        r = r + 1;
      end
    end
    if (r != case_record_count)
      fatal($sformatf("case %s: %0d good frames for %0d records", name, r, case_record_count));
    $display("case %s: %0d sets, %0d records, %0d frames", name, adc_set_count, case_record_count, case_frame_count);
  endtask

  task automatic expect_clear;
    expect_count = 0;
    expect_next = 0;
  endtask

  task automatic expect_case_record(input integer index);
    if (expect_count >= EXPECT_MAX) fatal("expected-record list full");
    expect_data[expect_count] = case_records[index];
    expect_mask[expect_count] = case_masks[index];
    expect_frame[expect_count] = case_record_frame[index];
    expect_skip[expect_count] = 1'b0;
    expect_exact[expect_count] = 1'b0;
    expect_tolerance[expect_count] = PHASE_TOLERANCE;
    expect_count = expect_count + 1;
  endtask

  // A record the chip must repeat exactly, time stamp aside
  task automatic expect_exact_record(input [127:0] data, input integer frame);
    if (expect_count >= EXPECT_MAX) fatal("expected-record list full");
    expect_data[expect_count] = data;
    expect_mask[expect_count] = 16'h71FF;
    expect_frame[expect_count] = frame;
    expect_skip[expect_count] = 1'b0;
    expect_exact[expect_count] = 1'b1;
    expect_tolerance[expect_count] = PHASE_TOLERANCE;
    expect_count = expect_count + 1;
  endtask

  task automatic expect_case_records;
    integer i;
    for (i = 0; i < case_record_count; i = i + 1) expect_case_record(i);
  endtask

  // A record that the chip makes but must not deliver (dropped or abandoned)
  task automatic expect_mark_skipped(input integer position);
    expect_skip[position] = 1'b1;
  endtask

  function automatic integer phase_distance(input [15:0] a, input [15:0] b);
    reg [15:0] difference;
    difference = a - b;
    if (difference[15])
      phase_distance = 65536 - difference;
    else
      phase_distance = difference;
  endfunction

  function automatic [2:0] lane_of(input [15:0] phase, input [127:0] config_word);
    integer i;
    reg signed [15:0] edge_value;
    lane_of = 3'd0;
    for (i = 0; i < 4; i = i + 1) begin
      edge_value = config_word[64 + 16 * i +: 16];
      if ($signed(phase) >= edge_value) lane_of = lane_of + 3'd1;
    end
  endfunction

  // Change the expected lane of the remaining records to that of new lane edges
  task automatic expect_relane(input integer from, input [127:0] config_word);
    integer i;
    for (i = from; i < expect_count; i = i + 1)
      expect_data[i][63:56] = {5'b0, lane_of(expect_data[i][55:40], config_word)};
  endtask

  task automatic track_forget_all;
    integer i;
    for (i = 0; i < 256; i = i + 1) track_known[i] = 1'b0;
  endtask

  function automatic [7:0] id_hash(input [31:0] id);
    id_hash = id[7:0] ^ id[15:8] ^ id[23:16] ^ id[31:24];
  endfunction

  // Compare one received record with the next expected one
  task automatic expect_record(input [127:0] received);
    reg [127:0] wanted;
    reg [15:0] mask;
    reg [31:0] id;
    reg [7:0] entry;
    integer i;
    integer frame;
    integer stamp_wanted;
    integer stamp_got;
    string where;

    while (expect_next < expect_count && expect_skip[expect_next]) begin
      track_known[id_hash(expect_data[expect_next][39:8])] = 1'b0;
      expect_next = expect_next + 1;
    end
    if (expect_next >= expect_count) begin
      fail($sformatf("unexpected record %h", received));
    end else begin
      wanted = expect_data[expect_next];
      mask = expect_mask[expect_next];
      frame = expect_frame[expect_next];
      where = $sformatf("record %0d (frame %0d of %s)", expect_next, frame, case_name);
      for (i = 0; i < 15; i = i + 1) begin
        if (mask[i] && (expect_exact[expect_next] || !(i == 5 || i == 6 || i == 12 || i == 13))
            && received[8 * i +: 8] !== wanted[8 * i +: 8])
          fail($sformatf("%s byte %0d is %h, expected %h", where, i, received[8 * i +: 8], wanted[8 * i +: 8]));
      end
      if (received[63:56] !== {5'b0, lane_of(received[55:40], ring_loaded_config)})
        fail($sformatf("%s lane %0d for phase %0d", where, received[63:56], $signed(received[55:40])));
      if (mask[5] && mask[6] && phase_distance(received[55:40], wanted[55:40]) > expect_tolerance[expect_next])
        fail($sformatf("%s phase %0d, expected %0d", where, $signed(received[55:40]), $signed(wanted[55:40])));

      // previous phase: 0 for a new track, else the phase this track last reported
      id = received[39:8];
      entry = id_hash(id);
      if (mask[12] && mask[13]) begin
        if (wanted[0]) begin
          if (received[111:96] !== 16'h0)
            fail($sformatf("%s previous phase %h on a new track", where, received[111:96]));
        end else begin
          if (phase_distance(received[111:96], wanted[111:96]) > PHASE_TOLERANCE)
            fail($sformatf("%s previous phase %0d, expected %0d", where, $signed(received[111:96]),
                           $signed(wanted[111:96])));
          if (track_known[entry] && track_id[entry] == id && received[111:96] !== track_phase[entry])
            fail($sformatf("%s previous phase %h, the track last reported %h", where, received[111:96],
                           track_phase[entry]));
        end
      end
      track_id[entry] = id;
      track_phase[entry] = received[55:40];
      track_known[entry] = 1'b1;

      // time stamp from the time the closing flag was sent, within one count
      if (frame >= 0 && case_frame_cycle[frame] >= 0) begin
        stamp_wanted = (case_frame_cycle[frame] - stamp_origin_cycle) / 1024;
        stamp_got = received[95:72];
        if (stamp_got < stamp_wanted - 1 || stamp_got > stamp_wanted + 1)
          fail($sformatf("%s time stamp %0d, expected %0d +-1", where, stamp_got, stamp_wanted));
      end
      expect_next = expect_next + 1;
    end
  endtask

  task automatic expect_all_received(input string where);
    while (expect_next < expect_count && expect_skip[expect_next]) expect_next = expect_next + 1;
    if (expect_next != expect_count)
      fail($sformatf("%s: %0d of %0d expected records received", where, expect_next, expect_count));
  endtask

  // Line bits of a frame whose payload is the ID alone: 4 octets and the
  // FCS, LSB first, with a zero after every five ones
  function automatic integer id_frame_bits(input [31:0] id);
    reg [47:0] octets;
    reg [15:0] crc;
    integer i;
    integer ones;
    crc = 16'hFFFF;
    for (i = 0; i < 32; i = i + 1) begin
      if (crc[0] ^ id[i])
        crc = (crc >> 1) ^ 16'h8408;
      else
        crc = crc >> 1;
    end
    octets = {~crc, id};
    id_frame_bits = 48;
    ones = 0;
    for (i = 0; i < 48; i = i + 1) begin
      ones = octets[i] ? ones + 1 : 0;
      if (ones == 5) begin
        id_frame_bits = id_frame_bits + 1;
        ones = 0;
      end
    end
  endfunction

  // Counters across each frame of a case streamed once from its first set:
  // a snapshot inside the frame, one within 5 bit periods after it, when
  // no other frame can have ended, and one after its record is committed.
  task automatic check_frame_counters;
    integer f;
    integer j;
    integer e;
    integer lower;
    integer upper;
    integer in_frame;
    integer past_end;
    integer settled;
    integer record;
    reg [127:0] a;
    reg [127:0] b;
    reg [127:0] c;
    record = 0;
    for (f = 0; f < case_frame_count; f = f + 1) begin
      e = case_frame_end[f];
      lower = (f == 0) ? 0 : case_frame_end[f - 1] + 600;
      upper = (f == case_frame_count - 1) ? 32'h7FFF_FFFF : case_frame_end[f + 1] - 44;
      in_frame = -1;
      past_end = -1;
      settled = -1;
      for (j = 0; j < snapshot_count; j = j + 1) begin
        if (snapshot_set[j] >= lower && snapshot_set[j] <= e - 44) in_frame = j;
        if (past_end < 0 && snapshot_set[j] >= e + 60 && snapshot_set[j] <= e + 196) past_end = j;
        if (settled < 0 && snapshot_set[j] >= e + 600 && snapshot_set[j] <= upper) settled = j;
      end
      if (in_frame < 0 || past_end < 0 || settled < 0) begin
        fail($sformatf("bench: no snapshots around frame %0d of %s", f, case_name));
      end else begin
        a = snapshot_status[in_frame];
        b = snapshot_status[past_end];
        c = snapshot_status[settled];
        if (b[63:48] - a[63:48] != (case_frame_outcome[f] == 0) || b[79:64] - a[79:64] != (case_frame_outcome[f] == 1)
            || b[95:80] - a[95:80] != (case_frame_outcome[f] == 2))
          fail($sformatf("frame %0d of %s (outcome %0d): good, bad_crc, aborted went from %0d %0d %0d to %0d %0d %0d", f,
                         case_name, case_frame_outcome[f], a[63:48], a[79:64], a[95:80], b[63:48], b[79:64], b[95:80]));
        if (c[127:112] - a[127:112] != frame_commits[f] || c[111:96] - a[111:96] != frame_drops[f])
          fail($sformatf("frame %0d of %s: records committed +%0d, dropped +%0d, expected +%0d, +%0d", f, case_name,
                         c[127:112] - a[127:112], c[111:96] - a[111:96], frame_commits[f], frame_drops[f]));
      end
      if (case_frame_outcome[f] == FRAME_GOOD) begin
        if (past_end >= 0) check_burst_counters(f, record, past_end);
        record = record + 1;
      end
    end
  endtask

  // A burst whose frame is the ID alone has a known layout: 16 bit periods of
  // preamble, 8 of bit sync, two flags, the frame and the closing flag. Any
  // frame left open by the noise before is aborted in the first 8 bits of the
  // preamble, and the two opening flags make no frame, so from there to the
  // end of the burst only the burst's own frame may be counted.
  task automatic check_burst_counters(input integer f, input integer record, input integer past_end);
    integer start;
    integer j;
    integer quiet;
    reg [127:0] a;
    reg [127:0] b;
    if (case_records[record][119:112] == 8'd4) begin
      start = case_frame_end[f] - 40 * (48 + id_frame_bits(case_records[record][39:8]));
      if (f == 0 || case_frame_end[f - 1] + 100 < start + 9 * 40) begin
        quiet = -1;
        for (j = 0; j < snapshot_count; j = j + 1)
          if (quiet < 0 && snapshot_set[j] >= start + 9 * 40 && snapshot_set[j] <= start + 24 * 40 - 44) quiet = j;
        if (quiet < 0) begin
          fail($sformatf("bench: no snapshot in the bit sync of frame %0d of %s", f, case_name));
        end else begin
          a = snapshot_status[quiet];
          b = snapshot_status[past_end];
          if (b[63:48] - a[63:48] != 1 || b[79:64] != a[79:64] || b[95:80] != a[95:80])
            fail($sformatf("burst of frame %0d of %s: good, bad_crc, aborted went from %0d %0d %0d to %0d %0d %0d",
                           f, case_name, a[63:48], a[79:64], a[95:80], b[63:48], b[79:64], b[95:80]));
        end
      end
    end
  endtask
