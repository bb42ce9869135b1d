// Packs offsets, validity bits and status words into 128-bit words of the meta stream.
module pdec_meta_packer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   gate_reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  // ENTRIES
  input  logic                   meta_pending,     // high in every cycle that meta_valid can be, from a register
  input  logic                   meta_valid,
  output logic                   meta_ready,
  input  logic [11:0]            offset_count,
  input  logic [4*LANES*32-1:0]  offset_data,
  input  logic [14:0]            bitmap_count,
  input  logic [5*LANES-1:0]     bitmap_data,
  input  logic                   status_valid,
  input  logic                   status_chunk,     // chunk status, sent after every buffer is flushed
  input  logic [127:0]           status_word,

  // META STREAM
  output logic [127:0]           m_axis_meta_tdata,
  output logic [15:0]            m_axis_meta_tkeep,
  output logic [3:0]             m_axis_meta_tuser,
  output logic                   m_axis_meta_tlast,
  output logic                   m_axis_meta_tvalid,
  input  logic                   m_axis_meta_tready
);

  localparam int MOST_WORDS = (3 + LANES) / 4;   // offset words one group can complete
  localparam int DEPTH      = MOST_WORDS + 1;    // one spare word keeps meta_ready a register
  localparam int STAGING    = 8 + 2 * LANES;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [3:0]   user;
    logic         last;
  } word_t;

  logic        fire;
  logic        fire_early;
  logic        flushing;
  logic        out_accept;
  logic        skid_valid;

  assign fire       = meta_valid && meta_ready;
  assign out_accept = !skid_valid;

  // The entry handshake waits for the value side, which is too late for the
  // clock gates. They open on the pending entry and the handshake holds the data.
  assign fire_early = meta_pending && meta_ready;

  // STATUS WORD
  logic         status_held;
  logic         status_held_chunk;
  logic [127:0] status_held_word;

  // ARBITER
  // Page status words go first, then offset words and then validity words.
  // The chunk status goes last, once every buffer has been flushed.
  logic [3:0]   offset_pending;
  logic [4:0]   bitmap_pending;
  logic         buffers_empty;
  logic         grant_page_status;
  logic [3:0]   grant_offset;
  logic [4:0]   grant_bitmap;
  logic         grant_chunk_status;
  logic         granted;

  always_comb begin
    logic taken;
    taken              = !out_accept;
    grant_page_status  = 1'b0;
    grant_offset       = '0;
    grant_bitmap       = '0;
    grant_chunk_status = 1'b0;

    if (!taken && status_held && !status_held_chunk) begin
      grant_page_status = 1'b1;
      taken             = 1'b1;
    end
    for (int k = 0; k < 4; k++) begin
      if (!taken && offset_pending[k]) begin
        grant_offset[k] = 1'b1;
        taken           = 1'b1;
      end
    end
    for (int b = 0; b < 5; b++) begin
      if (!taken && bitmap_pending[b]) begin
        grant_bitmap[b] = 1'b1;
        taken           = 1'b1;
      end
    end
    if (!taken && status_held && status_held_chunk && flushing && buffers_empty) begin
      grant_chunk_status = 1'b1;
      taken              = 1'b1;
    end
    granted = taken && out_accept;
  end

  // OFFSET BUFFERS
  word_t        offset_word   [4];
  logic [3:0]   offset_ready;
  logic [3:0]   offset_empty;

  for (genvar k = 0; k < 4; k++) begin : g_offsets
    logic [95:0]         partial;                 // a fourth offset always completes the word
    logic [1:0]          fill;
    logic [127:0]        queue_data  [DEPTH];
    logic [2:0]          queue_items [DEPTH];     // offsets in the word, 4 unless flushed
    logic [1:0]          queue_count;

    logic [2:0]          count;
    logic [351:0]        combined;
    logic [3:0]          total;
    logic [1:0]          full_words;
    logic [95:0]         partial_next;
    logic [1:0]          fill_next;
    logic                close_partial;
    logic [1:0]          kept;
    logic [1:0]          entering_count;
    logic [127:0]        entering_data  [2];
    logic [2:0]          entering_items [2];
    logic                entering_early;

    assign count = fire ? offset_count[3*k +: 3] : 3'd0;

    always_comb begin
      combined     = 352'(offset_data[32*LANES*k +: 32*LANES]) << (32 * fill);
      for (int q = 0; q < 3; q++) begin
        if (q < int'(fill))
          combined[32*q +: 32] = partial[32*q +: 32];
      end
      total        = {2'd0, fill} + {1'b0, count};
      full_words   = total[3:2];
      fill_next    = total[1:0];
      case (full_words)
        2'd0:    partial_next = combined[95:0];
        2'd1:    partial_next = combined[223:128];
        default: partial_next = combined[351:256];
      endcase
    end

    assign kept          = queue_count - 2'(grant_offset[k] && out_accept);
    assign close_partial = flushing && (fill != 2'd0) && (int'(kept) < DEPTH);

    always_comb begin
      entering_data[0]  = combined[127:0];
      entering_data[1]  = combined[255:128];
      entering_items[0] = 3'd4;
      entering_items[1] = 3'd4;
      entering_count    = full_words;
      if (close_partial) begin
        entering_data[0]  = {32'd0, partial};
        entering_items[0] = {1'b0, fill};
        entering_count    = 2'd1;
      end
    end

    logic partial_clock;

    assign entering_early = (fire_early && (offset_count[3*k +: 3] != 3'd0)) || (flushing && (fill != 2'd0));

    pdec_clock_gate partial_gate (
      .clk         (clk),
      .enable      (entering_early || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      if (close_partial)
        partial <= '0;
      else if (count != 3'd0)
        partial <= partial_next;
    end

    always_ff @(posedge clk) begin
      if (reset)
        fill <= 2'd0;
      else if (close_partial)
        fill <= 2'd0;
      else
        fill <= fill_next;
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_queue
      logic         load;
      logic         load_early;
      logic         entry_clock;
      logic [127:0] next_data;
      logic [2:0]   next_items;

      always_comb begin
        load       = 1'b0;
        next_data  = queue_data[e];
        next_items = queue_items[e];
        if (grant_offset[k] && out_accept && (e + 1 < DEPTH) && (e + 1 < int'(queue_count))) begin
          load       = 1'b1;
          next_data  = queue_data[(e + 1) % DEPTH];
          next_items = queue_items[(e + 1) % DEPTH];
        end
        for (int m = 0; m < 2; m++) begin
          if ((m < int'(entering_count)) && (e == int'(kept) + m)) begin
            load       = 1'b1;
            next_data  = entering_data[m];
            next_items = entering_items[m];
          end
        end
      end

      assign load_early = entering_early || ((e + 1 < DEPTH) && (e + 1 < int'(queue_count)) && out_accept);

      pdec_clock_gate gate (
        .clk         (clk),
        .enable      (load_early || gate_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic [127:0] stored_data;
      logic [2:0]   stored_items;

      always_ff @(posedge entry_clock) begin
        if (load) begin
          stored_data  <= next_data;
          stored_items <= next_items;
        end
      end

      assign queue_data[e]  = stored_data;
      assign queue_items[e] = stored_items;
    end

    always_ff @(posedge clk) begin
      if (reset)
        queue_count <= 2'd0;
      else
        queue_count <= kept + entering_count;
    end

    assign offset_pending[k] = queue_count != 2'd0;
    assign offset_ready[k]   = (int'(kept) + int'(entering_count) + MOST_WORDS) <= DEPTH;
    assign offset_empty[k]   = (queue_count == 2'd0) && (fill == 2'd0);
    assign offset_word[k] = {queue_data[0], 16'((32'd1 << (4 * queue_items[0])) - 32'd1), 4'(k + 1), 1'b0};
  end

  // VALIDITY BUFFERS
  // Bits gather in a small staging register and move into the word a byte a
  // cycle, so no 128-bit shifter is needed.
  word_t        bitmap_word   [5];
  logic [4:0]   bitmap_ready;
  logic [4:0]   bitmap_empty;

  for (genvar b = 0; b < 5; b++) begin : g_bitmaps
    logic [127:0]        word;
    logic [4:0]          bytes;
    logic [STAGING-1:0]  staging;
    logic [4:0]          staged;

    logic [2:0]          count;
    logic [LANES-1:0]    bits;
    logic [4:0]          base;
    logic                move;
    logic [STAGING-1:0]  staging_moved;
    logic [4:0]          staged_moved;

    assign count = fire ? bitmap_count[3*b +: 3] : 3'd0;

    always_comb begin
      for (int j = 0; j < LANES; j++)
        bits[j] = bitmap_data[LANES*b + j] && (3'(j) < count);
    end

    assign bitmap_pending[b] = (bytes == 5'd16) || (flushing && (staged == 5'd0) && (bytes != 5'd0));
    assign base              = (grant_bitmap[b] && out_accept) ? 5'd0 : bytes;
    assign move              = (base != 5'd16) && ((staged >= 5'd8) || (flushing && (staged != 5'd0)));
    assign staging_moved     = move ? (staging >> 8) : staging;
    assign staged_moved      = move ? ((staged >= 5'd8) ? staged - 5'd8 : 5'd0) : staged;

    always_ff @(posedge clk) begin
      if (reset) begin
        bytes   <= 5'd0;
        staging <= '0;
        staged  <= 5'd0;
      end else begin
        bytes   <= base + 5'(move);
        staging <= staging_moved | (STAGING'(bits) << staged_moved);
        staged  <= staged_moved + {2'd0, count};
      end
    end

    logic word_clock;
    logic byte_staged;

    // The byte position waits for the arbiter, so the gate opens on a staged
    // byte and the move picks the byte.
    assign byte_staged = (staged >= 5'd8) || (flushing && (staged != 5'd0));

    pdec_clock_gate word_gate (
      .clk         (clk),
      .enable      (byte_staged || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      for (int m = 0; m < 16; m++) begin
        if (move && (base == 5'(m)))
          word[8*m +: 8] <= staging[7:0];
      end
    end

    assign bitmap_ready[b] = (int'(staged_moved) + int'(count) + LANES) <= STAGING;
    assign bitmap_empty[b] = (bytes == 5'd0) && (staged == 5'd0);
    assign bitmap_word[b] = {word, 16'((32'd1 << bytes) - 32'd1), (b == 4) ? 4'd9 : 4'(b + 5), 1'b0};
  end

  assign buffers_empty = (&offset_empty) && (&bitmap_empty);

  // STATUS HOLDING
  always_ff @(posedge clk) begin
    if (reset) begin
      status_held <= 1'b0;
      flushing    <= 1'b0;
    end else begin
      if (fire && status_valid) begin
        status_held <= 1'b1;
        flushing    <= status_chunk;
      end else if ((grant_page_status || grant_chunk_status) && out_accept) begin
        status_held <= 1'b0;
        flushing    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && status_valid) begin
      status_held_chunk <= status_chunk;
      status_held_word  <= status_word;
    end
  end

  // The ready register is worked out from the next state without counting
  // this cycle's output word, so the assembler's stall comes from a flop.
  logic entries_ready;
  logic status_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      entries_ready <= 1'b0;
      status_room   <= 1'b0;
    end else begin
      entries_ready <= (&offset_ready) && (&bitmap_ready)
                       && !(fire && status_valid && status_chunk)
                       && !(flushing && !(grant_chunk_status && out_accept));
      status_room   <= !(fire && status_valid)
                       && !(status_held && !((grant_page_status || grant_chunk_status) && out_accept));
    end
  end

  assign meta_ready = entries_ready && (!status_valid || status_room);

  // WORD SELECTION
  word_t chosen;

  always_comb begin
    logic [127:0] data;
    logic [15:0]  keep;
    chosen = '0;
    if (grant_page_status || grant_chunk_status) begin
      chosen.data = status_held_word;
      chosen.keep = '1;
      chosen.user = grant_chunk_status ? 4'd15 : 4'd0;
      chosen.last = grant_chunk_status;
    end
    for (int k = 0; k < 4; k++) begin
      if (grant_offset[k])
        chosen = offset_word[k];
    end
    for (int b = 0; b < 5; b++) begin
      if (grant_bitmap[b])
        chosen = bitmap_word[b];
    end
    data = chosen.data;
    keep = chosen.keep;
    for (int m = 0; m < 16; m++) begin
      if (!keep[m])
        data[8*m +: 8] = 8'd0;
    end
    chosen.data = data;
  end

  // OUTPUT STAGE
  // m_axis_meta_tready only selects between two prepared values in front of
  // the output register and clears the skid flag.
  word_t skid;
  word_t out_word;
  logic  out_valid;
  word_t stay;
  word_t move_word;
  logic  move_valid;
  logic  skid_clock;

  always_comb begin
    move_valid = skid_valid || granted;
    if (skid_valid)
      move_word = skid;
    else if (granted)
      move_word = chosen;
    else
      move_word = '0;
    stay = out_valid ? out_word : move_word;
  end

  // Any request opens the skid gate, ahead of the arbiter's priority chain.
  logic requested;

  assign requested = status_held || (|offset_pending) || (|bitmap_pending);

  pdec_clock_gate skid_gate (
    .clk         (clk),
    .enable      ((requested && out_accept) || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!skid_valid)
      skid <= chosen;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= !m_axis_meta_tready && (skid_valid || (granted && out_valid));
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
      out_word  <= '0;
    end else if (m_axis_meta_tready) begin
      out_valid <= move_valid;
      out_word  <= move_word;
    end else begin
      out_valid <= out_valid || move_valid;
      out_word  <= stay;
    end
  end

  assign m_axis_meta_tvalid = out_valid;
  assign m_axis_meta_tdata  = out_word.data;
  assign m_axis_meta_tkeep  = out_word.keep;
  assign m_axis_meta_tuser  = out_word.user;
  assign m_axis_meta_tlast  = out_word.last;

endmodule
