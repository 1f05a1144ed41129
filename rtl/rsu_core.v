// Scorodite-RSU core with every unit between the pads.
// Samples enter through the ADC capture and FIFO and reach all front ends in
// the same cycle, and the loop engine writes the element buffers once per bit.
// After a good frame the lane locator gathers the buffers, track update looks
// up the transponder and the report port sends the record.
module rsu_core #(
    parameter FRONTEND_DATAPATHS = 4
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // Scan insertion connects scan_in to the first flop of each chain
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ring_clk,
    input  wire        ring_in,
    input  wire        ring_load,
    output wire        ring_out,
    input  wire        tap_tdi,
    input  wire        tap_tms,
    input  wire        tap_trst_n,
    output wire        tap_tdo,
    input  wire        adc_clk,
    input  wire        adc_frame,
    input  wire [15:0] adc_data,
    input  wire        rpt_ready,
    output wire        rpt_clk,
    output wire        rpt_valid,
    output wire        rpt_last,
    output wire [7:0]  rpt_data
);

    // Clocks and resets
    wire clk_core;
    wire clk_adc;
    wire clk_adc_n;
    wire clk_ring;
    wire rpt_enable;
    wire rst_core_n;
    wire rst_dp_n;
    wire rst_adc_n;
    wire rst_adc_rd_n;
    wire rst_ring_n;
    wire rst_rpt_n;
    wire rst_tap_n;
    wire soft_core_reset;
    wire soft_adc_reset;
    wire soft_report_reset;
    wire bist_busy;

    clk_rst u_clk_rst (
        .core_clk          (core_clk),
        .adc_clk           (adc_clk),
        .ring_clk          (ring_clk),
        .rst_n             (rst_n),
        .tap_trst_n        (tap_trst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .soft_core_reset   (soft_core_reset),
        .soft_adc_reset    (soft_adc_reset),
        .soft_report_reset (soft_report_reset),
        .bist_busy         (bist_busy),
        .clk_core          (clk_core),
        .clk_adc           (clk_adc),
        .clk_adc_n         (clk_adc_n),
        .clk_ring          (clk_ring),
        .rpt_enable        (rpt_enable),
        .rpt_clk_out       (rpt_clk),
        .rst_core_n        (rst_core_n),
        .rst_dp_n          (rst_dp_n),
        .rst_adc_n         (rst_adc_n),
        .rst_adc_rd_n      (rst_adc_rd_n),
        .rst_ring_n        (rst_ring_n),
        .rst_rpt_n         (rst_rpt_n),
        .rst_tap_n         (rst_tap_n)
    );

    // Configuration ring
    wire        cfg_report_enable;
    wire [3:0]  cfg_carrier_kp;
    wire [3:0]  cfg_carrier_ki;
    wire [3:0]  cfg_sub_k;
    wire [23:0] cfg_carrier_step;
    wire [15:0] cfg_subcarrier_step;
    wire [3:0]  cfg_bit_cycles;
    wire [15:0] cfg_lane_edge0;
    wire [15:0] cfg_lane_edge1;
    wire [15:0] cfg_lane_edge2;
    wire [15:0] cfg_lane_edge3;
    wire [31:0] sets_taken;
    wire [15:0] sets_dropped;
    wire [15:0] frames_good;
    wire [15:0] frames_bad_crc;
    wire [15:0] frames_aborted;
    wire [15:0] records_dropped;
    wire [15:0] records_committed;

    cfg_ring u_cfg_ring (
        .ring_clk            (clk_ring),
        .ring_rst_n          (rst_ring_n),
        .ring_in             (ring_in),
        .ring_load           (ring_load),
        .ring_out            (ring_out),
        .soft_core_reset     (soft_core_reset),
        .soft_adc_reset      (soft_adc_reset),
        .soft_report_reset   (soft_report_reset),
        .clk                 (clk_core),
        .rst_n               (rst_core_n),
        .cfg_report_enable   (cfg_report_enable),
        .cfg_carrier_kp      (cfg_carrier_kp),
        .cfg_carrier_ki      (cfg_carrier_ki),
        .cfg_sub_k           (cfg_sub_k),
        .cfg_carrier_step    (cfg_carrier_step),
        .cfg_subcarrier_step (cfg_subcarrier_step),
        .cfg_bit_cycles      (cfg_bit_cycles),
        .cfg_lane_edge0      (cfg_lane_edge0),
        .cfg_lane_edge1      (cfg_lane_edge1),
        .cfg_lane_edge2      (cfg_lane_edge2),
        .cfg_lane_edge3      (cfg_lane_edge3),
        .sets_taken          (sets_taken),
        .sets_dropped        (sets_dropped),
        .frames_good         (frames_good),
        .frames_bad_crc      (frames_bad_crc),
        .frames_aborted      (frames_aborted),
        .records_dropped     (records_dropped),
        .records_committed   (records_committed)
    );

    // ADC capture and FIFO
    wire         adc_wr_en;
    wire [159:0] adc_wr_data;
    wire         adc_drop_toggle;
    wire         adc_rd_valid;
    wire         adc_rd_en;
    wire [159:0] adc_rd_data;

    adc_capture u_adc_capture (
        .clk_adc   (clk_adc),
        .clk_adc_n (clk_adc_n),
        .rst_n     (rst_adc_n),
        .adc_data  (adc_data),
        .adc_frame (adc_frame),
        .wr_en     (adc_wr_en),
        .wr_data   (adc_wr_data)
    );

    adc_fifo u_adc_fifo (
        .wr_clk      (clk_adc),
        .wr_rst_n    (rst_adc_n),
        .wr_en       (adc_wr_en),
        .wr_data     (adc_wr_data),
        .drop_toggle (adc_drop_toggle),
        .rd_clk      (clk_core),
        .rd_rst_n    (rst_adc_rd_n),
        .rd_valid    (adc_rd_valid),
        .rd_en       (adc_rd_en),
        .rd_data     (adc_rd_data)
    );

    // Sample bus
    wire         set_valid;
    wire [159:0] set_data;

    sample_bus u_sample_bus (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .dp_rst_n     (rst_dp_n),
        .fifo_rst_n   (rst_adc_rd_n),
        .rd_valid     (adc_rd_valid),
        .rd_en        (adc_rd_en),
        .rd_data      (adc_rd_data),
        .drop_toggle  (adc_drop_toggle),
        .set_valid    (set_valid),
        .set_data     (set_data),
        .sets_taken   (sets_taken),
        .sets_dropped (sets_dropped)
    );

    // Front ends
    wire         cycle_end;
    wire         bit_end;
    wire [2:0]   loop_element;
    wire         loop_write_increment;
    wire [23:0]  loop_carrier_increment;
    wire [15:0]  loop_subcarrier_increment;
    wire         loop_write_prompt;
    wire [31:0]  loop_prompt;
    wire [255:0] element_prompt;
    wire [255:0] element_early;
    wire [255:0] element_late;
    wire [79:0]  element_carrier_phase;
    wire [31:0]  element_subcarrier_phase;
    wire [7:0]   element_cycle_flip;

    // Below eight datapaths the first ones serve two elements each
    genvar datapath;
    generate
        for (datapath = 0; datapath < FRONTEND_DATAPATHS; datapath = datapath + 1) begin : g_frontend
            localparam ELEMENTS = (datapath < 8 - FRONTEND_DATAPATHS) ? 2 : 1;
            localparam FIRST_ELEMENT = (datapath < 8 - FRONTEND_DATAPATHS) ? 2 * datapath : datapath + 8 - FRONTEND_DATAPATHS;

            element_frontend #(
                .FRONTEND_DATAPATHS (FRONTEND_DATAPATHS),
                .DATAPATH           (datapath)
            ) u_frontend (
                .clk                       (clk_core),
                .rst_n                     (rst_dp_n),
                .set_valid                 (set_valid),
                .set_data                  (set_data),
                .cycle_end                 (cycle_end),
                .bit_end                   (bit_end),
                .loop_element              (loop_element),
                .loop_write_increment      (loop_write_increment),
                .loop_carrier_increment    (loop_carrier_increment),
                .loop_subcarrier_increment (loop_subcarrier_increment),
                .loop_write_prompt         (loop_write_prompt),
                .loop_prompt               (loop_prompt),
                .prompt                    (element_prompt[32*FIRST_ELEMENT +: 32*ELEMENTS]),
                .early                     (element_early[32*FIRST_ELEMENT +: 32*ELEMENTS]),
                .late                      (element_late[32*FIRST_ELEMENT +: 32*ELEMENTS]),
                .carrier_phase             (element_carrier_phase[10*FIRST_ELEMENT +: 10*ELEMENTS]),
                .subcarrier_phase          (element_subcarrier_phase[4*FIRST_ELEMENT +: 4*ELEMENTS]),
                .cycle_flip                (element_cycle_flip[FIRST_ELEMENT +: ELEMENTS])
            );
        end
    endgenerate

    // Loop engine
    wire         bit_valid;
    wire         bit_symbol;
    wire [9:0]   buf_addr;
    wire         buf_we;
    wire [8:0]   buf_waddr;
    wire [255:0] buf_wdata;

    loop_engine u_loop_engine (
        .clk                       (clk_core),
        .rst_n                     (rst_dp_n),
        .set_valid                 (set_valid),
        .cfg_carrier_kp            (cfg_carrier_kp),
        .cfg_carrier_ki            (cfg_carrier_ki),
        .cfg_sub_k                 (cfg_sub_k),
        .cfg_carrier_step          (cfg_carrier_step),
        .cfg_subcarrier_step       (cfg_subcarrier_step),
        .cfg_bit_cycles            (cfg_bit_cycles),
        .cycle_end                 (cycle_end),
        .bit_end                   (bit_end),
        .loop_element              (loop_element),
        .loop_write_increment      (loop_write_increment),
        .loop_carrier_increment    (loop_carrier_increment),
        .loop_subcarrier_increment (loop_subcarrier_increment),
        .loop_write_prompt         (loop_write_prompt),
        .loop_prompt               (loop_prompt),
        .element_prompt            (element_prompt),
        .element_early             (element_early),
        .element_late              (element_late),
        .element_carrier_phase     (element_carrier_phase),
        .element_subcarrier_phase  (element_subcarrier_phase),
        .element_cycle_flip        (element_cycle_flip),
        .bit_valid                 (bit_valid),
        .bit_symbol                (bit_symbol),
        .buf_addr                  (buf_addr),
        .buf_we                    (buf_we),
        .buf_waddr                 (buf_waddr),
        .buf_wdata                 (buf_wdata)
    );

    // Frame recovery
    wire        frame_done;
    wire        frame_good;
    wire [9:0]  frame_bits;
    wire [31:0] frame_id;
    wire [7:0]  frame_octets;
    wire [23:0] frame_stamp;

    frame_recovery u_frame_recovery (
        .clk            (clk_core),
        .rst_n          (rst_dp_n),
        .bit_valid      (bit_valid),
        .bit_symbol     (bit_symbol),
        .buf_addr       (buf_addr),
        .frame_done     (frame_done),
        .frame_good     (frame_good),
        .frame_bits     (frame_bits),
        .frame_id       (frame_id),
        .frame_octets   (frame_octets),
        .frame_stamp    (frame_stamp),
        .frames_good    (frames_good),
        .frames_bad_crc (frames_bad_crc),
        .frames_aborted (frames_aborted)
    );

    // Lane locator
    wire         gather_re;
    wire [8:0]   gather_addr;
    wire         gather_ack;
    wire [255:0] buf_rdata;
    wire         loc_valid;
    wire [31:0]  loc_id;
    wire [15:0]  loc_phase;
    wire [2:0]   loc_lane;
    wire [7:0]   loc_octets;
    wire [23:0]  loc_stamp;

    // A buffer write wins over a gather read in the same cycle
    assign gather_ack = gather_re & ~buf_we;

    lane_locator u_lane_locator (
        .clk            (clk_core),
        .rst_n          (rst_dp_n),
        .scan_en        (scan_en),
        .frame_done     (frame_done),
        .frame_good     (frame_good),
        .frame_bits     (frame_bits),
        .frame_id       (frame_id),
        .frame_octets   (frame_octets),
        .frame_stamp    (frame_stamp),
        .cfg_lane_edge0 (cfg_lane_edge0),
        .cfg_lane_edge1 (cfg_lane_edge1),
        .cfg_lane_edge2 (cfg_lane_edge2),
        .cfg_lane_edge3 (cfg_lane_edge3),
        .gather_re      (gather_re),
        .gather_addr    (gather_addr),
        .gather_ack     (gather_ack),
        .buf_rdata      (buf_rdata),
        .loc_valid      (loc_valid),
        .loc_id         (loc_id),
        .loc_phase      (loc_phase),
        .loc_lane       (loc_lane),
        .loc_octets     (loc_octets),
        .loc_stamp      (loc_stamp)
    );

    // Track update
    wire         trk_en;
    wire         trk_we;
    wire [7:0]   trk_addr;
    wire [63:0]  trk_wdata_a;
    wire [63:0]  trk_wdata_b;
    wire [63:0]  trk_rdata_a;
    wire [63:0]  trk_rdata_b;
    wire         rec_valid;
    wire [127:0] rec_data;

    track_update u_track_update (
        .clk         (clk_core),
        .rst_n       (rst_dp_n),
        .loc_valid   (loc_valid),
        .loc_id      (loc_id),
        .loc_phase   (loc_phase),
        .loc_lane    (loc_lane),
        .loc_octets  (loc_octets),
        .loc_stamp   (loc_stamp),
        .trk_en      (trk_en),
        .trk_we      (trk_we),
        .trk_addr    (trk_addr),
        .trk_wdata_a (trk_wdata_a),
        .trk_wdata_b (trk_wdata_b),
        .trk_rdata_a (trk_rdata_a),
        .trk_rdata_b (trk_rdata_b),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data)
    );

    // Report port
    wire [7:0] rpt_data_port;

    report_tx u_report_tx (
        .clk               (clk_core),
        .rst_n             (rst_dp_n),
        .rst_fifo_n        (rst_core_n),
        .cfg_report_enable (cfg_report_enable),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .records_dropped   (records_dropped),
        .records_committed (records_committed),
        .rpt_enable        (rpt_enable),
        .rpt_rst_n         (rst_rpt_n),
        .rpt_ready         (rpt_ready),
        .rpt_data          (rpt_data_port),
        .rpt_valid         (rpt_valid),
        .rpt_last          (rpt_last)
    );

    // TAP
    wire         bist_start_tgl;
    wire         bist_done;
    wire [9:0]   bist_fail;
    wire [239:0] bist_log;

    tap_ctrl u_tap_ctrl (
        .tck            (clk_ring),
        .trst_n         (rst_tap_n),
        .rst_ring_n     (rst_ring_n),
        .tms            (tap_tms),
        .tdi            (tap_tdi),
        .tdo            (tap_tdo),
        .bist_start_tgl (bist_start_tgl),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_log       (bist_log)
    );

    // Memory BIST
    wire        bist_mode;
    wire        bist_clear;
    wire        march_start;
    wire        march_buf_done;
    wire        march_trk_done;
    wire [9:0]  tile_fail;
    wire [89:0] tile_fail_addr;
    wire [59:0] tile_fail_bit;
    wire [79:0] tile_fail_count;

    mbist_ctrl u_mbist_ctrl (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .bist_start_tgl  (bist_start_tgl),
        .bist_busy       (bist_busy),
        .bist_mode       (bist_mode),
        .bist_clear      (bist_clear),
        .march_start     (march_start),
        .march_buf_done  (march_buf_done),
        .march_trk_done  (march_trk_done),
        .tile_fail       (tile_fail),
        .tile_fail_addr  (tile_fail_addr),
        .tile_fail_bit   (tile_fail_bit),
        .tile_fail_count (tile_fail_count),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_log        (bist_log)
    );

    wire       buf_bist_en;
    wire       buf_bist_we;
    wire [8:0] buf_bist_addr;
    wire       buf_bist_wbit;
    wire       buf_bist_cmp;
    wire       buf_bist_ebit;

    march_seq #(
        .ADDR_WIDTH (9)
    ) u_march_buf (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .start     (march_start),
        .bist_en   (buf_bist_en),
        .bist_we   (buf_bist_we),
        .bist_addr (buf_bist_addr),
        .bist_wbit (buf_bist_wbit),
        .bist_cmp  (buf_bist_cmp),
        .bist_ebit (buf_bist_ebit),
        .done      (march_buf_done)
    );

    wire       trk_bist_en;
    wire       trk_bist_we;
    wire [7:0] trk_bist_addr;
    wire       trk_bist_wbit;
    wire       trk_bist_cmp;
    wire       trk_bist_ebit;

    march_seq #(
        .ADDR_WIDTH (8)
    ) u_march_trk (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .start     (march_start),
        .bist_en   (trk_bist_en),
        .bist_we   (trk_bist_we),
        .bist_addr (trk_bist_addr),
        .bist_wbit (trk_bist_wbit),
        .bist_cmp  (trk_bist_cmp),
        .bist_ebit (trk_bist_ebit),
        .done      (march_trk_done)
    );

    // Element buffer port, shared by the eight buffers
    wire       buf_en;
    wire [8:0] buf_port_addr;

    assign buf_en = buf_we | gather_re;
    assign buf_port_addr = buf_we ? buf_waddr : gather_addr;

    // Element buffers
    genvar element;
    generate
        for (element = 0; element < 8; element = element + 1) begin : g_buf_tile
            mem_tile #(
                .ADDR_WIDTH (9),
                .DATA_WIDTH (32)
            ) u_buf_tile (
                .clk        (clk_core),
                .rst_n      (rst_core_n),
                .scan_en    (scan_en),
                .en         (buf_en),
                .we         (buf_we),
                .addr       (buf_port_addr),
                .wdata      (buf_wdata[32*element +: 32]),
                .rdata      (buf_rdata[32*element +: 32]),
                .bist_mode  (bist_mode),
                .bist_en    (buf_bist_en),
                .bist_we    (buf_bist_we),
                .bist_addr  (buf_bist_addr),
                .bist_wbit  (buf_bist_wbit),
                .bist_cmp   (buf_bist_cmp),
                .bist_ebit  (buf_bist_ebit),
                .bist_clear (bist_clear),
                .fail       (tile_fail[element]),
                .fail_addr  (tile_fail_addr[9*element +: 9]),
                .fail_bit   (tile_fail_bit[6*element +: 6]),
                .fail_count (tile_fail_count[8*element +: 8])
            );
        end
    endgenerate

    // Track tables
    mem_tile #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (64)
    ) u_trk_tile_a (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .en         (trk_en),
        .we         (trk_we),
        .addr       (trk_addr),
        .wdata      (trk_wdata_a),
        .rdata      (trk_rdata_a),
        .bist_mode  (bist_mode),
        .bist_en    (trk_bist_en),
        .bist_we    (trk_bist_we),
        .bist_addr  (trk_bist_addr),
        .bist_wbit  (trk_bist_wbit),
        .bist_cmp   (trk_bist_cmp),
        .bist_ebit  (trk_bist_ebit),
        .bist_clear (bist_clear),
        .fail       (tile_fail[8]),
        .fail_addr  (tile_fail_addr[80:72]),
        .fail_bit   (tile_fail_bit[53:48]),
        .fail_count (tile_fail_count[71:64])
    );

    mem_tile #(
        .ADDR_WIDTH (8),
        .DATA_WIDTH (64)
    ) u_trk_tile_b (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .en         (trk_en),
        .we         (trk_we),
        .addr       (trk_addr),
        .wdata      (trk_wdata_b),
        .rdata      (trk_rdata_b),
        .bist_mode  (bist_mode),
        .bist_en    (trk_bist_en),
        .bist_we    (trk_bist_we),
        .bist_addr  (trk_bist_addr),
        .bist_wbit  (trk_bist_wbit),
        .bist_cmp   (trk_bist_cmp),
        .bist_ebit  (trk_bist_ebit),
        .bist_clear (bist_clear),
        .fail       (tile_fail[9]),
        .fail_addr  (tile_fail_addr[89:81]),
        .fail_bit   (tile_fail_bit[59:54]),
        .fail_count (tile_fail_count[79:72])
    );

    // Scan-out muxes
    // The chain ends are tied low here. Scan insertion connects the last flop
    // of chain i to u_scan_out_mux_<i>/A1 and the first one to scan_in[i].
    wire [7:0] scan_out;

    assign scan_out = 8'd0;

    rsu_scan_mux u_scan_out_mux_0 (
        .A0 (rpt_data_port[0]),
        .A1 (scan_out[0]),
        .S  (test_mode),
        .X  (rpt_data[0])
    );

    rsu_scan_mux u_scan_out_mux_1 (
        .A0 (rpt_data_port[1]),
        .A1 (scan_out[1]),
        .S  (test_mode),
        .X  (rpt_data[1])
    );

    rsu_scan_mux u_scan_out_mux_2 (
        .A0 (rpt_data_port[2]),
        .A1 (scan_out[2]),
        .S  (test_mode),
        .X  (rpt_data[2])
    );

    rsu_scan_mux u_scan_out_mux_3 (
        .A0 (rpt_data_port[3]),
        .A1 (scan_out[3]),
        .S  (test_mode),
        .X  (rpt_data[3])
    );

    rsu_scan_mux u_scan_out_mux_4 (
        .A0 (rpt_data_port[4]),
        .A1 (scan_out[4]),
        .S  (test_mode),
        .X  (rpt_data[4])
    );

    rsu_scan_mux u_scan_out_mux_5 (
        .A0 (rpt_data_port[5]),
        .A1 (scan_out[5]),
        .S  (test_mode),
        .X  (rpt_data[5])
    );

    rsu_scan_mux u_scan_out_mux_6 (
        .A0 (rpt_data_port[6]),
        .A1 (scan_out[6]),
        .S  (test_mode),
        .X  (rpt_data[6])
    );

    rsu_scan_mux u_scan_out_mux_7 (
        .A0 (rpt_data_port[7]),
        .A1 (scan_out[7]),
        .S  (test_mode),
        .X  (rpt_data[7])
    );

endmodule
