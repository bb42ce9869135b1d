// Byte window over one page's stream.
module pdec_byte_window #(
  parameter int FRONT_BYTES  = 8,
  parameter int CONSUME_MAX  = 16,
  parameter int SLOTS        = 1,
  parameter bit STAGED_FLAGS = 1'b0,  // front flags from registers, for a short read position loop
  parameter int FLAG_CONSUME_MAX = CONSUME_MAX,  // largest byte count ahead of a cycle whose count reads the flags
  parameter int ADVANCE_MAX  = CONSUME_MAX   // largest skip and count together
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     gate_reset,
  input  logic                     scan_en,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [255:0]             in_data,
  input  logic [5:0]               in_bytes,
  input  logic                     in_last,

  output logic                     start,
  input  logic [CONSUME_MAX:0]     consume_select,   // one-hot byte count
  input  logic [CONSUME_MAX:0]     offer_consume_select,   // byte count if the word on offer is read
  input  logic [5:0]               skip,             // bytes passed over ahead of the count
  input  logic                     finish,
  output logic [FRONT_BYTES*8-1:0] front,
  output logic [FRONT_BYTES-1:0]   front_flags,      // bit 7 of each front byte
  output logic [6:0]               fill,
  output logic                     done,

  // The same figures without and with the word on offer, for a decision
  // made both ways and selected by offer.
  output logic                     offer,
  output logic [7:0]               held_fill,        // negative once the read position has passed the held words
  output logic [FRONT_BYTES-1:0]   held_flags,
  output logic                     held_done,
  output logic [6:0]               offer_fill,
  output logic [FRONT_BYTES-1:0]   offer_flags,
  output logic                     offer_done
);

  localparam int VIEW_BITS     = 256 * (SLOTS + 1);
  localparam int SLOT_BITS     = 256 * SLOTS;
  localparam int FRONT_BITS    = 8 * FRONT_BYTES;
  // Slot 0 is dropped a cycle after the read position passes it, one slot a
  // cycle. A count of more than one word a cycle therefore lets the read
  // position climb until the stored words run out, at 32 bytes a slot.
  localparam int CLIMB_LIMIT   = (CONSUME_MAX > 32) ? 32 * SLOTS : 0;
  localparam int POSITION_MAX  = (CLIMB_LIMIT > 31 + ADVANCE_MAX) ? CLIMB_LIMIT : 31 + ADVANCE_MAX;
  localparam int POSITION_BITS = $clog2(POSITION_MAX + 1);
  localparam int COUNT_BITS    = $clog2(SLOTS + 1);

  logic                  active;
  logic                  draining;
  logic [COUNT_BITS-1:0] stored;
  logic [5:0]            newest_bytes;
  logic                  newest_last;
  logic [7:0]            read_position;      // bytes of slot 0 already used
  logic                  slot_passed;        // read position at 32 or more, apart from the shift selects

  // Slot 0, the oldest stored word, sits lowest.
  logic [SLOT_BITS-1:0] slots;
  logic [SLOT_BITS-1:0] slots_next;

  // WORD ON OFFER
  // The word on offer belongs to the page unless the newest stored word is its
  // last. Bytes of it may be used before it is taken, which is why the stream
  // must hold a presented word stable until it is accepted.
  logic peek;

  assign peek = active & (stored == COUNT_BITS'(SLOTS)) & ~newest_last & in_valid;
  assign done = active & (newest_last | (peek & in_last));

  // HANDSHAKE
  // Slot 0 is dropped as soon as the read position has passed it, whether or
  // not a new word comes in, so the read position stays within POSITION_MAX.
  logic                  drop;
  logic [COUNT_BITS-1:0] kept;
  logic                  accept;

  assign drop = active & slot_passed & (stored != '0);
  assign kept = stored - COUNT_BITS'(drop);
  assign in_ready = ~active | draining | (~newest_last & (kept < COUNT_BITS'(SLOTS)));
  assign accept = in_valid & in_ready;
  assign start = accept & ~active & ~draining;

  // READ POSITION
  // The byte count arrives late, decoded from the front bytes, so every
  // candidate position is formed from registers and the count only selects.
  // The skip comes from the user's registers and joins the base.
  // The high position bits fan out to the whole byte shift, so the flag that
  // slot 0 is used up is selected the same way into a flop of its own.
  // The count comes both ways, and offer picks between the two selected
  // positions last, so in_valid ends the path.
  logic [7:0] position_base;
  logic [7:0] position_next;
  logic       passed_next;

  assign position_base = (drop ? read_position - 8'd32 : read_position) + 8'(skip);

  function automatic logic [8:0] advance(input logic [CONSUME_MAX:0] count, input logic [7:0] base);
    logic [7:0] position;
    logic       passed;
    position = 8'd0;
    passed   = 1'b0;
    for (int k = 0; k <= CONSUME_MAX; k++) begin
      position = position | (count[k] ? base + 8'(k) : 8'd0);
      passed   = passed | (count[k] & (base + 8'(k) >= 8'd32));
    end
    return {passed, position};
  endfunction

  assign {passed_next, position_next} = offer ? advance(offer_consume_select, position_base) : advance(consume_select, position_base);

  // FRONT
  logic [VIEW_BITS-1:0]     view;
  logic [POSITION_BITS-1:0] shift_position;

  // The word on offer joins the view whether or not it is offered, which
  // keeps in_valid off the byte shift. The user relies on front bytes past
  // the held ones only when the fill counts them.
  assign view = {in_data, slots};

  // Byte shift by the read position, widest step first, each step keeping
  // only the bytes that the front can still reach.
  logic [VIEW_BITS-1:0] stage [POSITION_BITS+1];

  assign stage[POSITION_BITS] = view;

  for (genvar step = POSITION_BITS - 1; step >= 0; step--) begin : shift_step
    localparam int KEEP = 8 * (FRONT_BYTES + (1 << step) - 1);
    localparam int SPAN = 8 << step;
    for (genvar i = 0; i < VIEW_BITS; i++) begin : bit_select
      if (i >= KEEP) begin : unused
        assign stage[step][i] = 1'b0;
      end else if (i + SPAN < VIEW_BITS) begin : select
        assign stage[step][i] = shift_position[step] ? stage[step+1][i+SPAN] : stage[step+1][i];
      end else begin : boundary
        assign stage[step][i] = ~shift_position[step] & stage[step+1][i];
      end
    end
  end

  assign front = stage[0][FRONT_BITS-1:0];

  if (STAGED_FLAGS) begin : staged
    // FLAG REGISTER
    // The unpacker's byte count depends on the front only through bit 7 of
    // its bytes, so those bits are shifted a cycle ahead, by the read
    // position less the count that the unpacker is still deciding. The late
    // count then only selects, its multiple of four into the flag register
    // at the end of the cycle and the rest out of it in the next cycle.
    localparam int STEP         = 4;
    localparam int COARSE_MAX   = CONSUME_MAX / STEP;
    localparam int STORED_FLAGS = FRONT_BYTES + STEP - 1;
    localparam int SHIFTED      = STORED_FLAGS + STEP * COARSE_MAX;
    localparam int SLOT_BYTES   = SLOT_BITS / 8;
    localparam int OFFER_FIRST  = SLOT_BYTES - FRONT_BYTES + 1;   // lowest position whose front reaches the word on offer
    localparam int OFFER_LAST   = (CLIMB_LIMIT > 31 + FLAG_CONSUME_MAX) ? CLIMB_LIMIT : 31 + FLAG_CONSUME_MAX;

    logic [POSITION_BITS-1:0]      base_next;
    logic [CONSUME_MAX:0]          count_next;
    logic [COARSE_MAX:0]           coarse_next;
    logic [STEP-1:0]               fine_next;
    logic [SLOT_BYTES-1:0]         slot_flags_next;
    logic [SHIFTED-1:0]            shifted_next;
    logic [STORED_FLAGS-1:0]       stored_flags_next;
    logic [OFFER_LAST:OFFER_FIRST] offer_position_next;
    logic [STORED_FLAGS-1:0]       stored_flags;
    logic [STEP-1:0]               fine;             // one-hot count less its multiple of four
    logic [OFFER_LAST:OFFER_FIRST] offer_position;   // one-hot read position, where the front reaches the word on offer
    logic                          flag_clock;

    assign offer = peek;
    assign base_next = (reset | start) ? '0 : (active ? POSITION_BITS'(position_base) : POSITION_BITS'(read_position));
    assign count_next = (reset | ~active) ? (CONSUME_MAX + 1)'(1) : (peek ? offer_consume_select : consume_select);

    always_comb begin
      for (int j = 0; j < SLOT_BYTES; j++) begin
        slot_flags_next[j] = slots_next[8*j+7];
      end
      shifted_next = SHIFTED'(slot_flags_next >> base_next);
      coarse_next = '0;
      fine_next = '0;
      for (int k = 0; k <= CONSUME_MAX; k++) begin
        coarse_next[k / STEP] = coarse_next[k / STEP] | count_next[k];
        fine_next[k % STEP]   = fine_next[k % STEP] | count_next[k];
      end
      stored_flags_next = '0;
      for (int q = 0; q <= COARSE_MAX; q++) begin
        stored_flags_next = stored_flags_next | (coarse_next[q] ? shifted_next[STEP*q +: STORED_FLAGS] : '0);
      end
      for (int p = OFFER_FIRST; p <= OFFER_LAST; p++) begin
        offer_position_next[p] = 1'b0;
        for (int k = 0; k <= CONSUME_MAX && k <= p; k++) begin
          offer_position_next[p] = offer_position_next[p] | (count_next[k] & (base_next == POSITION_BITS'(p - k)));
        end
      end
    end

    // Neither the stored words nor the read position move while the page is
    // not active and no word is on offer.
    pdec_clock_gate flag_gate (
      .clk         (clk),
      .enable      (active | in_valid | gate_reset),
      .test_enable (scan_en),
      .gated_clk   (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
      stored_flags   <= stored_flags_next;
      fine           <= fine_next;
      offer_position <= offer_position_next;
    end

    // The byte shift takes a copy of the read position, so that its fanout
    // stays off the fill and position candidates.
    always_ff @(posedge clk) begin
      if (reset || start) begin
        shift_position <= '0;
      end else if (active) begin
        shift_position <= POSITION_BITS'(position_next);
      end
    end

    // Flags of the word on offer join in their own cycle, selected by the
    // registered position, because the word may have arrived in that cycle.
    // A position past 32 + FLAG_CONSUME_MAX gets no flags from that word,
    // because the user reads none in the cycle after so long a count, unless
    // the read position can climb there a word at a time.
    logic [FRONT_BYTES-1:0] flags_stored;
    logic [FRONT_BYTES-1:0] flags_offered;

    always_comb begin
      flags_stored = '0;
      for (int r = 0; r < STEP; r++) begin
        flags_stored = flags_stored | (fine[r] ? stored_flags[r +: FRONT_BYTES] : '0);
      end
      flags_offered = '0;
      for (int i = 0; i < FRONT_BYTES; i++) begin
        for (int p = OFFER_FIRST; p <= OFFER_LAST; p++) begin
          if (p + i >= SLOT_BYTES && p + i < VIEW_BITS / 8) begin
            flags_offered[i] = flags_offered[i] | (offer_position[p] & in_data[8*(p + i - SLOT_BYTES) + 7]);
          end
        end
      end
    end

    assign held_flags = flags_stored;
    assign offer_flags = flags_stored | flags_offered;
    assign front_flags = peek ? offer_flags : held_flags;

    // FILL
    // Stored bytes less the read position, registered with the same
    // candidates as the read position. Only the word on offer is added late.
    logic [7:0] remaining;
    logic [7:0] remaining_next;
    logic [7:0] stored_fill;
    logic [7:0] held_less_skip;

    assign held_less_skip = (8'(stored) << 5) - read_position - 8'(skip);

    always_comb begin
      if (accept) begin
        remaining = held_less_skip + {2'd0, in_bytes};
      end else if (drop && stored == COUNT_BITS'(1)) begin   // nothing left behind slot 0
        remaining = 8'd32 - read_position - 8'(skip);
      end else begin
        remaining = stored_fill - 8'(skip);
      end
    end

    function automatic logic [7:0] left_after(input logic [CONSUME_MAX:0] count, input logic [7:0] from);
      logic [7:0] left;
      left = 8'd0;
      for (int k = 0; k <= CONSUME_MAX; k++) begin
        left = left | (count[k] ? from - 8'(k) : 8'd0);
      end
      return left;
    endfunction

    assign remaining_next = peek ? left_after(offer_consume_select, remaining) : left_after(consume_select, remaining);

    always_ff @(posedge clk) begin
      if (reset) begin
        stored_fill <= 8'd0;
      end else if (start) begin
        stored_fill <= {2'd0, in_bytes};
      end else if (active) begin
        stored_fill <= remaining_next;
      end
    end

    assign held_fill = stored_fill;
    assign offer_fill = 7'(stored_fill + {2'd0, in_bytes});
    assign fill = peek ? offer_fill : 7'(stored_fill);
    assign held_done = active & newest_last;
    assign offer_done = active & (newest_last | in_last);
  end else begin : shifted
    logic [7:0] stored_bytes;

    assign shift_position = POSITION_BITS'(read_position);

    // FILL
    // The held fill comes from registers alone. The word on offer adds its
    // byte count, which the user compares late against thresholds formed
    // from the held fill.
    assign stored_bytes = (stored == '0) ? 8'd0 : {3'(stored - 1'b1), 5'd0} + {2'd0, newest_bytes};
    assign held_fill = stored_bytes - read_position;
    assign offer_fill = 7'(held_fill + {2'd0, in_bytes});
    assign fill = peek ? offer_fill : 7'(held_fill);

    for (genvar i = 0; i < FRONT_BYTES; i++) begin : flag
      assign front_flags[i] = front[8*i+7];
    end

    // The front shows the word on offer either way, so the flags agree.
    assign offer       = peek;
    assign held_flags  = front_flags;
    assign held_done   = active & newest_last;
    assign offer_flags = front_flags;
    assign offer_done  = active & (newest_last | in_last);
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      draining      <= 1'b0;
      stored        <= '0;
      newest_last   <= 1'b0;
      newest_bytes  <= 6'd0;
      read_position <= 8'd0;
      slot_passed   <= 1'b0;
    end else if (start) begin
      active        <= 1'b1;
      stored        <= COUNT_BITS'(1);
      newest_bytes  <= in_bytes;
      newest_last   <= in_last;
      read_position <= 8'd0;
      slot_passed   <= 1'b0;
    end else if (active) begin
      if (finish) begin
        active   <= 1'b0;
        draining <= ~newest_last & ~(accept & in_last);
      end
      stored <= kept + COUNT_BITS'(accept);
      if (accept) begin
        newest_bytes <= in_bytes;
        newest_last  <= in_last;
      end
      read_position <= position_next;
      slot_passed   <= passed_next;
    end else if (draining & accept & in_last) begin
      draining <= 1'b0;
    end
  end

  // STORED WORDS
  // A new word goes behind the words kept; slot s takes slot s + 1 on a drop.
  // A slot at or above the kept count holds nothing that is read again, so
  // it takes any word on offer, ahead of the handshake. The slot that the
  // handshake fills is among them, and only a drop selects the next slot.
  for (genvar s = 0; s < SLOTS; s++) begin : stored_word
    logic         take_next;
    logic         slot_free;
    logic         slot_enable;
    logic         slot_clock;
    logic [255:0] word;
    logic [255:0] word_next;

    assign slot_free = ~active | (kept <= COUNT_BITS'(s));
    if (s + 1 < SLOTS) begin : shift
      assign take_next = drop & (stored > COUNT_BITS'(s + 1));
      assign word_next = take_next ? slots[256*(s+1) +: 256] : in_data;
    end else begin : newest
      assign take_next = 1'b0;
      assign word_next = in_data;
    end
    assign slot_enable = (in_valid & slot_free) | take_next | gate_reset;

    pdec_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= word_next;
    end

    assign slots[256*s +: 256] = word;
    assign slots_next[256*s +: 256] = slot_enable ? word_next : word;
  end

endmodule
