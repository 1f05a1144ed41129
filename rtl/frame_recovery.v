// HDLC frame recovery on the combined bit stream, one line bit per bit_valid.
// Bits are NRZI decoded and pass an 8-bit window: a flag or an abort is seen
// in the window, and a bit leaves it as frame data only once 8 newer bits
// have arrived, so the flag bits themselves never reach the CRC. Data bits
// lose their inserted zeros, feed the FCS check and are packed into octets
// LSB first. buf_addr numbers the line bits from the end of the last flag and
// reads 1023 while no frame is open, from an abort until the next flag.
module frame_recovery (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bit_valid,
    input  wire        bit_symbol,
    output wire [9:0]  buf_addr,
    output wire        frame_done,
    output wire        frame_good,
    output wire [9:0]  frame_bits,
    output wire [31:0] frame_id,
    output wire [7:0]  frame_octets,
    output wire [23:0] frame_stamp,
    output wire [15:0] frames_good,
    output wire [15:0] frames_bad_crc,
    output wire [15:0] frames_aborted
);

    localparam [7:0]  FLAG        = 8'h7E;
    localparam [15:0] FCS_INIT    = 16'hFFFF;
    localparam [15:0] FCS_POLY    = 16'h8408;
    localparam [15:0] FCS_RESIDUE = 16'hF0B8;
    localparam [9:0]  ADDR_STOP   = 10'd1023;
    localparam [9:0]  ADDR_LAST   = 10'd1022;

    reg        symbol_q;
    reg [7:0]  window_q;
    reg [3:0]  fill_q;
    reg        in_frame_q;
    reg [2:0]  ones_q;
    reg [15:0] fcs_q;
    reg [6:0]  octet_q;
    reg [2:0]  bit_count_q;
    reg [8:0]  octet_count_q;
    reg [31:0] id_q;
    reg [9:0]  addr_q;

    reg        done_q;
    reg        good_q;
    reg [9:0]  bits_q;
    reg [7:0]  payload_q;
    reg [15:0] good_count_q;
    reg [15:0] bad_count_q;
    reg [15:0] abort_count_q;

    // NRZI decode and window
    wire       data_bit    = ~(bit_symbol ^ symbol_q);
    wire [7:0] window_next = {window_q[6:0], data_bit};
    wire       flag_seen   = (window_next == FLAG);
    wire       abort_seen  = (window_next[6:0] == 7'h7F);

    // Bit leaving the window
    wire exit_valid = in_frame_q & (fill_q == 4'd8);
    wire exit_bit   = window_q[7];
    wire stuffed    = ~exit_bit & (ones_q == 3'd5);
    wire data_valid = exit_valid & ~stuffed;

    wire [2:0] ones_next = exit_bit ? ((ones_q == 3'd7) ? 3'd7 : ones_q + 3'd1) : 3'd0;

    // FCS, octets and ID after this bit
    wire        fcs_feedback = fcs_q[0] ^ exit_bit;
    wire [15:0] fcs_shifted  = {1'b0, fcs_q[15:1]} ^ ({16{fcs_feedback}} & FCS_POLY);
    wire [15:0] fcs_next     = data_valid ? fcs_shifted : fcs_q;
    wire [7:0]  octet_next   = {exit_bit, octet_q};
    wire        octet_ends   = data_valid & (bit_count_q == 3'd7);
    wire [2:0]  bit_count_next = data_valid ? bit_count_q + 3'd1 : bit_count_q;
    wire [8:0]  octet_count_next = (octet_ends && (octet_count_q != 9'd511)) ? octet_count_q + 9'd1
                                                                             : octet_count_q;

    // Frame end
    // At a flag the bit leaving the window is the frame's last one, and at an
    // abort it is the one ahead of the zero before the seven ones, so the next
    // counts give the frame's whole octets in both cases. A frame ended before
    // five whole octets is no frame and is counted nowhere.
    wire counted     = (octet_count_next >= 9'd5);
    wire closing     = bit_valid & flag_seen & in_frame_q & counted;
    wire aborting    = bit_valid & abort_seen & in_frame_q & counted;
    wire long_enough = (octet_count_next >= 9'd6);
    wire aligned     = (bit_count_next == 3'd0);
    wire fcs_good    = (fcs_next == FCS_RESIDUE);
    wire good        = long_enough & aligned & fcs_good;

    wire [9:0] bits_before_flag = addr_q - 10'd7;
    wire [7:0] payload_length   = (octet_count_next >= 9'd257) ? 8'd255 : octet_count_next[7:0] - 8'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_q      <= 1'b0;
            window_q      <= 8'd0;
            fill_q        <= 4'd0;
            in_frame_q    <= 1'b0;
            ones_q        <= 3'd0;
            fcs_q         <= FCS_INIT;
            octet_q       <= 7'd0;
            bit_count_q   <= 3'd0;
            octet_count_q <= 9'd0;
            id_q          <= 32'd0;
            addr_q        <= ADDR_STOP;
        end else if (bit_valid) begin
            symbol_q <= bit_symbol;
            window_q <= window_next;

            if (flag_seen) begin
                fill_q        <= 4'd0;
                in_frame_q    <= 1'b1;
                ones_q        <= 3'd0;
                fcs_q         <= FCS_INIT;
                bit_count_q   <= 3'd0;
                octet_count_q <= 9'd0;
                addr_q        <= 10'd0;
            end else if (abort_seen) begin
                in_frame_q <= 1'b0;
                addr_q     <= ADDR_STOP;
            end else begin
                if (fill_q != 4'd8) begin
                    fill_q <= fill_q + 4'd1;
                end
                if (addr_q < ADDR_LAST) begin
                    addr_q <= addr_q + 10'd1;
                end
                if (exit_valid) begin
                    ones_q <= ones_next;
                end
                if (data_valid) begin
                    fcs_q         <= fcs_next;
                    octet_q       <= octet_next[7:1];
                    bit_count_q   <= bit_count_next;
                    octet_count_q <= octet_count_next;
                end
                if (octet_ends && (octet_count_q[8:2] == 7'd0)) begin
                    case (octet_count_q[1:0])
                        2'd0:    id_q[7:0]   <= octet_next;
                        2'd1:    id_q[15:8]  <= octet_next;
                        2'd2:    id_q[23:16] <= octet_next;
                        default: id_q[31:24] <= octet_next;
                    endcase
                end
            end
        end
    end

    // Frame result and counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q        <= 1'b0;
            good_q        <= 1'b0;
            bits_q        <= 10'd0;
            payload_q     <= 8'd0;
            good_count_q  <= 16'd0;
            bad_count_q   <= 16'd0;
            abort_count_q <= 16'd0;
        end else begin
            done_q <= closing | aborting;
            if (closing) begin
                good_q    <= good;
                bits_q    <= (addr_q >= 10'd519) ? 10'd512 : bits_before_flag;
                payload_q <= payload_length;
                if (good) begin
                    good_count_q <= good_count_q + 16'd1;
                end else if (!long_enough) begin
                    abort_count_q <= abort_count_q + 16'd1;
                end else begin
                    bad_count_q <= bad_count_q + 16'd1;
                end
            end else if (aborting) begin
                good_q        <= 1'b0;
                abort_count_q <= abort_count_q + 16'd1;
            end
        end
    end

    // Time stamp
    // The low half's carry is registered ahead of the tick, so both halves
    // step on the same edge and the 24-bit count is never seen half updated.
    reg [9:0]  tick_count_q;
    reg [11:0] stamp_low_q;
    reg [11:0] stamp_high_q;
    reg        low_full_q;

    wire tick = (tick_count_q == 10'd1023);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_count_q <= 10'd0;
            stamp_low_q  <= 12'd0;
            stamp_high_q <= 12'd0;
            low_full_q   <= 1'b0;
        end else begin
            tick_count_q <= tick_count_q + 10'd1;
            low_full_q   <= (stamp_low_q == 12'hFFF);
            if (tick) begin
                stamp_low_q <= stamp_low_q + 12'd1;
                if (low_full_q) begin
                    stamp_high_q <= stamp_high_q + 12'd1;
                end
            end
        end
    end

    assign buf_addr       = addr_q;
    assign frame_done     = done_q;
    assign frame_good     = good_q;
    assign frame_bits     = bits_q;
    assign frame_id       = id_q;
    assign frame_octets   = payload_q;
    assign frame_stamp    = {stamp_high_q, stamp_low_q};
    assign frames_good    = good_count_q;
    assign frames_bad_crc = bad_count_q;
    assign frames_aborted = abort_count_q;

endmodule
