// Value stream decoder that issues lane groups in page order.
module pdec_value_unpacker #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                gate_reset,
  input  logic                scan_en,

  // VALUE STREAM
  input  logic                value_valid,
  output logic                value_ready,
  input  logic [255:0]        value_data,
  input  logic [5:0]          value_bytes,
  input  logic                value_last,
  input  logic [31:0]         value_count,
  input  logic [4:0]          value_width,
  input  logic [1:0]          value_mode,

  // PAGES FINISHED DOWNSTREAM
  input  logic                value_page_done,      // the assembler has finished a value page, oldest first
  input  logic                value_page_indexed,   // that page holds dictionary indices

  // DICTIONARY STATE
  input  logic                dictionary_clear,
  output logic                dictionary_valid,
  output logic [9:0]          dictionary_entries,
  output logic                dictionary_load_done,
  output logic                dictionary_load_ok,

  // LANE GROUPS
  input  logic                value_space_ok,
  output logic [LANES-1:0]    lane_item_valid,
  output logic                lane_is_index,
  output logic                lane_wide,
  output logic [LANES*64-1:0] lane_items,
  output logic                dictionary_write_valid,
  output logic [7:0]          dictionary_write_address,

  // GROUP SIDEBAND AT THE LANE OUTPUTS
  output logic                value_group_valid,
  output logic [2:0]          value_group_count,
  output logic                value_group_last,
  output logic [7:0]          value_group_end_code
);

  localparam logic [1:0] MODE_PLAIN      = 2'd0;
  localparam logic [1:0] MODE_DICTIONARY = 2'd1;
  localparam logic [1:0] MODE_INDEX      = 2'd2;
  localparam logic [1:0] MODE_DELTA      = 2'd3;

  localparam logic [7:0] UNSUPPORTED = 8'd3;
  localparam logic [7:0] VALUES      = 8'd5;

  localparam int VARINT_BYTES   = 10;
  localparam int WIDTH_BYTES    = 16;   // miniblocks per block held
  localparam int DATA_BYTES     = 8 * LANES + 1;
  localparam int DELTA_BYTES    = VARINT_BYTES;
  localparam int HEADER_BYTES   = DELTA_BYTES + WIDTH_BYTES;
  localparam int CONSUME_BYTES  = (8 * LANES > HEADER_BYTES) ? 8 * LANES : HEADER_BYTES;   // one step's count, the header skip aside

  // A block's first group reads past its header. The front and the raw group
  // register hold the longest header with as many 64-bit values behind it as
  // a 32-value miniblock's partial group needs, so that the first group
  // costs no cycle. The lane offsets reach a full group behind the header.
  // The front also reaches the first width of a header that starts behind a
  // closing group of 64-bit values, which sets it at five and six lanes.
  localparam int FIRST_VALUES   = (32 % LANES == 0) ? LANES : 32 % LANES;
  localparam int SKIP_BYTES     = DELTA_BYTES + WIDTH_BYTES + 8 * FIRST_VALUES;
  localparam int WIDTH_REACH    = DATA_BYTES + DELTA_BYTES;
  localparam int GROUP_BYTES    = (DATA_BYTES > SKIP_BYTES) ? DATA_BYTES : SKIP_BYTES;
  localparam int FRONT_BYTES    = (WIDTH_REACH > GROUP_BYTES) ? WIDTH_REACH : GROUP_BYTES;
  localparam int RAW_BITS       = (64 * LANES > 8 * SKIP_BYTES) ? 64 * LANES : 8 * SKIP_BYTES;
  localparam int OFFSET_BITS    = $clog2(8 * (DELTA_BYTES + WIDTH_BYTES) + 64 * LANES + 1);
  localparam int WINDOW_SLOTS   = 3;
  localparam int SIDEBAND_STAGES = 3;
  localparam int ORDER_DEPTH    = 4;

  typedef enum logic [3:0] {
    IDLE,
    PLAIN,
    DICTIONARY,
    DICTIONARY_END,
    BLOCK_SIZE,
    MINIBLOCKS,
    TOTAL,
    FIRST,
    CHECK,
    BLOCK,
    DATA
  } phase_t;

  // STREAM ROUTING
  // Index pages go to their own hybrid decoder, every other page to the window
  // here. Each page's source is queued at its first word, so groups leave in
  // page order whichever source finishes first.
  logic       at_page_start;
  logic       at_page_start_next;
  logic       order_full_next;
  logic       route_index;
  logic       hold_start;         // a page's first word waits for room in the page order
  logic       window_in_valid;
  logic       window_in_ready;
  logic       index_in_valid;
  logic       index_in_ready;
  logic       value_take;

  assign route_index = value_mode == MODE_INDEX;
  assign window_in_valid = value_valid & ~route_index & ~hold_start;
  assign index_in_valid = value_valid & route_index & ~hold_start;
  assign value_ready = ~hold_start & (route_index ? index_in_ready : window_in_ready);
  assign value_take = value_valid & value_ready;
  assign at_page_start_next = value_take ? value_last : at_page_start;

  // The hold is a flop of its own, because the windows peek at the word on
  // offer and a count compare ahead of their valid lengthens the front decode.
  always_ff @(posedge clk) begin
    if (reset) begin
      at_page_start <= 1'b1;
      hold_start    <= 1'b0;
    end else begin
      at_page_start <= at_page_start_next;
      hold_start    <= at_page_start_next & order_full_next;
    end
  end

  // WINDOW
  logic                     window_start;
  logic [CONSUME_BYTES:0]   consume_select;
  logic [CONSUME_BYTES:0]   offer_consume_select;
  logic [5:0]               window_skip;
  logic                     finish;
  logic [FRONT_BYTES*8-1:0] front;
  logic                     offer;
  logic [7:0]               held_fill;
  logic [6:0]               offer_fill;
  logic [FRONT_BYTES-1:0]   held_flags;
  logic                     held_done;
  logic [FRONT_BYTES-1:0]   offer_flags;
  logic                     offer_done;

  // Three stored words. Two let the front reach a full group of 8-byte
  // values or of 64-bit deltas whatever the read position, but the window
  // drops its oldest word only in the cycle after the read position has
  // passed it, so a closing group can start up to 55 bytes into a view of
  // 96, where the group and the next block's header behind it need up to
  // 51. The third word keeps both in view whenever the input keeps up. At three
  // lanes only a block's first group counts more bytes than a group or a
  // header. The read position then falls by at least 7 bytes a cycle to
  // where the flags reach again, well before the block's next varint or
  // closing group, so the window forms no flags past that.
  localparam int FLAG_BYTES   = (DATA_BYTES >= 32) ? FRONT_BYTES : (DATA_BYTES > HEADER_BYTES) ? DATA_BYTES : HEADER_BYTES;

  pdec_byte_window #(
    .FRONT_BYTES      (FRONT_BYTES),
    .CONSUME_MAX      (CONSUME_BYTES),
    .SLOTS            (WINDOW_SLOTS),
    .STAGED_FLAGS     (1'b1),
    .FLAG_CONSUME_MAX (FLAG_BYTES),
    .ADVANCE_MAX      (FRONT_BYTES)
  ) window (
    .clk                  (clk),
    .reset                (reset),
    .gate_reset           (gate_reset),
    .scan_en              (scan_en),
    .in_valid             (window_in_valid),
    .in_ready             (window_in_ready),
    .in_data              (value_data),
    .in_bytes             (value_bytes),
    .in_last              (value_last),
    .start                (window_start),
    .consume_select       (consume_select),
    .offer_consume_select (offer_consume_select),
    .skip                 (window_skip),
    .finish               (finish),
    .front                (front),
    .front_flags          (),
    .fill                 (),
    .done                 (),
    .offer                (offer),
    .held_fill            (held_fill),
    .held_flags           (held_flags),
    .held_done            (held_done),
    .offer_fill           (offer_fill),
    .offer_flags          (offer_flags),
    .offer_done           (offer_done)
  );

  // PAGE STATE
  phase_t                 phase;
  logic [31:0]            items_left;
  logic                   wide;
  logic                   total_short;
  logic [9:0]             entries;
  logic [7:0]             write_address;
  logic [63:0]            min_delta;          // total_count, then the first value, then the block minimum
  logic                   block_low_bits;     // block_size not a multiple of 128
  logic [4:0]             miniblocks;
  logic                   miniblocks_bad;
  logic [31:0]            miniblock_left;
  logic [3:0]             miniblock_index;
  logic [6:0]             widths [WIDTH_BYTES];
  logic [WIDTH_BYTES-1:0] widths_bad;
  logic [6:0]             width;
  logic                   width_bad;
  logic [2:0]             bit_offset;
  logic [OFFSET_BITS-1:0] lane_offset [LANES+1];
  logic [OFFSET_BITS-1:0] next_offset [LANES+1];
  logic                   header_late;        // the block's header was not whole when taken
  logic                   skipping;           // the window passes the block's header
  logic [4:0]             skip_bytes;         // the header's bytes while skipping, else 0
  logic [LANES:1]         skip_room;          // a group of k values fits the raw group register

  // COUNT UPDATES
  // A count drops by at most 15 a cycle, which borrows out of its low four
  // bits at most once, so the upper bits only choose between themselves and
  // their decrement, which does not wait for the group size.
  function automatic logic [31:0] minus_small(input logic [31:0] value, input logic [3:0] amount);
    logic [4:0] low;
    low = {1'b0, value[3:0]} - {1'b0, amount};
    return {low[4] ? value[31:4] - 28'd1 : value[31:4], low[3:0]};
  endfunction

  // GROUP SIZE
  // Bit k of each vector says that k values are allowed. The group size is
  // the AND of the vectors, and everything that depends on it is formed ahead
  // for each k and then selected, to keep the read position loop short.
  logic [LANES:1]         items_allow;
  logic [LANES:1]         items_exact;
  logic [LANES:1]         miniblock_allow;
  logic [LANES:1]         miniblock_exact;
  logic [9:0]             end_bits [LANES+1];
  logic [CONSUME_BYTES:0] end_select [LANES+1];
  logic [9:0]             room_addend;            // bits ahead of lane 0, the header skip included
  logic [11:0]            short_bits [LANES+1];   // bits that a group of k values needs past the held fill, less 1

  function automatic logic [CONSUME_BYTES:0] byte_count(input logic [6:0] count);
    logic [CONSUME_BYTES:0] select;
    select = '0;
    select[count] = 1'b1;
    return select;
  endfunction

  // Room for a number of bytes, in the held words or with the word on offer.
  // The offered byte count arrives late, so the held fill is taken from the
  // threshold ahead and only the rest is compared with that count.
  function automatic logic room_for(input logic offered, input logic [7:0] bytes);
    logic [9:0] missing;
    missing = {2'd0, bytes} - {{2{held_fill[7]}}, held_fill};
    if (offered) begin
      return $signed(missing) <= $signed({4'd0, value_bytes});
    end
    return missing[9] | (missing == 10'd0);
  endfunction

  // The first group of a block counts its bytes from behind the header,
  // which the window skips, and only its room test adds the header. The
  // room test is one sum, negative when the group fits the held fill.
  assign room_addend = 10'({skip_bytes, bit_offset});

  always_comb begin
    for (int k = 0; k <= LANES; k++) begin
      end_bits[k] = 10'(bit_offset) + 10'(lane_offset[k]);
      end_select[k] = byte_count(end_bits[k][9:3]);
      short_bits[k] = 12'(lane_offset[k]) + 12'(room_addend) + ~{held_fill[7], held_fill, 3'd0};
    end
    for (int k = 1; k <= LANES; k++) begin
      items_allow[k] = (items_left[31:3] != 29'd0) | (items_left[2:0] >= 3'(k));
      items_exact[k] = items_left == 32'(k);
      miniblock_allow[k] = (miniblock_left[31:3] != 29'd0) | (miniblock_left[2:0] >= 3'(k));
      miniblock_exact[k] = miniblock_left == 32'(k);
    end
  end

  function automatic logic [LANES:0] first_of(input logic [LANES:1] allow);
    logic [LANES:0] choice;
    choice[0] = ~allow[1];
    for (int k = 1; k < LANES; k++) begin
      choice[k] = allow[k] & ~allow[k+1];
    end
    choice[LANES] = allow[LANES];
    return choice;
  endfunction

  function automatic logic [2:0] count_of(input logic [LANES:0] choice);
    logic [2:0] value;
    value = 3'd0;
    for (int k = 1; k <= LANES; k++) begin
      value = value | (choice[k] ? 3'(k) : 3'd0);
    end
    return value;
  endfunction

  // VARINT AT THE FRONT
  // The continuation bits come from the window's flag register, which keeps
  // the byte shift out of the read position loop. Here they only cut out the
  // loaded fields. The flags with the word on offer are used whether or not
  // it is offered, because they differ from the held ones only past the held
  // bytes, which a loaded field never reaches without the offer.
  logic [VARINT_BYTES:0]   continued;
  logic [VARINT_BYTES-1:0] stop;
  logic [69:0]             varint_raw;
  logic [63:0]             varint;
  logic [63:0]             zigzag;
  logic [7:0]              width_byte [WIDTH_BYTES];

  assign continued[0] = 1'b1;

  for (genvar k = 0; k < VARINT_BYTES; k++) begin : continuation
    assign continued[k+1] = continued[k] & offer_flags[k];
  end

  always_comb begin
    varint_raw = 70'd0;
    for (int i = 0; i < WIDTH_BYTES; i++) begin
      width_byte[i] = 8'd0;
    end
    for (int k = 0; k < VARINT_BYTES; k++) begin
      stop[k] = continued[k] & ~offer_flags[k];
      varint_raw[7*k +: 7] = front[8*k +: 7] & {7{continued[k]}};
      for (int i = 0; i < WIDTH_BYTES; i++) begin
        width_byte[i] = width_byte[i] | (stop[k] ? front[8*(k+1+i) +: 8] : 8'd0);
      end
    end
  end

  assign varint = varint_raw[63:0];
  assign zigzag = {1'b0, varint[63:1]} ^ {64{varint[0]}};

  // OFFSET TABLES
  function automatic logic [OFFSET_BITS-1:0] lane_bits(input int lane, input logic [6:0] bits);
    return OFFSET_BITS'(lane * bits);
  endfunction

  logic [6:0] following_width;

  assign following_width = widths[miniblock_index + 4'd1];

  always_ff @(posedge clk) begin
    for (int k = 0; k <= LANES; k++) begin
      next_offset[k] <= lane_bits(k, following_width);
    end
  end

  // NEXT BLOCK HEADER
  // The group that closes a block, or the first value in CHECK, takes the
  // next block's first width and header length, and whether the whole
  // header is in the window, the word on offer included. In the next cycle
  // the window skips the header, the block's first group reads its values
  // from behind it, and min_delta and the other widths are taken from the
  // front as the BLOCK phase does. That cycle is a BLOCK step instead when
  // the header had not fully arrived. The take and its test only load
  // registers, so they stay off the read position and the byte shift.
  localparam int HEADER_REACH  = 8 * LANES + 1;   // a closing group ends within these bytes
  localparam int REACH_BITS    = $clog2(HEADER_REACH);
  localparam int HELD_BYTES    = 32 * WINDOW_SLOTS;   // the window's stored words

  logic [REACH_BITS-1:0]    header_position;   // first front byte of the header
  logic [DELTA_BYTES-1:0]   header_flags;
  logic [8*DELTA_BYTES-1:0] header_front;      // the header's bytes 1 to 10
  logic [DELTA_BYTES-1:0]   header_length;     // one-hot bytes of min_delta, less 1
  logic [7:0]               header_width;      // the first miniblock's
  logic [OFFSET_BITS-1:0]   header_offset [LANES+1];   // lane offsets at that width
  logic [4:0]               header_bytes;
  logic                     header_ready;

  // The header's position comes from registers, so its flags and bytes are
  // shifted to the front by it, and the late flags of the word on offer
  // then pass only the length decode.
  always_comb begin
    header_position = '0;
    for (int k = 1; k <= LANES; k++) begin
      header_position = header_position | (miniblock_exact[k] ? REACH_BITS'(end_bits[k][9:3]) : '0);
    end
    if (phase == CHECK) begin
      header_position = '0;
    end
  end

  always_comb begin
    logic [FRONT_BYTES-1:0]   flags;
    logic [8*FRONT_BYTES-9:0] bytes;   // front bytes 1 on
    flags = offer_flags;
    bytes = front[8*FRONT_BYTES-1:8];
    for (int b = REACH_BITS - 1; b >= 0; b--) begin
      if (header_position[b]) begin
        flags = flags >> (1 << b);
        bytes = bytes >> (8 << b);
      end
    end
    header_flags = flags[DELTA_BYTES-1:0];
    header_front = bytes[8*DELTA_BYTES-1:0];
  end

  // The lane offsets are formed for every length of min_delta, ahead of
  // its late flags.
  always_comb begin
    logic continues;
    continues = 1'b1;
    header_width = 8'd0;
    header_bytes = 5'd0;
    for (int k = 0; k <= LANES; k++) begin
      header_offset[k] = '0;
    end
    for (int d = 0; d < DELTA_BYTES; d++) begin
      header_length[d] = continues & ~header_flags[d];
      continues = continues & header_flags[d];
      header_width = header_width | (header_length[d] ? header_front[8*d +: 8] : 8'd0);
      header_bytes = header_bytes | (header_length[d] ? miniblocks + 5'(d + 1) : 5'd0);
      for (int k = 0; k <= LANES; k++) begin
        header_offset[k] = header_offset[k] | (header_length[d] ? lane_bits(k, header_front[8*d +: 7]) : '0);
      end
    end
  end

  // The header is whole when its min_delta stops ahead of the room for the
  // width bytes, tested both ways as the step is. A negative held fill is
  // a read position that has passed the held words, into the word on offer.
  always_comb begin
    header_ready = 1'b0;
    for (int d = 0; d < DELTA_BYTES; d++) begin
      logic [7:0] header_end;
      header_end = 8'(header_position) + 8'(miniblocks) + 8'(d + 1);
      header_ready = header_ready | (header_length[d] & (offer ? room_for(1'b1, header_end) : room_for(1'b0, header_end)));
    end
    header_ready = header_ready & (offer | (held_fill <= 8'(HELD_BYTES)));
  end

  // DIVIDER
  // Values per miniblock are block_size / miniblocks. The division runs two
  // quotient bits a cycle from the top non-zero pair of bits of block_size / 32
  // while the rest of the page header is read, so a 128-value block costs no
  // wait and a 2048-value block two cycles.
  logic [27:0] dividend;
  logic [26:0] quotient;
  logic [4:0]  remainder;
  logic [3:0]  divide_steps;
  logic        dividend_load;
  logic        divide_start;
  logic [3:0]  top_pair;
  logic [27:0] aligned_dividend;

  always_comb begin
    top_pair = 4'd0;
    for (int n = 0; n < 14; n++) begin
      if (dividend[2*n +: 2] != 2'd0) begin
        top_pair = 4'(n);
      end
    end
    aligned_dividend = dividend << (2 * (13 - top_pair));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_steps <= 4'd0;
    end else if (divide_start) begin
      divide_steps <= (dividend == 28'd0) ? 4'd0 : top_pair + 4'd1;
    end else if (divide_steps != 4'd0) begin
      divide_steps <= divide_steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dividend_load) begin
      dividend <= {1'b0, varint[31:5]};
    end else if (divide_start) begin
      dividend  <= aligned_dividend;
      quotient  <= 27'd0;
      remainder <= 5'd0;
    end else if (divide_steps != 4'd0) begin
      logic [5:0]  partial;
      logic [26:0] bits;
      partial = {1'b0, remainder};
      bits = quotient;
      for (int s = 0; s < 2; s++) begin
        partial = {partial[4:0], dividend[27 - s]};
        bits = {bits[25:0], partial >= {1'b0, miniblocks}};
        if (partial >= {1'b0, miniblocks}) begin
          partial = partial - {1'b0, miniblocks};
        end
      end
      remainder <= partial[4:0];
      quotient  <= bits;
      dividend  <= {dividend[25:0], 2'd0};
    end
  end

  // BIT ALIGNMENT
  logic [FRONT_BYTES*8-1:0] aligned_front;
  logic                     half_word;

  assign aligned_front = front >> bit_offset;

  // PAGES FINISHED DOWNSTREAM
  // As in the hybrid decoders, the assembler may finish a page that the
  // window has not reached the end of, and the window then ends that page
  // with its next group. Index pages are counted in the index decoder.
  logic       window_dropped;
  logic       window_ended;
  logic [4:0] window_behind;        // two's complement, negative while the window is ahead
  logic [4:0] window_behind_next;
  logic       abort;

  assign window_behind_next = window_behind + 5'(window_dropped) - 5'(window_ended);

  always_ff @(posedge clk) begin
    if (reset) begin
      window_dropped <= 1'b0;
      window_ended   <= 1'b0;
      window_behind  <= 5'd0;
      abort          <= 1'b0;
    end else begin
      window_dropped <= value_page_done && !value_page_indexed;
      window_ended   <= finish;
      window_behind  <= window_behind_next;
      abort          <= !window_behind_next[4] && (window_behind_next != 5'd0);
    end
  end

  // STEP
  logic       unpack_take;
  logic       emit;
  logic [2:0] emit_count;
  logic       emit_accumulate;
  logic       emit_write;
  logic       emit_first;
  logic       emit_dictionary_end;
  logic       emit_last;
  logic [7:0] emit_code;
  logic       items_taken;
  logic [2:0] step;
  phase_t     phase_next;
  logic       block_load;
  logic       header_take;
  logic       miniblock_advance;
  logic       total_load;
  logic       first_load;
  logic       miniblocks_load;
  logic [2:0] bit_offset_next;
  logic [1:0] dictionary_taken;

  typedef struct packed {
    logic                   emit;
    logic                   emit_accumulate;
    logic                   emit_write;
    logic                   emit_first;
    logic                   emit_dictionary_end;
    logic                   emit_last;
    logic [7:0]             emit_code;
    logic                   items_taken;
    logic [2:0]             step;
    phase_t                 phase_next;
    logic                   block_load;
    logic                   header_take;
    logic                   miniblock_advance;
    logic                   dividend_load;
    logic                   divide_start;
    logic                   total_load;
    logic                   first_load;
    logic                   miniblocks_load;
    logic [2:0]             bit_offset_next;
    logic [CONSUME_BYTES:0] consume_select;
    logic                   finish;
    logic                   half_word;
    logic [1:0]             dictionary_taken;
  } decision_t;

  decision_t held_decision;
  decision_t offer_decision;
  decision_t decision;

  // A header that was not whole when taken is read as the BLOCK phase does.
  phase_t step_phase;

  always_comb begin
    for (int k = 1; k <= LANES; k++) begin
      skip_room[k] = 11'(lane_offset[k]) + 11'(room_addend) <= 11'(RAW_BITS);
    end
  end

  assign step_phase = (phase == DATA && header_late) ? BLOCK : phase;

  // FILL VIEWS
  // The step is decided twice, from the held words alone (view 0) and with
  // the word on offer (view 1), and offer selects at the end. The offer's
  // valid comes from the page reader late in the cycle, and this keeps it
  // off the fill compares, the varint decode and the byte count.
  for (genvar view = 0; view < 2; view++) begin : fill_view
    logic [FRONT_BYTES-1:0]  view_flags;
    logic                    view_done;
    logic [LANES:1]          fits;
    logic [LANES:0]          plain_choice;
    logic [LANES:0]          data_choice;
    logic [LANES:0]          chosen;
    logic [CONSUME_BYTES:0]  data_select;
    logic [2:0]              data_offset;
    logic [VARINT_BYTES:0]   view_continued;
    logic [VARINT_BYTES-1:0] view_stop;
    logic                    varint_complete;
    logic                    varint_overlong;
    logic                    block_present;
    logic [CONSUME_BYTES:0]  varint_select;
    logic [CONSUME_BYTES:0]  block_select;
    decision_t               result;

    assign view_flags = (view == 0) ? held_flags : offer_flags;
    assign view_done  = (view == 0) ? held_done : offer_done;

    // Group size
    always_comb begin
      for (int k = 1; k <= LANES; k++) begin
        if (view == 0) begin
          fits[k] = short_bits[k][11] & skip_room[k];
        end else begin
          fits[k] = ($signed(short_bits[k][11:3]) < $signed({3'd0, value_bytes})) & skip_room[k];
        end
      end
    end

    assign plain_choice = first_of(fits & items_allow);
    assign data_choice = first_of(fits & items_allow & miniblock_allow);
    assign chosen = (phase == PLAIN) ? plain_choice : data_choice;

    always_comb begin
      data_select = '0;
      data_offset = 3'd0;
      for (int k = 0; k <= LANES; k++) begin
        if (chosen[k]) begin
          data_select = data_select | end_select[k];
          data_offset = end_bits[k][2:0];
        end
      end
    end

    // Varint length, and the byte counts of the header steps as one-hot
    // vectors, so that the decoded length only selects among read positions
    // formed from registers
    assign view_continued[0] = 1'b1;

    for (genvar k = 0; k < VARINT_BYTES; k++) begin : continuation
      assign view_continued[k+1] = view_continued[k] & view_flags[k];
    end

    always_comb begin
      varint_complete = 1'b0;
      block_present = 1'b0;
      varint_select = '0;
      block_select = '0;
      for (int k = 0; k < VARINT_BYTES; k++) begin
        view_stop[k] = view_continued[k] & ~view_flags[k];
        if (view_stop[k]) begin
          varint_complete = room_for(view != 0, 8'(k + 1));
          block_present = room_for(view != 0, 8'(k + 1) + 8'(miniblocks));
        end
        varint_select[k + 1] = view_stop[k];
        for (int m = 1; m <= WIDTH_BYTES; m++) begin
          block_select[k + 1 + m] = block_select[k + 1 + m] | (view_stop[k] & (miniblocks == 5'(m)));
        end
      end
    end

    assign varint_overlong = view_continued[VARINT_BYTES] & room_for(view != 0, 8'(VARINT_BYTES));

    // Step
    always_comb begin
      result.emit = 1'b0;
      result.emit_accumulate = 1'b0;
      result.emit_write = 1'b0;
      result.emit_first = 1'b0;
      result.emit_dictionary_end = 1'b0;
      result.emit_last = 1'b0;
      result.emit_code = 8'd0;
      result.items_taken = 1'b0;
      result.step = 3'd0;
      result.phase_next = phase;
      result.block_load = 1'b0;
      result.header_take = 1'b0;
      result.miniblock_advance = 1'b0;
      result.dividend_load = 1'b0;
      result.divide_start = 1'b0;
      result.total_load = 1'b0;
      result.first_load = 1'b0;
      result.miniblocks_load = 1'b0;
      result.bit_offset_next = bit_offset;
      result.consume_select = byte_count(7'd0);
      result.finish = 1'b0;
      result.half_word = 1'b0;
      result.dictionary_taken = 2'd0;

      if (phase != IDLE && unpack_take) begin
        // A page that needs no value ends at once. Delta pages are judged here
        // only before their header, whose faults take precedence after it. A
        // page already finished downstream ends at once too, and a dictionary
        // load cut short that way leaves the dictionary state as it was.
        if ((items_left == 32'd0 && (phase == PLAIN || phase == DICTIONARY || phase == BLOCK_SIZE)) || abort) begin
          result.emit = 1'b1;
          result.emit_last = 1'b1;
          result.emit_dictionary_end = (phase == DICTIONARY) && !abort;
          result.finish = 1'b1;
        end else begin
          case (step_phase)
            PLAIN: begin
              result.step = count_of(plain_choice);
              if (!plain_choice[0]) begin
                result.emit = 1'b1;
                result.items_taken = 1'b1;
                result.consume_select = data_select;
              end else if (view_done) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = VALUES;
                result.finish = 1'b1;
              end
            end

            DICTIONARY: begin
              result.half_word = ~wide & items_left == 32'd1;
              if (room_for(view != 0, result.half_word ? 8'd4 : 8'd8)) begin
                result.emit = 1'b1;
                result.emit_write = 1'b1;
                result.consume_select = byte_count(result.half_word ? 7'd4 : 7'd8);
                result.dictionary_taken = (wide || result.half_word) ? 2'd1 : 2'd2;
                if (items_left == 32'(result.dictionary_taken)) begin
                  result.phase_next = DICTIONARY_END;
                end
              end else if (view_done) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_dictionary_end = 1'b1;
                result.emit_code = VALUES;
                result.finish = 1'b1;
              end
            end

            DICTIONARY_END: begin
              result.emit = 1'b1;
              result.emit_last = 1'b1;
              result.emit_dictionary_end = 1'b1;
              result.finish = 1'b1;
            end

            BLOCK_SIZE, MINIBLOCKS, TOTAL, FIRST: begin
              if (varint_complete) begin
                result.consume_select = varint_select;
                case (phase)
                  BLOCK_SIZE: begin
                    result.dividend_load = 1'b1;
                    result.phase_next = MINIBLOCKS;
                  end
                  MINIBLOCKS: begin
                    result.miniblocks_load = 1'b1;
                    result.divide_start = 1'b1;
                    result.phase_next = TOTAL;
                  end
                  TOTAL: begin
                    result.total_load = 1'b1;
                    result.phase_next = FIRST;
                  end
                  default: begin
                    result.first_load = 1'b1;
                    result.phase_next = CHECK;
                  end
                endcase
              end else if (varint_overlong) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = UNSUPPORTED;
                result.finish = 1'b1;
              end else if (view_done) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = VALUES;
                result.finish = 1'b1;
              end
            end

            CHECK: begin
              if (divide_steps == 4'd0) begin
                result.emit = 1'b1;
                if (block_low_bits || quotient == 27'd0 || miniblocks_bad || remainder != 5'd0) begin
                  result.emit_last = 1'b1;
                  result.emit_code = UNSUPPORTED;
                  result.finish = 1'b1;
                end else if (total_short && items_left == 32'd0) begin
                  result.emit_last = 1'b1;
                  result.emit_code = VALUES;
                  result.finish = 1'b1;
                end else begin
                  result.emit_first = 1'b1;
                  result.step = 3'd1;
                  result.items_taken = 1'b1;
                  result.header_take = 1'b1;
                  result.phase_next = DATA;
                end
              end
            end

            BLOCK: begin
              if (varint_complete && block_present) begin
                result.consume_select = block_select;
                result.block_load = 1'b1;
                result.bit_offset_next = 3'd0;
                result.phase_next = DATA;
              end else if (varint_overlong) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = UNSUPPORTED;
                result.finish = 1'b1;
              end else if (view_done) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = VALUES;
                result.finish = 1'b1;
              end
            end

            DATA: begin
              result.step = count_of(data_choice);
              if (width_bad) begin
                result.step = 3'd0;
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = UNSUPPORTED;
                result.finish = 1'b1;
              end else if (!data_choice[0]) begin
                result.emit = 1'b1;
                result.emit_accumulate = 1'b1;
                result.items_taken = 1'b1;
                result.consume_select = data_select;
                result.bit_offset_next = data_offset;
                if (|(data_choice[LANES:1] & miniblock_exact)) begin
                  result.miniblock_advance = 1'b1;
                  if (miniblock_index + 4'd1 == 4'(miniblocks)) begin
                    result.header_take = 1'b1;
                  end
                end
              end else if (view_done) begin
                result.emit = 1'b1;
                result.emit_last = 1'b1;
                result.emit_code = VALUES;
                result.finish = 1'b1;
              end
            end

            default: begin
            end
          endcase

          if (result.items_taken && (phase == CHECK ? items_left == 32'd1 : |(chosen[LANES:1] & items_exact))) begin
            result.emit_last = 1'b1;
            result.emit_code = total_short ? VALUES : 8'd0;
            result.finish = 1'b1;
          end
        end
      end

      if (result.finish) begin
        result.phase_next = IDLE;
      end
    end

    if (view == 0) begin : held
      assign held_decision = result;
    end else begin : offered
      assign offer_decision = result;
    end
  end

  assign decision = offer ? offer_decision : held_decision;
  assign consume_select = held_decision.consume_select;
  assign offer_consume_select = offer_decision.consume_select;

  assign emit                = decision.emit;
  assign emit_count          = decision.step;
  assign emit_accumulate     = decision.emit_accumulate;
  assign emit_write          = decision.emit_write;
  assign emit_first          = decision.emit_first;
  assign emit_dictionary_end = decision.emit_dictionary_end;
  assign emit_last           = decision.emit_last;
  assign emit_code           = decision.emit_code;
  assign items_taken         = decision.items_taken;
  assign step                = decision.step;
  assign phase_next          = decision.phase_next;
  assign block_load          = decision.block_load;
  assign header_take         = decision.header_take;
  assign miniblock_advance   = decision.miniblock_advance;
  assign dividend_load       = decision.dividend_load;
  assign divide_start        = decision.divide_start;
  assign total_load          = decision.total_load;
  assign first_load          = decision.first_load;
  assign miniblocks_load     = decision.miniblocks_load;
  assign bit_offset_next     = decision.bit_offset_next;
  assign finish              = decision.finish;
  assign half_word           = decision.half_word;
  assign dictionary_taken    = decision.dictionary_taken;

  // PAGE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else if (window_start) begin
      case (value_mode)
        MODE_PLAIN:      phase <= PLAIN;
        MODE_DICTIONARY: phase <= DICTIONARY;
        MODE_DELTA:      phase <= BLOCK_SIZE;
        default:         phase <= IDLE;
      endcase
    end else if (unpack_take) begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      items_left    <= value_count;
      wide          <= value_width[3];
      total_short   <= 1'b0;
      entries       <= value_count[9:0];
      write_address <= 8'd0;
      bit_offset    <= 3'd0;
      width         <= (value_width[3] || value_mode != MODE_PLAIN) ? 7'd64 : 7'd32;
      width_bad     <= 1'b0;
      for (int k = 0; k <= LANES; k++) begin
        lane_offset[k] <= (value_mode == MODE_PLAIN) ? OFFSET_BITS'(k * (value_width[3] ? 64 : 32)) : '0;
      end
    end else if (unpack_take) begin
      bit_offset <= bit_offset_next;
      if (items_taken) begin
        items_left <= minus_small(items_left, {1'b0, step});
      end
      if (emit_write) begin
        items_left    <= minus_small(items_left, {2'd0, dictionary_taken});
        write_address <= write_address + 8'd1;
      end
      if (first_load) begin
        items_left  <= (min_delta[31:0] < items_left) ? min_delta[31:0] : items_left;
        total_short <= min_delta[31:0] < items_left;
      end
      if (block_load) begin
        width     <= width_byte[0][6:0];
        width_bad <= width_byte[0] > 8'd64;
        for (int k = 0; k <= LANES; k++) begin
          lane_offset[k] <= lane_bits(k, width_byte[0][6:0]);
        end
      end else if (header_take) begin
        width     <= header_width[6:0];
        width_bad <= header_width > 8'd64;
        for (int k = 0; k <= LANES; k++) begin
          lane_offset[k] <= header_offset[k];
        end
      end else if (miniblock_advance) begin
        width     <= following_width;
        width_bad <= widths_bad[miniblock_index + 4'd1];
        for (int k = 0; k <= LANES; k++) begin
          lane_offset[k] <= next_offset[k];
        end
      end
    end
  end

  // HEADER SKIP
  // A whole header is skipped in the cycle after its take, whether or not
  // the raw group register takes a group then, so the skip comes straight
  // from registers. The loads of that cycle touch nothing that a stalled
  // group still reads.
  logic skip_next;

  assign skip_next = unpack_take & header_take & header_ready & (phase_next == DATA);

  always_ff @(posedge clk) begin
    if (reset) begin
      skipping   <= 1'b0;
      skip_bytes <= 5'd0;
    end else begin
      skipping   <= skip_next;
      skip_bytes <= skip_next ? header_bytes : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (unpack_take) begin
      if (header_take) begin
        header_late <= ~header_ready;
      end else if (block_load || phase != DATA) begin
        header_late <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unpack_take) begin
      // The register holds total_count for a cycle and then the first value,
      // so that the total is compared with the page's count from a register.
      if (total_load) begin
        min_delta <= {32'd0, varint[31:0]};
      end
      if (first_load || block_load) begin
        min_delta <= zigzag;
      end
      if (dividend_load) begin
        block_low_bits <= varint[6:0] != 7'd0;
      end
      if (miniblocks_load) begin
        miniblocks     <= varint[4:0];
        miniblocks_bad <= (varint[31:0] == 32'd0) || (varint[31:0] > 32'(WIDTH_BYTES));
      end
      if (block_load) begin
        for (int i = 0; i < WIDTH_BYTES; i++) begin
          widths[i]     <= width_byte[i][6:0];
          widths_bad[i] <= width_byte[i] > 8'd64;
        end
      end
      if (block_load || header_take) begin
        miniblock_index <= 4'd0;
        miniblock_left  <= {quotient, 5'd0};
      end else if (items_taken && phase == DATA) begin
        if (miniblock_advance) begin
          miniblock_index <= miniblock_index + 4'd1;
          miniblock_left  <= {quotient, 5'd0};
        end else begin
          miniblock_left <= minus_small(miniblock_left, {1'b0, step});
        end
      end
    end
    if (skipping) begin
      min_delta <= zigzag;
      for (int i = 0; i < WIDTH_BYTES; i++) begin
        widths[i]     <= width_byte[i][6:0];
        widths_bad[i] <= width_byte[i] > 8'd64;
      end
    end
  end

  // RAW GROUP REGISTER
  // The window stage only aligns the group's bits. The lanes' fields are cut
  // out a stage later, because the read position fans out to the whole byte
  // shift first.
  logic                   r_valid;
  logic [2:0]             r_count;
  logic [RAW_BITS-1:0]    r_bits;
  logic [OFFSET_BITS-1:0] r_offset [LANES];
  logic [6:0]             r_width;
  logic                   r_half;
  logic [63:0]            r_min_delta;
  logic                   r_skip;             // the block's first group, past its header
  logic [4:0]             r_skip_bytes;
  logic                   r_accumulate;
  logic                   r_write;
  logic                   r_dictionary_end;
  logic [9:0]             r_aux;
  logic                   r_wide;
  logic                   r_last;
  logic [7:0]             r_end_code;
  logic                   r_load;
  logic                   r_move;
  logic                   r_clock;
  logic                   u_take;

  assign r_move = r_valid & u_take;
  assign unpack_take = ~r_valid | u_take;
  assign r_load = emit & unpack_take;
  assign window_skip = 6'(skip_bytes);

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else if (unpack_take) begin
      r_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (r_load) begin
      r_count          <= emit_count;
      r_accumulate     <= emit_accumulate;
      r_write          <= emit_write;
      r_dictionary_end <= emit_dictionary_end;
      r_aux            <= emit_dictionary_end ? entries : {2'd0, write_address};
      r_wide           <= wide;
      r_last           <= emit_last;
      r_end_code       <= emit_code;
      r_width          <= emit_first ? 7'd64 : width;
      r_half           <= half_word;
      r_skip           <= skipping;
      r_skip_bytes     <= skip_bytes - 5'd2;
      for (int j = 0; j < LANES; j++) begin
        r_offset[j] <= emit_first ? '0 : lane_offset[j] + OFFSET_BITS'({skip_bytes, 3'd0});
      end
    end
  end

  // The group decision comes too late for the gate, so the wide fields are
  // gated on the page phase and load whenever the stage takes. A take
  // without a group clears r_valid, so those bits are never read.
  pdec_clock_gate raw_gate (
    .clk         (clk),
    .enable      ((phase != IDLE) | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  always_ff @(posedge r_clock) begin
    if (unpack_take || reset) begin
      r_min_delta <= min_delta;
      r_bits      <= emit_first ? RAW_BITS'(min_delta) : aligned_front[RAW_BITS-1:0];
    end
  end

  // LANE FIELDS
  logic [63:0] width_mask;
  logic [63:0] extracted [LANES];

  assign width_mask = (r_width[6] ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << r_width[5:0]) - 64'd1))
                      & (r_half ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF);

  // Lane 0 starts at bit 0 but for the first group of a block, which
  // follows its header of 2 to 26 bytes.
  logic [RAW_BITS-1:0] header_skipped;

  always_comb begin
    header_skipped = r_bits >> 16;
    for (int b = 4; b >= 0; b--) begin
      if (r_skip_bytes[b]) begin
        header_skipped = header_skipped >> (8 << b);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [RAW_BITS-1:0] lane_source;
      if (j == 0) begin
        lane_source = r_skip ? header_skipped : r_bits;
      end else begin
        // Widest step first, so that each step keeps only the bits that
        // the lane can still reach.
        lane_source = r_bits;
        for (int b = OFFSET_BITS - 1; b >= 0; b--) begin
          if (r_offset[j][b]) begin
            lane_source = lane_source >> (1 << b);
          end
        end
      end
      extracted[j] = lane_source[63:0] & width_mask;
    end
  end

  // UNPACKED GROUP REGISTER
  logic                u_valid;
  logic [2:0]          u_count;
  logic [LANES*64-1:0] u_values;
  logic [63:0]         u_min_delta;
  logic                u_accumulate;
  logic                u_write;
  logic                u_dictionary_end;
  logic [9:0]          u_aux;
  logic                u_wide;
  logic                u_last;
  logic [7:0]          u_end_code;
  logic                u_clock;
  logic                delta_in_ready;

  assign u_take = ~u_valid | delta_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else if (u_take) begin
      u_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_move) begin
      u_count          <= r_count;
      u_accumulate     <= r_accumulate;
      u_write          <= r_write;
      u_dictionary_end <= r_dictionary_end;
      u_aux            <= r_aux;
      u_wide           <= r_wide;
      u_last           <= r_last;
      u_end_code       <= r_end_code;
    end
  end

  pdec_clock_gate unpack_gate (
    .clk         (clk),
    .enable      (r_valid | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (u_clock)
  );

  always_ff @(posedge u_clock) begin
    if (u_take || reset) begin
      // A block's first group loads min_delta in its own cycle, so it is
      // taken here a stage later.
      u_min_delta <= r_skip ? min_delta : r_min_delta;
      for (int j = 0; j < LANES; j++) begin
        u_values[64*j +: 64] <= extracted[j];
      end
    end
  end

  // SUM STAGES
  logic                d_valid;
  logic                d_ready;
  logic [2:0]          d_count;
  logic [LANES*64-1:0] d_values;
  logic                d_write;
  logic                d_dictionary_end;
  logic [9:0]          d_aux;
  logic                d_wide;
  logic                d_last;
  logic [7:0]          d_end_code;

  pdec_delta_decoder #(
    .LANES (LANES)
  ) delta (
    .clk                (clk),
    .reset              (reset),
    .gate_reset         (gate_reset),
    .scan_en            (scan_en),
    .in_valid           (u_valid),
    .in_ready           (delta_in_ready),
    .in_count           (u_count),
    .in_values          (u_values),
    .in_min_delta       (u_min_delta),
    .in_accumulate      (u_accumulate),
    .in_write           (u_write),
    .in_dictionary_end  (u_dictionary_end),
    .in_aux             (u_aux),
    .in_wide            (u_wide),
    .in_last            (u_last),
    .in_end_code        (u_end_code),
    .out_valid          (d_valid),
    .out_ready          (d_ready),
    .out_count          (d_count),
    .out_values         (d_values),
    .out_write          (d_write),
    .out_dictionary_end (d_dictionary_end),
    .out_aux            (d_aux),
    .out_wide           (d_wide),
    .out_last           (d_last),
    .out_end_code       (d_end_code)
  );

  // INDEX DECODER
  logic                i_valid;
  logic                i_ready;
  logic [2:0]          i_count;
  logic [LANES*16-1:0] i_items;
  logic                i_last;
  logic [7:0]          i_end_code;

  pdec_rle_decoder #(
    .LANES (LANES),
    .INDEX (1'b1)
  ) index (
    .clk          (clk),
    .reset        (reset),
    .gate_reset   (gate_reset),
    .scan_en      (scan_en),
    .in_valid     (index_in_valid),
    .in_ready     (index_in_ready),
    .in_data      (value_data),
    .in_bytes     (value_bytes),
    .in_last      (value_last),
    .in_count     (value_count),
    .in_width     (5'd0),
    .page_dropped (value_page_done && value_page_indexed),
    .out_valid    (i_valid),
    .out_ready    (i_ready),
    .out_count    (i_count),
    .out_items    (i_items),
    .out_last     (i_last),
    .out_end_code (i_end_code)
  );

  // ISSUE BUFFERS
  // A group that the issue does not take moves into a spare register, so
  // each source sees a ready from a flop. The issue decision then stops at
  // these registers instead of running back through the decoders into their
  // byte windows.
  logic                data_spare_valid;
  logic                data_valid;
  logic                data_take;
  logic                data_spare_clock;
  logic [2:0]          data_spare_count;
  logic [LANES*64-1:0] data_spare_values;
  logic                data_spare_write;
  logic                data_spare_dictionary_end;
  logic [9:0]          data_spare_aux;
  logic                data_spare_wide;
  logic                data_spare_last;
  logic [7:0]          data_spare_end_code;
  logic [2:0]          data_count;
  logic [LANES*64-1:0] data_values;
  logic                data_write;
  logic                data_dictionary_end;
  logic [9:0]          data_aux;
  logic                data_wide;
  logic                data_last;
  logic [7:0]          data_end_code;

  assign d_ready = ~data_spare_valid;
  assign data_valid = data_spare_valid | d_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_spare_valid <= 1'b0;
    end else begin
      data_spare_valid <= data_valid & ~data_take;
    end
  end

  // The spare loads on every group that it has room for. A group that is
  // issued in the same cycle leaves data_spare_valid low, so that copy is
  // never read.
  pdec_clock_gate data_spare_gate (
    .clk         (clk),
    .enable      ((d_valid & ~data_spare_valid) | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (data_spare_clock)
  );

  always_ff @(posedge data_spare_clock) begin
    data_spare_count          <= d_count;
    data_spare_values         <= d_values;
    data_spare_write          <= d_write;
    data_spare_dictionary_end <= d_dictionary_end;
    data_spare_aux            <= d_aux;
    data_spare_wide           <= d_wide;
    data_spare_last           <= d_last;
    data_spare_end_code       <= d_end_code;
  end

  assign data_count          = data_spare_valid ? data_spare_count : d_count;
  assign data_values         = data_spare_valid ? data_spare_values : d_values;
  assign data_write          = data_spare_valid ? data_spare_write : d_write;
  assign data_dictionary_end = data_spare_valid ? data_spare_dictionary_end : d_dictionary_end;
  assign data_aux            = data_spare_valid ? data_spare_aux : d_aux;
  assign data_wide           = data_spare_valid ? data_spare_wide : d_wide;
  assign data_last           = data_spare_valid ? data_spare_last : d_last;
  assign data_end_code       = data_spare_valid ? data_spare_end_code : d_end_code;

  logic                index_spare_valid;
  logic                index_valid;
  logic                index_take;
  logic                index_spare_clock;
  logic [2:0]          index_spare_count;
  logic [LANES*16-1:0] index_spare_items;
  logic                index_spare_last;
  logic [7:0]          index_spare_end_code;
  logic [2:0]          index_count;
  logic [LANES*16-1:0] index_items;
  logic                index_last;
  logic [7:0]          index_end_code;

  assign i_ready = ~index_spare_valid;
  assign index_valid = index_spare_valid | i_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      index_spare_valid <= 1'b0;
    end else begin
      index_spare_valid <= index_valid & ~index_take;
    end
  end

  pdec_clock_gate index_spare_gate (
    .clk         (clk),
    .enable      ((i_valid & ~index_spare_valid) | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (index_spare_clock)
  );

  always_ff @(posedge index_spare_clock) begin
    index_spare_count    <= i_count;
    index_spare_items    <= i_items;
    index_spare_last     <= i_last;
    index_spare_end_code <= i_end_code;
  end

  assign index_count    = index_spare_valid ? index_spare_count : i_count;
  assign index_items    = index_spare_valid ? index_spare_items : i_items;
  assign index_last     = index_spare_valid ? index_spare_last : i_last;
  assign index_end_code = index_spare_valid ? index_spare_end_code : i_end_code;

  // PAGE ORDER
  logic [1:0] order_entry [ORDER_DEPTH];   // {index page, wide}
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic [2:0] order_count_next;
  logic       order_push;
  logic       order_pop;
  logic [1:0] order_head_next;
  logic       head_index;         // the head page decodes indices, for the handshakes
  logic       items_from_index;   // the same flag read from the queue, for the item mux
  logic       head_wide;

  assign order_count_next = order_count + 3'(order_push) - 3'(order_pop);
  assign order_full_next = order_count_next == 3'(ORDER_DEPTH);
  assign order_push = value_take & at_page_start;
  assign order_head_next = order_head + 2'(order_pop);
  assign items_from_index = order_entry[order_head][1];
  assign head_wide = order_entry[order_head][0];

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head  <= 2'd0;
      order_tail  <= 2'd0;
      order_count <= 3'd0;
    end else begin
      order_head  <= order_head_next;
      order_tail  <= order_tail + 2'(order_push);
      order_count <= order_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_entry[order_tail] <= {route_index, value_width[3]};
    end
  end

  // The index flag of the head entry is also kept as a flop, so the
  // handshakes below do not wait for the queue read and the wide item mux
  // that it drives. The new head entry may be the one being pushed.
  always_ff @(posedge clk) begin
    if (order_push && (order_tail == order_head_next)) begin
      head_index <= route_index;
    end else begin
      head_index <= order_entry[order_head_next][1];
    end
  end

  // ISSUE
  logic       head_valid;
  logic       head_write;
  logic       head_last;
  logic [2:0] head_count;
  logic [7:0] head_end_code;
  logic       issue;

  assign head_valid = (order_count != 3'd0) & (head_index ? index_valid : data_valid);
  assign head_write = ~head_index & data_write;
  assign head_last = head_index ? index_last : data_last;
  assign head_count = head_index ? index_count : data_count;
  assign head_end_code = head_index ? index_end_code : data_end_code;
  assign issue = head_valid & (head_write | value_space_ok);
  assign order_pop = issue & head_last;
  assign data_take = issue & ~head_index;
  assign index_take = issue & head_index;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_item_valid[j] = issue & ~head_write & (3'(j) < head_count);
      lane_items[64*j +: 64] = items_from_index ? {48'd0, index_items[16*j +: 16]} : data_values[64*j +: 64];
    end
  end

  assign lane_is_index = head_index;
  assign lane_wide = head_index ? head_wide : data_wide;
  assign dictionary_write_valid = issue & head_write;
  assign dictionary_write_address = data_aux[7:0];

  // DICTIONARY STATE
  logic dictionary_end_issue;

  assign dictionary_end_issue = issue & ~head_index & data_dictionary_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      dictionary_valid     <= 1'b0;
      dictionary_load_done <= 1'b0;
    end else begin
      dictionary_load_done <= dictionary_end_issue;
      if (dictionary_clear) begin
        dictionary_valid <= 1'b0;
      end else if (dictionary_end_issue) begin
        dictionary_valid <= data_end_code == 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dictionary_end_issue) begin
      dictionary_entries <= data_aux;
      dictionary_load_ok <= data_end_code == 8'd0;
    end
  end

  // GROUP SIDEBAND
  // Delayed to meet the lane outputs: index register, SRAM output, lane register.
  logic       sideband_valid [SIDEBAND_STAGES];
  logic [2:0] sideband_count [SIDEBAND_STAGES];
  logic       sideband_last  [SIDEBAND_STAGES];
  logic [7:0] sideband_code  [SIDEBAND_STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SIDEBAND_STAGES; s++) begin
        sideband_valid[s] <= 1'b0;
      end
    end else begin
      sideband_valid[0] <= issue & ~head_write;
      for (int s = 1; s < SIDEBAND_STAGES; s++) begin
        sideband_valid[s] <= sideband_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sideband_count[0] <= head_count;
    sideband_last[0]  <= head_last;
    sideband_code[0]  <= head_end_code;
    for (int s = 1; s < SIDEBAND_STAGES; s++) begin
      sideband_count[s] <= sideband_count[s-1];
      sideband_last[s]  <= sideband_last[s-1];
      sideband_code[s]  <= sideband_code[s-1];
    end
  end

  assign value_group_valid    = sideband_valid[SIDEBAND_STAGES-1];
  assign value_group_count    = sideband_count[SIDEBAND_STAGES-1];
  assign value_group_last     = sideband_last[SIDEBAND_STAGES-1];
  assign value_group_end_code = sideband_code[SIDEBAND_STAGES-1];

endmodule
