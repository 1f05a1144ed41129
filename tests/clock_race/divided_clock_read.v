// Bad case for the clock race check: a divided clock from a register samples a core_clk register
module divided_clock_read (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire [7:0] sample,
    output wire [7:0] held,
    output wire [3:0] count,
    output wire       div_clk_out
);

    // Core clock side
    reg [7:0] sample_q;
    reg       div_q;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= 8'd0;
            div_q <= 1'b0;
        end else begin
            sample_q <= sample;
            div_q <= ~div_q;
        end
    end

    wire div_clk;

    rsu_clk_buf u_div_buf (
        .A (div_q),
        .X (div_clk)
    );

    assign div_clk_out = div_clk;

    // Divided clock side
    // held_q is the fault. count_q reads only itself, which the check allows.
    reg [7:0] held_q;
    reg [3:0] count_q;

    always @(posedge div_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_q <= 8'd0;
            count_q <= 4'd0;
        end else begin
            held_q <= sample_q;
            count_q <= count_q + 4'd1;
        end
    end

    assign held = held_q;
    assign count = count_q;

endmodule
