// Packs value slots into 256-bit words of the value stream, one tlast per chunk.
module pdec_value_packer #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 gate_reset,
  input  logic                 port_reset,
  input  logic                 scan_en,

  // SLOTS
  input  logic                 slot_pending,     // high in every cycle that slot_valid can be, from a register
  input  logic                 slot_valid,
  output logic                 slot_ready,
  input  logic [2:0]           slot_count,
  input  logic [LANES*64-1:0]  slot_data,
  input  logic                 slot_wide,
  input  logic                 slot_chunk_end,   // comes with no slots

  // VALUE STREAM
  output logic [255:0]         m_axis_value_tdata,
  output logic [31:0]          m_axis_value_tkeep,
  output logic                 m_axis_value_tlast,
  output logic                 m_axis_value_tvalid,
  input  logic                 m_axis_value_tready
);

  localparam int UNITS_IN   = 2 * LANES;            // 32-bit units of one slot group
  localparam int MOST_WORDS = (LANES > 4) ? 2 : 1;  // full words one group can complete
  localparam int DEPTH      = MOST_WORDS;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
  } word_t;

  // PARTIAL WORD
  logic [223:0]            partial;                  // an eighth unit always completes the word
  logic [2:0]              fill;                     // 32-bit units held in partial

  // FULL WORDS
  word_t                   queue [DEPTH];
  word_t                   head;
  logic [1:0]              queue_count;

  // OUTPUT REGISTER AND SKID
  word_t                   skid;
  logic                    skid_valid;
  logic                    out_valid;
  word_t                   out_word;

  logic                    fire;
  logic                    fire_early;
  logic                    arriving;
  logic                    head_decided;
  logic                    push_output;

  assign fire     = slot_valid && slot_ready;
  assign arriving = fire && (slot_count != 3'd0);

  // The newest full word waits until a later slot or the chunk end decides its tlast.
  assign head         = queue[0];
  assign head_decided = (queue_count > 2'd1) || head.last || (fill != 3'd0) || arriving;
  assign push_output  = (queue_count != 2'd0) && head_decided && !skid_valid;

  assign slot_ready = (int'(queue_count) + MOST_WORDS
                       - ((queue_count != 2'd0 && !skid_valid) ? 1 : 0)) <= DEPTH;

  // The slot handshake waits for the meta side, which is too late for the
  // clock gates. They open on the pending slot and the handshake holds the data.
  assign fire_early = slot_pending && slot_ready;

  // PACKING
  logic [UNITS_IN*32-1:0]  incoming;
  logic [4:0]              incoming_units;
  logic [735:0]            combined;
  logic [4:0]              total_units;
  logic [1:0]              full_words;
  logic [223:0]            partial_next;
  logic [2:0]              fill_next;

  always_comb begin
    incoming = '0;
    if (slot_wide) begin
      incoming = slot_data;
    end else begin
      for (int j = 0; j < LANES; j++)
        incoming[32*j +: 32] = slot_data[64*j +: 32];
    end
    incoming_units = slot_wide ? {1'b0, slot_count, 1'b0} : {2'd0, slot_count};

    combined    = 736'(incoming) << (32 * fill);
    for (int u = 0; u < 7; u++) begin
      if (u < int'(fill))
        combined[32*u +: 32] = partial[32*u +: 32];
    end
    total_units = {2'd0, fill} + incoming_units;
    full_words  = total_units[4:3];
    fill_next   = total_units[2:0];

    case (full_words)
      2'd0:    partial_next = combined[223:0];
      2'd1:    partial_next = combined[479:256];
      default: partial_next = combined[735:512];
    endcase
  end

  // WORDS ENTERING THE QUEUE
  word_t                   entering [2];
  logic [1:0]              entering_count;
  logic                    mark_tail;

  always_comb begin
    entering[0]    = {combined[255:0], 32'hffffffff, 1'b0};
    entering[1]    = {combined[511:256], 32'hffffffff, 1'b0};
    entering_count = fire ? full_words : 2'd0;
    mark_tail      = 1'b0;

    // The chunk end closes the partial word, marks the newest word, or sends an empty beat.
    if (fire && slot_chunk_end) begin
      if (fill != 3'd0) begin
        entering[0]    = {32'd0, partial, 32'((64'd1 << (4 * fill)) - 64'd1), 1'b1};
        entering_count = 2'd1;
      end else if (queue_count != 2'd0) begin
        mark_tail = 1'b1;
      end else begin
        entering[0]    = {256'd0, 32'd0, 1'b1};
        entering_count = 2'd1;
      end
    end
  end

  logic partial_clock;

  pdec_clock_gate partial_gate (
    .clk         (clk),
    .enable      (fire_early || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (fire) begin
      if (slot_chunk_end)
        partial <= '0;
      else
        partial <= partial_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill <= 3'd0;
    else if (fire)
      fill <= slot_chunk_end ? 3'd0 : fill_next;
  end

  // QUEUE
  logic [1:0] kept;

  assign kept = queue_count - 2'(push_output);

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    logic  load;
    logic  load_early;
    logic  entry_clock;
    word_t next;
    word_t stored;

    assign load_early = fire_early || ((e + 1 < DEPTH) && (e + 1 < int'(queue_count)) && !skid_valid);

    always_comb begin
      load = 1'b0;
      next = queue[e];
      if (push_output && (e + 1 < DEPTH) && (e + 1 < int'(queue_count))) begin
        load = 1'b1;
        next = queue[(e + 1) % DEPTH];
      end
      for (int k = 0; k < 2; k++) begin
        if ((k < int'(entering_count)) && (e == int'(kept) + k)) begin
          load = 1'b1;
          next = entering[k];
        end
      end
      if (mark_tail && (e == int'(kept) - 1)) begin
        load      = 1'b1;
        next.last = 1'b1;
      end
    end

    pdec_clock_gate gate (
      .clk         (clk),
      .enable      (load_early || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (load)
        stored <= next;
    end

    assign queue[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset)
      queue_count <= 2'd0;
    else
      queue_count <= kept + entering_count;
  end

  // OUTPUT STAGE
  // m_axis_value_tready only selects between two prepared values in front of
  // the output register and clears the skid flag.
  word_t stay;
  word_t move;
  logic  move_valid;
  logic  skid_clock;

  always_comb begin
    move_valid = skid_valid || push_output;
    if (skid_valid)
      move = skid;
    else if (push_output)
      move = head;
    else
      move = '0;
    stay = out_valid ? out_word : move;
  end

  pdec_clock_gate skid_gate (
    .clk         (clk),
    .enable      (((queue_count != 2'd0) && !skid_valid) || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!skid_valid)
      skid <= head;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= !m_axis_value_tready && (skid_valid || (push_output && out_valid));
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_valid <= 1'b0;
      out_word  <= '0;
    end else if (m_axis_value_tready) begin
      out_valid <= move_valid;
      out_word  <= move;
    end else begin
      out_valid <= out_valid || move_valid;
      out_word  <= stay;
    end
  end

  assign m_axis_value_tvalid = out_valid;
  assign m_axis_value_tdata  = out_word.data;
  assign m_axis_value_tkeep  = out_word.keep;
  assign m_axis_value_tlast  = out_word.last;

endmodule
