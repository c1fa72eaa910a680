// Structured-light depth decoder, flat top level.
module etamine_sld #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // OUTPUT STREAM
  output logic [15:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SRAM BIST
  input  logic        bist_en,
  input  logic [2:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout
);

  localparam int GROUPS = LANES / 4;

  // RESET
  logic reset_sync;
  logic bist_hold;
  logic reset;

  sld_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset_sync)
  );

  assign reset = reset_sync | bist_hold;

  // Chains are stitched by scan insertion after synthesis.
  assign scan_out = '0;

  // INTERNAL CONNECTIONS
  logic        stall;

  logic        pixel_valid;
  logic [9:0]  pixel_on;
  logic [9:0]  pixel_off;
  logic [9:0]  pixel_x;
  logic        pixel_row_first;
  logic        pixel_row_last;
  logic        pixel_take;

  logic [9:0]  frame_threshold;
  logic [6:0]  frame_min_dots;
  logic [3:0]  frame_conf_shift;
  logic [6:0]  front_min_dots;
  logic [3:0]  front_conf_shift;

  logic        front_advance;
  logic        mark_valid;
  logic [1:0]  mark_column;
  logic [1:0]  mark_row;
  logic        front_row_first;
  logic        front_row_drain;
  logic        front_ready;
  logic        back_frame;

  logic        back_advance;
  logic        slot_valid;
  logic [9:0]  slot_x;
  logic [8:0]  slot_y;
  logic        slot_row_last;
  logic [GROUPS-1:0][80:0] query_window;
  logic [GROUPS:0][6:0] query_count;

  logic [GROUPS-1:0][8:0][11:0] select_columns;
  logic        select_valid;
  logic [LANES-1:0][13:0] lane_score;
  logic [LANES-1:0] lane_valid;

  logic        depth_push;
  logic [15:0] depth_word;
  logic        depth_first;
  logic        depth_last;
  logic        frame_done;

  logic        register_write;
  logic        register_read;
  logic [7:0]  register_index;
  logic [31:0] register_write_data;
  logic        frame_capture;
  logic [7:0]  status_set;
  logic        response_push;
  logic [31:0] response_data;
  logic        response_ready;

  logic        reference_write;
  logic [11:0] reference_index;
  logic [63:0] reference_data;

  logic        macro_bist_enable;
  logic [5:0]  macro_bist_memory_enable;
  logic        macro_bist_write;
  logic        macro_bist_read;
  logic [9:0]  macro_bist_address;
  logic [63:0] macro_bist_write_data;
  logic [63:0] macro_bist_bit_mask;
  logic        memory_guard;
  logic        bist_active;
  logic [3:0][63:0] reference_read_data;
  logic [63:0] diff_read_data;
  logic [63:0] map_read_data;

  // INPUT
  sld_input u_input (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .pixel_valid         (pixel_valid),
    .pixel_on            (pixel_on),
    .pixel_off           (pixel_off),
    .pixel_x             (pixel_x),
    .pixel_row_first     (pixel_row_first),
    .pixel_row_last      (pixel_row_last),
    .pixel_take          (pixel_take),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .frame_capture       (frame_capture),
    .status_set          (status_set),
    .response_ready      (response_ready),
    .reference_write     (reference_write),
    .reference_index     (reference_index),
    .reference_data      (reference_data),
    .frame_done          (frame_done)
  );

  // REGISTERS
  sld_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .scan_en             (scan_en),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .frame_capture       (frame_capture),
    .status_set          (status_set),
    .frame_done          (frame_done),
    .frame_threshold     (frame_threshold),
    .frame_min_dots      (frame_min_dots),
    .frame_conf_shift    (frame_conf_shift),
    .response_push       (response_push),
    .response_data       (response_data)
  );

  // DOT EXTRACTOR
  sld_dot #(
    .LANES (LANES)
  ) u_dot (
    .clk                       (clk),
    .reset                     (reset),
    .stall                     (stall),
    .scan_en                   (scan_en),
    .pixel_valid               (pixel_valid),
    .pixel_on                  (pixel_on),
    .pixel_off                 (pixel_off),
    .pixel_x                   (pixel_x),
    .pixel_row_first           (pixel_row_first),
    .pixel_row_last            (pixel_row_last),
    .pixel_take                (pixel_take),
    .frame_threshold           (frame_threshold),
    .frame_min_dots            (frame_min_dots),
    .frame_conf_shift          (frame_conf_shift),
    .front_min_dots            (front_min_dots),
    .front_conf_shift          (front_conf_shift),
    .front_advance             (front_advance),
    .mark_valid                (mark_valid),
    .mark_column               (mark_column),
    .mark_row                  (mark_row),
    .front_row_first           (front_row_first),
    .front_row_drain           (front_row_drain),
    .front_ready               (front_ready),
    .back_frame                (back_frame),
    .macro_bist_enable         (macro_bist_enable),
    .macro_bist_memory_enable  (macro_bist_memory_enable[4]),
    .macro_bist_write          (macro_bist_write),
    .macro_bist_read           (macro_bist_read),
    .macro_bist_address        (macro_bist_address[7:0]),
    .macro_bist_write_data     (macro_bist_write_data),
    .macro_bist_bit_mask       (macro_bist_bit_mask),
    .memory_guard              (memory_guard),
    .bist_active               (bist_active),
    .diff_read_data            (diff_read_data)
  );

  // WINDOW BUFFER
  sld_window #(
    .LANES (LANES)
  ) u_window (
    .clk                       (clk),
    .reset                     (reset),
    .stall                     (stall),
    .scan_en                   (scan_en),
    .front_advance             (front_advance),
    .mark_valid                (mark_valid),
    .mark_column               (mark_column),
    .mark_row                  (mark_row),
    .front_row_first           (front_row_first),
    .front_row_drain           (front_row_drain),
    .front_ready               (front_ready),
    .back_frame                (back_frame),
    .back_advance              (back_advance),
    .slot_valid                (slot_valid),
    .slot_x                    (slot_x),
    .slot_y                    (slot_y),
    .slot_row_last             (slot_row_last),
    .query_window              (query_window),
    .query_count               (query_count),
    .macro_bist_enable         (macro_bist_enable),
    .macro_bist_memory_enable  (macro_bist_memory_enable[5]),
    .macro_bist_write          (macro_bist_write),
    .macro_bist_read           (macro_bist_read),
    .macro_bist_address        (macro_bist_address[7:0]),
    .macro_bist_write_data     (macro_bist_write_data),
    .macro_bist_bit_mask       (macro_bist_bit_mask),
    .memory_guard              (memory_guard),
    .bist_active               (bist_active),
    .map_read_data             (map_read_data)
  );

  // REFERENCE STORE
  sld_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk                       (clk),
    .reset                     (reset),
    .stall                     (stall),
    .scan_en                   (scan_en),
    .back_advance              (back_advance),
    .slot_valid                (slot_valid),
    .slot_x                    (slot_x),
    .slot_y                    (slot_y),
    .slot_row_last             (slot_row_last),
    .reference_write           (reference_write),
    .reference_index           (reference_index),
    .reference_data            (reference_data),
    .select_columns            (select_columns),
    .select_valid              (select_valid),
    .macro_bist_enable         (macro_bist_enable),
    .macro_bist_memory_enable  (macro_bist_memory_enable[3:0]),
    .macro_bist_write          (macro_bist_write),
    .macro_bist_read           (macro_bist_read),
    .macro_bist_address        (macro_bist_address),
    .macro_bist_write_data     (macro_bist_write_data),
    .macro_bist_bit_mask       (macro_bist_bit_mask),
    .memory_guard              (memory_guard),
    .bist_active               (bist_active),
    .reference_read_data       (reference_read_data)
  );

  // CORRELATION LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0][8:0] reference_slice;

    for (genvar row = 0; row < 9; row++) begin : g_row
      assign reference_slice[row] = select_columns[lane / 4][row][lane % 4 +: 9];
    end

    sld_lane u_lane (
      .clk            (clk),
      .reset          (reset),
      .stall          (stall),
      .scan_en        (scan_en),
      .select_valid   (select_valid),
      .query_window   (query_window[lane / 4]),
      .reference      (reference_slice),
      .lane_score     (lane_score[lane]),
      .lane_valid     (lane_valid[lane])
    );
  end

  // PEAK AND SUBPIXEL
  sld_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk              (clk),
    .reset            (reset),
    .stall            (stall),
    .scan_en          (scan_en),
    .slot_valid       (slot_valid),
    .slot_x           (slot_x),
    .slot_y           (slot_y),
    .slot_row_last    (slot_row_last),
    .query_count      (query_count[GROUPS]),
    .front_min_dots   (front_min_dots),
    .front_conf_shift (front_conf_shift),
    .lane_score       (lane_score),
    .lane_valid       (lane_valid),
    .depth_push       (depth_push),
    .depth_word       (depth_word),
    .depth_first      (depth_first),
    .depth_last       (depth_last),
    .frame_done       (frame_done)
  );

  // OUTPUT
  sld_output u_output (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .depth_push     (depth_push),
    .depth_word     (depth_word),
    .depth_first    (depth_first),
    .depth_last     (depth_last),
    .response_push  (response_push),
    .response_data  (response_data),
    .response_ready (response_ready),
    .stall          (stall)
  );

  // BIST ACCESS
  sld_bist u_bist (
    .clk                      (clk),
    .reset                    (reset_sync),
    .test_mode                (test_mode),
    .scan_en                  (scan_en),
    .bist_en                  (bist_en),
    .bist_sel                 (bist_sel),
    .bist_men                 (bist_men),
    .bist_wen                 (bist_wen),
    .bist_ren                 (bist_ren),
    .bist_addr                (bist_addr),
    .bist_din                 (bist_din),
    .bist_bm                  (bist_bm),
    .bist_dout                (bist_dout),
    .bist_hold                (bist_hold),
    .macro_bist_enable        (macro_bist_enable),
    .macro_bist_memory_enable (macro_bist_memory_enable),
    .macro_bist_write         (macro_bist_write),
    .macro_bist_read          (macro_bist_read),
    .macro_bist_address       (macro_bist_address),
    .macro_bist_write_data    (macro_bist_write_data),
    .macro_bist_bit_mask      (macro_bist_bit_mask),
    .memory_guard             (memory_guard),
    .bist_active              (bist_active),
    .reference_read_data      (reference_read_data),
    .diff_read_data           (diff_read_data),
    .map_read_data            (map_read_data)
  );

endmodule
