// Store-and-forward report FIFO of four 16-byte records, and the report port.
// The builder copies a record into a free slot one byte a cycle and commits
// it with its last byte, and the port sends only committed records. Both run
// on core_clk, but the port registers change only at the enabled edge, one in
// four, which is the edge at which rpt_clk rises at the pad.
module report_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_fifo_n,
    input  wire         cfg_report_enable,
    input  wire         rec_valid,
    input  wire [127:0] rec_data,
    output wire [15:0]  records_dropped,
    output wire [15:0]  records_committed,
    input  wire         rpt_enable,
    input  wire         rpt_rst_n,
    input  wire         rpt_ready,
    output wire [7:0]   rpt_data,
    output wire         rpt_valid,
    output wire         rpt_last
);

    // Pointers
    // Both pointers are Gray coded and step one bit at a time. The committed
    // write pointer is driven from the builder, and the read phase from the
    // port, each under another reset than its own; a reset asserted at a
    // pointer edge can then only leave the old or the new value.
    // The read phase counts two steps a record: odd from the transfer of the
    // first byte of the record at read_phase / 2 until that of its last byte.
    reg [2:0] commit_gray_q;
    reg [3:0] read_gray_q;

    wire [2:0] commit_ptr = {commit_gray_q[2],
                             commit_gray_q[2] ^ commit_gray_q[1],
                             commit_gray_q[2] ^ commit_gray_q[1] ^ commit_gray_q[0]};
    wire [3:0] read_phase = {read_gray_q[3],
                             read_gray_q[3] ^ read_gray_q[2],
                             read_gray_q[3] ^ read_gray_q[2] ^ read_gray_q[1],
                             read_gray_q[3] ^ read_gray_q[2] ^ read_gray_q[1] ^ read_gray_q[0]};
    wire [2:0] read_ptr   = read_phase[3:1];
    wire       in_flight  = read_phase[0];

    wire [2:0] commit_ptr_next  = commit_ptr + 3'd1;
    wire [2:0] commit_gray_next = commit_ptr_next ^ {1'b0, commit_ptr_next[2:1]};
    wire [3:0] read_phase_next  = read_phase + 4'd1;
    wire [3:0] read_gray_next   = read_phase_next ^ {1'b0, read_phase_next[3:1]};

    // Record storage, slot in [5:4], byte in [3:0]
    reg [7:0] store_q [0:63];

    // Builder
    reg        build_q;
    reg [3:0]  byte_q;
    reg        commit_q;
    reg [15:0] dropped_q;
    reg [15:0] committed_q;

    wire fifo_full = (commit_ptr[2] != read_ptr[2]) & (commit_ptr[1:0] == read_ptr[1:0]);
    wire offered   = rec_valid & cfg_report_enable;
    wire accept    = offered & ~build_q & ~commit_q & ~fifo_full;
    wire refuse    = offered & ~accept;

    wire [5:0] write_addr = {commit_ptr[1:0], byte_q};
    wire [7:0] write_byte = rec_data[8 * byte_q +: 8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_q  <= 1'b0;
            byte_q   <= 4'd0;
            commit_q <= 1'b0;
        end else begin
            commit_q <= build_q & (byte_q == 4'd15);
            if (accept) begin
                build_q <= 1'b1;
                byte_q  <= 4'd0;
            end else if (build_q) begin
                byte_q <= byte_q + 4'd1;
                if (byte_q == 4'd15) begin
                    build_q <= 1'b0;
                end
            end
        end
    end

    // The commit follows the last byte by one cycle, so a committed record is
    // always complete even when the builder is reset at that edge.
    always @(posedge clk or negedge rst_fifo_n) begin
        if (!rst_fifo_n) begin
            commit_gray_q <= 3'd0;
            dropped_q     <= 16'd0;
            committed_q   <= 16'd0;
        end else begin
            if (commit_q) begin
                commit_gray_q <= commit_gray_next;
                committed_q   <= committed_q + 16'd1;
            end
            if (refuse) begin
                dropped_q <= dropped_q + 16'd1;
            end
        end
    end

    integer slot;

    always @(posedge clk or negedge rst_fifo_n) begin
        if (!rst_fifo_n) begin
            for (slot = 0; slot < 64; slot = slot + 1) begin
                store_q[slot] <= 8'd0;
            end
        end else if (build_q) begin
            store_q[write_addr] <= write_byte;
        end
    end

    // Port
    // Every port register changes only when rpt_enable is high, and rpt_ready
    // is taken only then, so a byte moves at a rising rpt_clk edge with
    // rpt_valid and rpt_ready high. The port constraints give the outputs and
    // rpt_ready four core_clk cycles on that basis. A record ends with one
    // idle cycle, and its first and last bytes are never the same transfer,
    // so the read phase never steps twice on one edge.
    reg       run_q;
    reg       valid_q;
    reg       last_q;
    reg [3:0] send_byte_q;
    reg [7:0] data_q;

    wire       available = (commit_ptr != read_ptr);
    wire       skip      = run_q & in_flight & ~valid_q;
    wire       start     = run_q & ~in_flight & ~valid_q & available;
    wire       moved     = valid_q & rpt_ready;
    wire       first     = moved & (send_byte_q == 4'd0);
    wire       finish    = moved & last_q;
    wire       advance   = moved & ~last_q;
    wire [3:0] next_byte = start ? 4'd0 : send_byte_q + 4'd1;
    wire [7:0] read_byte = store_q[{read_ptr[1:0], next_byte}];

    always @(posedge clk or negedge rpt_rst_n) begin
        if (!rpt_rst_n) begin
            run_q       <= 1'b0;
            valid_q     <= 1'b0;
            last_q      <= 1'b0;
            send_byte_q <= 4'd0;
            data_q      <= 8'd0;
        end else if (rpt_enable) begin
            run_q <= 1'b1;
            if (start || advance) begin
                valid_q     <= 1'b1;
                last_q      <= (next_byte == 4'd15);
                send_byte_q <= next_byte;
                data_q      <= read_byte;
            end else if (finish) begin
                valid_q <= 1'b0;
                last_q  <= 1'b0;
            end
        end
    end

    // The read phase keeps its value through a port reset, so the port can
    // drop a record of which it has sent some bytes and resume at the next
    // one. A record whose first byte was offered but not taken is sent again
    // in full.
    always @(posedge clk or negedge rst_fifo_n) begin
        if (!rst_fifo_n) begin
            read_gray_q <= 4'd0;
        end else if (rpt_enable && (skip || first || finish)) begin
            read_gray_q <= read_gray_next;
        end
    end

    assign records_dropped   = dropped_q;
    assign records_committed = committed_q;
    assign rpt_data          = data_q;
    assign rpt_valid         = valid_q;
    assign rpt_last          = last_q;

endmodule
