// Clock muxes, report clock divider and reset synchronizers.
// In test mode every tree is driven from the core_clk pad and every domain
// reset follows the rst_n pin, so the tester controls both. Otherwise each
// domain reset is asserted at once and released on its own clock's second edge.
// The report port runs on core_clk at the edges at which rpt_clk rises.
module clk_rst (
    input  wire core_clk,
    input  wire adc_clk,
    input  wire ring_clk,
    input  wire rst_n,
    input  wire tap_trst_n,
    input  wire test_mode,
    input  wire scan_en,
    input  wire soft_core_reset,
    input  wire soft_adc_reset,
    input  wire soft_report_reset,
    input  wire bist_busy,
    output wire clk_core,
    output wire clk_adc,
    output wire clk_adc_n,
    output wire clk_ring,
    output wire rpt_enable,
    output wire rpt_clk_out,
    output wire rst_core_n,
    output wire rst_dp_n,
    output wire rst_adc_n,
    output wire rst_adc_rd_n,
    output wire rst_ring_n,
    output wire rst_rpt_n,
    output wire rst_tap_n
);

    // Core clock
    assign clk_core = core_clk;

    // ADC clock and its inverted branch
    rsu_clk_mux u_adc_clk_mux (
        .A0 (adc_clk),
        .A1 (core_clk),
        .S  (test_mode),
        .X  (clk_adc)
    );

    rsu_clk_inv u_adc_clk_inv (
        .A (clk_adc),
        .Y (clk_adc_n)
    );

    // Ring clock, also TCK
    rsu_clk_mux u_ring_clk_mux (
        .A0 (ring_clk),
        .A1 (core_clk),
        .S  (test_mode),
        .X  (clk_ring)
    );

    // Report clock divider
    // rpt_div_q makes the forwarded clock. The flow clocks it from a feed line
    // of its own, ahead of the core tree, so no core register reads it and
    // rpt_div_msb_q keeps the same count on the core tree. rpt_enable is high
    // in each core_clk cycle that ends with a rising edge of rpt_div_q.
    reg rpt_div_lsb_q;
    reg rpt_div_msb_q;
    reg rpt_div_q;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rpt_div_lsb_q <= 1'b0;
            rpt_div_msb_q <= 1'b0;
            rpt_div_q <= 1'b0;
        end else begin
            rpt_div_lsb_q <= ~rpt_div_lsb_q;
            rpt_div_msb_q <= rpt_div_msb_q ^ rpt_div_lsb_q;
            rpt_div_q <= rpt_div_q ^ rpt_div_lsb_q;
        end
    end

    assign rpt_enable = rpt_div_lsb_q & ~rpt_div_msb_q;

    wire rpt_div_clk;
    wire clk_rpt;

    rsu_clk_buf u_rpt_div_buf (
        .A (rpt_div_q),
        .X (rpt_div_clk)
    );

    rsu_clk_mux u_rpt_clk_mux (
        .A0 (rpt_div_clk),
        .A1 (core_clk),
        .S  (test_mode),
        .X  (clk_rpt)
    );

    assign rpt_clk_out = clk_rpt;

    // Report reset clock
    // The report reset synchronizer is clocked only at the enabled edges, so
    // it releases the port at the second or third rising rpt_clk edge.
    wire clk_rpt_reset;

    rsu_clk_gate u_rpt_reset_clk_gate (
        .CLK  (clk_core),
        .GATE (rpt_enable),
        .SCE  (scan_en),
        .GCLK (clk_rpt_reset)
    );

    // Reset sources
    wire dp_arst_n;
    wire adc_arst_n;
    wire rpt_arst_n;
    wire tap_arst_n;

    assign dp_arst_n = rst_n & ~soft_core_reset & ~bist_busy;
    assign adc_arst_n = rst_n & ~soft_adc_reset;
    assign rpt_arst_n = rst_n & ~soft_report_reset;
    assign tap_arst_n = rst_n & tap_trst_n;

    // Core domain resets
    rsu_reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_core_n)
    );

    rsu_reset_sync u_dp_reset_sync (
        .clk        (clk_core),
        .arst_n     (dp_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_dp_n)
    );

    // ADC resets, write side and FIFO read side
    // Both are asserted by the same source, so neither FIFO pointer is ever
    // reset without the other.
    rsu_reset_sync u_adc_reset_sync (
        .clk        (clk_adc),
        .arst_n     (adc_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_adc_n)
    );

    rsu_reset_sync u_adc_rd_reset_sync (
        .clk        (clk_core),
        .arst_n     (adc_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_adc_rd_n)
    );

    // Ring reset
    rsu_reset_sync u_ring_reset_sync (
        .clk        (clk_ring),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_ring_n)
    );

    // Report port reset
    rsu_reset_sync u_rpt_reset_sync (
        .clk        (clk_rpt_reset),
        .arst_n     (rpt_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_rpt_n)
    );

    // TAP reset
    rsu_reset_sync u_tap_reset_sync (
        .clk        (clk_ring),
        .arst_n     (tap_arst_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_n),
        .rst_n      (rst_tap_n)
    );

endmodule
