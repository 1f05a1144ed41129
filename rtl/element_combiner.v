// Coherent combining of the eight loop-corrected prompts.
// Each element's real prompt enters the bit sum over 8, limited to +-128, with
// its alignment sign, the sign of a leaky accumulator of the same limited
// share times the sign of the combined bit sum. The data sign cancels, so
// loops locked at 0 or 180 degrees add. A locked prompt at 64 LSB (about 1,100
// to 1,600) already reaches the limit, so the elements weigh the same whatever
// their amplitudes, and an element whose loop slips or fades, the reference
// with its double share included, turns only its own sign: it weighs at most
// 256 against the seven others' 896. The signs are updated once per bit and held
// in between, so no single bit of any element decides the combined
// bit. The module also picks the reference element, the one with the largest
// averaged prompt level, whose subcarrier loop sets the common cycle grid and
// whose subcarrier phase sets the stored prompts' sign. Another element takes
// over when its level exceeds the reference's by half. The stored prompts'
// subcarrier signs then either all stay or all flip, which leaves every pair
// product as it was, so a move is allowed within a frame, and it must be: a
// frame opened by noise would otherwise pin a faded reference until the buffer
// address runs out.
module element_combiner (
    input  wire        clk,
    input  wire        rst_n,

    // sequencing, element fixed from prepare to best and from align to update
    input  wire        clear,
    input  wire        prepare,
    input  wire        measure,
    input  wire        decay,
    input  wire        level,
    input  wire        best,
    input  wire        align,
    input  wire        update,
    input  wire        finish,
    input  wire [2:0]  element,
    input  wire [15:0] prompt_i,
    input  wire [15:0] prompt_q,

    // results
    output wire        decision,
    output wire [2:0]  reference
);

    reg  [2:0]  reference_q;

    // Alignment accumulators (12 bits) and levels (14 bits)
    reg  [95:0]  alignment_q;
    reg  [111:0] level_q;
    wire [11:0]  alignment;
    wire [13:0]  element_level;
    wire [13:0]  reference_level;
    reg         alignment_negative;

    assign alignment = alignment_q[12*element+:12];
    assign element_level = level_q[14*element+:14];
    assign reference_level = level_q[14*reference_q+:14];

    // The element's alignment sign is taken one cycle ahead of the sum.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alignment_negative <= 1'b0;
        end else if (prepare) begin
            alignment_negative <= alignment[11];
        end
    end

    // Share of a bit: the real prompt over 8, limited to +-128, which a locked
    // prompt at the smallest amplitude reaches. The bit sum and the alignment
    // accumulators take the same share.
    wire [12:0] share_full;
    wire        share_high;
    wire        share_low;
    wire [11:0] share_limited;

    assign share_full = prompt_i[15:3];
    assign share_high = !share_full[12] && (share_full[11:7] != 5'b00000);
    assign share_low = share_full[12] && (share_full[11:7] != 5'b11111);
    assign share_limited = share_high ? 12'd128 : (share_low ? 12'hF80 : share_full[11:0]);

    // Bit sum
    // Every element enters with its limited share, so at 64 LSB and above no
    // element weighs more than another whatever its amplitude, and the
    // reference element enters twice: at most 256 against the 7 x 128 of the
    // others, so neither the reference nor any other element decides the bit
    // alone when its loop slips. The second share breaks a tie towards the
    // reference: when a new burst's loops lock four against four, the sum
    // alone has no sign to align to, and the accumulators would wander for up
    // to 20 bits instead of six. Nine full shares fit 12 bits.
    reg  [11:0] sum_q;
    wire [11:0] contribution;

    assign contribution = (element == reference_q) ? {share_limited[10:0], 1'b0} : share_limited;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= 12'd0;
        end else if (clear) begin
            sum_q <= 12'd0;
        end else if (measure) begin
            if (alignment_negative) begin
                sum_q <= sum_q - contribution;
            end else begin
                sum_q <= sum_q + contribution;
            end
        end
    end

    assign decision = !sum_q[11];

    // Level: l <= l - l/8 + |P|/64, an eighth of the prompt magnitude
    // One's complement magnitudes are close enough for a level.
    reg  [16:0] magnitude_q;
    reg  [13:0] level_decayed_q;
    reg  [13:0] level_next_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_q <= 17'd0;
            level_decayed_q <= 14'd0;
            level_next_q <= 14'd0;
        end else begin
            if (measure) begin
                magnitude_q <= {1'b0, prompt_i ^ {16{prompt_i[15]}}} + {1'b0, prompt_q ^ {16{prompt_q[15]}}};
            end
            if (decay) begin
                level_decayed_q <= element_level - {3'b000, element_level[13:3]};
            end
            if (level) begin
                level_next_q <= level_decayed_q + {3'b000, magnitude_q[16:6]};
            end
        end
    end

    // The element's level and alignment words are written through a decode per
    // element, not a variable part-select, because Yosys turns that into a shift
    // whose netlist form Verilator simulates wrongly (it mishandles a partly
    // out-of-range part-select).
    wire [111:0] level_written;
    wire [95:0]  alignment_written;
    wire [11:0]  alignment_next;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_element
            assign level_written[14*k+13:14*k] = (element == k) ? level_next_q : level_q[14*k+13:14*k];
            assign alignment_written[12*k+11:12*k] = (element == k) ? alignment_next : alignment_q[12*k+11:12*k];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_q <= 112'd0;
        end else if (best) begin
            level_q <= level_written;
        end
    end

    // Alignment update: a <= a - a/8 + d * share, d the sign of the bit sum
    // The sum is complete when the second pass starts, so every element is
    // updated with the combined bit and not with any one element's prompt.
    // With the limited share the accumulator holds +-1024 after a few bits of
    // any burst and turns within six bits of the next one, whatever the two
    // bursts' amplitudes.
    reg  [11:0] alignment_decayed_q;
    reg  [11:0] share_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alignment_decayed_q <= 12'd0;
            share_q <= 12'd0;
        end else if (align) begin
            alignment_decayed_q <= alignment - {{3{alignment[11]}}, alignment[11:3]};
            share_q <= share_limited;
        end
    end

    assign alignment_next = sum_q[11] ? (alignment_decayed_q - share_q) : (alignment_decayed_q + share_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alignment_q <= 96'd0;
        end else if (update) begin
            alignment_q <= alignment_written;
        end
    end

    // Reference element
    reg  [13:0] best_q;
    reg  [2:0]  best_element_q;
    wire [14:0] takeover;

    assign takeover = {1'b0, reference_level} + {2'b00, reference_level[13:1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_q <= 14'd0;
            best_element_q <= 3'd0;
        end else if (clear) begin
            best_q <= 14'd0;
            best_element_q <= 3'd0;
        end else if (best && (level_next_q > best_q)) begin
            best_q <= level_next_q;
            best_element_q <= element;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_q <= 3'd0;
        end else if (finish && ({1'b0, best_q} > takeover)) begin
            reference_q <= best_element_q;
        end
    end

    assign reference = reference_q;

endmodule
