// Loop engine: carrier and subcarrier loops, bit timing, combining, buffer writes.
// After every bit end the engine visits the eight elements twice. In the first
// pass the CORDIC measures the angle of each prompt; the angle is the carrier
// phase error, and its change over the bit against the NCO's own advance drives
// a frequency-locked assist until the phase loop holds. The early and late
// magnitudes give the subcarrier error. New NCO increments go back to the front
// end, and the prompt enters the combined sum. In the second pass the sign of
// the completed sum updates each element's alignment accumulator, each prompt
// is rotated back by its NCO phase (and negated if its subcarrier sits half a
// cycle from the reference element's), and the result is written into the
// front end's prompt register, which is the buffer word. All eight buffers are
// then written together with the combined bit.
module loop_engine (
    input  wire         clk,
    input  wire         rst_n,

    // sample bus timing
    input  wire         set_valid,

    // configuration
    input  wire [3:0]   cfg_carrier_kp,
    input  wire [3:0]   cfg_carrier_ki,
    input  wire [3:0]   cfg_sub_k,
    input  wire [23:0]  cfg_carrier_step,
    input  wire [15:0]  cfg_subcarrier_step,
    input  wire [3:0]   cfg_bit_cycles,

    // front-end broadcast
    output wire         cycle_end,
    output wire         bit_end,
    output wire [2:0]   loop_element,
    output wire         loop_write_increment,
    output wire [23:0]  loop_carrier_increment,
    output wire [15:0]  loop_subcarrier_increment,
    output wire         loop_write_prompt,
    output wire [31:0]  loop_prompt,

    // front-end results, element k at slice k
    input  wire [255:0] element_prompt,
    input  wire [255:0] element_early,
    input  wire [255:0] element_late,
    input  wire [79:0]  element_carrier_phase,
    input  wire [31:0]  element_subcarrier_phase,
    input  wire [7:0]   element_cycle_flip,

    // frame recovery
    output wire         bit_valid,
    output wire         bit_symbol,
    input  wire [9:0]   buf_addr,

    // element buffers
    output wire         buf_we,
    output wire [8:0]   buf_waddr,
    output wire [255:0] buf_wdata
);

    // Slot timing, as in the front ends
    reg  [3:0] step_q;
    reg        odd_q;
    wire [3:0] step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= 4'd15;
        end else if (set_valid) begin
            step_q <= 4'd1;
        end else if (step_q != 4'd15) begin
            step_q <= step_q + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_q <= 1'b1;
        end else if (set_valid) begin
            odd_q <= !odd_q;
        end
    end

    assign step = set_valid ? 4'd0 : step_q;

    // Frame state from frame recovery
    // Buffer address 1023 means that no frame is open. Below 512 the bit is
    // also written into the buffers. Every closing flag opens a frame, and it can
    // last through the gap and the next burst's preamble and bit sync, where the
    // boundary must still be free to move. The bit timing therefore takes a frame
    // as open only from line bit 40 after its flag.
    wire frame_open;
    wire buffered;

    assign frame_open = (buf_addr >= 10'd40) && (buf_addr != 10'd1023);
    assign buffered = !buf_addr[9];

    // Sequencer
    localparam [4:0] IDLE = 5'd0;
    localparam [4:0] MEASURE_LOAD = 5'd1;
    localparam [4:0] MEASURE_START = 5'd2;
    localparam [4:0] MEASURE_WAIT = 5'd3;
    localparam [4:0] CARRIER_1 = 5'd4;
    localparam [4:0] CARRIER_2 = 5'd5;
    localparam [4:0] CARRIER_3 = 5'd6;
    localparam [4:0] CARRIER_4 = 5'd7;
    localparam [4:0] CARRIER_5 = 5'd8;
    localparam [4:0] CARRIER_6 = 5'd9;
    localparam [4:0] CARRIER_7 = 5'd10;
    localparam [4:0] ROTATE_LOAD = 5'd11;
    localparam [4:0] ROTATE_START = 5'd12;
    localparam [4:0] ROTATE_WAIT = 5'd13;
    localparam [4:0] STORE = 5'd14;
    localparam [4:0] FINISH = 5'd15;

    reg  [4:0] state_q;
    reg  [2:0] element_q;
    reg  [3:0] wait_q;
    wire       bit_start;
    wire       cordic_done;
    wire       increment_free;
    reg        increment_pending_q;
    wire       increment_issue;

    // Increment writes go out only at steps 5 to 9, so they reach the front ends
    // at steps 6 to 10 and never between the two halves of a carrier phase add.
    assign increment_issue = increment_pending_q && (step >= 4'd5) && (step <= 4'd9);
    assign increment_free = !increment_pending_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            element_q <= 3'd0;
            wait_q <= 4'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    element_q <= 3'd0;
                    if (bit_start) begin
                        state_q <= MEASURE_LOAD;
                    end
                end
                MEASURE_LOAD: state_q <= MEASURE_START;
                MEASURE_START: begin
                    wait_q <= 4'd0;
                    state_q <= MEASURE_WAIT;
                end
                MEASURE_WAIT: begin
                    if (wait_q != 4'd15) begin
                        wait_q <= wait_q + 4'd1;
                    end
                    if (cordic_done) begin
                        state_q <= CARRIER_1;
                    end
                end
                CARRIER_1: state_q <= CARRIER_2;
                CARRIER_2: state_q <= CARRIER_3;
                CARRIER_3: state_q <= CARRIER_4;
                CARRIER_4: state_q <= CARRIER_5;
                CARRIER_5: state_q <= CARRIER_6;
                CARRIER_6: state_q <= CARRIER_7;
                CARRIER_7: begin
                    if (increment_free) begin
                        element_q <= element_q + 3'd1;
                        if (element_q == 3'd7) begin
                            state_q <= ROTATE_LOAD;
                        end else begin
                            state_q <= MEASURE_LOAD;
                        end
                    end
                end
                ROTATE_LOAD: state_q <= ROTATE_START;
                ROTATE_START: begin
                    wait_q <= 4'd0;
                    state_q <= ROTATE_WAIT;
                end
                ROTATE_WAIT: begin
                    if (wait_q != 4'd15) begin
                        wait_q <= wait_q + 4'd1;
                    end
                    if (cordic_done) begin
                        state_q <= STORE;
                    end
                end
                STORE: begin
                    if (increment_free) begin
                        element_q <= element_q + 3'd1;
                        if (element_q == 3'd7) begin
                            state_q <= FINISH;
                        end else begin
                            state_q <= ROTATE_LOAD;
                        end
                    end
                end
                FINISH: state_q <= IDLE;
                default: state_q <= IDLE;
            endcase
        end
    end

    wire busy;

    assign busy = (state_q != IDLE);

    // Element data
    // The element's front-end results are copied into registers in the load
    // state, so that the wide element select is never in front of an adder.
    reg  [15:0] prompt_i;
    reg  [15:0] prompt_q;
    reg  [15:0] early_i;
    reg  [15:0] early_q;
    reg  [15:0] late_i;
    reg  [15:0] late_q;
    reg  [9:0]  carrier_phase;
    reg  [3:0]  subcarrier_phase;
    wire        load;

    assign load = (state_q == MEASURE_LOAD) || (state_q == ROTATE_LOAD);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_i <= 16'd0;
            prompt_q <= 16'd0;
            early_i <= 16'd0;
            early_q <= 16'd0;
            late_i <= 16'd0;
            late_q <= 16'd0;
            carrier_phase <= 10'd0;
            subcarrier_phase <= 4'd0;
        end else if (load) begin
            prompt_i <= element_prompt[32*element_q+:16];
            prompt_q <= element_prompt[32*element_q+16+:16];
            early_i <= element_early[32*element_q+:16];
            early_q <= element_early[32*element_q+16+:16];
            late_i <= element_late[32*element_q+:16];
            late_q <= element_late[32*element_q+16+:16];
            carrier_phase <= element_carrier_phase[10*element_q+:10];
            subcarrier_phase <= element_subcarrier_phase[4*element_q+:4];
        end
    end

    // Bit timing
    reg  [15:0] reference_correction_q;

    bit_timing u_bit_timing (
        .clk                  (clk),
        .rst_n                (rst_n),
        .set_valid            (set_valid),
        .step                 (step),
        .odd                  (odd_q),
        .cfg_subcarrier_step  (cfg_subcarrier_step),
        .cfg_bit_cycles       (cfg_bit_cycles),
        .reference_correction (reference_correction_q),
        .frame_open           (frame_open),
        .busy                 (busy),
        .cycle_flip           (element_cycle_flip),
        .cycle_end            (cycle_end),
        .bit_end              (bit_end),
        .bit_start            (bit_start)
    );

    // CORDIC
    wire        cordic_start;
    wire        cordic_vectoring;
    wire [15:0] cordic_x;
    wire [15:0] cordic_y;
    wire [15:0] cordic_angle;

    assign cordic_start = (state_q == MEASURE_START) || (state_q == ROTATE_START);
    assign cordic_vectoring = (state_q == MEASURE_START);

    prompt_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (cordic_start),
        .vectoring (cordic_vectoring),
        .x_in      (prompt_i),
        .y_in      (prompt_q),
        .angle_in  ({carrier_phase, 6'd0}),
        .done      (cordic_done),
        .x_out     (cordic_x),
        .y_out     (cordic_y),
        .angle_out (cordic_angle)
    );

    // Subcarrier error
    // Computed while the CORDIC runs: (|E| - |L|) normalized by a power of two
    // near |E| + |L|, then scaled by the loop shift. One's complement
    // magnitudes are used, which are off by at most one LSB per component.
    // A quarter cycle from lock the discriminator is zero and flat (the prompt
    // correlates to nothing while early and late are equal), so an element can
    // sit there for hundreds of bits. Whenever 4|P| < 3 min(|E|, |L|) the loop
    // therefore steps by an eighth of a cycle over the next bit instead.
    localparam [15:0] EIGHTH_CYCLE_PER_SAMPLE = 16'd205;

    reg  [16:0] early_magnitude_q;
    reg  [16:0] late_magnitude_q;
    reg  [16:0] prompt_magnitude_q;
    reg  [16:0] smaller_magnitude_q;
    reg  [18:0] smaller_three_q;
    reg         kick_q;
    reg  [17:0] sub_error_q;
    reg  [17:0] sub_total_q;
    reg  [4:0]  sub_leading_q;
    reg  [16:0] sub_normal_q;
    reg  [15:0] sub_correction_q;
    reg  [15:0] sub_increment_q;

    // Position of the leading one of the total
    reg [4:0] sub_leading;
    integer b;

    always @(*) begin
        sub_leading = 5'd0;
        for (b = 0; b < 18; b = b + 1) begin
            if (sub_total_q[b]) begin
                sub_leading = b[4:0];
            end
        end
    end

    // Normalization by 2^(15 - leading): the error moves up by 15 and back down
    // by the leading position, so a single right shifter serves both
    // directions. The quotient stays within 17 bits.
    wire signed [32:0] sub_error_raised;
    wire signed [32:0] sub_normal_wide;
    wire signed [16:0] sub_normal_signed;
    wire signed [16:0] sub_scaled;

    assign sub_error_raised = {sub_error_q, 15'd0};
    assign sub_normal_wide = sub_error_raised >>> sub_leading_q;
    assign sub_normal_signed = sub_normal_q;
    assign sub_scaled = sub_normal_signed >>> cfg_sub_k;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_magnitude_q <= 17'd0;
            late_magnitude_q <= 17'd0;
            sub_error_q <= 18'd0;
            sub_total_q <= 18'd0;
            sub_leading_q <= 5'd0;
            sub_normal_q <= 17'd0;
            sub_correction_q <= 16'd0;
            sub_increment_q <= 16'd0;
            prompt_magnitude_q <= 17'd0;
            smaller_magnitude_q <= 17'd0;
            smaller_three_q <= 19'd0;
            kick_q <= 1'b0;
        end else if (state_q == MEASURE_WAIT) begin
            case (wait_q)
                4'd0: begin
                    early_magnitude_q <= {1'b0, early_i ^ {16{early_i[15]}}} + {1'b0, early_q ^ {16{early_q[15]}}};
                    late_magnitude_q <= {1'b0, late_i ^ {16{late_i[15]}}} + {1'b0, late_q ^ {16{late_q[15]}}};
                    prompt_magnitude_q <= {1'b0, prompt_i ^ {16{prompt_i[15]}}} + {1'b0, prompt_q ^ {16{prompt_q[15]}}};
                end
                4'd1: begin
                    sub_error_q <= {1'b0, early_magnitude_q} - {1'b0, late_magnitude_q};
                    sub_total_q <= {1'b0, early_magnitude_q} + {1'b0, late_magnitude_q};
                    smaller_magnitude_q <= (early_magnitude_q < late_magnitude_q) ? early_magnitude_q : late_magnitude_q;
                end
                4'd2: begin
                    sub_leading_q <= sub_leading;
                    smaller_three_q <= {2'b00, smaller_magnitude_q} + {1'b0, smaller_magnitude_q, 1'b0};
                end
                4'd3: begin
                    sub_normal_q <= sub_normal_wide[16:0];
                    kick_q <= ({prompt_magnitude_q, 2'b00} < smaller_three_q);
                end
                4'd4: begin
                    sub_correction_q <= kick_q ? EIGHTH_CYCLE_PER_SAMPLE : sub_scaled[15:0];
                end
                4'd5: begin
                    sub_increment_q <= {1'b0, cfg_subcarrier_step[15:1]} + sub_correction_q;
                end
                default: begin
                    sub_leading_q <= sub_leading_q;
                end
            endcase
        end
    end

    // Per-element loop state
    // Each element keeps its frequency word (two carrier phase LSB per sample,
    // limited to about 30 kHz either way), the top 12 bits of its last received
    // angle and its phase lock count.
    reg  [127:0] frequency_q;
    reg  [95:0]  previous_angle_q;
    reg  [23:0]  lock_q;
    reg  [15:0]  frequency;
    reg  [11:0]  previous_angle;
    reg  [2:0]   lock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= 16'd0;
            previous_angle <= 12'd0;
            lock <= 3'd0;
        end else if (state_q == MEASURE_LOAD) begin
            frequency <= frequency_q[16*element_q+:16];
            previous_angle <= previous_angle_q[12*element_q+:12];
            lock <= lock_q[3*element_q+:3];
        end
    end

    // Carrier loop steps
    reg  [15:0] phase_error_q;
    reg  [15:0] received_angle_q;
    reg  [23:0] base_q;
    reg  [15:0] advance_q;
    reg  [15:0] angle_change_q;
    reg  [15:0] frequency_error_q;
    reg  [2:0]  lock_next_q;
    reg  [17:0] frequency_sum_q;
    reg  [17:0] frequency_total_q;
    reg  [15:0] frequency_next_q;
    reg  [23:0] increment_base_q;
    reg  [23:0] proportional_q;

    wire [15:0] folded_angle;
    wire [23:0] frequency_doubled;
    wire [20:0] base_times_five;
    wire [15:0] angle_error;
    wire [15:0] folded_error;
    wire signed [17:0] phase_error_wide;
    wire signed [17:0] integral_step;
    wire signed [18:0] phase_error_scaled;
    wire signed [18:0] proportional_step;
    wire [17:0] frequency_assist;
    wire signed [17:0] frequency_total_signed;
    wire        phase_close;
    wire        assist;
    wire [23:0] frequency_next_doubled;

    // Angle folded by half a turn into [-1/4, 1/4): the Costas phase error
    assign folded_angle = {cordic_angle[14], cordic_angle[14:0]};
    assign frequency_doubled = {{7{frequency[15]}}, frequency, 1'b0};
    assign base_times_five = base_q[20:0] + {base_q[18:0], 2'b00};
    assign angle_error = angle_change_q - advance_q;
    assign folded_error = {angle_error[14], angle_error[14:0]};
    assign phase_error_wide = {phase_error_q, 2'b00};
    assign integral_step = phase_error_wide >>> cfg_carrier_ki;
    assign phase_error_scaled = {phase_error_q, 3'b000};
    assign proportional_step = phase_error_scaled >>> cfg_carrier_kp;
    assign phase_close = ((phase_error_q ^ {16{phase_error_q[15]}}) < 16'd4096);
    assign assist = (lock_next_q < 3'd4);
    assign frequency_assist = assist ? {{1{frequency_error_q[15]}}, frequency_error_q, 1'b0} : 18'd0;
    assign frequency_total_signed = frequency_total_q;
    assign frequency_next_doubled = {{7{frequency_next_q[15]}}, frequency_next_q, 1'b0};

    localparam signed [17:0] FREQUENCY_LIMIT = 18'sd25000;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_error_q <= 16'd0;
            received_angle_q <= 16'd0;
            base_q <= 24'd0;
            advance_q <= 16'd0;
            angle_change_q <= 16'd0;
            frequency_error_q <= 16'd0;
            lock_next_q <= 3'd0;
            frequency_sum_q <= 18'd0;
            frequency_total_q <= 18'd0;
            frequency_next_q <= 16'd0;
            increment_base_q <= 24'd0;
            proportional_q <= 24'd0;
        end else begin
            case (state_q)
                CARRIER_1: begin
                    phase_error_q <= folded_angle;
                    received_angle_q <= cordic_angle + {carrier_phase, 6'd0};
                    base_q <= cfg_carrier_step + frequency_doubled;
                end
                CARRIER_2: begin
                    advance_q <= base_times_five[20:5];
                    angle_change_q <= received_angle_q - {previous_angle, 4'd0};
                end
                CARRIER_3: begin
                    frequency_error_q <= folded_error;
                    if (phase_close) begin
                        lock_next_q <= (lock == 3'd7) ? 3'd7 : lock + 3'd1;
                    end else begin
                        lock_next_q <= (lock == 3'd0) ? 3'd0 : lock - 3'd1;
                    end
                    frequency_sum_q <= {{2{frequency[15]}}, frequency} + integral_step;
                end
                CARRIER_4: begin
                    frequency_total_q <= frequency_sum_q + frequency_assist;
                end
                CARRIER_5: begin
                    if (frequency_total_signed > FREQUENCY_LIMIT) begin
                        frequency_next_q <= FREQUENCY_LIMIT[15:0];
                    end else if (frequency_total_signed < -FREQUENCY_LIMIT) begin
                        frequency_next_q <= 16'd0 - FREQUENCY_LIMIT[15:0];
                    end else begin
                        frequency_next_q <= frequency_total_q[15:0];
                    end
                end
                CARRIER_6: begin
                    increment_base_q <= cfg_carrier_step + frequency_next_doubled;
                    proportional_q <= {{5{proportional_step[18]}}, proportional_step};
                end
                default: begin
                    proportional_q <= proportional_q;
                end
            endcase
        end
    end

    // State write-back at the sixth carrier step
    // The element's words are written through a decode per element, not a
    // variable part-select, because Yosys turns that into a shift whose netlist
    // form Verilator simulates wrongly (it mishandles a partly out-of-range part-select).
    wire [127:0] frequency_written;
    wire [95:0]  previous_angle_written;
    wire [23:0]  lock_written;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_state
            assign frequency_written[16*k+15:16*k] = (element_q == k) ? frequency_next_q : frequency_q[16*k+15:16*k];
            assign previous_angle_written[12*k+11:12*k] = (element_q == k) ? received_angle_q[15:4] : previous_angle_q[12*k+11:12*k];
            assign lock_written[3*k+2:3*k] = (element_q == k) ? lock_next_q : lock_q[3*k+2:3*k];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency_q <= 128'd0;
            previous_angle_q <= 96'd0;
            lock_q <= 24'd0;
        end else if (state_q == CARRIER_6) begin
            frequency_q <= frequency_written;
            previous_angle_q <= previous_angle_written;
            lock_q <= lock_written;
        end
    end

    // Reference element's subcarrier correction for the common cycle grid
    wire [2:0] reference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_correction_q <= 16'd0;
        end else if ((state_q == CARRIER_6) && (element_q == reference)) begin
            reference_correction_q <= sub_correction_q;
        end
    end

    // Combining
    wire decision;

    element_combiner u_combiner (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (bit_start),
        .prepare    (state_q == MEASURE_START),
        .measure    (state_q == CARRIER_1),
        .decay      (state_q == CARRIER_2),
        .level      (state_q == CARRIER_3),
        .best       (state_q == CARRIER_4),
        .align      (state_q == ROTATE_START),
        .update     ((state_q == ROTATE_WAIT) && (wait_q == 4'd0)),
        .finish     (state_q == FINISH),
        .element    (element_q),
        .prompt_i   (prompt_i),
        .prompt_q   (prompt_q),
        .decision   (decision),
        .reference  (reference)
    );

    // Stored prompt sign
    // Negated when this element's subcarrier phase differs from the reference
    // element's by a quarter cycle or more.
    wire [3:0]  reference_subphase;
    wire [3:0]  subphase_difference;
    wire        negate;
    wire [15:0] stored_i;
    wire [15:0] stored_q;

    assign reference_subphase = element_subcarrier_phase[4*reference+:4];
    assign subphase_difference = subcarrier_phase - reference_subphase;
    assign negate = subphase_difference[3] ^ subphase_difference[2];
    assign stored_i = !negate ? cordic_x : ((cordic_x == 16'h8000) ? 16'h7FFF : (16'd0 - cordic_x));
    assign stored_q = !negate ? cordic_y : ((cordic_y == 16'h8000) ? 16'h7FFF : (16'd0 - cordic_y));

    // Loop bus
    reg  [2:0]  loop_element_q;
    reg         loop_write_increment_q;
    reg  [23:0] loop_carrier_increment_q;
    reg  [15:0] loop_subcarrier_increment_q;
    reg         loop_write_prompt_q;
    reg  [31:0] loop_prompt_q;
    reg  [2:0]  increment_element_q;
    reg  [31:0] stored_q_reg;
    reg         store_ready_q;
    wire        store_issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment_pending_q <= 1'b0;
            increment_element_q <= 3'd0;
        end else if ((state_q == CARRIER_7) && increment_free) begin
            increment_pending_q <= 1'b1;
            increment_element_q <= element_q;
        end else if (increment_issue) begin
            increment_pending_q <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_carrier_increment_q <= 24'd0;
            loop_subcarrier_increment_q <= 16'd0;
        end else if ((state_q == CARRIER_7) && increment_free) begin
            loop_carrier_increment_q <= increment_base_q + proportional_q;
            loop_subcarrier_increment_q <= sub_increment_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_q_reg <= 32'd0;
            store_ready_q <= 1'b0;
        end else if ((state_q == ROTATE_WAIT) && cordic_done) begin
            stored_q_reg <= {stored_q, stored_i};
            store_ready_q <= 1'b1;
        end else if (store_issue) begin
            store_ready_q <= 1'b0;
        end
    end

    assign store_issue = (state_q == STORE) && store_ready_q && increment_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_element_q <= 3'd0;
            loop_write_increment_q <= 1'b0;
            loop_write_prompt_q <= 1'b0;
            loop_prompt_q <= 32'd0;
        end else begin
            loop_write_increment_q <= increment_issue;
            loop_write_prompt_q <= store_issue;
            if (increment_issue) begin
                loop_element_q <= increment_element_q;
            end else if (store_issue) begin
                loop_element_q <= element_q;
                loop_prompt_q <= stored_q_reg;
            end
        end
    end

    assign loop_element = loop_element_q;
    assign loop_write_increment = loop_write_increment_q;
    assign loop_carrier_increment = loop_carrier_increment_q;
    assign loop_subcarrier_increment = loop_subcarrier_increment_q;
    assign loop_write_prompt = loop_write_prompt_q;
    assign loop_prompt = loop_prompt_q;

    // Bit and buffer write
    // FINISH follows the last prompt write by one cycle, so the front-end prompt
    // registers hold all eight stored prompts when buf_we is high.
    reg        bit_valid_q;
    reg        bit_symbol_q;
    reg        buf_we_q;
    reg  [8:0] buf_waddr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_valid_q <= 1'b0;
            bit_symbol_q <= 1'b0;
            buf_we_q <= 1'b0;
            buf_waddr_q <= 9'd0;
        end else begin
            bit_valid_q <= (state_q == FINISH);
            buf_we_q <= (state_q == FINISH) && buffered;
            if (state_q == FINISH) begin
                bit_symbol_q <= decision;
                buf_waddr_q <= buf_addr[8:0];
            end
        end
    end

    assign bit_valid = bit_valid_q;
    assign bit_symbol = bit_symbol_q;
    assign buf_we = buf_we_q;
    assign buf_waddr = buf_waddr_q;
    assign buf_wdata = element_prompt;

endmodule
