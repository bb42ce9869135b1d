// Page reader that checks each page and feeds its level and value byte streams and the command queue.
module pdec_page_reader (
  input  logic             clk,
  input  logic             reset,
  input  logic             gate_reset,
  input  logic             scan_en,

  // HALF STATUS
  input  logic [1:0]       half_full,
  input  logic [1:0][13:0] half_packet_bytes,
  input  logic [1:0]       half_length_error,
  input  logic [1:0]       half_chunk_open,
  input  logic [1:0][63:0] half_descriptor,
  output logic [1:0]       half_release,

  // CONFIGURATION QUEUE
  input  logic             config_valid,
  output logic             config_ready,
  input  logic             config_start,
  input  logic [63:0]      config_descriptor,
  input  logic [1:0]       config_sequence,

  // PARSED HEADER
  input  logic             header_valid,
  output logic             header_ready,
  input  logic             header_error,
  input  logic [7:0]       header_bytes,
  input  logic [1:0]       header_page_kind,
  input  logic [31:0]      header_page_size,
  input  logic [31:0]      header_num_values,
  input  logic             header_encoding_ok,
  input  logic [1:0]       header_value_mode,
  input  logic             header_rep_rle,
  input  logic             header_def_rle,
  input  logic [31:0]      header_rep_length,
  input  logic [31:0]      header_def_length,
  input  logic [31:0]      header_first_word,

  // PAGE BUFFER READ PORT
  output logic             read_valid,
  output logic             read_half,
  output logic [8:0]       read_word,
  input  logic             read_data_valid,
  input  logic [255:0]     read_data,

  // REPETITION LEVEL STREAM
  output logic             rep_valid,
  input  logic             rep_ready,
  output logic [255:0]     rep_data,
  output logic [5:0]       rep_bytes,
  output logic             rep_last,
  output logic [31:0]      rep_count,
  output logic [4:0]       rep_width,

  // DEFINITION LEVEL STREAM
  output logic             def_valid,
  input  logic             def_ready,
  output logic [255:0]     def_data,
  output logic [5:0]       def_bytes,
  output logic             def_last,
  output logic [31:0]      def_count,
  output logic [4:0]       def_width,

  // VALUE STREAM
  output logic             value_valid,
  input  logic             value_ready,
  output logic [255:0]     value_data,
  output logic [5:0]       value_bytes,
  output logic             value_last,
  output logic [31:0]      value_count,
  output logic [4:0]       value_width,
  output logic [1:0]       value_mode,

  // COMMANDS TO THE ASSEMBLER
  output logic             command_valid,
  input  logic             command_ready,
  output logic [2:0]       command_kind,
  output logic [7:0]       command_status_code,
  output logic [3:0]       command_page_kind,
  output logic [31:0]      command_num_values,
  output logic [13:0]      command_packet_bytes,
  output logic [63:0]      command_descriptor,
  output logic             command_indexed,
  input  logic             command_done,
  input  logic             chunk_failed,

  // DICTIONARY CONTROL
  output logic             dictionary_clear,
  output logic             dictionary_load_start
);

  // STATUS CODES
  localparam logic [7:0] STATUS_OK          = 8'd0;
  localparam logic [7:0] STATUS_HEADER      = 8'd1;
  localparam logic [7:0] STATUS_LENGTH      = 8'd2;
  localparam logic [7:0] STATUS_UNSUPPORTED = 8'd3;
  localparam logic [7:0] STATUS_DICT_SIZE   = 8'd9;
  localparam logic [7:0] STATUS_NO_CHUNK    = 8'd10;
  localparam logic [7:0] STATUS_DISCARDED   = 8'd11;

  // COMMAND KINDS
  localparam logic [2:0] COMMAND_DATA        = 3'd0;
  localparam logic [2:0] COMMAND_DICTIONARY  = 3'd1;
  localparam logic [2:0] COMMAND_ERROR       = 3'd2;
  localparam logic [2:0] COMMAND_CHUNK_START = 3'd3;
  localparam logic [2:0] COMMAND_CHUNK_END   = 3'd4;

  // PAGE KINDS
  localparam logic [1:0] PAGE_V1         = 2'd0;
  localparam logic [1:0] PAGE_V2         = 2'd1;
  localparam logic [1:0] PAGE_DICTIONARY = 2'd2;

  // VALUE MODES
  localparam logic [1:0] MODE_INDEX = 2'd2;

  // STREAMS
  localparam int STREAM_REP   = 0;
  localparam int STREAM_DEF   = 1;
  localparam int STREAM_VALUE = 2;
  localparam logic [1:0] SOURCE_SETUP = 2'd3;

  // PAGE SETUP

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_CONFIG,
    SETUP_ACT,
    SETUP_LEVEL,
    SETUP_TAKE,
    SETUP_READ,
    SETUP_RANGE,
    SETUP_PUSH
  } setup_state_t;

  setup_state_t setup_state;
  logic         setup_half;
  logic [1:0]   page_sequence;     // pages set up, modulo 4
  logic         config_due;

  // A queued configuration packet goes before the page that followed it.
  assign config_due = config_valid && (config_sequence == page_sequence);

  // Fields of the half being set up. The ingress and the parser hold them
  // until the half moves on, so they are used without a copy.
  logic        length_error;
  logic        chunk_open;
  logic [63:0] descriptor;
  logic [3:0]  physical_type;
  logic [2:0]  max_rep;
  logic [3:0]  max_def;
  logic        descriptor_error;
  logic        narrow_values;

  assign length_error     = half_length_error[setup_half];
  assign chunk_open       = half_chunk_open[setup_half];
  assign descriptor       = half_descriptor[setup_half];
  assign physical_type    = descriptor[3:0];
  assign max_rep          = descriptor[6:4];
  assign max_def          = descriptor[10:7];
  assign descriptor_error = descriptor[43];
  assign narrow_values    = (physical_type == 4'd1) || (physical_type == 4'd4);

  logic [13:0] packet_bytes;
  logic [13:0] page_end;
  logic [13:0] page_body;

  assign packet_bytes = half_packet_bytes[setup_half];

  // CHUNK IN ERROR
  // Once a page of the chunk has failed, every later page of it is discarded.
  // Pages checked after the assembler reports the failure are discarded here,
  // so they never reach the decoders. The report comes no later than the
  // failed page's command_done, and so ahead of the next configuration packet.
  logic chunk_in_error;

  always_ff @(posedge clk) begin
    if (reset || config_ready) begin
      chunk_in_error <= 1'b0;
    end else if (chunk_failed) begin
      chunk_in_error <= 1'b1;
    end
  end

  // PAGE CHECKS
  // The checks run in the cycle that finds the page parsed and complete.
  logic        page_start;
  logic [13:0] header_end;
  logic [13:0] body_bytes;
  logic        header_bad;
  logic        length_bad;
  logic        unsupported;
  logic        dictionary_too_big;
  logic [32:0] level_bytes;
  logic [7:0]  check_status;

  assign page_start  = (setup_state == SETUP_IDLE) && !config_due && header_valid &&
                       half_full[setup_half];
  assign header_end  = 14'(header_bytes);
  assign body_bytes  = packet_bytes - header_end;
  assign header_bad  = header_error || (header_end > packet_bytes);
  assign level_bytes = 33'(header_rep_length) + 33'(header_def_length);

  always_comb begin
    length_bad = length_error || (body_bytes > 14'd8192) ||
                 (header_page_size != 32'(body_bytes));
    if ((header_page_kind == PAGE_V2) && (level_bytes > 33'(body_bytes))) begin
      length_bad = 1'b1;
    end

    unsupported = (header_page_kind == 2'd3) || !header_encoding_ok;
    if ((header_page_kind != PAGE_DICTIONARY) && (header_value_mode == 2'd3) &&
        (physical_type != 4'd1) && (physical_type != 4'd2)) begin
      unsupported = 1'b1;
    end
    if ((header_page_kind == PAGE_V1) && (max_rep != 3'd0) && !header_rep_rle) begin
      unsupported = 1'b1;
    end
    if ((header_page_kind == PAGE_V1) && (max_def != 4'd0) && !header_def_rle) begin
      unsupported = 1'b1;
    end

    dictionary_too_big = (header_page_kind == PAGE_DICTIONARY) &&
                         (header_num_values > (narrow_values ? 32'd512 : 32'd256));

    if (!chunk_open) begin
      check_status = STATUS_NO_CHUNK;
    end else if (descriptor_error || chunk_in_error) begin
      check_status = STATUS_DISCARDED;
    end else if (header_bad) begin
      check_status = STATUS_HEADER;
    end else if (length_bad) begin
      check_status = STATUS_LENGTH;
    end else if (unsupported) begin
      check_status = STATUS_UNSUPPORTED;
    end else if (dictionary_too_big) begin
      check_status = STATUS_DICT_SIZE;
    end else begin
      check_status = STATUS_OK;
    end
  end

  logic [7:0] page_status;
  logic [3:0] page_kind;

  always_ff @(posedge clk) begin
    if (page_start) begin
      page_status <= check_status;
      page_kind   <= header_bad ? 4'd3 : 4'(header_page_kind);
      page_end    <= packet_bytes;
      page_body   <= body_bytes;
    end
  end

  // STREAM RANGES
  // Level prefixes of a v1 page are taken one at a time, each over two
  // steps. The first one after the header comes from the parser when it lies
  // in the head store, the others are read through the read port.
  logic [13:0] position;
  logic        level_is_def;
  logic [13:0] rep_start;
  logic [13:0] rep_length;
  logic [13:0] def_start;
  logic [13:0] def_length;
  logic [13:0] value_start;
  logic [13:0] value_length;
  logic [31:0] prefix_value;
  logic        prefix_read_done;
  logic        prefix_from_header;
  logic [13:0] prefix_start;
  logic        prefix_fits;
  logic [13:0] prefix_room;
  logic [31:0] prefix_length;
  logic [13:0] prefix_take;
  logic        level_done;
  logic        next_level;

  assign prefix_length = prefix_from_header ? header_first_word : prefix_value;
  assign prefix_take   = (prefix_length > 32'(prefix_room)) ? prefix_room : prefix_length[13:0];
  assign level_done    = (setup_state == SETUP_TAKE) &&
                         (!prefix_fits || prefix_from_header || prefix_read_done);
  assign next_level    = !level_is_def && (max_def != 4'd0);

  // LEVEL WIDTHS
  logic [4:0] rep_bit_width;
  logic [4:0] def_bit_width;

  always_comb begin
    case (max_rep)
      3'd0:       rep_bit_width = 5'd0;
      3'd1:       rep_bit_width = 5'd1;
      3'd2, 3'd3: rep_bit_width = 5'd2;
      default:    rep_bit_width = 5'd3;
    endcase
    if (max_def == 4'd0) begin
      def_bit_width = 5'd0;
    end else if (max_def == 4'd1) begin
      def_bit_width = 5'd1;
    end else if (max_def <= 4'd3) begin
      def_bit_width = 5'd2;
    end else if (max_def <= 4'd7) begin
      def_bit_width = 5'd3;
    end else begin
      def_bit_width = 5'd4;
    end
  end

  // SETUP CONTROL
  logic        slot_free_all;
  logic        command_space;
  logic        drained;
  logic        command_push;
  logic        command_early;     // the setup state may push a command
  logic [2:0]  command_push_kind;
  logic        load_slots;
  logic        load_value_only;
  logic        release_now;
  logic [4:0]  outstanding;       // commands pushed and not yet done
  logic [2:0]  slot_valid;
  logic [1:0]  command_fill;
  logic        setup_request;
  logic        setup_grant;
  logic [1:0]  setup_issued;
  logic        setup_straddle;
  logic        setup_final_back;

  assign command_space = (command_fill != 2'd2);
  assign drained       = (outstanding == 5'd0);
  assign slot_free_all = (slot_valid == 3'b000);
  assign command_early = (setup_state == SETUP_CONFIG) || (setup_state == SETUP_ACT) || (setup_state == SETUP_PUSH);

  always_comb begin
    command_push      = 1'b0;
    command_push_kind = COMMAND_ERROR;
    load_slots        = 1'b0;
    load_value_only   = 1'b0;
    release_now       = 1'b0;
    header_ready      = 1'b0;
    config_ready      = 1'b0;
    if ((setup_state == SETUP_CONFIG) && drained && command_space) begin
      command_push      = 1'b1;
      command_push_kind = config_start ? COMMAND_CHUNK_START : COMMAND_CHUNK_END;
      config_ready      = 1'b1;
    end
    if ((setup_state == SETUP_ACT) && (page_status != STATUS_OK) && command_space) begin
      command_push = 1'b1;
      release_now  = 1'b1;
      header_ready = 1'b1;
    end
    if (setup_state == SETUP_PUSH) begin
      if (header_page_kind == PAGE_DICTIONARY) begin
        // The first dictionary write must wait until every earlier page and
        // configuration packet has passed the assembler.
        if (drained && command_space && !slot_valid[STREAM_VALUE]) begin
          command_push      = 1'b1;
          command_push_kind = COMMAND_DICTIONARY;
          load_value_only   = 1'b1;
          header_ready      = 1'b1;
        end
      end else if (command_space && slot_free_all) begin
        command_push      = 1'b1;
        command_push_kind = COMMAND_DATA;
        load_slots        = 1'b1;
        header_ready      = 1'b1;
      end
    end
  end

  assign setup_request = (setup_state == SETUP_READ) &&
                         ((setup_issued == 2'd0) || ((setup_issued == 2'd1) && setup_straddle));

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state   <= SETUP_IDLE;
      setup_half    <= 1'b0;
      page_sequence <= 2'd0;
    end else begin
      if (header_ready) begin
        page_sequence <= page_sequence + 2'd1;
        setup_half    <= !setup_half;
        setup_state   <= SETUP_IDLE;
      end else begin
        case (setup_state)
          SETUP_IDLE: begin
            if (config_due) begin
              setup_state <= SETUP_CONFIG;
            end else if (page_start) begin
              setup_state <= SETUP_ACT;
            end
          end
          SETUP_CONFIG: begin
            if (config_ready) begin
              setup_state <= SETUP_IDLE;
            end
          end
          SETUP_ACT: begin
            if (page_status == STATUS_OK) begin
              if ((header_page_kind == PAGE_V1) && ((max_rep != 3'd0) || (max_def != 4'd0))) begin
                setup_state <= SETUP_LEVEL;
              end else begin
                setup_state <= SETUP_PUSH;
              end
            end
          end
          SETUP_LEVEL: begin
            setup_state <= SETUP_TAKE;
          end
          SETUP_TAKE: begin
            if (level_done) begin
              if (next_level) begin
                setup_state <= SETUP_LEVEL;
              end else begin
                setup_state <= SETUP_RANGE;
              end
            end else begin
              setup_state <= SETUP_READ;
            end
          end
          SETUP_READ: begin
            if (setup_final_back) begin
              setup_state <= SETUP_TAKE;
            end
          end
          SETUP_RANGE: begin
            setup_state <= SETUP_PUSH;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Range registers
  always_ff @(posedge clk) begin
    case (setup_state)
      SETUP_ACT: begin
        position         <= header_end;
        level_is_def     <= (max_rep == 3'd0);
        prefix_read_done <= 1'b0;
        rep_length       <= 14'd0;
        def_length       <= 14'd0;
        rep_start        <= header_end;
        def_start        <= header_end;
        value_start      <= header_end;
        value_length     <= page_body;
        if (header_page_kind == PAGE_V2) begin
          // A v2 level length is skipped over even when its level is absent.
          def_start    <= header_end + header_rep_length[13:0];
          value_start  <= header_end + header_rep_length[13:0] + header_def_length[13:0];
          value_length <= page_body - header_rep_length[13:0] - header_def_length[13:0];
          if (max_rep != 3'd0) begin
            rep_length <= header_rep_length[13:0];
          end
          if (max_def != 4'd0) begin
            def_length <= header_def_length[13:0];
          end
        end
      end
      SETUP_LEVEL: begin
        prefix_start       <= position + 14'd4;
        prefix_fits        <= (15'(position) + 15'd4 <= 15'(page_end));
        prefix_room        <= page_end - position - 14'd4;
        prefix_from_header <= (position == header_end) && (header_bytes <= 8'd124);
      end
      SETUP_TAKE: begin
        if (!prefix_fits) begin
          position         <= page_end;
          level_is_def     <= 1'b1;
          prefix_read_done <= 1'b0;
        end else if (prefix_from_header || prefix_read_done) begin
          position         <= prefix_start + prefix_take;
          level_is_def     <= 1'b1;
          prefix_read_done <= 1'b0;
          if (level_is_def) begin
            def_start  <= prefix_start;
            def_length <= prefix_take;
          end else begin
            rep_start  <= prefix_start;
            rep_length <= prefix_take;
          end
        end
      end
      SETUP_RANGE: begin
        value_start  <= position;
        value_length <= page_end - position;
      end
      default: begin
        if (setup_final_back) begin
          prefix_read_done <= 1'b1;
        end
      end
    endcase
  end

  // Prefix reads: one word, or two when the four bytes straddle a word edge.
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_LEVEL) begin
      setup_issued   <= 2'd0;
      setup_straddle <= (position[4:0] > 5'd28);
    end else if (setup_grant) begin
      setup_issued <= setup_issued + 2'd1;
    end
  end

  // STREAM SLOTS AND ENGINES

  // Each stream takes its next page from a slot while its current one is
  // still being fetched, so consecutive pages run without a gap.
  logic [2:0][13:0] range_start;
  logic [2:0][13:0] range_length;
  logic [2:0][4:0]  range_width;

  always_comb begin
    range_start[STREAM_REP]    = rep_start;
    range_length[STREAM_REP]   = rep_length;
    range_width[STREAM_REP]    = rep_bit_width;
    range_start[STREAM_DEF]    = def_start;
    range_length[STREAM_DEF]   = def_length;
    range_width[STREAM_DEF]    = def_bit_width;
    range_start[STREAM_VALUE]  = value_start;
    range_length[STREAM_VALUE] = value_length;
    range_width[STREAM_VALUE]  = narrow_values ? 5'd4 : 5'd8;
  end

  logic        slot_half;
  logic [31:0] slot_count;
  logic [1:0]  slot_mode;
  logic [2:0][8:0]  slot_word;
  logic [2:0][8:0]  slot_words;
  logic [2:0][4:0]  slot_shift;
  logic [2:0][13:0] slot_bytes;
  logic [2:0][4:0]  slot_width;
  logic [2:0]       slot_take;
  logic             slot_clock;
  logic [2:0][14:0] range_span;

  logic [2:0][8:0]  range_word;
  logic [2:0][4:0]  range_shift;
  logic [2:0][8:0]  range_words;

  // Words touched by a range: its offset in the first word plus its length,
  // rounded up to whole words.
  for (genvar s = 0; s < 3; s++) begin : range_geometry
    assign range_word[s]  = range_start[s][13:5];
    assign range_shift[s] = range_start[s][4:0];
    assign range_span[s]  = 15'(range_shift[s]) + 15'(range_length[s]) + 15'd31;
    assign range_words[s] = (range_length[s] == 14'd0) ? 9'd0 : range_span[s][13:5];
  end

  pdec_clock_gate slot_gate (
    .clk         (clk),
    .enable      (load_slots || load_value_only || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_half  <= setup_half;
    slot_count <= header_num_values;
    slot_mode  <= load_value_only ? 2'd1 : header_value_mode;
    for (int s = 0; s < 3; s++) begin
      slot_word[s]  <= range_word[s];
      slot_shift[s] <= range_shift[s];
      slot_bytes[s] <= range_length[s];
      slot_width[s] <= range_width[s];
      slot_words[s] <= range_words[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 3'b000;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (slot_take[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (load_slots) begin
        slot_valid <= 3'b111;
      end
      if (load_value_only) begin
        slot_valid[STREAM_VALUE] <= 1'b1;
      end
    end
  end

  // Engines
  // A read grant takes the read port. A flush grant sends a stream's last
  // word from its previous-word register, or the single word of an empty
  // stream, on a lane of its own, so it costs no read cycle.
  logic [2:0]       active;
  logic [2:0]       engine_half;
  logic [2:0][8:0]  engine_word;
  logic [2:0][8:0]  engine_words;
  logic [2:0][4:0]  engine_shift;
  logic [2:0][13:0] engine_bytes;
  logic [2:0]       engine_started;
  logic [2:0][31:0] engine_count;
  logic [2:0][4:0]  engine_width;
  logic [1:0]       engine_mode;
  logic [2:0]       engine_read;
  logic [2:0]       engine_emit;
  logic [2:0]       engine_last;
  logic [2:0][5:0]  engine_emit_bytes;
  logic [2:0]       credit;
  logic [2:0]       read_request;
  logic [2:0]       flush_request;
  logic [2:0]       read_grant;
  logic [2:0]       flush_grant;
  logic [2:0]       finish;
  logic [2:0][3:0]  stream_fill;
  logic [2:0][3:0]  stream_pending;
  logic [2:0]       stream_empty;

  // Prefetch depth: five words for the value stream, which must run at a
  // word a cycle through four stages. A level decoder takes at most a few
  // bytes a cycle, so one word ahead of the one it holds is enough there.
  function automatic logic [3:0] stream_depth(input int stream);
    stream_depth = (stream == STREAM_VALUE) ? 4'd5 : 4'd1;
  endfunction

  for (genvar s = 0; s < 3; s++) begin : engine
    assign engine_read[s]       = (engine_words[s] != 9'd0);
    assign engine_emit[s]       = (engine_shift[s] == 5'd0) || engine_started[s];
    assign engine_emit_bytes[s] = (engine_bytes[s] > 14'd32) ? 6'd32 : 6'(engine_bytes[s]);
    assign engine_last[s]       = (engine_bytes[s] <= 14'd32);
    assign credit[s]            = ((stream_fill[s] + stream_pending[s]) < stream_depth(s));
    assign stream_empty[s]      = ((stream_fill[s] + stream_pending[s]) == 4'd0);
    assign read_request[s]      = active[s] && engine_read[s] && credit[s];
    assign flush_request[s]     = active[s] && !engine_read[s] && credit[s];
    assign finish[s]            = (read_grant[s] && engine_emit[s] && engine_last[s]) || flush_grant[s];
    assign slot_take[s]         = slot_valid[s] && (!active[s] || finish[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        active[s] <= 1'b0;
      end else if (slot_take[s]) begin
        active[s] <= 1'b1;
      end else if (finish[s]) begin
        active[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_take[s]) begin
        engine_half[s]    <= slot_half;
        engine_word[s]    <= slot_word[s];
        engine_words[s]   <= slot_words[s];
        engine_shift[s]   <= slot_shift[s];
        engine_bytes[s]   <= slot_bytes[s];
        engine_started[s] <= 1'b0;
        engine_count[s]   <= slot_count;
        engine_width[s]   <= slot_width[s];
      end else if (read_grant[s]) begin
        engine_started[s] <= 1'b1;
        engine_word[s]    <= engine_word[s] + 9'd1;
        engine_words[s]   <= engine_words[s] - 9'd1;
        if (engine_emit[s]) begin
          engine_bytes[s] <= engine_bytes[s] - 14'(engine_emit_bytes[s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take[STREAM_VALUE]) begin
      engine_mode <= slot_mode;
    end
  end

  // ARBITER
  // The prefix reads of the setup come first. Among the streams an empty
  // one goes ahead, and ties rotate. Flushes go in a fixed order.
  logic [2:0] candidates;
  logic [1:0] last_grant;

  assign candidates = ((read_request & stream_empty) != 3'b000) ?
                      (read_request & stream_empty) : read_request;

  always_comb begin
    read_grant  = 3'b000;
    setup_grant = setup_request;
    if (!setup_request) begin
      for (int step = 1; step <= 3; step++) begin
        if ((read_grant == 3'b000) && candidates[(int'(last_grant) + step) % 3]) begin
          read_grant[(int'(last_grant) + step) % 3] = 1'b1;
        end
      end
    end
    if (flush_request[0]) begin
      flush_grant = 3'b001;
    end else if (flush_request[1]) begin
      flush_grant = 3'b010;
    end else begin
      flush_grant = {flush_request[2], 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= 2'd0;
    end else if (read_grant[0]) begin
      last_grant <= 2'd0;
    end else if (read_grant[1]) begin
      last_grant <= 2'd1;
    end else if (read_grant[2]) begin
      last_grant <= 2'd2;
    end
  end

  // ISSUE
  logic        issue_any;
  logic [1:0]  issue_source;
  logic        issue_emit;
  logic        issue_last;
  logic [5:0]  issue_bytes;
  logic        issue_merge;
  logic [4:0]  issue_shift;
  logic [31:0] issue_count;
  logic [4:0]  issue_width;
  logic        issue_final;
  logic        issue_half;
  logic [8:0]  issue_word;
  logic        flush_any;
  logic [1:0]  flush_source;
  logic [5:0]  flush_bytes;
  logic [31:0] flush_count;
  logic [4:0]  flush_width;

  always_comb begin
    issue_any    = setup_grant || (read_grant != 3'b000);
    issue_source = SOURCE_SETUP;
    issue_emit   = 1'b0;
    issue_last   = 1'b0;
    issue_bytes  = 6'd0;
    issue_merge  = 1'b0;
    issue_shift  = position[4:0];
    issue_count  = 32'd0;
    issue_width  = 5'd0;
    issue_final  = (setup_issued == 2'd1) || !setup_straddle;
    issue_half   = setup_half;
    issue_word   = position[13:5] + 9'(setup_issued == 2'd1);
    for (int s = 0; s < 3; s++) begin
      if (read_grant[s]) begin
        issue_source = 2'(s);
        issue_emit   = engine_emit[s];
        issue_last   = engine_last[s];
        issue_bytes  = engine_emit_bytes[s];
        issue_merge  = (engine_shift[s] != 5'd0);
        issue_shift  = engine_shift[s];
        issue_count  = engine_count[s];
        issue_width  = engine_width[s];
        issue_final  = 1'b0;
        issue_half   = engine_half[s];
        issue_word   = engine_word[s];
      end
    end

    flush_any    = (flush_grant != 3'b000);
    flush_source = 2'd0;
    flush_bytes  = 6'd0;
    flush_count  = 32'd0;
    flush_width  = 5'd0;
    for (int s = 0; s < 3; s++) begin
      if (flush_grant[s]) begin
        flush_source = 2'(s);
        flush_bytes  = engine_emit_bytes[s];
        flush_count  = engine_count[s];
        flush_width  = engine_width[s];
      end
    end
  end

  // PIPELINE
  // Stage I holds the read request, so the SRAM pins see registers. Stage R
  // waits for the read data, which is captured as it leaves the page buffer.
  // Stage A rotates it and merges it with the stream's previous word. The
  // flush lane keeps the same three stages, so a flush reads the
  // previous-word register after the stream's last read has updated it.
  logic        i_valid;
  logic [1:0]  i_source;
  logic        i_emit;
  logic        i_last;
  logic [5:0]  i_bytes;
  logic        i_merge;
  logic [4:0]  i_shift;
  logic [31:0] i_count;
  logic [4:0]  i_width;
  logic [1:0]  i_mode;
  logic        i_final;
  logic        i_part;
  logic        r_valid;
  logic [1:0]  r_source;
  logic        r_emit;
  logic        r_last;
  logic [5:0]  r_bytes;
  logic        r_merge;
  logic [4:0]  r_shift;
  logic [31:0] r_count;
  logic [4:0]  r_width;
  logic [1:0]  r_mode;
  logic        r_final;
  logic        r_part;
  logic        a_valid;
  logic [1:0]  a_source;
  logic        a_emit;
  logic        a_last;
  logic [5:0]  a_bytes;
  logic [4:0]  a_shift;
  logic [7:0][4:0] a_shift_slice;    // one copy for each 32-bit slice of the aligner
  logic [7:0][1:0] a_source_slice;
  logic [31:0] a_mask;
  logic [31:0] a_count;
  logic [4:0]  a_width;
  logic [1:0]  a_mode;
  logic        a_final;
  logic        a_part;
  logic [255:0] a_word;
  logic        a_word_clock;
  logic        f0_valid;
  logic [1:0]  f0_source;
  logic [5:0]  f0_bytes;
  logic [31:0] f0_count;
  logic [4:0]  f0_width;
  logic [1:0]  f0_mode;
  logic        f1_valid;
  logic [1:0]  f1_source;
  logic [5:0]  f1_bytes;
  logic [31:0] f1_count;
  logic [4:0]  f1_width;
  logic [1:0]  f1_mode;
  logic        f2_valid;
  logic [1:0]  f2_source;
  logic [5:0]  f2_bytes;
  logic [31:0] f2_count;
  logic [4:0]  f2_width;
  logic [1:0]  f2_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      i_valid  <= 1'b0;
      r_valid  <= 1'b0;
      a_valid  <= 1'b0;
      f0_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      i_valid  <= issue_any;
      r_valid  <= i_valid;
      a_valid  <= r_valid;
      f0_valid <= flush_any;
      f1_valid <= f0_valid;
      f2_valid <= f1_valid;
    end
    i_source  <= issue_source;
    i_emit    <= issue_emit;
    i_last    <= issue_last;
    i_bytes   <= issue_bytes;
    i_merge   <= issue_merge;
    i_shift   <= issue_shift;
    i_count   <= issue_count;
    i_width   <= issue_width;
    i_mode    <= engine_mode;
    i_final   <= issue_final;
    i_part    <= (setup_issued == 2'd1);
    read_half <= issue_half;
    read_word <= issue_word;
    r_source  <= i_source;
    r_emit    <= i_emit;
    r_last    <= i_last;
    r_bytes   <= i_bytes;
    r_merge   <= i_merge;
    r_shift   <= i_shift;
    r_count   <= i_count;
    r_width   <= i_width;
    r_mode    <= i_mode;
    r_final   <= i_final;
    r_part    <= i_part;
    a_source  <= r_source;
    a_emit    <= r_emit;
    a_last    <= r_last;
    a_bytes   <= r_bytes;
    a_shift   <= r_shift;
    for (int k = 0; k < 8; k++) begin
      a_shift_slice[k]  <= r_shift;
      a_source_slice[k] <= r_source;
    end
    a_count   <= r_count;
    a_width   <= r_width;
    a_mode    <= r_mode;
    a_final   <= r_final;
    a_part    <= r_part;
    for (int j = 0; j < 32; j++) begin
      a_mask[j] <= r_merge && (6'(j) < (6'd32 - 6'(r_shift)));
    end
    f0_source <= flush_source;
    f0_bytes  <= flush_bytes;
    f0_count  <= flush_count;
    f0_width  <= flush_width;
    f0_mode   <= engine_mode;
    f1_source <= f0_source;
    f1_bytes  <= f0_bytes;
    f1_count  <= f0_count;
    f1_width  <= f0_width;
    f1_mode   <= f0_mode;
    f2_source <= f1_source;
    f2_bytes  <= f1_bytes;
    f2_count  <= f1_count;
    f2_width  <= f1_width;
    f2_mode   <= f1_mode;
  end

  assign read_valid = i_valid;

  pdec_clock_gate a_word_gate (
    .clk         (clk),
    .enable      ((r_valid && read_data_valid) || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (a_word_clock)
  );

  always_ff @(posedge a_word_clock) begin
    a_word <= read_data;
  end

  // ALIGNER
  // The byte rotate is built as five steps, and each 32-bit slice takes its
  // steps' selects and the previous word's select from its own register
  // copy. One shared select drove 146 loads and set the block's worst path.
  logic [5:0][255:0] rotate_step;
  logic [255:0]      rotated;
  logic [2:0][255:0] previous;
  logic [255:0]      aligned;

  assign rotate_step[0] = a_word;

  for (genvar t = 0; t < 5; t++) begin : rotate
    for (genvar j = 0; j < 32; j++) begin : rotate_byte
      assign rotate_step[t + 1][8 * j +: 8] = a_shift_slice[j / 4][t] ? rotate_step[t][8 * ((j + (1 << t)) % 32) +: 8]
                                                                    : rotate_step[t][8 * j +: 8];
    end
  end

  assign rotated = rotate_step[5];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      aligned[8 * j +: 8] = a_mask[j] ? previous[a_source_slice[j / 4]][8 * j +: 8] : rotated[8 * j +: 8];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : previous_store
    logic         previous_clock;
    logic [255:0] stored;

    pdec_clock_gate previous_gate (
      .clk         (clk),
      .enable      ((a_valid && (a_source == 2'(s))) || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (previous_clock)
    );

    always_ff @(posedge previous_clock) begin
      stored <= rotated;
    end

    assign previous[s] = stored;
  end

  // Prefix bytes. The second word of a straddling prefix supplies the bytes
  // that wrapped around in the rotation.
  always_ff @(posedge clk) begin
    if (a_valid && (a_source == SOURCE_SETUP)) begin
      for (int j = 0; j < 4; j++) begin
        if (!a_part || (6'(j) >= (6'd32 - 6'(a_shift)))) begin
          prefix_value[8 * j +: 8] <= rotated[8 * j +: 8];
        end
      end
    end
  end

  assign setup_final_back = a_valid && (a_source == SOURCE_SETUP) && a_final;

  // STREAM FIFOS

  // A stream's flush lands a cycle or more after its last read, so the two
  // lanes never write one FIFO in the same cycle.
  logic [2:0] fifo_write;
  logic [2:0] fifo_valid;
  logic [2:0] fifo_ready;
  logic [2:0][301:0] fifo_data;

  for (genvar s = 0; s < 3; s++) begin : stream_fifo
    localparam int DEPTH = int'(stream_depth(s));

    logic [$clog2(DEPTH + 1)-1:0] fill;
    logic         read_lane;
    logic         flush_lane;
    logic         write_early;
    logic [301:0] write_data;

    assign read_lane     = a_valid && a_emit && (a_source == 2'(s));
    assign flush_lane    = f2_valid && (f2_source == 2'(s));
    assign fifo_write[s] = read_lane || flush_lane;

    // The early write leaves out a_emit, so that it does not share a net with
    // the wide write data select.
    assign write_early   = (a_valid && (a_source == 2'(s))) || flush_lane;
    assign write_data    = read_lane ? {a_mode, a_width, a_count, a_last, a_bytes, aligned}
                                     : {f2_mode, f2_width, f2_count, 1'b1, f2_bytes, previous[s]};

    pdec_stream_fifo #(
      .DEPTH      (DEPTH),
      .WIDTH      (302),
      .LATE_READY (s == STREAM_VALUE)
    ) fifo (
      .clk         (clk),
      .reset       (reset),
      .gate_reset  (gate_reset),
      .scan_en     (scan_en),
      .write_early (write_early),
      .write_valid (fifo_write[s]),
      .write_data  (write_data),
      .read_valid  (fifo_valid[s]),
      .read_ready  (fifo_ready[s]),
      .read_data   (fifo_data[s]),
      .count       (fill)
    );

    assign stream_fill[s]    = 4'(fill);
    assign stream_pending[s] = 4'(i_valid && (i_source == 2'(s))) +
                               4'(r_valid && (r_source == 2'(s))) +
                               4'(a_valid && (a_source == 2'(s))) +
                               4'(f0_valid && (f0_source == 2'(s))) +
                               4'(f1_valid && (f1_source == 2'(s))) +
                               4'(f2_valid && (f2_source == 2'(s)));
  end

  assign rep_valid     = fifo_valid[STREAM_REP];
  assign fifo_ready[STREAM_REP] = rep_ready;
  assign rep_data      = fifo_data[STREAM_REP][255:0];
  assign rep_bytes     = fifo_data[STREAM_REP][261:256];
  assign rep_last      = fifo_data[STREAM_REP][262];
  assign rep_count     = fifo_data[STREAM_REP][294:263];
  assign rep_width     = fifo_data[STREAM_REP][299:295];

  assign def_valid     = fifo_valid[STREAM_DEF];
  assign fifo_ready[STREAM_DEF] = def_ready;
  assign def_data      = fifo_data[STREAM_DEF][255:0];
  assign def_bytes     = fifo_data[STREAM_DEF][261:256];
  assign def_last      = fifo_data[STREAM_DEF][262];
  assign def_count     = fifo_data[STREAM_DEF][294:263];
  assign def_width     = fifo_data[STREAM_DEF][299:295];

  assign value_valid   = fifo_valid[STREAM_VALUE];
  assign fifo_ready[STREAM_VALUE] = value_ready;
  assign value_data    = fifo_data[STREAM_VALUE][255:0];
  assign value_bytes   = fifo_data[STREAM_VALUE][261:256];
  assign value_last    = fifo_data[STREAM_VALUE][262];
  assign value_count   = fifo_data[STREAM_VALUE][294:263];
  assign value_width   = fifo_data[STREAM_VALUE][299:295];
  assign value_mode    = fifo_data[STREAM_VALUE][301:300];

  // HALF RELEASE

  // A read and a flush can end two streams of a half in one cycle.
  logic [1:0][1:0] half_streams;
  logic [1:0][1:0] streams_ended;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      streams_ended[h] = 2'd0;
      for (int s = 0; s < 3; s++) begin
        streams_ended[h] = streams_ended[h] + 2'(finish[s] && (engine_half[s] == 1'(h)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_streams <= '0;
      half_release <= 2'b00;
    end else begin
      half_release <= 2'b00;
      for (int h = 0; h < 2; h++) begin
        if (streams_ended[h] != 2'd0) begin
          half_streams[h] <= half_streams[h] - streams_ended[h];
          if (half_streams[h] == streams_ended[h]) begin
            half_release[h] <= 1'b1;
          end
        end
      end
      if (load_slots) begin
        half_streams[setup_half] <= 2'd3;
      end
      if (load_value_only) begin
        half_streams[setup_half] <= 2'd1;
      end
      if (release_now) begin
        half_release[setup_half] <= 1'b1;
      end
    end
  end

  // COMMANDS

  logic [61:0] command_entry;
  logic [61:0] command_head;
  logic        indexed;

  assign indexed = (command_push_kind == COMMAND_DATA) && (header_value_mode == MODE_INDEX);

  always_comb begin
    if (setup_state == SETUP_CONFIG) begin
      command_entry = {1'b0, 14'd0, 32'd0, 4'd0, STATUS_OK, command_push_kind};
    end else begin
      command_entry = {indexed, page_end, (page_status == STATUS_OK) ? header_num_values : 32'd0, page_kind,
                       page_status, command_push_kind};
    end
  end

  pdec_stream_fifo #(
    .DEPTH      (2),
    .WIDTH      (62),
    .LATE_READY (1'b1)
  ) command_fifo (
    .clk         (clk),
    .reset       (reset),
    .gate_reset  (gate_reset),
    .scan_en     (scan_en),
    .write_early (command_early),
    .write_valid (command_push),
    .write_data  (command_entry),
    .read_valid  (command_valid),
    .read_ready  (command_ready),
    .read_data   (command_head),
    .count       (command_fill)
  );

  assign command_kind         = command_head[2:0];
  assign command_status_code  = command_head[10:3];
  assign command_page_kind    = command_head[14:11];
  assign command_num_values   = command_head[46:15];
  assign command_packet_bytes = command_head[60:47];
  assign command_indexed      = command_head[61];

  // The descriptor is held from the latest chunk start. A start waits for
  // every earlier command to finish, so the register still belongs to each
  // command that the assembler sees.
  logic [43:0] chunk_descriptor;
  logic        chunk_descriptor_clock;

  pdec_clock_gate chunk_descriptor_gate (
    .clk         (clk),
    .enable      ((setup_state == SETUP_CONFIG) || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (chunk_descriptor_clock)
  );

  always_ff @(posedge chunk_descriptor_clock) begin
    if ((command_push && (command_push_kind == COMMAND_CHUNK_START)) || reset) begin
      chunk_descriptor <= config_descriptor[43:0];
    end
  end

  assign command_descriptor = {20'd0, chunk_descriptor};

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 5'd0;
    end else if (command_push && !command_done) begin
      outstanding <= outstanding + 5'd1;
    end else if (command_done && !command_push) begin
      outstanding <= outstanding - 5'd1;
    end
  end

  // DICTIONARY CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      dictionary_clear      <= 1'b0;
      dictionary_load_start <= 1'b0;
    end else begin
      dictionary_clear      <= command_push && (command_push_kind == COMMAND_CHUNK_START);
      dictionary_load_start <= load_value_only;
    end
  end

endmodule
