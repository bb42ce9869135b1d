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
  logic                     finish;
  logic [FRONT_BYTES*8-1:0] front;
  logic [6:0]               fill;
  logic                     done;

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
    .offer_consume_select (consume_select),
    .skip                 (6'd0),
    .finish               (finish),
    .front                (front),
    .front_flags          (),
    .fill                 (fill),
    .done                 (done),
    .offer                (),
    .held_fill            (),
    .held_flags           (),
    .held_done            (),
    .offer_fill           (),
    .offer_flags          (),
    .offer_done           ()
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

  // ITEM COUNTS AS THERMOMETERS
  // Bit k of each vector says that k items are allowed. The group size is the
  // AND of the vectors, so it is found without comparing counts, and every
  // quantity that depends on it is formed ahead for each k and then selected.
  logic [ITEMS:1] items_allow;
  logic [ITEMS:1] run_allow;
  logic [ITEMS:1] run_exact;
  logic [ITEMS:1] fits;
  logic [ITEMS:1] fits_after_header;
  logic [9:0]     end_bits [ITEMS+1];
  logic [9:0]     short_end_bits [ITEMS+1];

  always_comb begin
    for (int k = 0; k <= ITEMS; k++) begin
      end_bits[k] = 10'(bit_offset) + 10'(lane_offset[k]);
      short_end_bits[k] = 10'(lane_offset[k]) + 10'd8;
    end
    for (int k = 1; k <= ITEMS; k++) begin
      logic [4:0] run_needed;
      run_needed = 5'(k) + (run_header_taken ? 5'(ITEMS) : 5'd0);
      items_allow[k] = (items_left[31:3] != 29'd0) | (items_left[2:0] >= 3'(k));
      run_allow[k] = (run_left[31:4] != 28'd0) | (5'(run_left[3:0]) >= run_needed);
      run_exact[k] = (run_left[31:4] == 28'd0) & (5'(run_left[3:0]) == run_needed);
      fits[k] = 7'((end_bits[k] + 10'd7) >> 3) <= fill;
      fits_after_header[k] = 7'((short_end_bits[k] + 10'd7) >> 3) <= fill;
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
  logic [HEADER_BYTES-1:0] byte_present;
  logic [HEADER_BYTES-1:0] value_present;
  logic [34:0]             header;
  logic                    header_complete;
  logic                    header_overlong;
  logic                    header_packed;
  logic                    repeat_present;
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
      byte_present[k] = 7'(k) < fill;
      value_present[k] = 7'(k + 1) + 7'(value_bytes) <= fill;
      header[7*k +: 7] = front[8*k +: 7] & {7{continued[k]}};
      repeat_value = repeat_value | (stop[k] ? 16'(front[8*(k+1) +: 8*VALUE_BYTES]) : 16'd0);
    end
  end

  assign header_complete = |(stop & byte_present);
  assign repeat_present = |(stop & value_present);
  assign header_overlong = continued[HEADER_BYTES] & (fill >= 7'(HEADER_BYTES));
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

  // STEP
  // Which case applies depends on the front bytes, so every case carries its
  // own byte count as a one-hot vector, built from registers where it can be.
  logic        output_free;
  logic        working;
  logic        case_width;
  logic        case_repeat;
  logic        case_short_packed;
  logic        case_long_packed;
  logic        case_packed;
  logic        ran_out;
  logic [2:0]  short_packed_step;
  logic [2:0]  short_step;
  logic [2:0]  step;
  logic [ITEMS:0] chosen;
  logic        emit;
  logic        emit_repeat;
  logic        emit_last;
  logic [7:0]  emit_code;
  logic        page_done;
  logic [CONSUME_MAX:0] repeat_select;
  logic [CONSUME_MAX:0] long_select;

  assign output_free = ~out_valid | out_ready;
  assign working = (phase != IDLE) & output_free & (items_left != 32'd0);

  logic [ITEMS:0] short_choice;
  logic [ITEMS:0] packed_choice;
  logic [ITEMS:0] repeat_choice;

  assign short_choice = first_of(fits_after_header & items_allow);
  assign packed_choice = first_of(fits & items_allow & run_allow);
  assign repeat_choice = first_of(items_allow & run_allow);

  logic [ITEMS:1] count_allow;
  logic [ITEMS:0] header_choice;

  always_comb begin
    for (int k = 1; k <= ITEMS; k++) begin
      count_allow[k] = ~count_small | (count_low >= 3'(k));
    end
  end

  assign header_choice = first_of(items_allow & count_allow);
  assign short_packed_step = count_of(short_choice);
  assign short_step = (front[6:1] != 6'd0) ? short_packed_step : 3'd0;

  assign case_width        = working & (phase == WIDTH) & (fill != 7'd0) & (front[7:0] <= 8'd16);
  assign case_repeat       = working & (phase == HEADER) & ~header_packed & repeat_present;
  assign case_short_packed = working & (phase == HEADER) & header_packed & stop[0] & byte_present[0];
  assign case_long_packed  = working & (phase == HEADER) & header_packed & ~stop[0] & header_complete;
  assign case_packed       = working & (phase == PACKED) & ~packed_choice[0];

  always_comb begin
    ran_out = 1'b0;
    if (working) begin
      case (phase)
        WIDTH:   ran_out = (fill == 7'd0) & done;
        HEADER:  ran_out = header_packed ? (~header_complete & (done | header_overlong))
                                         : (header_complete ? (~repeat_present & done) : (done | header_overlong));
        PACKED:  ran_out = (run_left != 32'd0) & packed_choice[0] & done;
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

  assign step = count_of(chosen);

  // COUNT CANDIDATES
  // Every count that a group can leave is formed from the registers, and the
  // one-hot choice selects one, so no subtract waits for the group size.
  logic [31:0] items_minus [ITEMS+1];
  logic [31:0] run_minus [ITEMS+1];
  logic [31:0] items_chosen;
  logic [31:0] run_chosen;

  always_comb begin
    items_chosen = 32'd0;
    run_chosen = 32'd0;
    for (int k = 0; k <= ITEMS; k++) begin
      items_minus[k] = minus_small(items_left, 4'(k));
      run_minus[k] = minus_small(run_left, 4'(k) + (run_header_taken ? 4'(ITEMS) : 4'd0));
      items_chosen = items_chosen | (chosen[k] ? items_minus[k] : 32'd0);
      run_chosen = run_chosen | (chosen[k] ? run_minus[k] : 32'd0);
    end
  end

  logic [CONSUME_MAX:0] packed_select;
  logic [CONSUME_MAX:0] short_select;
  logic [2:0]           packed_offset;
  logic [2:0]           short_offset;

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

  always_comb begin
    consume_select = '0;
    if (case_width) begin
      consume_select[1] = 1'b1;
    end else if (case_repeat) begin
      consume_select = repeat_select;
    end else if (case_short_packed) begin
      consume_select = short_select;
    end else if (case_long_packed) begin
      consume_select = long_select;
    end else if (case_packed) begin
      consume_select = packed_select;
    end else begin
      consume_select[0] = 1'b1;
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

  // PAGE END
  // The page ends when a group takes the last items.
  logic [ITEMS:1] items_exact;
  logic           other_end;

  always_comb begin
    for (int k = 1; k <= ITEMS; k++) begin
      items_exact[k] = items_left == 32'(k);
    end
  end


  assign page_done = |(chosen[ITEMS:1] & items_exact);

  assign other_end = ran_out | (phase != IDLE & output_free & (items_left == 32'd0 | abort))
                     | (working & phase == WIDTH & fill != 7'd0 & front[7:0] > 8'd16);
  assign emit = (step != 3'd0) | other_end;
  assign emit_repeat = case_repeat | (phase == REPEAT);
  assign emit_last = page_done | other_end;
  assign emit_code = ran_out ? SHORT_CODE : (working & phase == WIDTH) ? UNSUPPORTED : 8'd0;
  assign finish = emit_last;

  // PAGE REGISTERS
  phase_t     phase_next;
  logic [4:0] width_next;

  always_comb begin
    phase_next = phase;
    if (case_width) begin
      phase_next = HEADER;
    end else if (case_repeat && count_small) begin
      phase_next = HEADER;
    end else if (case_repeat) begin
      phase_next = REPEAT;
    end else if (case_short_packed && front[6:1] == 6'd0) begin
      phase_next = HEADER;
    end else if (case_short_packed) begin
      phase_next = PACKED;
    end else if (case_long_packed) begin
      phase_next = PACKED;
    end else if (working && phase == PACKED && run_left == 32'd0) begin
      phase_next = HEADER;
    end else if (case_packed && |(packed_choice[ITEMS:1] & run_exact[ITEMS:1])) begin
      phase_next = HEADER;
    end else if (working && phase == REPEAT && |(repeat_choice[ITEMS:1] & run_exact[ITEMS:1])) begin
      phase_next = HEADER;
    end
    if (finish) begin
      phase_next = IDLE;
    end
  end

  assign width_next = INDEX ? front[4:0] : in_width;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else if (window_start) begin
      phase <= INDEX ? WIDTH : HEADER;
    end else begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      items_left <= in_count;
    end else if (!chosen[0]) begin
      items_left <= items_chosen;
    end

    if (case_repeat) begin
      run_left         <= count_saturated;
      run_header_taken <= 1'b1;
      run_value        <= repeat_value & width_mask;
    end else if (case_short_packed) begin
      run_left         <= {23'd0, front[6:1], 3'b000} - 32'(short_step);
      run_header_taken <= 1'b0;
    end else if (case_long_packed) begin
      run_left         <= packed_saturated;
      run_header_taken <= 1'b0;
    end else if (case_packed) begin
      run_left <= run_chosen;
    end else if (working && phase == REPEAT) begin
      run_left         <= run_chosen;
      run_header_taken <= 1'b0;
    end

    if (window_start || case_width || case_long_packed) begin
      bit_offset <= 3'd0;
    end else if (case_short_packed) begin
      bit_offset <= short_offset;
    end else if (case_packed) begin
      bit_offset <= packed_offset;
    end

    if ((!INDEX && window_start) || (INDEX && case_width)) begin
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
      out_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && output_free) begin
      out_count    <= step;
      out_last     <= emit_last;
      out_end_code <= emit_code;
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
      items[ITEM_BITS*j +: ITEM_BITS] <= ITEM_BITS'(emit_repeat ? (case_repeat ? repeat_value & width_mask : run_value) : 16'(packed_item[j]));
    end
  end

  assign out_items = (LANES*16)'(items);

endmodule
