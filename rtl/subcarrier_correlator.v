// Decimator and subcarrier correlators of one front-end datapath.
// Two 16-bit lane adders (I and Q) are shared by every operation, each with its
// operands registered one cycle before the add because the kit's adders ripple
// and leave no room for a select in the same cycle: the decimated
// sample is the even mixer output plus the odd one, and it is then accumulated
// into the cycle prompt q, the early and late correlators, and at each common
// subcarrier cycle end into the bit prompt. The replicas are the square
// replicas of both sets of the decimated sample averaged (+1, 0 or -1), so a
// sample whose pair straddles a replica edge adds nothing. At the bit end the
// prompt, early and late sums move to the hold registers for the loop engine,
// which later writes the rotated prompt back into the prompt hold register.
module subcarrier_correlator #(
    parameter ELEMENTS = 1,
    parameter FIRST_ELEMENT = 0
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // slot timing (step 1 to 15 after set_valid)
    input  wire [3:0]             step,
    input  wire                   odd,

    // mixer outputs and replica octants
    input  wire [ELEMENTS*11-1:0] mix_i,
    input  wire [ELEMENTS*11-1:0] mix_q,
    input  wire [ELEMENTS*3-1:0]  octant_even,
    input  wire [ELEMENTS*3-1:0]  octant_odd,

    // loop engine
    input  wire                   cycle_end,
    input  wire                   bit_end,
    input  wire [2:0]             loop_element,
    input  wire                   loop_write_prompt,
    input  wire [31:0]            loop_prompt,

    // hold registers, {Q, I} per element
    output wire [ELEMENTS*32-1:0] prompt,
    output wire [ELEMENTS*32-1:0] early,
    output wire [ELEMENTS*32-1:0] late,
    output wire [ELEMENTS-1:0]    cycle_flip
);

    localparam OFFSET = 2 - ELEMENTS;

    localparam [2:0] OP_NONE = 3'd0;
    localparam [2:0] OP_DECIMATE = 3'd1;
    localparam [2:0] OP_CYCLE = 3'd2;
    localparam [2:0] OP_EARLY = 3'd3;
    localparam [2:0] OP_LATE = 3'd4;
    localparam [2:0] OP_PROMPT = 3'd5;

    // Operation schedule
    // Operands are prepared at these steps and the add follows in the next
    // cycle. The odd set decimates positions 0 and 1 at steps 5 and 6 and runs
    // position 0 from step 7. The following even set runs position 1 from step 1
    // and loads the even mixer outputs at step 5. The last add of position 0
    // falls in the cycle after step 10, which may already be the next set's
    // set_valid cycle, and that is safe because the add does not look at the
    // step.
    reg [2:0] operation;
    reg       position;

    always @(*) begin
        operation = OP_NONE;
        position = 1'b0;
        if (odd) begin
            case (step)
                4'd5: begin
                    operation = OP_DECIMATE;
                    position = 1'b0;
                end
                4'd6: begin
                    operation = OP_DECIMATE;
                    position = 1'b1;
                end
                4'd7: begin
                    operation = OP_CYCLE;
                    position = 1'b0;
                end
                4'd8: begin
                    operation = OP_EARLY;
                    position = 1'b0;
                end
                4'd9: begin
                    operation = OP_LATE;
                    position = 1'b0;
                end
                4'd10: begin
                    operation = OP_PROMPT;
                    position = 1'b0;
                end
                default: begin
                    operation = OP_NONE;
                    position = 1'b0;
                end
            endcase
        end else begin
            case (step)
                4'd1: begin
                    operation = OP_CYCLE;
                    position = 1'b1;
                end
                4'd2: begin
                    operation = OP_EARLY;
                    position = 1'b1;
                end
                4'd3: begin
                    operation = OP_LATE;
                    position = 1'b1;
                end
                4'd4: begin
                    operation = OP_PROMPT;
                    position = 1'b1;
                end
                default: begin
                    operation = OP_NONE;
                    position = 1'b1;
                end
            endcase
        end
    end

    wire load_even;

    assign load_even = !odd && (step == 4'd5);

    // Per-position values gathered for the lane operands
    wire [23:0] sample_i_all;
    wire [23:0] sample_q_all;
    wire [21:0] mix_i_all;
    wire [21:0] mix_q_all;
    wire [31:0] cycle_i_all;
    wire [31:0] cycle_q_all;
    wire [31:0] early_i_all;
    wire [31:0] early_q_all;
    wire [31:0] late_i_all;
    wire [31:0] late_q_all;
    wire [31:0] bit_i_all;
    wire [31:0] bit_q_all;
    wire [5:0]  octant_even_all;
    wire [5:0]  octant_odd_all;

    // Replica of the prepared operation
    wire [2:0] octant_a;
    wire [2:0] octant_b;
    wire [2:0] octant_a_early;
    wire [2:0] octant_b_early;
    wire [2:0] octant_a_late;
    wire [2:0] octant_b_late;
    wire       prompt_a;
    wire       prompt_b;
    wire       early_a;
    wire       early_b;
    wire       late_a;
    wire       late_b;
    reg        replica_a;
    reg        replica_b;

    assign octant_a = position ? octant_even_all[5:3] : octant_even_all[2:0];
    assign octant_b = position ? octant_odd_all[5:3] : octant_odd_all[2:0];
    assign octant_a_early = octant_a + 3'd1;
    assign octant_b_early = octant_b + 3'd1;
    assign octant_a_late = octant_a - 3'd1;
    assign octant_b_late = octant_b - 3'd1;

    // A square replica sign(cos) is positive in octants 6, 7, 0 and 1.
    assign prompt_a = ~(octant_a[2] ^ octant_a[1]);
    assign prompt_b = ~(octant_b[2] ^ octant_b[1]);
    assign early_a = ~(octant_a_early[2] ^ octant_a_early[1]);
    assign early_b = ~(octant_b_early[2] ^ octant_b_early[1]);
    assign late_a = ~(octant_a_late[2] ^ octant_a_late[1]);
    assign late_b = ~(octant_b_late[2] ^ octant_b_late[1]);

    always @(*) begin
        case (operation)
            OP_EARLY: begin
                replica_a = early_a;
                replica_b = early_b;
            end
            OP_LATE: begin
                replica_a = late_a;
                replica_b = late_b;
            end
            default: begin
                replica_a = prompt_a;
                replica_b = prompt_b;
            end
        endcase
    end

    wire replica_zero;
    wire replica_negative;

    assign replica_zero = replica_a ^ replica_b;
    assign replica_negative = !replica_a;

    // Lane operands
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire [15:0] sample_i_wide;
    wire [15:0] sample_q_wide;
    reg  [15:0] lane_a_i;
    reg  [15:0] lane_a_q;
    reg  [15:0] lane_b_i;
    reg  [15:0] lane_b_q;
    reg         lane_subtract;

    assign sample_i = position ? sample_i_all[23:12] : sample_i_all[11:0];
    assign sample_q = position ? sample_q_all[23:12] : sample_q_all[11:0];
    assign sample_i_wide = {{4{sample_i[11]}}, sample_i};
    assign sample_q_wide = {{4{sample_q[11]}}, sample_q};

    always @(*) begin
        lane_a_i = 16'd0;
        lane_a_q = 16'd0;
        lane_b_i = 16'd0;
        lane_b_q = 16'd0;
        lane_subtract = 1'b0;
        case (operation)
            OP_DECIMATE: begin
                lane_a_i = sample_i_wide;
                lane_a_q = sample_q_wide;
                lane_b_i = position ? {{5{mix_i_all[21]}}, mix_i_all[21:11]} : {{5{mix_i_all[10]}}, mix_i_all[10:0]};
                lane_b_q = position ? {{5{mix_q_all[21]}}, mix_q_all[21:11]} : {{5{mix_q_all[10]}}, mix_q_all[10:0]};
            end
            OP_CYCLE: begin
                lane_a_i = position ? cycle_i_all[31:16] : cycle_i_all[15:0];
                lane_a_q = position ? cycle_q_all[31:16] : cycle_q_all[15:0];
                lane_b_i = replica_zero ? 16'd0 : sample_i_wide;
                lane_b_q = replica_zero ? 16'd0 : sample_q_wide;
                lane_subtract = replica_negative && !replica_zero;
            end
            OP_EARLY: begin
                lane_a_i = position ? early_i_all[31:16] : early_i_all[15:0];
                lane_a_q = position ? early_q_all[31:16] : early_q_all[15:0];
                lane_b_i = replica_zero ? 16'd0 : sample_i_wide;
                lane_b_q = replica_zero ? 16'd0 : sample_q_wide;
                lane_subtract = replica_negative && !replica_zero;
            end
            OP_LATE: begin
                lane_a_i = position ? late_i_all[31:16] : late_i_all[15:0];
                lane_a_q = position ? late_q_all[31:16] : late_q_all[15:0];
                lane_b_i = replica_zero ? 16'd0 : sample_i_wide;
                lane_b_q = replica_zero ? 16'd0 : sample_q_wide;
                lane_subtract = replica_negative && !replica_zero;
            end
            OP_PROMPT: begin
                lane_a_i = position ? bit_i_all[31:16] : bit_i_all[15:0];
                lane_a_q = position ? bit_q_all[31:16] : bit_q_all[15:0];
                lane_b_i = position ? cycle_i_all[31:16] : cycle_i_all[15:0];
                lane_b_q = position ? cycle_q_all[31:16] : cycle_q_all[15:0];
            end
            default: begin
                lane_a_i = 16'd0;
                lane_a_q = 16'd0;
                lane_b_i = 16'd0;
                lane_b_q = 16'd0;
            end
        endcase
    end

    // Operand registers
    reg  [15:0] operand_a_i_q;
    reg  [15:0] operand_a_q_q;
    reg  [15:0] operand_b_i_q;
    reg  [15:0] operand_b_q_q;
    reg         subtract_q;
    reg  [2:0]  executing_q;
    reg         executing_position_q;
    reg         executing_content_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a_i_q <= 16'd0;
            operand_a_q_q <= 16'd0;
            operand_b_i_q <= 16'd0;
            operand_b_q_q <= 16'd0;
            subtract_q <= 1'b0;
            executing_q <= OP_NONE;
            executing_position_q <= 1'b0;
            executing_content_q <= 1'b0;
        end else begin
            operand_a_i_q <= lane_a_i;
            operand_a_q_q <= lane_a_q;
            operand_b_i_q <= lane_b_i;
            operand_b_q_q <= lane_b_q;
            subtract_q <= lane_subtract;
            executing_q <= operation;
            executing_position_q <= position;
            executing_content_q <= !replica_zero;
        end
    end

    // Dominant component of the cycle prompt
    // In a prompt operation operand b holds the cycle prompt. Its larger
    // component (one's complement magnitudes) is the one whose sign change
    // counts as a symbol transition, which works before and after carrier lock.
    wire [15:0] magnitude_i;
    wire [15:0] magnitude_q;
    wire        dominant_q;

    assign magnitude_i = operand_b_i_q ^ {16{operand_b_i_q[15]}};
    assign magnitude_q = operand_b_q_q ^ {16{operand_b_q_q[15]}};
    assign dominant_q = (magnitude_q > magnitude_i);

    // Size of the cycle prompt: the position of the leading one of its larger
    // component
    wire [15:0] dominant_magnitude;
    reg  [3:0]  cycle_size;
    integer     bit_index;

    assign dominant_magnitude = dominant_q ? magnitude_q : magnitude_i;

    always @(*) begin
        cycle_size = 4'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
            if (dominant_magnitude[bit_index]) begin
                cycle_size = bit_index[3:0];
            end
        end
    end

    // Lane adders
    wire [15:0] lane_sum_i;
    wire [15:0] lane_sum_q;

    assign lane_sum_i = operand_a_i_q + (subtract_q ? ~operand_b_i_q : operand_b_i_q) + subtract_q;
    assign lane_sum_q = operand_a_q_q + (subtract_q ? ~operand_b_q_q : operand_b_q_q) + subtract_q;

    generate
        if (ELEMENTS == 1) begin : g_single
            assign sample_i_all[11:0] = 12'd0;
            assign sample_q_all[11:0] = 12'd0;
            assign mix_i_all[10:0] = 11'd0;
            assign mix_q_all[10:0] = 11'd0;
            assign cycle_i_all[15:0] = 16'd0;
            assign cycle_q_all[15:0] = 16'd0;
            assign early_i_all[15:0] = 16'd0;
            assign early_q_all[15:0] = 16'd0;
            assign late_i_all[15:0] = 16'd0;
            assign late_q_all[15:0] = 16'd0;
            assign bit_i_all[15:0] = 16'd0;
            assign bit_q_all[15:0] = 16'd0;
            assign octant_even_all[2:0] = 3'd0;
            assign octant_odd_all[2:0] = 3'd0;
        end
    endgenerate

    // Element state
    genvar e;
    generate
        for (e = 0; e < ELEMENTS; e = e + 1) begin : g_element
            localparam POSITION = e + OFFSET;
            localparam [0:0] POSITION_BIT = e + OFFSET;
            localparam [2:0] ELEMENT_INDEX = FIRST_ELEMENT + e;

            reg [11:0] sample_i_q;
            reg [11:0] sample_q_q;
            reg [15:0] cycle_i_q;
            reg [15:0] cycle_q_q;
            reg [15:0] early_i_q;
            reg [15:0] early_q_q;
            reg [15:0] late_i_q;
            reg [15:0] late_q_q;
            reg [15:0] bit_i_q;
            reg [15:0] bit_q_q;
            reg [31:0] prompt_hold_q;
            reg [31:0] early_hold_q;
            reg [31:0] late_hold_q;
            reg        content_q;
            reg        sign_i_q;
            reg        sign_q_q;
            reg        flip_q;
            reg  [3:0] size_q;
            wire       significant;

            wire active;
            wire cycle_done;
            wire bit_done;
            wire dump_write;
            wire [10:0] own_mix_i;
            wire [10:0] own_mix_q;

            assign active = (executing_position_q == POSITION_BIT);
            assign cycle_done = (executing_q == OP_PROMPT) && active && cycle_end;
            assign bit_done = cycle_done && bit_end;
            assign dump_write = loop_write_prompt && (loop_element == ELEMENT_INDEX);
            assign own_mix_i = mix_i[11*e+10:11*e];
            assign own_mix_q = mix_q[11*e+10:11*e];

            // Decimation
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample_i_q <= 12'd0;
                    sample_q_q <= 12'd0;
                end else if (load_even) begin
                    sample_i_q <= {own_mix_i[10], own_mix_i};
                    sample_q_q <= {own_mix_q[10], own_mix_q};
                end else if ((executing_q == OP_DECIMATE) && active) begin
                    sample_i_q <= lane_sum_i[11:0];
                    sample_q_q <= lane_sum_q[11:0];
                end
            end

            // Cycle prompt
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cycle_i_q <= 16'd0;
                    cycle_q_q <= 16'd0;
                    content_q <= 1'b0;
                end else if ((executing_q == OP_CYCLE) && active) begin
                    cycle_i_q <= lane_sum_i;
                    cycle_q_q <= lane_sum_q;
                    content_q <= content_q | executing_content_q;
                end else if (cycle_done) begin
                    cycle_i_q <= 16'd0;
                    cycle_q_q <= 16'd0;
                    content_q <= 1'b0;
                end
            end

            // Early and late correlators
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    early_i_q <= 16'd0;
                    early_q_q <= 16'd0;
                end else if ((executing_q == OP_EARLY) && active) begin
                    early_i_q <= lane_sum_i;
                    early_q_q <= lane_sum_q;
                end else if (bit_done) begin
                    early_i_q <= 16'd0;
                    early_q_q <= 16'd0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    late_i_q <= 16'd0;
                    late_q_q <= 16'd0;
                end else if ((executing_q == OP_LATE) && active) begin
                    late_i_q <= lane_sum_i;
                    late_q_q <= lane_sum_q;
                end else if (bit_done) begin
                    late_i_q <= 16'd0;
                    late_q_q <= 16'd0;
                end
            end

            // Bit prompt
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bit_i_q <= 16'd0;
                    bit_q_q <= 16'd0;
                end else if (bit_done) begin
                    bit_i_q <= 16'd0;
                    bit_q_q <= 16'd0;
                end else if (cycle_done) begin
                    bit_i_q <= lane_sum_i;
                    bit_q_q <= lane_sum_q;
                end
            end

            // Hold registers
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    prompt_hold_q <= 32'd0;
                end else if (bit_done) begin
                    prompt_hold_q <= {lane_sum_q, lane_sum_i};
                end else if (dump_write) begin
                    prompt_hold_q <= loop_prompt;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    early_hold_q <= 32'd0;
                    late_hold_q <= 32'd0;
                end else if (bit_done) begin
                    early_hold_q <= {early_q_q, early_i_q};
                    late_hold_q <= {late_q_q, late_i_q};
                end
            end

            // Symbol transition flag
            // A cycle whose replica was zero in every sample carries no signal, so
            // it neither flags a transition nor replaces the reference signs.
            // Neither does a cycle whose larger component has its leading one two
            // or more positions below that of the last cycle that did. A cycle
            // spans 2.5 decimated samples, so at some subcarrier phases every
            // other cycle holds two samples near the replica edges, and the sign
            // of such a cycle is noise. It lowers the reference size by one
            // instead, so that the size follows a fading signal within a few
            // cycles.
            assign significant = ({1'b0, cycle_size} + 5'd1 >= {1'b0, size_q});

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sign_i_q <= 1'b0;
                    sign_q_q <= 1'b0;
                    flip_q <= 1'b0;
                    size_q <= 4'd0;
                end else if (cycle_done) begin
                    if (content_q && significant) begin
                        sign_i_q <= operand_b_i_q[15];
                        sign_q_q <= operand_b_q_q[15];
                        flip_q <= dominant_q ? (operand_b_q_q[15] ^ sign_q_q) : (operand_b_i_q[15] ^ sign_i_q);
                        size_q <= cycle_size;
                    end else begin
                        flip_q <= 1'b0;
                        if (content_q && (size_q != 4'd0)) begin
                            size_q <= size_q - 4'd1;
                        end
                    end
                end
            end

            assign sample_i_all[12*POSITION+11:12*POSITION] = sample_i_q;
            assign sample_q_all[12*POSITION+11:12*POSITION] = sample_q_q;
            assign mix_i_all[11*POSITION+10:11*POSITION] = own_mix_i;
            assign mix_q_all[11*POSITION+10:11*POSITION] = own_mix_q;
            assign cycle_i_all[16*POSITION+15:16*POSITION] = cycle_i_q;
            assign cycle_q_all[16*POSITION+15:16*POSITION] = cycle_q_q;
            assign early_i_all[16*POSITION+15:16*POSITION] = early_i_q;
            assign early_q_all[16*POSITION+15:16*POSITION] = early_q_q;
            assign late_i_all[16*POSITION+15:16*POSITION] = late_i_q;
            assign late_q_all[16*POSITION+15:16*POSITION] = late_q_q;
            assign bit_i_all[16*POSITION+15:16*POSITION] = bit_i_q;
            assign bit_q_all[16*POSITION+15:16*POSITION] = bit_q_q;
            assign octant_even_all[3*POSITION+2:3*POSITION] = octant_even[3*e+2:3*e];
            assign octant_odd_all[3*POSITION+2:3*POSITION] = octant_odd[3*e+2:3*e];

            assign prompt[32*e+31:32*e] = prompt_hold_q;
            assign early[32*e+31:32*e] = early_hold_q;
            assign late[32*e+31:32*e] = late_hold_q;
            assign cycle_flip[e] = flip_q;
        end
    endgenerate

endmodule
