// Thrift compact PageHeader parser that works through the head store of each half in turn.
module pdec_header_parser (
  input  logic             clk,
  input  logic             reset,
  input  logic             gate_reset,
  input  logic             scan_en,

  // HEAD STORES AND HALF STATUS
  input  logic [1023:0]    head_bytes_0,
  input  logic [1023:0]    head_bytes_1,
  input  logic [1:0]       head_bytes_ready,
  input  logic [1:0]       half_full,
  input  logic [1:0][13:0] half_packet_bytes,

  // PARSED HEADER
  output logic             header_valid,
  input  logic             header_ready,
  output logic             header_error,
  output logic [7:0]       header_bytes,
  output logic [1:0]       header_page_kind,
  output logic [31:0]      header_page_size,
  output logic [31:0]      header_num_values,
  output logic             header_encoding_ok,
  output logic [1:0]       header_value_mode,
  output logic             header_rep_rle,
  output logic             header_def_rle,
  output logic [31:0]      header_rep_length,
  output logic [31:0]      header_def_length,
  output logic [31:0]      header_first_word
);

  // COMPACT TYPES
  localparam logic [3:0] TYPE_TRUE   = 4'd1;
  localparam logic [3:0] TYPE_FALSE  = 4'd2;
  localparam logic [3:0] TYPE_BYTE   = 4'd3;
  localparam logic [3:0] TYPE_I16    = 4'd4;
  localparam logic [3:0] TYPE_I32    = 4'd5;
  localparam logic [3:0] TYPE_I64    = 4'd6;
  localparam logic [3:0] TYPE_DOUBLE = 4'd7;
  localparam logic [3:0] TYPE_BINARY = 4'd8;
  localparam logic [3:0] TYPE_LIST   = 4'd9;
  localparam logic [3:0] TYPE_SET    = 4'd10;
  localparam logic [3:0] TYPE_MAP    = 4'd11;
  localparam logic [3:0] TYPE_STRUCT = 4'd12;

  // CONTAINER KINDS
  localparam logic [1:0] KIND_STRUCT = 2'd0;
  localparam logic [1:0] KIND_LIST   = 2'd1;
  localparam logic [1:0] KIND_MAP    = 2'd2;

  // SUB-HEADERS AT LEVEL 2
  localparam logic [1:0] SUB_NONE = 2'd0;
  localparam logic [1:0] SUB_DATA = 2'd1;
  localparam logic [1:0] SUB_DICT = 2'd2;
  localparam logic [1:0] SUB_V2   = 2'd3;

  // STEP MODES
  localparam logic [2:0] MODE_NORMAL    = 3'd0;
  localparam logic [2:0] MODE_VALUE     = 3'd1;
  localparam logic [2:0] MODE_LIST_SIZE = 3'd2;
  localparam logic [2:0] MODE_MAP_TYPES = 3'd3;
  localparam logic [2:0] MODE_SKIP      = 3'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_PARSE,
    STATE_FINISH,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       half;
  logic [1:0] parsed;

  // LIMIT
  logic [7:0]  limit;
  logic [13:0] packet_bytes;

  assign packet_bytes = half_packet_bytes[half];
  assign limit = (half_full[half] && (packet_bytes < 14'd128)) ? packet_bytes[7:0] : 8'd128;

  // WINDOW
  // The window holds the 16-byte chunks base and base + 1 of the head store.
  // Moving on by one chunk takes chunk fetch (always base + 2) from the head
  // store. A jump further away reloads through two forced moves.
  logic [31:0][7:0] window;
  logic [31:0]      window_nonzero;
  logic [3:0]       base;
  logic [3:0]       fetch;
  logic [3:0]       offset;
  logic             load_second;
  logic [7:0]       position;

  assign position = {base, offset};

  logic [1023:0]    head_half;
  logic [15:0][7:0] chunk_bytes;
  logic [15:0]      chunk_nonzero;

  assign head_half = half ? head_bytes_1 : head_bytes_0;

  for (genvar j = 0; j < 16; j++) begin : chunk_byte
    assign chunk_bytes[j]   = ({fetch, 4'(j)} < limit) ? head_half[{fetch[2:0], 4'(j), 3'd0} +: 8] : 8'd0;
    assign chunk_nonzero[j] = |chunk_bytes[j][6:0];
  end

  // BYTES AT THE POSITION
  logic [255:0]      window_shift;
  logic [31:0]       nonzero_shift;
  logic [10:0][7:0]  b;

  assign window_shift  = window >> {offset, 3'd0};
  assign nonzero_shift = window_nonzero >> offset;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      b[i] = window_shift[8 * i +: 8];
    end
  end

  // STACK
  logic [2:0]       depth;            // 1 is the PageHeader
  logic [1:0]       top;
  logic             top_is_struct;
  logic [3:0][1:0]  stack_kind;
  logic [3:0][7:0]  stack_count;
  logic [3:0][3:0]  stack_key;
  logic [3:0][3:0]  stack_value;
  logic [3:0]       stack_second;
  logic [1:0]       sub;
  logic [15:0]      last_id_1;
  logic [15:0]      last_id_2;
  logic [4:0]       near_id;          // the top struct's last id, when -14 .. 7
  logic             near_valid;
  logic [2:0]       mode;
  logic [3:0]       pending_type;
  logic [15:0]      pending_id;
  logic [6:0]       skip_count;
  logic             parse_error;

  assign top = 2'(depth - 3'd1);

  // STEP DECODE
  logic        field_step;
  logic [7:0]  header_byte;
  logic [9:0][7:0] value_bytes;
  logic [9:0]  value_nonzero;
  logic [3:0]  element_type;
  logic [3:0]  value_type;
  logic        struct_value;

  assign field_step   = (mode == MODE_NORMAL) && top_is_struct;
  assign header_byte  = b[0];
  assign element_type = stack_second[top] ? stack_value[top] : stack_key[top];
  assign struct_value = field_step || (mode == MODE_VALUE);

  always_comb begin
    if (field_step) begin
      value_type = header_byte[3:0];
    end else if (mode == MODE_VALUE) begin
      value_type = pending_type;
    end else begin
      value_type = element_type;
    end
  end

  // A field's value follows its one-byte header, every other item starts at
  // the position itself.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      if (field_step) begin
        value_bytes[i]   = b[i + 1];
        value_nonzero[i] = nonzero_shift[i + 1];
      end else begin
        value_bytes[i]   = b[i];
        value_nonzero[i] = nonzero_shift[i];
      end
    end
  end

  // VARINT
  logic [9:0]  in_varint;
  logic [9:0]  terminal;
  logic        varint_found;
  logic [34:0] varint_low;
  logic        varint_high;
  logic        varint_below_128;
  logic        varint_below_64;

  logic [9:0]      value_continue;
  logic [9:0][6:0] value_bits;

  for (genvar i = 0; i < 10; i++) begin : value_byte
    assign value_continue[i] = value_bytes[i][7];
    assign value_bits[i]     = value_bytes[i][6:0];
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      in_varint[i] = 1'b1;
      for (int j = 0; j < 9; j++) begin
        if (j < i) begin
          in_varint[i] = in_varint[i] && value_continue[j];
        end
      end
    end
    for (int i = 0; i < 10; i++) begin
      terminal[i] = in_varint[i] && !value_continue[i];
    end
    varint_found  = |terminal;
    varint_low = '0;
    for (int i = 0; i < 5; i++) begin
      if (in_varint[i]) begin
        varint_low[7 * i +: 7] = value_bits[i];
      end
    end
    varint_high = 1'b0;
    for (int i = 5; i < 10; i++) begin
      if (in_varint[i] && value_nonzero[i]) begin
        varint_high = 1'b1;
      end
    end
  end

  assign varint_below_128 = varint_found && !varint_high && (varint_low[34:7] == '0);
  assign varint_below_64  = varint_found && !varint_high && (varint_low[34:6] == '0);

  // FIELD IDS
  logic [15:0] last_id;
  logic [15:0] short_id;
  logic [15:0] long_id;
  logic [8:1]  field_is;         // the field id is 1 .. 8

  assign last_id  = (depth == 3'd1) ? last_id_1 : last_id_2;
  assign short_id = last_id + 16'(header_byte[7:4]);
  assign long_id  = varint_low[16:1] ^ {16{varint_low[0]}};

  // Only ids 1 to 8 of a known struct matter, and a delta reaches them only
  // from a last id of -14 to 7, which is kept short beside the full id.
  logic [5:0] near_short_id;

  assign near_short_id = {near_id[4], near_id} + 6'(header_byte[7:4]);

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      if (mode == MODE_VALUE) begin
        field_is[k] = (pending_id == 16'(k));
      end else begin
        field_is[k] = near_valid && (near_short_id == 6'(k));
      end
    end
  end

  function automatic logic [5:0] near_of(input logic [15:0] id);
    near_of = {($signed(id) >= -16'sd14) && ($signed(id) <= 16'sd7), id[4:0]};
  endfunction

  // ITEM DECODE
  logic        stop_item;
  logic        long_header;
  logic        pop_item;
  logic        push_item;
  logic [1:0]  push_kind;
  logic [7:0]  push_count;
  logic [3:0]  push_key;
  logic        count_item;
  logic        decode_value;
  logic        item_error;
  logic        finish_item;
  logic [2:0]  mode_next;
  logic        set_list_count;
  logic        set_map_types;

  always_comb begin
    stop_item      = 1'b0;
    long_header    = 1'b0;
    pop_item       = 1'b0;
    push_item      = 1'b0;
    push_kind      = KIND_STRUCT;
    push_count     = 8'd0;
    push_key       = value_bytes[0][3:0];
    count_item     = 1'b0;
    decode_value   = 1'b0;
    item_error     = 1'b0;
    finish_item    = 1'b0;
    mode_next      = MODE_NORMAL;
    set_list_count = 1'b0;
    set_map_types  = 1'b0;

    case (mode)
      MODE_NORMAL: begin
        if (field_step) begin
          if (header_byte == 8'd0) begin
            stop_item   = 1'b1;
            finish_item = (depth == 3'd1);
            pop_item    = (depth != 3'd1);
          end else if (header_byte[3:0] == 4'd0) begin
            item_error = 1'b1;
          end else if (header_byte[7:4] == 4'd0) begin
            long_header = 1'b1;
            item_error  = !varint_found;
            mode_next   = MODE_VALUE;
          end else begin
            decode_value = 1'b1;
          end
        end else if (stack_count[top] == 8'd0) begin
          pop_item = 1'b1;
        end else begin
          decode_value = 1'b1;
          count_item   = 1'b1;
        end
      end
      MODE_VALUE: begin
        decode_value = 1'b1;
      end
      MODE_LIST_SIZE: begin
        set_list_count = 1'b1;
        item_error     = !varint_below_128;
      end
      MODE_MAP_TYPES: begin
        set_map_types = 1'b1;
      end
      default: begin
      end
    endcase

    if (decode_value) begin
      case (value_type)
        TYPE_TRUE, TYPE_FALSE, TYPE_BYTE, TYPE_DOUBLE: begin
        end
        TYPE_I16, TYPE_I32, TYPE_I64: begin
          item_error = !varint_found;
        end
        TYPE_BINARY: begin
          item_error = !varint_below_128;
          if (varint_low[6:0] != 7'd0) begin
            mode_next = MODE_SKIP;
          end
        end
        TYPE_LIST, TYPE_SET: begin
          push_item    = 1'b1;
          push_kind    = KIND_LIST;
          push_count   = 8'(value_bytes[0][7:4]);
          if (value_bytes[0][7:4] == 4'd15) begin
            mode_next = MODE_LIST_SIZE;
          end
        end
        TYPE_MAP: begin
          push_item    = 1'b1;
          push_kind    = KIND_MAP;
          push_count   = {varint_low[6:0], 1'b0};
          item_error   = !varint_below_64;
          if (varint_low[5:0] != 6'd0) begin
            mode_next = MODE_MAP_TYPES;
          end
        end
        TYPE_STRUCT: begin
          push_item = 1'b1;
          push_kind = KIND_STRUCT;
        end
        default: begin
          item_error = 1'b1;
        end
      endcase
    end

    // Every container takes a level, and the PageHeader is level 1 of 4.
    if (push_item && (depth == 3'd4)) begin
      item_error = 1'b1;
    end
  end

  // VARINT ENDS
  // For every start byte j of the window, the offset just past the first byte
  // at or after j that clears its continuation bit, within ten bytes. These
  // come from the window register alone, so the loop from the offset through
  // the item to the next offset is a select and a small choice.
  logic [16:0][4:0] varint_end;
  logic [15:0][4:0] varint_end_after;
  logic [31:0]      window_continue;

  for (genvar k = 0; k < 32; k++) begin : window_byte
    assign window_continue[k] = window[k][7];
  end

  always_comb begin
    for (int j = 0; j < 17; j++) begin
      varint_end[j] = 5'd0;
      for (int k = 31; k >= 0; k--) begin
        if ((k >= j) && (k <= j + 9) && !window_continue[k]) begin
          varint_end[j] = 5'(k + 1);
        end
      end
    end
    for (int j = 0; j < 16; j++) begin
      varint_end_after[j] = varint_end[j + 1];
    end
  end

  logic [4:0] end_at_0;         // a varint at the position
  logic [4:0] end_at_1;         // a varint after a one-byte field header

  assign end_at_0 = varint_end[offset];
  assign end_at_1 = varint_end_after[offset];

  // NEXT OFFSET
  logic [4:0] offset_plus_1;
  logic [4:0] offset_plus_2;
  logic [4:0] offset_plus_8;
  logic [4:0] offset_plus_9;
  logic [4:0] field_next;
  logic [4:0] item_next;
  logic [4:0] step_next;

  assign offset_plus_1 = 5'(offset) + 5'd1;
  assign offset_plus_2 = 5'(offset) + 5'd2;
  assign offset_plus_8 = 5'(offset) + 5'd8;
  assign offset_plus_9 = 5'(offset) + 5'd9;

  always_comb begin
    case (header_byte[3:0])
      TYPE_BYTE, TYPE_LIST, TYPE_SET:            field_next = offset_plus_2;
      TYPE_DOUBLE:                               field_next = offset_plus_9;
      TYPE_I16, TYPE_I32, TYPE_I64, TYPE_BINARY,
      TYPE_MAP:                                  field_next = end_at_1;
      default:                                   field_next = offset_plus_1;
    endcase
    if ((header_byte[7:4] == 4'd0) && (header_byte[3:0] != 4'd0)) begin
      field_next = end_at_1;
    end
  end

  always_comb begin
    case (value_type)
      TYPE_TRUE, TYPE_FALSE:                     item_next = struct_value ? 5'(offset) : offset_plus_1;
      TYPE_BYTE, TYPE_LIST, TYPE_SET:            item_next = offset_plus_1;
      TYPE_DOUBLE:                               item_next = offset_plus_8;
      TYPE_I16, TYPE_I32, TYPE_I64, TYPE_BINARY,
      TYPE_MAP:                                  item_next = end_at_0;
      default:                                   item_next = 5'(offset);
    endcase
  end

  always_comb begin
    case (mode)
      MODE_NORMAL: begin
        if (field_step) begin
          step_next = field_next;
        end else if (stack_count[top] == 8'd0) begin
          step_next = 5'(offset);
        end else begin
          step_next = item_next;
        end
      end
      MODE_VALUE:     step_next = item_next;
      MODE_LIST_SIZE: step_next = end_at_0;
      default:        step_next = offset_plus_1;
    endcase
  end

  // POSITION AND WINDOW MOVE
  logic [8:0] step_position;
  logic [8:0] skip_position;
  logic [8:0] skip_offset;
  logic       overrun;
  logic       move_one;
  logic       move_far;
  logic [3:0] offset_next;

  assign step_position = 9'({base, 4'd0}) + 9'(step_next);
  assign skip_position = 9'(position) + 9'(skip_count);
  assign skip_offset   = 9'(offset) + 9'(skip_count);

  always_comb begin
    if (mode == MODE_SKIP) begin
      offset_next = skip_offset[3:0];
      overrun     = skip_position > 9'(limit);
      move_one    = (skip_offset[8:4] == 5'd1);
      move_far    = (skip_offset[8:4] >= 5'd2);
    end else begin
      offset_next = step_next[3:0];
      overrun     = step_position > 9'(limit);
      move_one    = step_next[4];
      move_far    = 1'b0;
    end
  end

  logic [15:0] next_id;

  assign next_id = long_header ? long_id : short_id;

  // CAPTURED FIELDS
  logic        capture_level_1;
  logic        capture_level_2;
  logic        capture_i32;
  logic [31:0] field_value;
  logic        enter_sub;
  logic [1:0]  sub_next;

  assign capture_level_1 = (depth == 3'd1);
  assign capture_level_2 = (depth == 3'd2) && (sub != SUB_NONE);
  assign capture_i32     = (state == STATE_PARSE) && decode_value && struct_value &&
                           (value_type == TYPE_I32);
  assign field_value     = varint_low[32:1] ^ {32{varint_low[0]}};
  assign enter_sub       = (state == STATE_PARSE) && decode_value && struct_value &&
                           (value_type == TYPE_STRUCT) && capture_level_1 && (depth != 3'd4);

  always_comb begin
    if (field_is[5]) begin
      sub_next = SUB_DATA;
    end else if (field_is[7]) begin
      sub_next = SUB_DICT;
    end else if (field_is[8]) begin
      sub_next = SUB_V2;
    end else begin
      sub_next = SUB_NONE;
    end
  end

  logic capture_type;
  logic capture_size;
  logic capture_data_num;
  logic capture_data_encoding;
  logic capture_data_def;
  logic capture_data_rep;
  logic capture_dict_num;
  logic capture_dict_encoding;
  logic capture_v2_num;
  logic capture_v2_encoding;
  logic capture_v2_def;
  logic capture_v2_rep;

  assign capture_type          = capture_i32 && capture_level_1 && field_is[1];
  assign capture_size          = capture_i32 && capture_level_1 && field_is[2];
  assign capture_data_num      = capture_i32 && capture_level_2 && (sub == SUB_DATA) && field_is[1];
  assign capture_data_encoding = capture_i32 && capture_level_2 && (sub == SUB_DATA) && field_is[2];
  assign capture_data_def      = capture_i32 && capture_level_2 && (sub == SUB_DATA) && field_is[3];
  assign capture_data_rep      = capture_i32 && capture_level_2 && (sub == SUB_DATA) && field_is[4];
  assign capture_dict_num      = capture_i32 && capture_level_2 && (sub == SUB_DICT) && field_is[1];
  assign capture_dict_encoding = capture_i32 && capture_level_2 && (sub == SUB_DICT) && field_is[2];
  assign capture_v2_num        = capture_i32 && capture_level_2 && (sub == SUB_V2) && field_is[1];
  assign capture_v2_encoding   = capture_i32 && capture_level_2 && (sub == SUB_V2) && field_is[4];
  assign capture_v2_def        = capture_i32 && capture_level_2 && (sub == SUB_V2) && field_is[5];
  assign capture_v2_rep        = capture_i32 && capture_level_2 && (sub == SUB_V2) && field_is[6];

  // Value encodings: PLAIN 0, PLAIN_DICTIONARY 2, DELTA_BINARY_PACKED 5,
  // RLE_DICTIONARY 8. Level encoding RLE is 3.
  logic [1:0] data_mode;
  logic       data_mode_ok;

  always_comb begin
    data_mode    = 2'd0;
    data_mode_ok = 1'b1;
    case (field_value)
      32'd0:   data_mode = 2'd0;
      32'd2:   data_mode = 2'd2;
      32'd8:   data_mode = 2'd2;
      32'd5:   data_mode = 2'd3;
      default: data_mode_ok = 1'b0;
    endcase
  end

  // PRESENCE
  logic type_seen;
  logic size_seen;
  logic data_seen;
  logic data_num_seen;
  logic data_encoding_seen;
  logic dict_seen;
  logic dict_num_seen;
  logic dict_encoding_seen;
  logic v2_seen;
  logic v2_num_seen;
  logic v2_encoding_seen;
  logic v2_def_seen;
  logic v2_rep_seen;
  logic start_parse;

  assign start_parse = (state == STATE_IDLE) && head_bytes_ready[half] && !parsed[half];

  always_ff @(posedge clk) begin
    if (reset || start_parse) begin
      type_seen          <= 1'b0;
      size_seen          <= 1'b0;
      data_seen          <= 1'b0;
      data_num_seen      <= 1'b0;
      data_encoding_seen <= 1'b0;
      dict_seen          <= 1'b0;
      dict_num_seen      <= 1'b0;
      dict_encoding_seen <= 1'b0;
      v2_seen            <= 1'b0;
      v2_num_seen        <= 1'b0;
      v2_encoding_seen   <= 1'b0;
      v2_def_seen        <= 1'b0;
      v2_rep_seen        <= 1'b0;
    end else begin
      // A repeated sub-header replaces the earlier one as a whole.
      if (enter_sub && (sub_next == SUB_DATA)) begin
        data_seen          <= 1'b1;
        data_num_seen      <= 1'b0;
        data_encoding_seen <= 1'b0;
      end
      if (enter_sub && (sub_next == SUB_DICT)) begin
        dict_seen          <= 1'b1;
        dict_num_seen      <= 1'b0;
        dict_encoding_seen <= 1'b0;
      end
      if (enter_sub && (sub_next == SUB_V2)) begin
        v2_seen          <= 1'b1;
        v2_num_seen      <= 1'b0;
        v2_encoding_seen <= 1'b0;
        v2_def_seen      <= 1'b0;
        v2_rep_seen      <= 1'b0;
      end
      if (capture_type) begin
        type_seen <= 1'b1;
      end
      if (capture_size) begin
        size_seen <= 1'b1;
      end
      if (capture_data_num) begin
        data_num_seen <= 1'b1;
      end
      if (capture_data_encoding) begin
        data_encoding_seen <= 1'b1;
      end
      if (capture_dict_num) begin
        dict_num_seen <= 1'b1;
      end
      if (capture_dict_encoding) begin
        dict_encoding_seen <= 1'b1;
      end
      if (capture_v2_num) begin
        v2_num_seen <= 1'b1;
      end
      if (capture_v2_encoding) begin
        v2_encoding_seen <= 1'b1;
      end
      if (capture_v2_def) begin
        v2_def_seen <= 1'b1;
      end
      if (capture_v2_rep) begin
        v2_rep_seen <= 1'b1;
      end
    end
  end

  // FIELD REGISTERS
  logic [1:0]  type_kind;
  logic [31:0] page_size;
  logic [31:0] data_num;
  logic [1:0]  data_encoding_mode;
  logic        data_encoding_ok;
  logic        data_def_rle;
  logic        data_rep_rle;
  logic [31:0] dict_num;
  logic        dict_encoding_ok;
  logic [31:0] v2_num;
  logic [1:0]  v2_encoding_mode;
  logic        v2_encoding_ok;
  logic [31:0] v2_def_length;
  logic [31:0] v2_rep_length;

  always_ff @(posedge clk) begin
    if (capture_type) begin
      case (field_value)
        32'd0:   type_kind <= 2'd0;
        32'd3:   type_kind <= 2'd1;
        32'd2:   type_kind <= 2'd2;
        default: type_kind <= 2'd3;
      endcase
    end
    if (capture_data_encoding) begin
      data_encoding_mode <= data_mode;
      data_encoding_ok   <= data_mode_ok;
    end
    if (enter_sub && (sub_next == SUB_DATA)) begin
      data_def_rle <= 1'b0;
      data_rep_rle <= 1'b0;
    end
    if (capture_data_def) begin
      data_def_rle <= (field_value == 32'd3);
    end
    if (capture_data_rep) begin
      data_rep_rle <= (field_value == 32'd3);
    end
    if (capture_dict_encoding) begin
      dict_encoding_ok <= (field_value == 32'd0) || (field_value == 32'd2);
    end
    if (capture_v2_encoding) begin
      v2_encoding_mode <= data_mode;
      v2_encoding_ok   <= data_mode_ok;
    end
  end

  logic [5:0] word_capture;
  logic [5:0] word_scope;        // the parse is inside the word's struct
  logic [5:0][31:0] word_field;

  assign word_capture = {capture_v2_rep, capture_v2_def, capture_v2_num,
                         capture_dict_num, capture_data_num, capture_size};

  // Each word's gate opens on registers for as long as the parse is inside
  // the struct that holds its field, and the capture picks the cycle.
  assign word_scope[0] = (state == STATE_PARSE) && capture_level_1;
  assign word_scope[1] = (state == STATE_PARSE) && capture_level_2 && (sub == SUB_DATA);
  assign word_scope[2] = (state == STATE_PARSE) && capture_level_2 && (sub == SUB_DICT);
  assign word_scope[3] = (state == STATE_PARSE) && capture_level_2 && (sub == SUB_V2);
  assign word_scope[4] = word_scope[3];
  assign word_scope[5] = word_scope[3];

  for (genvar f = 0; f < 6; f++) begin : word_register
    logic        word_clock;
    logic [31:0] stored;

    pdec_clock_gate word_gate (
      .clk         (clk),
      .enable      (word_scope[f] || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (word_capture[f] || reset) begin
        stored <= field_value;
      end
    end

    assign word_field[f] = stored;
  end

  assign page_size     = word_field[0];
  assign data_num      = word_field[1];
  assign dict_num      = word_field[2];
  assign v2_num        = word_field[3];
  assign v2_def_length = word_field[4];
  assign v2_rep_length = word_field[5];

  // STATE
  logic window_move;
  logic window_clock;
  logic [31:0][7:0] window_next;
  logic [31:0]      window_nonzero_next;

  assign window_move = (state == STATE_LOAD) ||
                       ((state == STATE_PARSE) && move_one && !move_far);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      window_next[j]              = window[j + 16];
      window_next[j + 16]         = chunk_bytes[j];
      window_nonzero_next[j]      = window_nonzero[j + 16];
      window_nonzero_next[j + 16] = chunk_nonzero[j];
    end
  end

  // The parse decides a move late in the cycle, so the gate opens on the
  // state alone and the move holds the window.
  pdec_clock_gate window_gate (
    .clk         (clk),
    .enable      ((state == STATE_LOAD) || (state == STATE_PARSE) || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (window_move || reset) begin
      window         <= window_next;
      window_nonzero <= window_nonzero_next;
    end
  end

  logic stop_parse;

  assign stop_parse = item_error || overrun || finish_item;

  always_ff @(posedge clk) begin
    if (reset) begin
      state  <= STATE_IDLE;
      half   <= 1'b0;
      parsed <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (!head_bytes_ready[h]) begin
          parsed[h] <= 1'b0;
        end
      end
      case (state)
        STATE_IDLE: begin
          if (start_parse) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (load_second) begin
            state <= STATE_PARSE;
          end
        end
        STATE_PARSE: begin
          if (stop_parse) begin
            state <= STATE_FINISH;
          end else if (move_far) begin
            state <= STATE_LOAD;
          end
        end
        STATE_FINISH: begin
          state <= STATE_DONE;
        end
        default: begin
          if (header_ready) begin
            state       <= STATE_IDLE;
            half        <= !half;
            parsed[half] <= 1'b1;
          end
        end
      endcase
    end
  end

  // Position registers. A far move points base two chunks back and lets two
  // loads walk it forward, so a reload uses the same chunk fetch as a move.
  always_ff @(posedge clk) begin
    if (start_parse) begin
      base        <= 4'd14;
      fetch       <= 4'd0;
      offset      <= 4'd0;
      load_second <= 1'b0;
    end else if (state == STATE_LOAD) begin
      base        <= base + 4'd1;
      fetch       <= fetch + 4'd1;
      load_second <= !load_second;
    end else if (state == STATE_PARSE) begin
      offset <= offset_next;
      if (move_far) begin
        base        <= skip_position[7:4] - 4'd2;
        fetch       <= skip_position[7:4];
        load_second <= 1'b0;
      end else if (move_one) begin
        base  <= base + 4'd1;
        fetch <= fetch + 4'd1;
      end
    end
  end

  // Stack and step registers
  always_ff @(posedge clk) begin
    if (start_parse) begin
      depth         <= 3'd1;
      top_is_struct <= 1'b1;
      stack_kind[0] <= KIND_STRUCT;
      sub           <= SUB_NONE;
      last_id_1     <= 16'd0;
      near_id       <= 5'd0;
      near_valid    <= 1'b1;
      mode          <= MODE_NORMAL;
      parse_error   <= 1'b0;
    end else if (state == STATE_PARSE) begin
      // The parse stops after an error, so the updates below need no gate.
      parse_error <= item_error || overrun;
      mode <= mode_next;
      if (mode_next == MODE_SKIP) begin
        skip_count <= varint_low[6:0];
      end
      if (long_header) begin
        pending_type <= header_byte[3:0];
        pending_id   <= long_id;
      end
      // Ids are tracked for the PageHeader and its sub-header only.
      if (field_step && !stop_item && (depth == 3'd1)) begin
        last_id_1                <= next_id;
        {near_valid, near_id}    <= near_of(next_id);
      end
      if (field_step && !stop_item && (depth == 3'd2)) begin
        last_id_2                <= next_id;
        {near_valid, near_id}    <= near_of(next_id);
      end
      if (count_item) begin
        stack_count[top] <= stack_count[top] - 8'd1;
        if (stack_kind[top] == KIND_MAP) begin
          stack_second[top] <= !stack_second[top];
        end
      end
      if (set_list_count) begin
        stack_count[top] <= varint_low[7:0];
      end
      if (set_map_types) begin
        stack_key[top]   <= value_bytes[0][7:4];
        stack_value[top] <= value_bytes[0][3:0];
      end
      if (push_item) begin
        depth                     <= depth + 3'd1;
        top_is_struct             <= (push_kind == KIND_STRUCT);
        stack_kind[2'(depth)]     <= push_kind;
        stack_count[2'(depth)]    <= push_count;
        stack_key[2'(depth)]      <= push_key;
        stack_second[2'(depth)]   <= 1'b0;
        if (depth == 3'd1) begin
          sub        <= enter_sub ? sub_next : SUB_NONE;
          last_id_2  <= 16'd0;
          near_id    <= 5'd0;
          near_valid <= 1'b1;
        end
      end
      if (pop_item) begin
        depth         <= depth - 3'd1;
        top_is_struct <= (stack_kind[2'(depth - 3'd2)] == KIND_STRUCT);
        if (depth == 3'd2) begin
          {near_valid, near_id} <= near_of(last_id_1);
        end
        if (depth == 3'd3) begin
          {near_valid, near_id} <= near_of(last_id_2);
        end
      end
    end
  end

  // RESULT
  logic        missing;
  logic        first_word_clock;

  always_comb begin
    missing = !type_seen || !size_seen;
    case (type_kind)
      2'd0:    missing = missing || !(data_seen && data_num_seen && data_encoding_seen);
      2'd1:    missing = missing || !(v2_seen && v2_num_seen && v2_encoding_seen &&
                                      v2_def_seen && v2_rep_seen);
      2'd2:    missing = missing || !(dict_seen && dict_num_seen && dict_encoding_seen);
      default: missing = missing;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_FINISH) begin
      header_error <= parse_error || missing;
    end
  end

  pdec_clock_gate first_word_gate (
    .clk         (clk),
    .enable      ((state == STATE_FINISH) || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (first_word_clock)
  );

  always_ff @(posedge first_word_clock) begin
    header_first_word <= {b[3], b[2], b[1], b[0]};
  end

  assign header_valid      = (state == STATE_DONE);
  assign header_bytes      = position;
  assign header_page_kind  = header_error ? 2'd3 : type_kind;
  assign header_page_size  = page_size;
  assign header_rep_rle    = data_rep_rle;
  assign header_def_rle    = data_def_rle;
  assign header_rep_length = v2_rep_length;
  assign header_def_length = v2_def_length;

  always_comb begin
    case (type_kind)
      2'd0: begin
        header_num_values  = data_num;
        header_encoding_ok = data_encoding_ok;
        header_value_mode  = data_encoding_mode;
      end
      2'd1: begin
        header_num_values  = v2_num;
        header_encoding_ok = v2_encoding_ok;
        header_value_mode  = v2_encoding_mode;
      end
      default: begin
        header_num_values  = dict_num;
        header_encoding_ok = dict_encoding_ok;
        header_value_mode  = 2'd1;
      end
    endcase
  end

endmodule
