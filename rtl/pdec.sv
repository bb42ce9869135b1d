// Parquet page decoder that turns page streams into Arrow value, validity and offset buffers.
module pdec #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // PAGE INPUT
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // VALUE OUTPUT
  output logic [255:0] m_axis_value_tdata,
  output logic [31:0]  m_axis_value_tkeep,
  output logic         m_axis_value_tlast,
  output logic         m_axis_value_tvalid,
  input  logic         m_axis_value_tready,

  // VALIDITY AND OFFSET OUTPUT
  output logic [127:0] m_axis_meta_tdata,
  output logic [15:0]  m_axis_meta_tkeep,
  output logic [3:0]   m_axis_meta_tuser,
  output logic         m_axis_meta_tlast,
  output logic         m_axis_meta_tvalid,
  input  logic         m_axis_meta_tready,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESET
  // The clock gates of each unit below take their own copy of the logic
  // reset, in the order of instantiation, with the lanes last.
  localparam int GATE_UNITS = 10 + LANES;

  logic                  port_reset;
  logic                  reset;
  logic [GATE_UNITS-1:0] gate_reset;

  pdec_reset_sync #(
    .GATE_COPIES (GATE_UNITS)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .reset      (reset),
    .gate_reset (gate_reset)
  );

  // PAGE INGRESS
  logic                  head_write_valid;
  logic                  head_write_half;
  logic [1:0]            head_write_beat;
  logic [255:0]          head_write_data;
  logic                  sram_write_valid;
  logic                  sram_write_half;
  logic [7:0]            sram_write_address;
  logic [255:0]          sram_write_data;
  logic [1:0]            half_release;
  logic [1:0]            half_full;
  logic [1:0]            head_bytes_ready;
  logic [1:0][13:0]      half_packet_bytes;
  logic [1:0]            half_length_error;
  logic [1:0]            half_chunk_open;
  logic [1:0][63:0]      half_descriptor;
  logic                  config_valid;
  logic                  config_ready;
  logic                  config_start;
  logic [63:0]           config_descriptor;
  logic [1:0]            config_sequence;

  pdec_ingress u_ingress (
    .clk                (clk),
    .port_reset         (port_reset),
    .reset              (reset),
    .gate_reset         (gate_reset[0]),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .head_write_valid   (head_write_valid),
    .head_write_half    (head_write_half),
    .head_write_beat    (head_write_beat),
    .head_write_data    (head_write_data),
    .sram_write_valid   (sram_write_valid),
    .sram_write_half    (sram_write_half),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .half_release       (half_release),
    .half_full          (half_full),
    .head_bytes_ready   (head_bytes_ready),
    .half_packet_bytes  (half_packet_bytes),
    .half_length_error  (half_length_error),
    .half_chunk_open    (half_chunk_open),
    .half_descriptor    (half_descriptor),
    .config_valid       (config_valid),
    .config_ready       (config_ready),
    .config_start       (config_start),
    .config_descriptor  (config_descriptor),
    .config_sequence    (config_sequence)
  );

  // PAGE BUFFER
  logic                  read_valid;
  logic                  read_half;
  logic [8:0]            read_word;
  logic                  read_data_valid;
  logic [255:0]          read_data;
  logic [1023:0]         head_bytes_0;
  logic [1023:0]         head_bytes_1;

  pdec_page_buffer u_page_buffer (
    .clk                (clk),
    .reset              (reset),
    .gate_reset         (gate_reset[1]),
    .scan_en            (scan_en),
    .head_write_valid   (head_write_valid),
    .head_write_half    (head_write_half),
    .head_write_beat    (head_write_beat),
    .head_write_data    (head_write_data),
    .sram_write_valid   (sram_write_valid),
    .sram_write_half    (sram_write_half),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .read_valid         (read_valid),
    .read_half          (read_half),
    .read_word          (read_word),
    .read_data_valid    (read_data_valid),
    .read_data          (read_data),
    .head_bytes_0       (head_bytes_0),
    .head_bytes_1       (head_bytes_1)
  );

  // HEADER PARSER
  logic                  header_valid;
  logic                  header_ready;
  logic                  header_error;
  logic [7:0]            header_bytes;
  logic [1:0]            header_page_kind;
  logic [31:0]           header_page_size;
  logic [31:0]           header_num_values;
  logic                  header_encoding_ok;
  logic [1:0]            header_value_mode;
  logic                  header_rep_rle;
  logic                  header_def_rle;
  logic [31:0]           header_rep_length;
  logic [31:0]           header_def_length;
  logic [31:0]           header_first_word;

  pdec_header_parser u_header_parser (
    .clk                (clk),
    .reset              (reset),
    .gate_reset         (gate_reset[2]),
    .scan_en            (scan_en),
    .head_bytes_0       (head_bytes_0),
    .head_bytes_1       (head_bytes_1),
    .head_bytes_ready   (head_bytes_ready),
    .half_full          (half_full),
    .half_packet_bytes  (half_packet_bytes),
    .header_valid       (header_valid),
    .header_ready       (header_ready),
    .header_error       (header_error),
    .header_bytes       (header_bytes),
    .header_page_kind   (header_page_kind),
    .header_page_size   (header_page_size),
    .header_num_values  (header_num_values),
    .header_encoding_ok (header_encoding_ok),
    .header_value_mode  (header_value_mode),
    .header_rep_rle     (header_rep_rle),
    .header_def_rle     (header_def_rle),
    .header_rep_length  (header_rep_length),
    .header_def_length  (header_def_length),
    .header_first_word  (header_first_word)
  );

  // PAGE READER
  logic                  rep_valid;
  logic                  rep_ready;
  logic [255:0]          rep_data;
  logic [5:0]            rep_bytes;
  logic                  rep_last;
  logic [31:0]           rep_stream_count;
  logic [4:0]            rep_width;
  logic                  def_valid;
  logic                  def_ready;
  logic [255:0]          def_data;
  logic [5:0]            def_bytes;
  logic                  def_last;
  logic [31:0]           def_stream_count;
  logic [4:0]            def_width;
  logic                  value_valid;
  logic                  value_ready;
  logic [255:0]          value_data;
  logic [5:0]            value_bytes;
  logic                  value_last;
  logic [31:0]           value_stream_count;
  logic [4:0]            value_width;
  logic [1:0]            value_mode;
  logic                  command_valid;
  logic                  command_ready;
  logic [2:0]            command_kind;
  logic [7:0]            command_status_code;
  logic [3:0]            command_page_kind;
  logic [31:0]           command_num_values;
  logic [13:0]           command_packet_bytes;
  logic [63:0]           command_descriptor;
  logic                  command_indexed;
  logic                  command_done;
  logic                  chunk_failed;
  logic                  dictionary_clear;
  logic                  dictionary_load_start;   // not used, the unpacker keeps the dictionary state

  pdec_page_reader u_page_reader (
    .clk                   (clk),
    .reset                 (reset),
    .gate_reset            (gate_reset[3]),
    .scan_en               (scan_en),
    .half_full             (half_full),
    .half_packet_bytes     (half_packet_bytes),
    .half_length_error     (half_length_error),
    .half_chunk_open       (half_chunk_open),
    .half_descriptor       (half_descriptor),
    .half_release          (half_release),
    .config_valid          (config_valid),
    .config_ready          (config_ready),
    .config_start          (config_start),
    .config_descriptor     (config_descriptor),
    .config_sequence       (config_sequence),
    .header_valid          (header_valid),
    .header_ready          (header_ready),
    .header_error          (header_error),
    .header_bytes          (header_bytes),
    .header_page_kind      (header_page_kind),
    .header_page_size      (header_page_size),
    .header_num_values     (header_num_values),
    .header_encoding_ok    (header_encoding_ok),
    .header_value_mode     (header_value_mode),
    .header_rep_rle        (header_rep_rle),
    .header_def_rle        (header_def_rle),
    .header_rep_length     (header_rep_length),
    .header_def_length     (header_def_length),
    .header_first_word     (header_first_word),
    .read_valid            (read_valid),
    .read_half             (read_half),
    .read_word             (read_word),
    .read_data_valid       (read_data_valid),
    .read_data             (read_data),
    .rep_valid             (rep_valid),
    .rep_ready             (rep_ready),
    .rep_data              (rep_data),
    .rep_bytes             (rep_bytes),
    .rep_last              (rep_last),
    .rep_count             (rep_stream_count),
    .rep_width             (rep_width),
    .def_valid             (def_valid),
    .def_ready             (def_ready),
    .def_data              (def_data),
    .def_bytes             (def_bytes),
    .def_last              (def_last),
    .def_count             (def_stream_count),
    .def_width             (def_width),
    .value_valid           (value_valid),
    .value_ready           (value_ready),
    .value_data            (value_data),
    .value_bytes           (value_bytes),
    .value_last            (value_last),
    .value_count           (value_stream_count),
    .value_width           (value_width),
    .value_mode            (value_mode),
    .command_valid         (command_valid),
    .command_ready         (command_ready),
    .command_kind          (command_kind),
    .command_status_code   (command_status_code),
    .command_page_kind     (command_page_kind),
    .command_num_values    (command_num_values),
    .command_packet_bytes  (command_packet_bytes),
    .command_descriptor    (command_descriptor),
    .command_indexed       (command_indexed),
    .command_done          (command_done),
    .chunk_failed          (chunk_failed),
    .dictionary_clear      (dictionary_clear),
    .dictionary_load_start (dictionary_load_start)
  );

  // LEVEL DECODERS
  logic                  rep_page_done;
  logic                  def_page_done;
  logic                  rep_group_valid;
  logic                  rep_group_ready;
  logic [2:0]            rep_group_count;
  logic [LANES*16-1:0]   rep_group_items;
  logic                  rep_group_last;
  logic [7:0]            rep_group_end_code;
  logic                  def_group_valid;
  logic                  def_group_ready;
  logic [2:0]            def_group_count;
  logic [LANES*16-1:0]   def_group_items;
  logic                  def_group_last;
  logic [7:0]            def_group_end_code;

  pdec_rle_decoder #(
    .LANES (LANES),
    .INDEX (1'b0)
  ) u_rep_decoder (
    .clk          (clk),
    .reset        (reset),
    .gate_reset   (gate_reset[4]),
    .scan_en      (scan_en),
    .in_valid     (rep_valid),
    .in_ready     (rep_ready),
    .in_data      (rep_data),
    .in_bytes     (rep_bytes),
    .in_last      (rep_last),
    .in_count     (rep_stream_count),
    .in_width     (rep_width),
    .page_dropped (rep_page_done),
    .out_valid    (rep_group_valid),
    .out_ready    (rep_group_ready),
    .out_count    (rep_group_count),
    .out_items    (rep_group_items),
    .out_last     (rep_group_last),
    .out_end_code (rep_group_end_code)
  );

  pdec_rle_decoder #(
    .LANES (LANES),
    .INDEX (1'b0)
  ) u_def_decoder (
    .clk          (clk),
    .reset        (reset),
    .gate_reset   (gate_reset[5]),
    .scan_en      (scan_en),
    .in_valid     (def_valid),
    .in_ready     (def_ready),
    .in_data      (def_data),
    .in_bytes     (def_bytes),
    .in_last      (def_last),
    .in_count     (def_stream_count),
    .in_width     (def_width),
    .page_dropped (def_page_done),
    .out_valid    (def_group_valid),
    .out_ready    (def_group_ready),
    .out_count    (def_group_count),
    .out_items    (def_group_items),
    .out_last     (def_group_last),
    .out_end_code (def_group_end_code)
  );

  // LEVEL QUEUE
  logic [LANES*4-1:0]    rep_levels;
  logic [2:0]            rep_count;
  logic                  rep_end;
  logic [7:0]            rep_end_code;            // not used, a short level stream is always LEVELS
  logic [2:0]            rep_pop;
  logic [LANES*4-1:0]    def_levels;
  logic [2:0]            def_count;
  logic                  def_end;
  logic [7:0]            def_end_code;            // not used, as above
  logic [2:0]            def_pop;

  pdec_level_queue #(
    .LANES (LANES)
  ) u_level_queue (
    .clk             (clk),
    .reset           (reset),
    .rep_in_valid    (rep_group_valid),
    .rep_in_ready    (rep_group_ready),
    .rep_in_count    (rep_group_count),
    .rep_in_items    (rep_group_items),
    .rep_in_last     (rep_group_last),
    .rep_in_end_code (rep_group_end_code),
    .rep_levels      (rep_levels),
    .rep_count       (rep_count),
    .rep_end         (rep_end),
    .rep_end_code    (rep_end_code),
    .rep_pop         (rep_pop),
    .rep_page_done   (rep_page_done),
    .def_in_valid    (def_group_valid),
    .def_in_ready    (def_group_ready),
    .def_in_count    (def_group_count),
    .def_in_items    (def_group_items),
    .def_in_last     (def_group_last),
    .def_in_end_code (def_group_end_code),
    .def_levels      (def_levels),
    .def_count       (def_count),
    .def_end         (def_end),
    .def_end_code    (def_end_code),
    .def_pop         (def_pop),
    .def_page_done   (def_page_done)
  );

  // VALUE DECODERS
  logic                  value_page_done;
  logic                  value_page_indexed;
  logic                  dictionary_valid;
  logic [9:0]            dictionary_entries;
  logic                  dictionary_load_done;    // not used, the load ends with its own value group
  logic                  dictionary_load_ok;      // not used, as above
  logic                  value_space_ok;
  logic [LANES-1:0]      lane_item_valid;
  logic                  lane_is_index;
  logic                  lane_wide;
  logic [LANES*64-1:0]   lane_items;
  logic                  dictionary_write_valid;
  logic [7:0]            dictionary_write_address;
  logic                  value_group_valid;
  logic [2:0]            value_group_count;
  logic                  value_group_last;
  logic [7:0]            value_group_end_code;

  pdec_value_unpacker #(
    .LANES (LANES)
  ) u_value_unpacker (
    .clk                      (clk),
    .reset                    (reset),
    .gate_reset               (gate_reset[6]),
    .scan_en                  (scan_en),
    .value_valid              (value_valid),
    .value_ready              (value_ready),
    .value_data               (value_data),
    .value_bytes              (value_bytes),
    .value_last               (value_last),
    .value_count              (value_stream_count),
    .value_width              (value_width),
    .value_mode               (value_mode),
    .value_page_done          (value_page_done),
    .value_page_indexed       (value_page_indexed),
    .dictionary_clear         (dictionary_clear),
    .dictionary_valid         (dictionary_valid),
    .dictionary_entries       (dictionary_entries),
    .dictionary_load_done     (dictionary_load_done),
    .dictionary_load_ok       (dictionary_load_ok),
    .value_space_ok           (value_space_ok),
    .lane_item_valid          (lane_item_valid),
    .lane_is_index            (lane_is_index),
    .lane_wide                (lane_wide),
    .lane_items               (lane_items),
    .dictionary_write_valid   (dictionary_write_valid),
    .dictionary_write_address (dictionary_write_address),
    .value_group_valid        (value_group_valid),
    .value_group_count        (value_group_count),
    .value_group_last         (value_group_last),
    .value_group_end_code     (value_group_end_code)
  );

  // VALUE LANES
  logic [LANES-1:0]      lane_out_valid;          // not used, the unpacker's group sideband gives the count
  logic [LANES*64-1:0]   lane_values;
  logic [LANES*2-1:0]    lane_errors;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pdec_value_lane u_value_lane (
      .clk                      (clk),
      .reset                    (reset),
      .gate_reset               (gate_reset[10 + lane]),
      .scan_en                  (scan_en),
      .item_valid               (lane_item_valid[lane]),
      .item_is_index            (lane_is_index),
      .item_wide                (lane_wide),
      .item                     (lane_items[64*lane +: 64]),
      .dictionary_write_valid   (dictionary_write_valid),
      .dictionary_write_address (dictionary_write_address),
      .dictionary_valid         (dictionary_valid),
      .dictionary_entries       (dictionary_entries),
      .out_valid                (lane_out_valid[lane]),
      .out_value                (lane_values[64*lane +: 64]),
      .out_error                (lane_errors[2*lane +: 2])
    );
  end

  // RECORD ASSEMBLER
  logic                  slot_pending;
  logic                  slot_valid;
  logic                  slot_ready;
  logic [2:0]            slot_count;
  logic [LANES*64-1:0]   slot_data;
  logic                  slot_wide;
  logic                  slot_chunk_end;
  logic                  meta_pending;
  logic                  meta_valid;
  logic                  meta_ready;
  logic [11:0]           offset_count;
  logic [4*LANES*32-1:0] offset_data;
  logic [14:0]           bitmap_count;
  logic [5*LANES-1:0]    bitmap_data;
  logic                  status_valid;
  logic                  status_chunk;
  logic [127:0]          status_word;

  pdec_record_assembler #(
    .LANES (LANES)
  ) u_record_assembler (
    .clk                  (clk),
    .reset                (reset),
    .gate_reset           (gate_reset[7]),
    .scan_en              (scan_en),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_kind         (command_kind),
    .command_status_code  (command_status_code),
    .command_page_kind    (command_page_kind),
    .command_num_values   (command_num_values),
    .command_packet_bytes (command_packet_bytes),
    .command_descriptor   (command_descriptor),
    .command_indexed      (command_indexed),
    .command_done         (command_done),
    .chunk_failed         (chunk_failed),
    .rep_levels           (rep_levels),
    .rep_count            (rep_count),
    .rep_end              (rep_end),
    .rep_pop              (rep_pop),
    .rep_page_done        (rep_page_done),
    .def_levels           (def_levels),
    .def_count            (def_count),
    .def_end              (def_end),
    .def_pop              (def_pop),
    .def_page_done        (def_page_done),
    .value_valid          (value_group_valid),
    .value_count          (value_group_count),
    .value_data           (lane_values),
    .value_error          (lane_errors),
    .value_last           (value_group_last),
    .value_end_code       (value_group_end_code),
    .value_space_ok       (value_space_ok),
    .value_page_done      (value_page_done),
    .value_page_indexed   (value_page_indexed),
    .slot_pending         (slot_pending),
    .slot_valid           (slot_valid),
    .slot_ready           (slot_ready),
    .slot_count           (slot_count),
    .slot_data            (slot_data),
    .slot_wide            (slot_wide),
    .slot_chunk_end       (slot_chunk_end),
    .meta_pending         (meta_pending),
    .meta_valid           (meta_valid),
    .meta_ready           (meta_ready),
    .offset_count         (offset_count),
    .offset_data          (offset_data),
    .bitmap_count         (bitmap_count),
    .bitmap_data          (bitmap_data),
    .status_valid         (status_valid),
    .status_chunk         (status_chunk),
    .status_word          (status_word)
  );

  // OUTPUT PACKERS
  pdec_value_packer #(
    .LANES (LANES)
  ) u_value_packer (
    .clk                 (clk),
    .reset               (reset),
    .gate_reset          (gate_reset[8]),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .slot_pending        (slot_pending),
    .slot_valid          (slot_valid),
    .slot_ready          (slot_ready),
    .slot_count          (slot_count),
    .slot_data           (slot_data),
    .slot_wide           (slot_wide),
    .slot_chunk_end      (slot_chunk_end),
    .m_axis_value_tdata  (m_axis_value_tdata),
    .m_axis_value_tkeep  (m_axis_value_tkeep),
    .m_axis_value_tlast  (m_axis_value_tlast),
    .m_axis_value_tvalid (m_axis_value_tvalid),
    .m_axis_value_tready (m_axis_value_tready)
  );

  pdec_meta_packer #(
    .LANES (LANES)
  ) u_meta_packer (
    .clk                (clk),
    .reset              (reset),
    .gate_reset         (gate_reset[9]),
    .port_reset         (port_reset),
    .scan_en            (scan_en),
    .meta_pending       (meta_pending),
    .meta_valid         (meta_valid),
    .meta_ready         (meta_ready),
    .offset_count       (offset_count),
    .offset_data        (offset_data),
    .bitmap_count       (bitmap_count),
    .bitmap_data        (bitmap_data),
    .status_valid       (status_valid),
    .status_chunk       (status_chunk),
    .status_word        (status_word),
    .m_axis_meta_tdata  (m_axis_meta_tdata),
    .m_axis_meta_tkeep  (m_axis_meta_tkeep),
    .m_axis_meta_tuser  (m_axis_meta_tuser),
    .m_axis_meta_tlast  (m_axis_meta_tlast),
    .m_axis_meta_tvalid (m_axis_meta_tvalid),
    .m_axis_meta_tready (m_axis_meta_tready)
  );

  // SCAN
  // The chains are stitched after placement, which drives these outputs.
  assign scan_out = '0;

endmodule
