// Front ends, loop engine and frame recovery fed one sample set every 12 core cycles from a hex file
`timescale 1ns/1ps

module receiver_tb #(
    // the chip's count; run_stats.py --datapaths sets another
    parameter integer FRONTEND_DATAPATHS = 4
);

  localparam integer SET_CYCLES = 12;
  localparam integer TAIL_CYCLES = 20000;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  reg         set_valid = 1'b0;
  reg [159:0] set_data = 160'd0;

  // front ends and loop engine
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

  genvar datapath;
  generate
    for (datapath = 0; datapath < FRONTEND_DATAPATHS; datapath = datapath + 1) begin : g_frontend
      localparam integer ELEMENTS = (datapath < 8 - FRONTEND_DATAPATHS) ? 2 : 1;
      localparam integer FIRST_ELEMENT = (datapath < 8 - FRONTEND_DATAPATHS) ? 2 * datapath
                                                                             : datapath + 8 - FRONTEND_DATAPATHS;
      element_frontend #(.FRONTEND_DATAPATHS(FRONTEND_DATAPATHS), .DATAPATH(datapath)) u_frontend (
        .clk                       (clk),
        .rst_n                     (rst_n),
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

  wire         bit_valid;
  wire         bit_symbol;
  wire [9:0]   buf_addr;
  wire         buf_we;
  wire [8:0]   buf_waddr;
  wire [255:0] buf_wdata;

  // configuration ring at its reset values, or the 1.5 MHz subcarrier
  reg [15:0] subcarrier_step = 16'd26214;
  reg [3:0]  bit_cycles = 4'd8;

  initial begin
    if ($test$plusargs("slow")) begin
      subcarrier_step = 16'd19661;
      bit_cycles = 4'd6;
    end
  end

  loop_engine u_loop_engine (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .set_valid                 (set_valid),
    .cfg_carrier_kp            (4'd2),
    .cfg_carrier_ki            (4'd5),
    .cfg_sub_k                 (4'd8),
    .cfg_carrier_step          (24'd0),
    .cfg_subcarrier_step       (subcarrier_step),
    .cfg_bit_cycles            (bit_cycles),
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

  // frame recovery
  wire        frame_done;
  wire        frame_good;
  wire [9:0]  frame_bits;
  wire [31:0] frame_id;
  wire [7:0]  frame_octets;
  wire [23:0] frame_stamp;
  wire [15:0] frames_good;
  wire [15:0] frames_bad_crc;
  wire [15:0] frames_aborted;

  frame_recovery u_frame_recovery (
    .clk            (clk),
    .rst_n          (rst_n),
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

  // Bits of more than one and a half bit periods (60 sets), each two line
  // bits merged into one
  integer long_bits = 0;
  integer last_bit_set = 0;

  always @(posedge clk) begin
    if (bit_valid) begin
      if (last_bit_set != 0 && set_index - last_bit_set > 60)
        long_bits = long_bits + 1;
      last_bit_set = set_index;
    end
  end

  // frame log, one line at every counter step
  integer    set_index = 0;
  reg [15:0] last_good = 16'd0;
  reg [15:0] last_bad_crc = 16'd0;
  reg [15:0] last_aborted = 16'd0;

  always @(posedge clk) begin
    if (frames_good != last_good)
      $display("FRAME %0d good %08h bits %0d octets %0d", set_index, frame_id, frame_bits, frame_octets);
    if (frames_bad_crc != last_bad_crc)
      $display("FRAME %0d bad_crc bits %0d", set_index, frame_bits);
    if (frames_aborted != last_aborted)
      $display("FRAME %0d aborted bits %0d", set_index, frame_bits);
    last_good <= frames_good;
    last_bad_crc <= frames_bad_crc;
    last_aborted <= frames_aborted;
  end

  // stimulus
  string      stim;
  integer     stim_file;
  integer     count;
  reg [159:0] word;

  initial begin
    if (!$value$plusargs("stim=%s", stim))
      stim = "stim.hex";
    stim_file = $fopen(stim, "r");
    if (stim_file == 0)
      $fatal(1, "no stimulus %s", stim);

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);

    while (!$feof(stim_file)) begin
      count = $fscanf(stim_file, "%h\n", word);
      if (count != 1)
        break;
      @(posedge clk);
      #1 set_valid = 1'b1;
      set_data = word;
      set_index = set_index + 1;
      @(posedge clk);
      #1 set_valid = 1'b0;
      repeat (SET_CYCLES - 2) @(posedge clk);
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    $display("LONG_BITS %0d", long_bits);
    $display("DONE sets %0d good %0d bad_crc %0d aborted %0d", set_index, frames_good, frames_bad_crc,
             frames_aborted);
    $finish;
  end

endmodule
