// Byte window over one page's stream.
module pdec_byte_window #(
  parameter int FRONT_BYTES = 8,
  parameter int CONSUME_MAX = 16,
  parameter int SLOTS       = 1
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
  input  logic                     finish,
  output logic [FRONT_BYTES*8-1:0] front,
  output logic [6:0]               fill,
  output logic                     done
);

  localparam int VIEW_BITS     = 256 * (SLOTS + 1);
  localparam int POSITION_BITS = $clog2(32 + CONSUME_MAX);
  localparam int COUNT_BITS    = $clog2(SLOTS + 1);

  logic                  active;
  logic                  draining;
  logic [COUNT_BITS-1:0] stored;
  logic [5:0]            newest_bytes;
  logic                  newest_last;
  logic [7:0]            read_position;      // bytes of slot 0 already used
  logic                  slot_passed;        // read position at 32 or more, apart from the shift selects

  // WINDOW
  // The word on offer belongs to the page unless the newest stored word is its
  // last. Bytes of it may be used before it is taken, which is why the stream
  // must hold a presented word stable until it is accepted.
  logic                 peek;
  logic [VIEW_BITS-1:0] view;
  logic [7:0]           stored_bytes;

  assign peek = active & (stored == COUNT_BITS'(SLOTS)) & ~newest_last & in_valid;

  // Slot 0, the oldest stored word, sits at the bottom of the view.
  logic [256*SLOTS-1:0] slots;

  assign view = {peek ? in_data : 256'd0, slots};

  assign stored_bytes = (stored == '0) ? 8'd0 : {3'(stored - 1'b1), 5'd0} + {2'd0, newest_bytes};
  assign fill = 7'(stored_bytes + (peek ? 8'(in_bytes) : 8'd0) - read_position);
  assign done = active & (newest_last | (peek & in_last));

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
        assign stage[step][i] = read_position[step] ? stage[step+1][i+SPAN] : stage[step+1][i];
      end else begin : boundary
        assign stage[step][i] = ~read_position[step] & stage[step+1][i];
      end
    end
  end

  assign front = stage[0][FRONT_BYTES*8-1:0];

  // HANDSHAKE
  // Slot 0 is dropped as soon as the read position has passed it, whether or
  // not a new word comes in, so the read position stays below 32 + CONSUME_MAX.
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
  // The high position bits fan out to the whole byte shift, so the flag that
  // slot 0 is used up is selected the same way into a flop of its own.
  logic [7:0] position_base;
  logic [7:0] position_next;
  logic       passed_next;

  assign position_base = drop ? read_position - 8'd32 : read_position;

  always_comb begin
    position_next = 8'd0;
    passed_next   = 1'b0;
    for (int k = 0; k <= CONSUME_MAX; k++) begin
      position_next = position_next | (consume_select[k] ? position_base + 8'(k) : 8'd0);
      passed_next   = passed_next | (consume_select[k] & (position_base + 8'(k) >= 8'd32));
    end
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
    logic take_next;
    logic slot_free;
    logic slot_clock;

    assign slot_free = ~active | (kept <= COUNT_BITS'(s));
    if (s + 1 < SLOTS) begin : shift
      assign take_next = drop & (stored > COUNT_BITS'(s + 1));
    end else begin : newest
      assign take_next = 1'b0;
    end

    pdec_clock_gate slot_gate (
      .clk         (clk),
      .enable      ((in_valid & slot_free) | take_next | gate_reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [255:0] word;

    if (s + 1 < SLOTS) begin : with_shift
      always_ff @(posedge slot_clock) begin
        word <= take_next ? slots[256*(s+1) +: 256] : in_data;
      end
    end else begin : last_slot
      always_ff @(posedge slot_clock) begin
        word <= in_data;
      end
    end

    assign slots[256*s +: 256] = word;
  end

endmodule
