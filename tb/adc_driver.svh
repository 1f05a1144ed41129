// ADC source: lane-serial DDR bus with its own adc_clk

  localparam integer ADC_MAX_SETS = 1 << 16;
  localparam integer ADC_IDLE = 10;

  reg [159:0] adc_sets [0:ADC_MAX_SETS-1];
  integer     adc_set_count;
  integer     adc_next_set;
  integer     adc_sets_sent;
  reg         adc_enable;
  reg         adc_start_now;
  reg         adc_cut_request;
  integer     adc_start_edge;
  reg [159:0] adc_word;
  integer     adc_transfer;
  real        adc_half_ns;
  integer     adc_rising_edges;

  // Idle adc_clk cycles after every adc_gap_every-th set (0: none), one and
  // two in turn. With adc_common set, every element carries element 0's
  // samples, times adc_gain and shifted right by adc_shift, and element k
  // turned by adc_turns[2k+1:2k] quarter turns, or zero where adc_blocked[k]
  // is set.
  integer     adc_gap_every;
  integer     adc_gap_left;
  reg         adc_common;
  integer     adc_gain;
  integer     adc_shift;
  reg [15:0]  adc_turns;
  reg [7:0]   adc_blocked;

  // Sample times j: I takes -Q (clipped to 511) and Q takes I
  function automatic [19:0] quarter_turn(input [19:0] sample);
    reg [9:0] negated;
    negated = (sample[19:10] == 10'h200) ? 10'h1FF : 10'd0 - sample[19:10];
    quarter_turn = {sample[9:0], negated};
  endfunction

  function automatic [159:0] common_word(input [19:0] sample);
    integer k;
    integer t;
    reg [19:0] element;
    reg signed [9:0] i_part;
    reg signed [9:0] q_part;
    reg signed [19:0] i_scaled;
    reg signed [19:0] q_scaled;
    i_part = sample[9:0];
    q_part = sample[19:10];
    i_scaled = i_part;
    q_scaled = q_part;
    i_part = (i_scaled * adc_gain) >>> adc_shift;
    q_part = (q_scaled * adc_gain) >>> adc_shift;
    for (k = 0; k < 8; k = k + 1) begin
      element = {q_part, i_part};
      for (t = 0; t < adc_turns[2 * k +: 2]; t = t + 1)
        element = quarter_turn(element);
      common_word[20 * k +: 20] = adc_blocked[k] ? 20'h0 : element;
    end
  endfunction

  // Which set goes out next, at a launch ahead of a rising edge
  task automatic adc_choose_start(output reg starts);
    starts = 1'b0;
    if (adc_cut_request && adc_transfer == 3) begin
      adc_cut_request = 1'b0;
      adc_sets_base = adc_sets_base + 1;
      starts = 1'b1;
    end else if (adc_start_edge >= 0 && adc_rising_edges + 1 >= adc_start_edge) begin
      if (adc_rising_edges + 1 > adc_start_edge)
        fail($sformatf("ADC set start at rising edge %0d missed", adc_start_edge));
      adc_start_edge = -1;
      adc_enable = 1'b1;
      starts = 1'b1;
    end else if (adc_start_now) begin
      adc_start_now = 1'b0;
      adc_enable = 1'b1;
      starts = 1'b1;
    end else if (adc_enable && adc_transfer >= 9) begin
      if (adc_transfer == 9 && adc_gap_every > 0 && adc_sets_sent % adc_gap_every == 0)
        adc_gap_left = 1 + (adc_sets_sent / adc_gap_every) % 2;
      if (adc_gap_left > 0)
        adc_gap_left = adc_gap_left - 1;
      else
        starts = 1'b1;
    end
  endtask

  // Lane 2k carries I of element k and lane 2k+1 its Q, MSB first
  task automatic adc_launch(input reg rising_next);
    integer lane;
    integer element;
    integer bit_index;
    reg starts;
    starts = 1'b0;
    if (rising_next) adc_choose_start(starts);
    if (starts) begin
      adc_transfer = 0;
      if (adc_next_set < adc_set_count) begin
        adc_word = adc_common ? common_word(adc_sets[adc_next_set][19:0]) : adc_sets[adc_next_set];
        adc_note_set(adc_next_set);
      end else begin
        adc_word = 160'h0;
      end
      adc_next_set = adc_next_set + 1;
      adc_sets_sent = adc_sets_sent + 1;
    end else if (adc_transfer < 9) begin
      adc_transfer = adc_transfer + 1;
    end else begin
      adc_transfer = ADC_IDLE;
    end

    if (adc_transfer == ADC_IDLE) begin
      adc_frame = 1'b0;
      adc_data = 16'h0;
    end else begin
      adc_frame = (adc_transfer == 0);
      for (lane = 0; lane < 16; lane = lane + 1) begin
        element = lane / 2;
        bit_index = 20 * element + 10 * (lane % 2) + 9 - adc_transfer;
        adc_data[lane] = adc_word[bit_index];
      end
    end
  endtask

  // Data is launched ADC_LAUNCH_NS after each edge and sampled at the next one
  initial begin : adc_source
    adc_clk = 1'b0;
    adc_frame = 1'b0;
    adc_data = 16'h0;
    wait (clocks_running);
    forever begin
      #(ADC_LAUNCH_NS);
      adc_launch(1'b1);
      #(adc_half_ns - ADC_LAUNCH_NS);
      adc_clk = 1'b1;
      adc_rising_edges = adc_rising_edges + 1;
      #(ADC_LAUNCH_NS);
      adc_launch(1'b0);
      #(adc_half_ns - ADC_LAUNCH_NS);
      adc_clk = 1'b0;
    end
  end

  // Finish the set on the bus, then leave the bus idle
  task automatic adc_stop;
    adc_enable = 1'b0;
    adc_start_now = 1'b0;
    adc_start_edge = -1;
    wait (adc_transfer == ADC_IDLE);
  endtask

  task automatic adc_wait_set(input integer index);
    wait (adc_next_set > index);
  endtask
