// Level-driven record assembler that turns level pairs and values into value slots, offsets and validity bits.
module pdec_record_assembler #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    gate_reset,
  input  logic                    scan_en,

  // COMMANDS
  input  logic                    command_valid,
  output logic                    command_ready,
  input  logic [2:0]              command_kind,
  input  logic [7:0]              command_status_code,
  input  logic [3:0]              command_page_kind,
  input  logic [31:0]             command_num_values,
  input  logic [13:0]             command_packet_bytes,
  input  logic [63:0]             command_descriptor,
  input  logic                    command_indexed,    // the page's values are dictionary indices
  output logic                    command_done,
  output logic                    chunk_failed,       // the open chunk went into error at the last edge, from registers

  // REPETITION LEVELS
  input  logic [LANES*4-1:0]      rep_levels,
  input  logic [2:0]              rep_count,
  input  logic                    rep_end,
  output logic [2:0]              rep_pop,
  output logic                    rep_page_done,

  // DEFINITION LEVELS
  input  logic [LANES*4-1:0]      def_levels,
  input  logic [2:0]              def_count,
  input  logic                    def_end,
  output logic [2:0]              def_pop,
  output logic                    def_page_done,

  // VALUE GROUPS
  input  logic                    value_valid,
  input  logic [2:0]              value_count,
  input  logic [LANES*64-1:0]     value_data,
  input  logic [LANES*2-1:0]      value_error,
  input  logic                    value_last,
  input  logic [7:0]              value_end_code,
  output logic                    value_space_ok,
  output logic                    value_page_done,    // a value page is finished, oldest first
  output logic                    value_page_indexed,

  // VALUE SLOTS
  output logic                    slot_pending,     // a slot group waits, from a register
  output logic                    slot_valid,
  input  logic                    slot_ready,
  output logic [2:0]              slot_count,
  output logic [LANES*64-1:0]     slot_data,
  output logic                    slot_wide,
  output logic                    slot_chunk_end,

  // META ENTRIES
  output logic                    meta_pending,     // a meta entry waits, from a register
  output logic                    meta_valid,
  input  logic                    meta_ready,
  output logic [11:0]             offset_count,
  output logic [4*LANES*32-1:0]   offset_data,
  output logic [14:0]             bitmap_count,
  output logic [5*LANES-1:0]      bitmap_data,
  output logic                    status_valid,
  output logic                    status_chunk,
  output logic [127:0]            status_word
);

  // COMMAND KINDS AND STATUS CODES
  localparam logic [2:0] KIND_DATA       = 3'd0;
  localparam logic [2:0] KIND_DICTIONARY = 3'd1;
  localparam logic [2:0] KIND_ERROR      = 3'd2;
  localparam logic [2:0] KIND_START      = 3'd3;
  localparam logic [2:0] KIND_END        = 3'd4;

  localparam logic [7:0] UNSUPPORTED = 8'd3;
  localparam logic [7:0] LEVELS      = 8'd4;
  localparam logic [7:0] VALUES      = 8'd5;
  localparam logic [7:0] DICT_INDEX  = 8'd6;
  localparam logic [7:0] NO_DICT     = 8'd7;
  localparam logic [7:0] OFFSET      = 8'd8;
  localparam logic [7:0] NO_CHUNK    = 8'd10;
  localparam logic [7:0] DISCARDED   = 8'd11;
  localparam logic [7:0] LEVEL_RANGE = 8'd12;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DICTIONARY,
    DRAIN,
    FINISH
  } state_t;

  // PIPELINE ITEMS
  typedef struct packed {
    logic                valid;
    logic [LANES-1:0]    pair;
    logic [LANES-1:0]    present;        // def level is the maximum
    logic [LANES-1:0]    record;         // rep level is 0
    logic [LANES*4-1:0]  rep;
    logic [LANES*4-1:0]  def;
    logic                page_end;
    logic                close;
    logic                finals;
    logic [7:0]          code;
    logic [3:0]          page_kind;
    logic                in_chunk;
    logic [13:0]         packet_bytes;
    logic                fixed_pairs;
    logic [31:0]         pairs;
    logic [7:0]          first_error;
  } stage1_t;

  typedef struct packed {
    logic                valid;
    logic [4*LANES-1:0]  slot;           // list level k at [LANES*(k-1) +: LANES]
    logic [LANES-1:0]    leaf;
    logic [2:0]          value_count;
    logic [14:0]         bitmap_count;
    logic [5*LANES-1:0]  bitmap_bits;
    logic [2:0]          records;
    logic                page_status;
    logic [127:0]        page_word;
    logic                close;
    logic                finals;
    logic [7:0]          first_error;
    logic [15:0]         pages;
  } stage2_t;

  typedef struct packed {
    logic                valid;
    logic [11:0]         offset_count;
    logic [14:0]         bitmap_count;
    logic [5*LANES-1:0]  bitmap_bits;
    logic                status_valid;
    logic                status_chunk;
    logic [127:0]        status_word;
  } stage3_t;

  // The step is at most 7, so the low three bits take a 4-bit subtract and
  // the high bits only choose between themselves and their decrement.
  function automatic logic [31:0] subtract_small(logic [31:0] base, logic [2:0] step);
    logic [3:0] low;
    low = {1'b0, base[2:0]} - {1'b0, step};
    return {low[3] ? base[31:3] - 29'd1 : base[31:3], low[2:0]};
  endfunction

  function automatic logic [2:0] count_ones(logic [LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < LANES; i++)
      total = total + 3'(bits[i]);
    return total;
  endfunction

  // CHUNK DESCRIPTOR
  logic                 chunk_open;
  logic                 chunk_error;
  logic [7:0]           first_error;
  logic                 descriptor_error;
  logic                 rep_used;
  logic                 def_used;
  logic                 wide;
  logic [2:0]           max_rep;
  logic [3:0]           max_def;
  logic [3:0]           list_def [1:4];
  logic [3:0]           elem_def [0:4];    // elem_def[0] is always 0
  logic [3:0]           leaf_elem;
  logic [4:1]           list_nullable;
  logic                 leaf_nullable;

  // PIPELINE
  logic                 advance;
  stage1_t              stage1;
  stage1_t              stage1_next;
  logic [LANES*64-1:0]  stage1_values;
  logic [LANES*64-1:0]  stage1_values_next;
  stage2_t              stage2;
  stage2_t              stage2_next;
  logic [LANES*64-1:0]  stage2_values;
  logic [LANES*64-1:0]  stage2_values_next;
  stage3_t              stage3;
  stage3_t              stage3_next;
  logic [4*LANES*32-1:0] stage3_offsets;
  logic [4*LANES*32-1:0] stage3_offsets_next;

  // Both packers answer from their own registers, so one stall covers every stage.
  assign advance = slot_ready && meta_ready;

  // VALUE QUEUE
  logic [LANES*64-1:0]  window_data;
  logic [LANES-1:0]     available_at_least;
  logic [2:0]           mark_index;
  logic [1:0]           mark_kind;
  logic                 window_settled;
  logic                 page_ended;
  logic [7:0]           page_end_code;
  logic [2:0]           value_pop;
  logic                 value_drop;
  logic                 drop_ready;

  pdec_value_queue #(
    .LANES (LANES)
  ) queue (
    .clk                (clk),
    .reset              (reset),
    .gate_reset         (gate_reset),
    .scan_en            (scan_en),
    .in_valid           (value_valid),
    .in_count           (value_count),
    .in_data            (value_data),
    .in_error           (value_error),
    .in_last            (value_last),
    .in_end_code        (value_end_code),
    .space_ok           (value_space_ok),
    .window_data        (window_data),
    .available_at_least (available_at_least),
    .mark_index         (mark_index),
    .mark_kind          (mark_kind),
    .window_settled     (window_settled),
    .page_ended         (page_ended),
    .page_end_code      (page_end_code),
    .pop                (value_pop),
    .drop               (value_drop),
    .drop_ready         (drop_ready)
  );

  // ==========================================================================
  // STAGE 0: COMMANDS AND PAIR SELECTION
  // ==========================================================================

  state_t               state;
  logic [2:0]           command_kind_held;
  logic [31:0]          command_pairs;
  logic [3:0]           command_page_kind_held;
  logic [13:0]          command_bytes_held;
  logic [63:0]          command_descriptor_held;
  logic                 command_indexed_held;

  // Pairs of the page not yet fetched, with "at least k left" flags kept as
  // registers so the fetch limit is a few gates deep.
  logic [31:0]          remaining;
  logic [LANES:1]       remaining_at_least;

  // Offsets near 2^31 switch to one pair at a time with the exact check.
  logic [3:0]           offset_near;
  logic [3:0]           offset_full;
  logic                 quiet;
  logic                 quiet_before;
  logic                 slow;
  logic                 settled;

  logic [31:0]          child_count [1:4];

  logic                 accepting;
  logic                 take;
  logic                 page_status_code_error;
  logic [7:0]           verdict;
  logic                 in_run;          // state is RUN, kept as its own flop for fanout

  assign accepting     = ((state == IDLE) || (state == FINISH)) && drop_ready;
  assign command_ready = accepting && advance;
  assign take          = command_valid && command_ready;
  assign verdict       = !chunk_open ? NO_CHUNK : (chunk_error ? DISCARDED : 8'd0);

  assign quiet   = !stage1.valid && !stage2.valid;
  assign slow    = |offset_near;
  assign settled = quiet && quiet_before;

  // LEVEL FETCH
  // Level pairs are fetched into a hold buffer of 2*LANES pairs on register
  // compares only, so the pops reach the level queue early in the cycle and
  // the selection below works from registers.
  localparam int HOLD = 2 * LANES;

  logic [3:0]           held_rep       [HOLD];
  logic [3:0]           held_def       [HOLD];
  logic [HOLD-1:0]      held_need;
  logic [HOLD-1:0]      held_record;
  logic [HOLD-1:0]      held_range_bad;
  logic [3:0]           held_count;
  logic                 levels_short;      // a level stream ended before the page's last pair

  logic [2:0]           fetch;
  logic                 short_now;
  logic [3:0]           fresh_rep       [LANES];
  logic [3:0]           fresh_def       [LANES];
  logic [LANES-1:0]     fresh_need;
  logic [LANES-1:0]     fresh_record;
  logic [LANES-1:0]     fresh_range_bad;

  always_comb begin
    logic [LANES:1] can;
    for (int v = 1; v <= LANES; v++) begin
      can[v] = in_run && remaining_at_least[v]
               && (!rep_used || (rep_count >= 3'(v)))
               && (!def_used || (def_count >= 3'(v)))
               && (held_count <= 4'(HOLD - v));
    end
    fetch = 3'd0;
    for (int v = 1; v <= LANES; v++) begin
      if (can[v])
        fetch = 3'(v);
    end

    short_now = 1'b0;
    for (int f = 0; f < LANES; f++) begin
      if ((fetch == 3'(f)) && remaining_at_least[f+1])
        short_now = (rep_used && rep_end && (rep_count == 3'(f)))
                    || (def_used && def_end && (def_count == 3'(f)));
    end
    short_now = short_now && in_run;

    for (int j = 0; j < LANES; j++) begin
      fresh_rep[j]       = rep_used ? rep_levels[4*j +: 4] : 4'd0;
      fresh_def[j]       = def_used ? def_levels[4*j +: 4] : 4'd0;
      fresh_need[j]      = fresh_def[j] == max_def;
      fresh_record[j]    = fresh_rep[j] == 4'd0;
      fresh_range_bad[j] = (fresh_rep[j] > {1'b0, max_rep}) || (fresh_def[j] > max_def);
    end
  end

  assign rep_pop = rep_used ? fetch : 3'd0;
  assign def_pop = def_used ? fetch : 3'd0;

  // PAIR SELECTION
  logic [LANES-1:0]     ok;
  logic [7:0]           stop_code   [LANES];
  logic [2:0]           need_before [LANES+1];
  logic [2:0]           taken;
  logic [7:0]           error_code;
  logic                 running;
  logic                 page_complete;
  logic                 offset_bad;

  assign running = in_run && advance;

  always_comb begin
    need_before[0] = 3'd0;
    for (int i = 0; i < LANES; i++)
      need_before[i+1] = need_before[i] + 3'(held_need[i]);

    // A pair that makes a child count reach 2^31 fails with OFFSET.
    offset_bad = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      if (k < int'(max_rep)) begin
        if ((held_rep[0] < 4'(k + 1)) && (held_def[0] >= elem_def[k]) && offset_full[k-1])
          offset_bad = 1'b1;
      end else if (k == int'(max_rep)) begin
        if ((held_def[0] >= leaf_elem) && offset_full[k-1])
          offset_bad = 1'b1;
      end
    end

    for (int i = 0; i < LANES; i++) begin
      logic present;
      logic value_here;
      logic marked;
      logic slow_hold;

      present    = 4'(i) < held_count;
      value_here = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (need_before[i] == 3'(k))
          value_here = available_at_least[k];
      end
      marked     = need_before[i] == mark_index;
      slow_hold  = slow && ((i != 0) || !settled || offset_bad);

      ok[i] = present && !held_range_bad[i] && !slow_hold
              && (!held_need[i] || (window_settled && value_here && !marked));

      if (!present)
        stop_code[i] = (levels_short && (4'(i) == held_count)) ? LEVELS : 8'd0;
      else if (held_range_bad[i])
        stop_code[i] = LEVEL_RANGE;
      else if (held_need[i] && !window_settled)
        stop_code[i] = 8'd0;
      else if (held_need[i] && !value_here)
        stop_code[i] = !page_ended ? 8'd0 : ((page_end_code != 8'd0) ? page_end_code : VALUES);
      else if (held_need[i] && marked)
        stop_code[i] = (mark_kind == 2'd1) ? DICT_INDEX : NO_DICT;
      else if (slow && (i == 0) && settled && offset_bad)
        stop_code[i] = OFFSET;
      else
        stop_code[i] = 8'd0;
    end

    taken = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (!ok[i])
        taken = 3'(i);
    end
    if (&ok)
      taken = 3'(LANES);
    if (!running)
      taken = 3'd0;

    error_code = 8'd0;
    for (int i = 0; i < LANES; i++) begin
      if (taken == 3'(i))
        error_code = stop_code[i];
    end
    if (!running)
      error_code = 8'd0;

    page_complete = running && ((error_code != 8'd0)
                    || (!remaining_at_least[1] && ({1'b0, taken} == held_count)));
  end

  always_comb begin
    value_pop = 3'd0;
    for (int i = 1; i <= LANES; i++) begin
      if (taken == 3'(i))
        value_pop = need_before[i];
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (held_need[i])
        stage1_values_next[64*i +: 64] = window_data[64*need_before[i] +: 64];
      else
        stage1_values_next[64*i +: 64] = 64'd0;
    end
  end

  // HOLD BUFFER
  // Taken pairs leave from the front and fetched pairs join behind the rest.
  // Every entry is prepared for each possible take, which arrives last.
  logic [3:0] after_rep       [LANES+1][HOLD];
  logic [3:0] after_def       [LANES+1][HOLD];
  logic       after_need      [LANES+1][HOLD];
  logic       after_record    [LANES+1][HOLD];
  logic       after_range_bad [LANES+1][HOLD];

  always_comb begin
    for (int t = 0; t <= LANES; t++) begin
      for (int q = 0; q < HOLD; q++) begin
        after_rep[t][q]       = 4'd0;
        after_def[t][q]       = 4'd0;
        after_need[t][q]      = 1'b0;
        after_record[t][q]    = 1'b0;
        after_range_bad[t][q] = 1'b0;
        if ((q + t < HOLD) && (5'(q + t) < {1'b0, held_count})) begin
          after_rep[t][q]       = held_rep[(q + t) % HOLD];
          after_def[t][q]       = held_def[(q + t) % HOLD];
          after_need[t][q]      = held_need[(q + t) % HOLD];
          after_record[t][q]    = held_record[(q + t) % HOLD];
          after_range_bad[t][q] = held_range_bad[(q + t) % HOLD];
        end
        for (int j = 0; j < LANES; j++) begin
          if (5'(q + t) == {1'b0, held_count} + 5'(j)) begin
            after_rep[t][q]       = fresh_rep[j];
            after_def[t][q]       = fresh_def[j];
            after_need[t][q]      = fresh_need[j];
            after_record[t][q]    = fresh_record[j];
            after_range_bad[t][q] = fresh_range_bad[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t <= LANES; t++) begin
      if (taken == 3'(t)) begin
        for (int q = 0; q < HOLD; q++) begin
          held_rep[q]       <= after_rep[t][q];
          held_def[q]       <= after_def[t][q];
          held_need[q]      <= after_need[t][q];
          held_record[q]    <= after_record[t][q];
          held_range_bad[q] <= after_range_bad[t][q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !in_run) begin
      held_count   <= 4'd0;
      levels_short <= 1'b0;
    end else begin
      held_count   <= held_count - {1'b0, taken} + {1'b0, fetch};
      levels_short <= levels_short || short_now;
    end
  end

  // REMAINING PAIRS
  always_ff @(posedge clk) begin
    if (take && (command_kind == KIND_DATA)) begin
      remaining <= command_num_values;
      for (int v = 1; v <= LANES; v++)
        remaining_at_least[v] <= command_num_values >= 32'(v);
    end else begin
      remaining <= subtract_small(remaining, fetch);
      for (int f = 0; f <= LANES; f++) begin
        if (fetch == 3'(f)) begin
          for (int v = 1; v <= LANES; v++)
            remaining_at_least[v] <= remaining >= 32'(f + v);
        end
      end
    end
  end

  // ITEM FOR STAGE 1
  logic                 finish_now;
  logic                 open_now;
  logic [1:0]           done_events;
  logic [1:0]           done_backlog;    // a finished page and a taken command can complete together
  logic [7:0]           page_code;
  logic                 dictionary_ready;

  assign dictionary_ready = (state == DICTIONARY) && advance && page_ended;
  assign open_now         = (state == DRAIN) && !stage1.valid && !stage2.valid;

  logic [LANES-1:0]     pair_taken;
  logic [LANES-1:0]     pair_present;
  logic [LANES-1:0]     pair_record;
  logic [LANES*4-1:0]   pair_rep;
  logic [LANES*4-1:0]   pair_def;

  always_comb begin
    pair_taken               = '0;
    pair_present             = '0;
    pair_record              = '0;
    pair_rep                 = '0;
    pair_def                 = '0;
    stage1_next              = '0;
    stage1_next.page_kind    = command_page_kind_held;
    stage1_next.packet_bytes = command_bytes_held;
    stage1_next.in_chunk     = chunk_open;
    stage1_next.first_error  = first_error;
    stage1_next.finals       = !descriptor_error;
    finish_now               = 1'b0;
    done_events              = 2'd0;
    page_code                = 8'd0;

    if (take) begin
      stage1_next.page_kind    = command_page_kind;
      stage1_next.packet_bytes = command_packet_bytes;
      case (command_kind)
        KIND_DATA, KIND_DICTIONARY: begin
          if (verdict != 8'd0) begin
            stage1_next.valid    = 1'b1;
            stage1_next.page_end = 1'b1;
            stage1_next.code     = verdict;
            page_code            = verdict;
          end
        end
        KIND_ERROR: begin
          stage1_next.valid    = 1'b1;
          stage1_next.page_end = 1'b1;
          stage1_next.code     = (verdict != 8'd0) ? verdict : command_status_code;
          page_code            = stage1_next.code;
          done_events          = 2'd1;
        end
        KIND_START, KIND_END: begin
          stage1_next.valid = chunk_open;
          stage1_next.close = chunk_open;
          done_events       = 2'(command_kind == KIND_END);
        end
        default: begin
          done_events = 2'd1;
        end
      endcase
    end else if (running) begin
      stage1_next.valid    = (taken != 3'd0) || page_complete;
      stage1_next.page_end = page_complete;
      stage1_next.code     = error_code;
      page_code            = error_code;
      finish_now           = page_complete;
      for (int i = 0; i < LANES; i++) begin
        pair_taken[i]      = 3'(i) < taken;
        pair_present[i]    = held_need[i];
        pair_record[i]     = held_record[i];
        pair_rep[4*i +: 4] = held_rep[i];
        pair_def[4*i +: 4] = held_def[i];
      end
      stage1_next.pair    = pair_taken;
      stage1_next.present = pair_present;
      stage1_next.record  = pair_record;
      stage1_next.rep     = pair_rep;
      stage1_next.def     = pair_def;
    end else if (dictionary_ready) begin
      stage1_next.valid       = 1'b1;
      stage1_next.page_end    = 1'b1;
      stage1_next.code        = page_end_code;
      stage1_next.fixed_pairs = page_end_code == 8'd0;
      stage1_next.pairs       = command_pairs;
      page_code               = page_end_code;
      finish_now              = 1'b1;
    end

    if (open_now || (state == FINISH))
      done_events = done_events + 2'd1;
  end

  assign page_status_code_error = (page_code != 8'd0) && (page_code != DISCARDED) && (page_code != NO_CHUNK);

  // CONTROL STATE
  always_ff @(posedge clk) begin
    if (take) begin
      command_kind_held       <= command_kind;
      command_pairs           <= command_num_values;
      command_page_kind_held  <= command_page_kind;
      command_bytes_held      <= command_packet_bytes;
      command_descriptor_held <= command_descriptor;
      command_indexed_held    <= command_indexed;
    end

    quiet_before <= quiet;
    for (int k = 1; k <= 4; k++) begin
      offset_near[k-1] <= child_count[k][31] || (&child_count[k][30:6]);
      offset_full[k-1] <= &child_count[k][30:0];
    end

    if (open_now) begin
      descriptor_error <= command_descriptor_held[43];
      wide             <= (command_descriptor_held[3:0] == 4'd2) || (command_descriptor_held[3:0] == 4'd5);
      max_rep          <= command_descriptor_held[6:4];
      max_def          <= command_descriptor_held[10:7];
      rep_used         <= command_descriptor_held[6:4] != 3'd0;
      def_used         <= command_descriptor_held[10:7] != 4'd0;
      elem_def[0]      <= 4'd0;
      for (int k = 1; k <= 4; k++) begin
        list_def[k] <= command_descriptor_held[11 + 4*(k-1) +: 4];
        elem_def[k] <= command_descriptor_held[27 + 4*(k-1) +: 4];
      end
    end
  end

  // Derived descriptor fields settle one cycle after the chunk opens, while
  // the command that follows is still being taken.
  always_ff @(posedge clk) begin
    leaf_elem     <= elem_def[max_rep];
    leaf_nullable <= max_def > elem_def[max_rep];
    for (int k = 1; k <= 4; k++)
      list_nullable[k] <= list_def[k] > elem_def[k-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      chunk_open   <= 1'b0;
      chunk_error  <= 1'b0;
      first_error  <= 8'd0;
      in_run       <= 1'b0;
      command_done <= 1'b0;
      done_backlog <= 2'd0;
    end else begin
      command_done <= (done_backlog != 2'd0) || (done_events != 2'd0);
      done_backlog <= done_backlog + done_events - 2'((done_backlog != 2'd0) || (done_events != 2'd0));

      if (page_status_code_error && chunk_open) begin
        chunk_error <= 1'b1;
        if (first_error == 8'd0)
          first_error <= page_code;
      end
      in_run <= (take && (command_kind == KIND_DATA) && (verdict == 8'd0))
                || (in_run && !finish_now);

      if (take) begin
        case (command_kind)
          KIND_DATA: begin
            if (verdict != 8'd0)
              state <= FINISH;
            else
              state <= RUN;
          end
          KIND_DICTIONARY: begin
            if (verdict != 8'd0)
              state <= FINISH;
            else
              state <= DICTIONARY;
          end
          KIND_START: begin
            chunk_open <= 1'b0;
            state      <= DRAIN;
          end
          KIND_END: begin
            chunk_open <= 1'b0;
            state      <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end else if (finish_now) begin
        state <= FINISH;
      end else if (open_now) begin
        chunk_open  <= 1'b1;
        chunk_error <= command_descriptor_held[43];
        first_error <= command_descriptor_held[43] ? UNSUPPORTED : 8'd0;
        state       <= IDLE;
      end else if (state == FINISH) begin
        state <= IDLE;
      end
    end
  end

  // The page reader takes the rise of the error flag, which comes no later
  // than the failed page's command_done.
  logic chunk_error_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_error_before <= 1'b0;
    end else begin
      chunk_error_before <= chunk_error;
    end
  end

  assign chunk_failed = chunk_error && !chunk_error_before;

  assign rep_page_done = (state == FINISH) && (command_kind_held == KIND_DATA);
  assign def_page_done = (state == FINISH) && (command_kind_held == KIND_DATA);
  assign value_drop    = (state == FINISH)
                         && ((command_kind_held == KIND_DATA) || (command_kind_held == KIND_DICTIONARY));

  // The decoders count finished pages, so that they stop on a page that has
  // failed or been discarded before they reached its end.
  assign value_page_done    = value_drop;
  assign value_page_indexed = command_indexed_held;

  // ==========================================================================
  // STAGE 1: SLOTS, VALIDITY BITS AND VALUE PLACEMENT
  // ==========================================================================

  logic [31:0]          page_pairs_total;
  logic [31:0]          page_values_total;
  logic [15:0]          chunk_pages;       // page status words of the open chunk so far
  logic [31:0]          status_pairs;
  logic [31:0]          status_values;

  always_comb begin
    logic [4*LANES-1:0]    slot;
    logic [4*LANES-1:0]    list_valid;
    logic [LANES-1:0]      leaf;
    logic [LANES-1:0]      present;
    logic [LANES-1:0]      record;
    logic [2:0]            position;
    logic [LANES-1:0]      pair;
    logic [LANES*4-1:0]    rep;
    logic [LANES*4-1:0]    def;
    logic [5*LANES-1:0]    bits;
    logic [14:0]           counts;

    stage2_next       = '0;
    stage2_next.valid = stage1.valid;
    pair              = stage1.pair;
    rep               = stage1.rep;
    def               = stage1.def;
    present           = stage1.pair & stage1.present;
    record            = stage1.pair & stage1.record;
    bits              = '0;

    for (int i = 0; i < LANES; i++) begin
      logic [3:0] r;
      logic [3:0] d;
      r = rep[4*i +: 4];
      d = def[4*i +: 4];
      for (int k = 1; k <= 4; k++) begin
        slot[LANES*(k-1) + i]       = pair[i] && (k <= int'(max_rep)) && (r < 4'(k)) && (d >= elem_def[k-1]);
        list_valid[LANES*(k-1) + i] = d >= list_def[k];
      end
      leaf[i] = pair[i] && (d >= leaf_elem);
    end

    stage2_next.slot        = slot;
    stage2_next.leaf        = leaf;
    stage2_next.value_count = count_ones(leaf);
    stage2_next.records     = count_ones(record);

    // Compact the value slots and the validity bits of each buffer.
    stage2_values_next = '0;
    position = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (leaf[i] && (position == 3'(j)))
          stage2_values_next[64*j +: 64] = stage1_values[64*i +: 64];
      end
      position = position + 3'(leaf[i]);
    end

    for (int k = 1; k <= 4; k++) begin
      position = 3'd0;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (slot[LANES*(k-1) + i] && (position == 3'(j)))
            bits[LANES*(k-1) + j] = list_valid[LANES*(k-1) + i];
        end
        position = position + 3'(slot[LANES*(k-1) + i]);
      end
      counts[3*(k-1) +: 3] = list_nullable[k] ? count_ones(slot[LANES*(k-1) +: LANES]) : 3'd0;
    end

    position = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (leaf[i] && (position == 3'(j)))
          bits[4*LANES + j] = present[i];
      end
      position = position + 3'(leaf[i]);
    end
    counts[12 +: 3] = leaf_nullable ? count_ones(leaf) : 3'd0;
    stage2_next.bitmap_bits  = bits;
    stage2_next.bitmap_count = counts;

    // Page status word
    status_pairs  = stage1.fixed_pairs ? stage1.pairs : page_pairs_total;
    status_values = page_values_total;
    stage2_next.page_status = stage1.valid && stage1.page_end;
    stage2_next.page_word   = {18'd0, stage1.packet_bytes, status_values, status_pairs,
                               stage1.in_chunk ? chunk_pages : 16'd0, 4'd0, stage1.page_kind, stage1.code};

    stage2_next.close       = stage1.valid && stage1.close;
    stage2_next.finals      = stage1.finals;
    stage2_next.first_error = stage1.first_error;
    stage2_next.pages       = chunk_pages;
  end

  always_ff @(posedge clk) begin
    if (reset || open_now)
      chunk_pages <= 16'd0;
    else if (advance && stage1.valid && stage1.page_end && stage1.in_chunk)
      chunk_pages <= chunk_pages + 16'd1;
  end

  // PAGE COUNTERS
  logic [LANES-1:0] stage1_present;

  assign stage1_present = stage1.pair & stage1.present;

  pdec_step_counter page_pairs (
    .clk    (clk),
    .clear  (reset || (advance && stage1.valid && stage1.page_end)),
    .enable (advance && stage1.valid),
    .step   (count_ones(stage1.pair)),
    .total  (page_pairs_total)
  );

  pdec_step_counter page_values (
    .clk    (clk),
    .clear  (reset || (advance && stage1.valid && stage1.page_end)),
    .enable (advance && stage1.valid),
    .step   (count_ones(stage1_present)),
    .total  (page_values_total)
  );

  // ==========================================================================
  // STAGE 2: OFFSETS
  // ==========================================================================

  // The chunk status is read while the close item passes, which adds nothing,
  // so the sums are the stored counts then.
  logic [31:0]          chunk_slots;
  logic [31:0]          chunk_records;

  pdec_step_counter slots (
    .clk    (clk),
    .clear  (reset || open_now),
    .enable (advance && stage2.valid),
    .step   (stage2.value_count),
    .total  (chunk_slots)
  );

  pdec_step_counter records (
    .clk    (clk),
    .clear  (reset || open_now),
    .enable (advance && stage2.valid),
    .step   (stage2.records),
    .total  (chunk_records)
  );
  logic [31:0]          child_count_next [1:4];

  always_comb begin
    logic [4*LANES-1:0] slot;
    logic [LANES-1:0]   leaf;
    logic [11:0]        counts;

    stage3_next              = '0;
    stage3_next.valid        = stage2.valid;
    stage3_next.bitmap_count = stage2.bitmap_count;
    stage3_next.bitmap_bits  = stage2.bitmap_bits;
    stage3_offsets_next      = '0;
    slot                     = stage2.slot;
    leaf                     = stage2.leaf;
    counts                   = '0;

    for (int k = 1; k <= 4; k++) begin
      logic [LANES-1:0] child;
      logic [2:0]       child_before [LANES];
      logic [2:0]       base         [LANES];
      logic [2:0]       position;
      logic [2:0]       child_total;
      logic [28:0]      upper;
      logic [28:0]      upper_next;

      if (k < int'(max_rep))
        child = slot[LANES*k +: LANES];
      else if (k == int'(max_rep))
        child = leaf;
      else
        child = '0;

      child_total = 3'd0;
      for (int i = 0; i < LANES; i++) begin
        child_before[i] = child_total;
        child_total     = child_total + 3'(child[i]);
      end

      // Offset j of the level is the child count ahead of its j-th slot.
      position = 3'd0;
      for (int j = 0; j < LANES; j++)
        base[j] = 3'd0;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          if (slot[LANES*(k-1) + i] && (position == 3'(j)))
            base[j] = child_before[i];
        end
        position = position + 3'(slot[LANES*(k-1) + i]);
      end

      // The carried count splits at bit 3, so each sum is a 4-bit add and a select.
      upper      = child_count[k][31:3];
      upper_next = upper + 29'd1;
      for (int j = 0; j < LANES; j++) begin
        logic [3:0] low;
        low = {1'b0, child_count[k][2:0]} + {1'b0, base[j]};
        stage3_offsets_next[32*(LANES*(k-1) + j) +: 32] = {low[3] ? upper_next : upper, low[2:0]};
      end

      begin
        logic [3:0] low;
        low = {1'b0, child_count[k][2:0]} + {1'b0, child_total};
        child_count_next[k] = {low[3] ? upper_next : upper, low[2:0]};
      end

      counts[3*(k-1) +: 3] = position;
      if (stage2.close) begin
        counts[3*(k-1) +: 3] = (stage2.finals && (k <= int'(max_rep))) ? 3'd1 : 3'd0;
        stage3_offsets_next[32*LANES*(k-1) +: 32] = child_count[k];
      end
    end
    stage3_next.offset_count = counts;

    stage3_next.status_valid = stage2.page_status || stage2.close;
    stage3_next.status_chunk = stage2.close;
    if (stage2.close)
      stage3_next.status_word = {32'd0, chunk_records, chunk_slots, stage2.pages, 8'd0, stage2.first_error};
    else
      stage3_next.status_word = stage2.page_word;
  end

  always_ff @(posedge clk) begin
    if (reset || open_now) begin
      for (int k = 1; k <= 4; k++)
        child_count[k] <= 32'd0;
    end else if (advance && stage2.valid) begin
      for (int k = 1; k <= 4; k++)
        child_count[k] <= child_count_next[k];
    end
  end

  // ==========================================================================
  // PIPELINE REGISTERS
  // ==========================================================================

  logic values1_clock;
  logic values2_clock;
  logic offsets_clock;

  // The stall reaches every stage register, so the gates open on the stage
  // state alone and the stall holds the data.
  pdec_clock_gate values1_gate (
    .clk         (clk),
    .enable      (in_run || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (values1_clock)
  );

  pdec_clock_gate values2_gate (
    .clk         (clk),
    .enable      (stage1.valid || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (values2_clock)
  );

  pdec_clock_gate offsets_gate (
    .clk         (clk),
    .enable      (stage2.valid || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (offsets_clock)
  );

  always_ff @(posedge values1_clock) begin
    if (advance)
      stage1_values <= stage1_values_next;
  end

  always_ff @(posedge values2_clock) begin
    if (advance)
      stage2_values <= stage2_values_next;
  end

  always_ff @(posedge offsets_clock) begin
    if (advance)
      stage3_offsets <= stage3_offsets_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      stage3.valid <= 1'b0;
    end else begin
      if (advance) begin
        stage1 <= stage1_next;
        stage2 <= stage2_next;
        stage3 <= stage3_next;
      end
    end
  end

  // OUTPUTS
  assign slot_pending   = stage2.valid;
  assign slot_valid     = stage2.valid && meta_ready;
  assign slot_count     = stage2.value_count;
  assign slot_data      = stage2_values;
  assign slot_wide      = wide;
  assign slot_chunk_end = stage2.valid && stage2.close;

  assign meta_pending   = stage3.valid;
  assign meta_valid     = stage3.valid && slot_ready;
  assign bitmap_count   = stage3.bitmap_count;
  assign bitmap_data    = stage3.bitmap_bits;
  assign status_valid   = stage3.valid && stage3.status_valid;
  assign status_chunk   = stage3.valid && stage3.status_chunk;
  assign status_word    = stage3.status_word;

  assign offset_count   = stage3.offset_count;
  assign offset_data    = stage3_offsets;

endmodule
