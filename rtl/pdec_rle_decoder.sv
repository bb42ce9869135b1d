// Hybrid RLE and bit-packed decoder for levels or dictionary indices.
module pdec_rle_decoder #(
  parameter int LANES = 4,
  parameter bit INDEX = 1'b0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  gate_reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [255:0]          in_data,
  input  logic [5:0]            in_bytes,
  input  logic                  in_last,
  input  logic [31:0]           in_count,
  input  logic [4:0]            in_width,
  input  logic                  page_dropped,   // a page of this stream is finished downstream, oldest first

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [2:0]            out_count,
  output logic [LANES*16-1:0]   out_items,
  output logic                  out_last,
  output logic [7:0]            out_end_code
);

  // Indices go to the lanes, LANES a group at 16 bits each. Levels go to the
  // level queue, which packs them densely, so the decoder gives up to seven
  // levels a group at 4 bits each. That lets it run ahead of the assembler
  // across run ends, where a group is short.
  localparam int ITEMS        = INDEX ? LANES : ((2 * LANES > 7) ? 7 : 2 * LANES);
  localparam int ITEM_BITS    = INDEX ? 16 : 4;
  localparam int WIDTH_MAX    = INDEX ? 16 : 4;
  localparam int VALUE_BYTES  = INDEX ? 2 : 1;
  localparam int HEADER_BYTES = 5;
  localparam int PACKED_BYTES = (8 + ITEMS * WIDTH_MAX + 7) / 8;
  localparam int FRONT_BYTES  = (HEADER_BYTES + VALUE_BYTES > PACKED_BYTES) ? HEADER_BYTES + VALUE_BYTES : PACKED_BYTES;
  localparam int CONSUME_MAX  = FRONT_BYTES;
  localparam int OFFSET_BITS  = $clog2(8 + ITEMS * WIDTH_MAX + 1);
  localparam logic [7:0] SHORT_CODE  = INDEX ? 8'd5 : 8'd4;
  localparam logic [7:0] UNSUPPORTED = 8'd3;
  localparam logic [2:0] ITEM_COUNT  = 3'(ITEMS);

  typedef enum logic [2:0] {
    IDLE,
    WIDTH,
    HEADER,
    REPEAT,
    PACKED
  } phase_t;

  // WINDOW
  logic                     window_start;
  logic [CONSUME_MAX:0]     consume_select;
  logic [CONSUME_MAX:0]     offer_consume_select;
  logic                     finish;
  logic [FRONT_BYTES*8-1:0] front;
  logic                     offer;
  logic [7:0]               held_fill;
  logic                     held_done;
  logic                     offer_done;

  pdec_byte_window #(
    .FRONT_BYTES (FRONT_BYTES),
    .CONSUME_MAX (CONSUME_MAX)
  ) window (
    .clk                  (clk),
    .reset                (reset),
    .gate_reset           (gate_reset),
    .scan_en              (scan_en),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_bytes             (in_bytes),
    .in_last              (in_last),
    .start                (window_start),
    .consume_select       (consume_select),
    .offer_consume_select (offer_consume_select),
    .skip                 (6'd0),
    .finish               (finish),
    .front                (front),
    .front_flags          (),
    .fill                 (),
    .done                 (),
    .offer                (offer),
    .held_fill            (held_fill),
    .held_flags           (),
    .held_done            (held_done),
    .offer_fill           (),
    .offer_flags          (),
    .offer_done           (offer_done)
  );

  // PAGE STATE
  phase_t                 phase;
  logic [31:0]            items_left;
  logic [31:0]            run_left;
  logic                   run_header_taken;   // the run's first ITEMS items left with its header
  logic [15:0]            run_value;
  logic [15:0]            width_mask;
  logic [1:0]             value_bytes;
  logic [2:0]             bit_offset;
  logic [OFFSET_BITS-1:0] lane_offset [ITEMS+1];   // k items of the page width

  // COUNT UPDATES
  // A count drops by at most 15 a cycle, which borrows out of its low four
  // bits at most once, so the upper bits only choose between themselves and
  // their decrement, which does not wait for the group size.
  function automatic logic [31:0] minus_small(input logic [31:0] value, input logic [3:0] amount);
    logic [4:0] low;
    low = {1'b0, value[3:0]} - {1'b0, amount};
    return {low[4] ? value[31:4] - 28'd1 : value[31:4], low[3:0]};
  endfunction

  // ROOM TESTS
  // Room for a number of bytes, in the held word or with the word on offer.
  // The offered byte count arrives late, so the held fill is taken from the
  // threshold ahead and only the rest is compared with that count.
  function automatic logic room_for(input logic offered, input logic [7:0] bytes);
    logic [9:0] missing;
    missing = {2'd0, bytes} - {{2{held_fill[7]}}, held_fill};
    if (offered) begin
      return $signed(missing) <= $signed({4'd0, in_bytes});
    end
    return missing[9] | (missing == 10'd0);
  endfunction

  // ITEM COUNTS AS THERMOMETERS
  // Bit k of each vector says that k items are allowed. The group size is the
  // AND of the vectors, so it is found without comparing counts, and every
  // quantity that depends on it is formed ahead for each k and then selected.
  logic [ITEMS:1] items_allow;
  logic [ITEMS:1] items_exact;
  logic [ITEMS:1] run_allow;
  logic [ITEMS:1] run_exact;
  logic [9:0]     end_bits [ITEMS+1];
  logic [9:0]     short_end_bits [ITEMS+1];
  logic [7:0]     end_bytes [ITEMS+1];
  logic [7:0]     short_end_bytes [ITEMS+1];

  always_comb begin
    for (int k = 0; k <= ITEMS; k++) begin
      end_bits[k] = 10'(bit_offset) + 10'(lane_offset[k]);
      short_end_bits[k] = 10'(lane_offset[k]) + 10'd8;
      end_bytes[k] = 8'((end_bits[k] + 10'd7) >> 3);
      short_end_bytes[k] = 8'((short_end_bits[k] + 10'd7) >> 3);
    end
    for (int k = 1; k <= ITEMS; k++) begin
      logic [4:0] run_needed;
      run_needed = 5'(k) + (run_header_taken ? 5'(ITEMS) : 5'd0);
      items_allow[k] = (items_left[31:3] != 29'd0) | (items_left[2:0] >= 3'(k));
      items_exact[k] = items_left == 32'(k);
      run_allow[k] = (run_left[31:4] != 28'd0) | (5'(run_left[3:0]) >= run_needed);
      run_exact[k] = (run_left[31:4] == 28'd0) & (5'(run_left[3:0]) == run_needed);
    end
  end

  function automatic logic [ITEMS:0] first_of(input logic [ITEMS:1] allow);
    logic [ITEMS:0] choice;
    choice[0] = ~allow[1];
    for (int k = 1; k < ITEMS; k++) begin
      choice[k] = allow[k] & ~allow[k+1];
    end
    choice[ITEMS] = allow[ITEMS];
    return choice;
  endfunction

  function automatic logic [2:0] count_of(input logic [ITEMS:0] choice);
    logic [2:0] value;
    value = 3'd0;
    for (int k = 1; k <= ITEMS; k++) begin
      value = value | (choice[k] ? 3'(k) : 3'd0);
    end
    return value;
  endfunction

  // RUN HEADER
  logic [HEADER_BYTES:0]   continued;
  logic [HEADER_BYTES-1:0] stop;
  logic [34:0]             header;
  logic                    header_packed;
  logic [15:0]             repeat_value;
  logic                    count_small;
  logic [2:0]              count_low;
  logic [31:0]             count_saturated;
  logic [31:0]             packed_saturated;

  assign continued[0] = 1'b1;

  for (genvar k = 0; k < HEADER_BYTES; k++) begin : continuation
    assign continued[k+1] = continued[k] & front[8*k+7];
  end

  always_comb begin
    repeat_value = 16'd0;
    for (int k = 0; k < HEADER_BYTES; k++) begin
      stop[k] = continued[k] & ~front[8*k+7];
      header[7*k +: 7] = front[8*k +: 7] & {7{continued[k]}};
      repeat_value = repeat_value | (stop[k] ? 16'(front[8*(k+1) +: 8*VALUE_BYTES]) : 16'd0);
    end
  end

  assign header_packed = front[0];
  assign count_small = (header[34:4] == 31'd0) & (header[3:1] <= ITEM_COUNT);
  assign count_low = header[3:1];
  assign count_saturated = (header[34:33] != 2'd0) ? 32'hFFFF_FFFF : header[32:1];
  assign packed_saturated = (header[34:30] != 5'd0) ? 32'hFFFF_FFFF : {header[29:1], 3'b000};

  // EXTRACTION
  logic [FRONT_BYTES*8-1:0] packed_source;
  logic [WIDTH_MAX-1:0]     packed_item [ITEMS];

  assign packed_source = (phase == HEADER) ? (front >> 8) : (front >> bit_offset);

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic [FRONT_BYTES*8-1:0] lane_bits;
      lane_bits = packed_source >> lane_offset[j];
      packed_item[j] = lane_bits[WIDTH_MAX-1:0] & width_mask[WIDTH_MAX-1:0];
    end
  end

  // PAGES FINISHED DOWNSTREAM
  // A page that fails at a pair, or is discarded, is finished downstream
  // while this decoder may still be short of its end. Pages finished there
  // are counted against pages ended here, and while they are ahead the page
  // in hand ends with the next group. Both events are counted a cycle late,
  // which is safe because a page end leaves the phase idle for a cycle.
  logic       dropped_seen;
  logic       ended;
  logic [4:0] behind;        // two's complement, negative while this decoder is ahead
  logic [4:0] behind_next;
  logic       abort;

  assign behind_next = behind + 5'(dropped_seen) - 5'(ended);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_seen <= 1'b0;
      ended        <= 1'b0;
      behind       <= 5'd0;
      abort        <= 1'b0;
    end else begin
      dropped_seen <= page_dropped;
      ended        <= finish;
      behind       <= behind_next;
      abort        <= !behind_next[4] && (behind_next != 5'd0);
    end
  end

  // STEP FROM REGISTERS
  // Whatever does not depend on the fill is formed once for both views.
  logic                 output_free;
  logic                 working;
  logic                 page_over;
  logic [ITEMS:0]       repeat_choice;
  logic [ITEMS:1]       count_allow;
  logic [ITEMS:0]       header_choice;
  logic [31:0]          items_minus [ITEMS+1];
  logic [31:0]          run_minus [ITEMS+1];
  logic [CONSUME_MAX:0] repeat_select;
  logic [CONSUME_MAX:0] long_select;

  assign output_free = ~out_valid | out_ready;
  assign working = (phase != IDLE) & output_free & (items_left != 32'd0);
  assign page_over = (phase != IDLE) & output_free & ((items_left == 32'd0) | abort);

  always_comb begin
    for (int k = 1; k <= ITEMS; k++) begin
      count_allow[k] = ~count_small | (count_low >= 3'(k));
    end
  end

  assign repeat_choice = first_of(items_allow & run_allow);
  assign header_choice = first_of(items_allow & count_allow);

  // Every count that a group can leave is formed from the registers, and the
  // one-hot choice selects one, so no subtract waits for the group size.
  always_comb begin
    for (int k = 0; k <= ITEMS; k++) begin
      items_minus[k] = minus_small(items_left, 4'(k));
      run_minus[k] = minus_small(run_left, 4'(k) + (run_header_taken ? 4'(ITEMS) : 4'd0));
    end
  end

  always_comb begin
    repeat_select = '0;
    long_select = '0;
    for (int k = 0; k < HEADER_BYTES; k++) begin
      for (int extra = 0; extra <= VALUE_BYTES; extra++) begin
        if (k + 1 + extra <= CONSUME_MAX) begin
          repeat_select[k + 1 + extra] = repeat_select[k + 1 + extra] | (stop[k] & (value_bytes == 2'(extra)));
        end
      end
      long_select[k + 1] = stop[k];
    end
  end

  // FILL VIEWS
  // The step is decided twice, from the held word alone (view 0) and with
  // the word on offer (view 1), and offer selects between the decisions. The
  // offer's valid comes from the page reader late in the cycle, and this
  // keeps it off the room tests, the group size and the byte count. Which case
  // applies depends on the front bytes, so every case carries its own byte
  // count as a one-hot vector, built from registers where it can be.
  typedef struct packed {
    logic                 emit;
    logic [2:0]           step;
    logic                 last;
    logic [7:0]           code;
    logic                 item_repeat;
    logic                 item_header;   // the repeated value comes from the front
    logic [CONSUME_MAX:0] consume_select;
    phase_t               phase_next;
    logic [ITEMS:0]       chosen;
    logic                 run_load;
    logic                 run_short;
    logic                 run_long;
    logic                 taken_load;
    logic                 taken_next;
    logic                 offset_load;
    logic [2:0]           offset_next;
    logic                 width_load;
  } decision_t;

  decision_t held_decision;
  decision_t offer_decision;
  decision_t decision;

  for (genvar view = 0; view < 2; view++) begin : fill_view
    logic                    view_done;
    logic [ITEMS:1]          fits;
    logic [ITEMS:1]          fits_after_header;
    logic [HEADER_BYTES-1:0] byte_present;
    logic [HEADER_BYTES-1:0] value_present;
    logic                    header_complete;
    logic                    repeat_present;
    logic                    header_overlong;
    logic                    case_width;
    logic                    case_repeat;
    logic                    case_short_packed;
    logic                    case_long_packed;
    logic                    case_packed;
    logic                    ran_out;
    logic                    other_end;
    logic [ITEMS:0]          short_choice;
    logic [ITEMS:0]          packed_choice;
    logic [ITEMS:0]          chosen;
    logic [CONSUME_MAX:0]    packed_select;
    logic [CONSUME_MAX:0]    short_select;
    logic [2:0]              packed_offset;
    logic [2:0]              short_offset;
    logic [CONSUME_MAX:0]    view_select;
    logic                    view_last;
    phase_t                  view_phase;
    logic                    taken_load;
    decision_t               result;

    assign view_done = (view == 0) ? held_done : offer_done;

    // Room
    always_comb begin
      for (int k = 1; k <= ITEMS; k++) begin
        fits[k] = room_for(view != 0, end_bytes[k]);
        fits_after_header[k] = room_for(view != 0, short_end_bytes[k]);
      end
      for (int k = 0; k < HEADER_BYTES; k++) begin
        byte_present[k] = room_for(view != 0, 8'(k + 1));
        value_present[k] = room_for(view != 0, 8'(k + 1) + 8'(value_bytes));
      end
    end

    assign header_complete = |(stop & byte_present);
    assign repeat_present = |(stop & value_present);
    assign header_overlong = continued[HEADER_BYTES] & room_for(view != 0, 8'(HEADER_BYTES));

    // Group size
    assign short_choice = first_of(fits_after_header & items_allow);
    assign packed_choice = first_of(fits & items_allow & run_allow);

    // Case
    assign case_width        = working & (phase == WIDTH) & byte_present[0] & (front[7:0] <= 8'd16);
    assign case_repeat       = working & (phase == HEADER) & ~header_packed & repeat_present;
    assign case_short_packed = working & (phase == HEADER) & header_packed & stop[0] & byte_present[0];
    assign case_long_packed  = working & (phase == HEADER) & header_packed & ~stop[0] & header_complete;
    assign case_packed       = working & (phase == PACKED) & ~packed_choice[0];

    always_comb begin
      ran_out = 1'b0;
      if (working) begin
        case (phase)
          WIDTH:   ran_out = ~byte_present[0] & view_done;
          HEADER:  ran_out = header_packed ? (~header_complete & (view_done | header_overlong))
                                           : (header_complete ? (~repeat_present & view_done) : (view_done | header_overlong));
          PACKED:  ran_out = (run_left != 32'd0) & packed_choice[0] & view_done;
          default: ran_out = 1'b0;
        endcase
      end
    end

    // The chosen group size as a one-hot vector; bit 0 means no items.
    always_comb begin
      chosen = '0;
      chosen[0] = 1'b1;
      if (case_repeat) begin
        chosen = header_choice;
      end else if (case_short_packed && front[6:1] != 6'd0) begin
        chosen = short_choice;
      end else if (case_packed) begin
        chosen = packed_choice;
      end else if (working && phase == REPEAT) begin
        chosen = repeat_choice;
      end
    end

    // Byte counts
    always_comb begin
      packed_select = '0;
      short_select = '0;
      packed_offset = 3'd0;
      short_offset = 3'd0;
      for (int k = 0; k <= ITEMS; k++) begin
        if (packed_choice[k]) begin
          packed_select[end_bits[k][9:3]] = 1'b1;
          packed_offset = end_bits[k][2:0];
        end
        if (short_choice[k]) begin
          short_select[short_end_bits[k][9:3]] = 1'b1;
          short_offset = short_end_bits[k][2:0];
        end
      end
      // An empty bit-packed run takes only its header byte.
      if (front[6:1] == 6'd0) begin
        short_select = '0;
        short_select[1] = 1'b1;
        short_offset = 3'd0;
      end
    end

    always_comb begin
      view_select = '0;
      if (case_width) begin
        view_select[1] = 1'b1;
      end else if (case_repeat) begin
        view_select = repeat_select;
      end else if (case_short_packed) begin
        view_select = short_select;
      end else if (case_long_packed) begin
        view_select = long_select;
      end else if (case_packed) begin
        view_select = packed_select;
      end else begin
        view_select[0] = 1'b1;
      end
    end

    // Group and page end
    // The page ends when a group takes the last items.
    assign other_end = ran_out | page_over
                       | (working & phase == WIDTH & byte_present[0] & front[7:0] > 8'd16);
    assign view_last = |(chosen[ITEMS:1] & items_exact) | other_end;

    // Next state
    always_comb begin
      view_phase = phase;
      if (case_width) begin
        view_phase = HEADER;
      end else if (case_repeat && count_small) begin
        view_phase = HEADER;
      end else if (case_repeat) begin
        view_phase = REPEAT;
      end else if (case_short_packed && front[6:1] == 6'd0) begin
        view_phase = HEADER;
      end else if (case_short_packed) begin
        view_phase = PACKED;
      end else if (case_long_packed) begin
        view_phase = PACKED;
      end else if (working && phase == PACKED && run_left == 32'd0) begin
        view_phase = HEADER;
      end else if (case_packed && |(packed_choice[ITEMS:1] & run_exact[ITEMS:1])) begin
        view_phase = HEADER;
      end else if (working && phase == REPEAT && |(repeat_choice[ITEMS:1] & run_exact[ITEMS:1])) begin
        view_phase = HEADER;
      end
      if (view_last) begin
        view_phase = IDLE;
      end
    end

    assign taken_load = case_repeat | case_short_packed | case_long_packed | (working & phase == REPEAT);

    always_comb begin
      result.emit           = ~chosen[0] | other_end;
      result.step           = count_of(chosen);
      result.last           = view_last;
      result.code           = ran_out ? SHORT_CODE : (working & phase == WIDTH) ? UNSUPPORTED : 8'd0;
      result.item_repeat    = case_repeat | (phase == REPEAT);
      result.item_header    = case_repeat;
      result.consume_select = view_select;
      result.phase_next     = view_phase;
      result.chosen         = chosen;
      result.run_load       = taken_load | case_packed;
      result.run_short      = case_short_packed;
      result.run_long       = case_long_packed;
      result.taken_load     = taken_load;
      result.taken_next     = case_repeat;
      result.offset_load    = case_width | case_long_packed | case_short_packed | case_packed;
      result.offset_next    = case_short_packed ? short_offset : case_packed ? packed_offset : 3'd0;
      result.width_load     = case_width;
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
  assign finish = decision.last;

  // COUNTS
  // Only the chosen group size and the case pass the offer's select, and
  // the counts that they pick are formed once.
  logic [31:0] items_chosen;
  logic [31:0] run_chosen;
  logic [31:0] run_next;
  logic [5:0]  short_groups;

  // A short bit-packed run counts front[6:1] groups of eight, and its first
  // step takes fewer than eight items, so the step only borrows one group.
  assign short_groups = (decision.step != 3'd0) ? front[6:1] - 6'd1 : front[6:1];

  always_comb begin
    items_chosen = 32'd0;
    run_chosen = 32'd0;
    for (int k = 0; k <= ITEMS; k++) begin
      items_chosen = items_chosen | (decision.chosen[k] ? items_minus[k] : 32'd0);
      run_chosen = run_chosen | (decision.chosen[k] ? run_minus[k] : 32'd0);
    end
  end

  always_comb begin
    if (decision.item_header) begin
      run_next = count_saturated;
    end else if (decision.run_short) begin
      run_next = {23'd0, short_groups, 3'd0 - decision.step};
    end else if (decision.run_long) begin
      run_next = packed_saturated;
    end else begin
      run_next = run_chosen;
    end
  end

  // PAGE REGISTERS
  logic [4:0] width_next;

  assign width_next = INDEX ? front[4:0] : in_width;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else if (window_start) begin
      phase <= INDEX ? WIDTH : HEADER;
    end else begin
      phase <= decision.phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      items_left <= in_count;
    end else begin
      items_left <= items_chosen;
    end

    if (decision.run_load) begin
      run_left <= run_next;
    end
    if (decision.taken_load) begin
      run_header_taken <= decision.taken_next;
    end
    if (decision.item_header) begin
      run_value <= repeat_value & width_mask;
    end

    if (window_start) begin
      bit_offset <= 3'd0;
    end else if (decision.offset_load) begin
      bit_offset <= decision.offset_next;
    end

    if ((!INDEX && window_start) || (INDEX && decision.width_load)) begin
      width_mask  <= 16'((17'd1 << width_next) - 17'd1);
      value_bytes <= (width_next == 5'd0) ? 2'd0 : (width_next <= 5'd8) ? 2'd1 : 2'd2;
      for (int k = 0; k <= ITEMS; k++) begin
        lane_offset[k] <= OFFSET_BITS'(k * width_next);
      end
    end
  end

  // OUTPUT GROUP
  logic output_clock;
  logic output_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= decision.emit;
    end
  end

  always_ff @(posedge clk) begin
    if (decision.emit && output_free) begin
      out_count    <= decision.step;
      out_last     <= decision.last;
      out_end_code <= decision.code;
    end
  end

  // The item register loads in every free cycle of a page, because the
  // group decision comes too late for the gate. A cycle without a group
  // clears out_valid, so the items taken then are never read.
  assign output_open = (phase != IDLE) & output_free;

  pdec_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_open | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  logic [ITEMS*ITEM_BITS-1:0] items;

  always_ff @(posedge output_clock) begin
    for (int j = 0; j < ITEMS; j++) begin
      items[ITEM_BITS*j +: ITEM_BITS] <= ITEM_BITS'(decision.item_repeat ? (decision.item_header ? repeat_value & width_mask : run_value) : 16'(packed_item[j]));
    end
  end

  assign out_items = (LANES*16)'(items);

endmodule
