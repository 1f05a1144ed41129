// Bit timing recovery common to all elements.
// A subcarrier phase accumulator at the decimated rate (the configured step plus
// the reference element's loop correction) marks the common subcarrier cycle
// ends. After each cycle end the front ends report which elements saw a symbol
// transition in that cycle; the count goes into a leaky bin for the cycle's
// position within the bit. A bin that exceeds the boundary's bin by a margin
// becomes the bit boundary, and while a frame is open it must exceed twice the
// boundary's bin. A move takes effect at the next bit, or ends the bit in
// progress early when it moves the boundary back by more than two cycles and
// at most half a bit, and no bit is shorter than bit_cycles - 2 cycles. A
// bit end that the loop engine is not ready for waits for the next cycle end.
module bit_timing (
    input  wire        clk,
    input  wire        rst_n,

    // slot timing
    input  wire        set_valid,
    input  wire [3:0]  step,
    input  wire        odd,

    // configuration and loop state
    input  wire [15:0] cfg_subcarrier_step,
    input  wire [3:0]  cfg_bit_cycles,
    input  wire [15:0] reference_correction,
    input  wire        frame_open,
    input  wire        busy,

    // transitions of the last cycle, one bit per element
    input  wire [7:0]  cycle_flip,

    // flags of the decimated sample in progress
    output wire        cycle_end,
    output wire        bit_end,
    output wire        bit_start
);

    // Bit length in cycles, 2 to 8
    wire [3:0] cycles;
    wire [3:0] last_index;

    assign cycles = (cfg_bit_cycles > 4'd8) ? 4'd8 : ((cfg_bit_cycles < 4'd2) ? 4'd2 : cfg_bit_cycles);
    assign last_index = cycles - 4'd1;

    // Common subcarrier phase
    // It advances when the odd set of a decimated sample arrives, and its carry
    // marks the cycle end of that sample.
    reg  [15:0] phase_q;
    wire [15:0] phase_step;
    wire [16:0] phase_next;
    wire        odd_arrival;

    assign phase_step = cfg_subcarrier_step + {reference_correction[14:0], 1'b0};
    assign phase_next = {1'b0, phase_q} + {1'b0, phase_step};
    assign odd_arrival = set_valid && !odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 16'd0;
        end else if (odd_arrival) begin
            phase_q <= phase_next[15:0];
        end
    end

    // Cycle position and bit boundary
    reg  [2:0] index_q;
    reg  [2:0] boundary_q;
    reg  [2:0] end_boundary_q;
    reg  [3:0] since_q;
    wire [2:0] before_boundary;
    wire       length_ok;
    wire       end_due;
    wire       bit_ends;
    reg        end_waiting_q;

    assign before_boundary = (end_boundary_q == 3'd0) ? last_index[2:0] : end_boundary_q - 3'd1;
    assign length_ok = ({1'b0, since_q} + 5'd3 >= {1'b0, cycles});
    assign end_due = phase_next[16] && (((index_q == before_boundary) && length_ok) || end_waiting_q);
    assign bit_ends = end_due && !busy;

    // A bit end that finds the loop engine still busy with the bit before
    // waits for the next cycle end, not for the boundary's next turn. With
    // bit_cycles at 6 a bit of four cycles can end before the engine's two
    // passes (about 306 core cycles) are done.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_waiting_q <= 1'b0;
        end else if (odd_arrival && phase_next[16]) begin
            end_waiting_q <= end_due && busy;
        end
    end

    // Sample flags
    reg cycle_end_q;
    reg bit_end_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_end_q <= 1'b0;
            bit_end_q <= 1'b0;
        end else if (odd_arrival) begin
            cycle_end_q <= phase_next[16];
            bit_end_q <= bit_ends;
        end
    end

    assign cycle_end = cycle_end_q;
    assign bit_end = bit_end_q;

    // Transition count
    // The front ends finish the cycle prompts of a sample at step 5 of the
    // following even set, so the flags are counted at step 6, the bin decays
    // at 7, takes the count at 8 and is compared with the boundary's at 9.
    wire       count_step;
    wire       decay_step;
    wire       add_step;
    wire       bin_step;
    reg  [3:0] votes_q;

    assign count_step = !odd && (step == 4'd6) && cycle_end_q;
    assign decay_step = !odd && (step == 4'd7) && cycle_end_q;
    assign add_step = !odd && (step == 4'd8) && cycle_end_q;
    assign bin_step = !odd && (step == 4'd9) && cycle_end_q;
    assign bit_start = count_step && bit_end_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            votes_q <= 4'd0;
        end else if (count_step) begin
            votes_q <= cycle_flip[0] + cycle_flip[1] + cycle_flip[2] + cycle_flip[3]
                     + cycle_flip[4] + cycle_flip[5] + cycle_flip[6] + cycle_flip[7];
        end
    end

    // Bins
    // Each bin decays by 1/8 of itself per visit, so its steady value is eight
    // times the mean count.
    reg  [63:0] bins_q;
    reg  [7:0]  bin_decayed_q;
    reg  [7:0]  bin_next_q;
    wire [7:0]  bin_current;
    wire [7:0]  bin_boundary;
    wire [8:0]  idle_threshold;
    wire [8:0]  frame_threshold;
    wire [8:0]  bin_threshold;
    wire        move;

    assign bin_current = bins_q[8*index_q+:8];
    assign bin_boundary = bins_q[8*boundary_q+:8];

    // Move rule
    // A bin below 8 no longer leaks, so a bin at rest holds up to 7, and one
    // visit adds at most 8 votes. The spread votes of a joint subcarrier step
    // therefore lift a resting bin to 15 at most. A frame has a transition at
    // least every seven bits, which keeps the boundary's bin at 7 or more, so
    // in a frame a bin must exceed twice the boundary's bin plus 2 (16 or more).
    // Votes that keep landing on another bin pass that within a few bits once
    // the boundary's bin has leaked down. Bins stay below 72, so nine bits hold
    // the threshold.
    assign idle_threshold = {1'b0, bin_boundary} + 9'd8;
    assign frame_threshold = {bin_boundary, 1'b0} + 9'd2;
    assign bin_threshold = frame_open ? frame_threshold : idle_threshold;
    assign move = (index_q != boundary_q) && ({1'b0, bin_next_q} > bin_threshold);

    // Boundary of the bit in progress
    // A move is decided only after the cycle of the new boundary has passed, so
    // the bit in progress normally keeps its planned end and the move counts
    // from the next bit on. Waiting for the new boundary's next turn would merge
    // two bits whenever the boundary moves back by two cycles. A move back by
    // three cycles would still leave a next bit of five and merge it with the
    // one after, which loses a bit, so the bit in progress then ends one cycle
    // after the new boundary, and both bits keep at least bit_cycles - 2 cycles.
    // That is the case when the new boundary lies half a bit or more and less
    // than bit_cycles - 2 cycles after the start of the bit in progress. A move
    // by exactly half a bit could be taken either way. It is taken this way,
    // which lost fewer frames than a long bit in the receiver statistics. Any
    // other move lengthens the next bit or leaves it long enough, as before.
    wire       early_end;
    wire [3:0] early_boundary_sum;
    wire [3:0] early_boundary;

    assign early_end = !bit_end_q && ({1'b0, since_q} + 5'd2 < {1'b0, cycles}) && ({since_q, 1'b0} >= {1'b0, cycles});
    assign early_boundary_sum = {1'b0, index_q} + 4'd2;
    assign early_boundary = (early_boundary_sum > last_index) ? early_boundary_sum - cycles : early_boundary_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_boundary_q <= 3'd0;
        end else if (odd_arrival && bit_ends) begin
            end_boundary_q <= boundary_q;
        end else if (bin_step && move && early_end) begin
            end_boundary_q <= early_boundary[2:0];
        end else if (end_boundary_q > last_index[2:0]) begin
            end_boundary_q <= 3'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_decayed_q <= 8'd0;
            bin_next_q <= 8'd0;
        end else if (decay_step) begin
            bin_decayed_q <= bin_current - {3'b000, bin_current[7:3]};
        end else if (add_step) begin
            bin_next_q <= bin_decayed_q + {4'b0000, votes_q};
        end
    end

    // The bin is written through a decode per bin, not a variable part-select,
    // because Yosys turns that into a shift whose netlist form Verilator
    // simulates wrongly (it mishandles a partly out-of-range part-select).
    wire [63:0] bins_written;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_bin
            assign bins_written[8*k+7:8*k] = (index_q == k) ? bin_next_q : bins_q[8*k+7:8*k];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bins_q <= 64'd0;
        end else if (bin_step) begin
            bins_q <= bins_written;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            boundary_q <= 3'd0;
        end else if (bin_step && move) begin
            boundary_q <= index_q;
        end else if (boundary_q > last_index[2:0]) begin
            boundary_q <= 3'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= 3'd0;
        end else if (bin_step) begin
            if (index_q >= last_index[2:0]) begin
                index_q <= 3'd0;
            end else begin
                index_q <= index_q + 3'd1;
            end
        end
    end

    // Cycles since the last bit end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_q <= 4'd0;
        end else if (bin_step) begin
            if (bit_end_q) begin
                since_q <= 4'd0;
            end else if (since_q != 4'd15) begin
                since_q <= since_q + 4'd1;
            end
        end
    end

endmodule
