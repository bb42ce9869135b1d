// Multi-pop queue of lane values ahead of the record assembler, kept page by page.
module pdec_value_queue #(
  parameter int LANES     = 4,
  parameter int ALLOWANCE = 4     // groups that may be in flight when space_ok falls
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 gate_reset,
  input  logic                 scan_en,

  // GROUPS FROM THE LANES
  input  logic                 in_valid,
  input  logic [2:0]           in_count,
  input  logic [LANES*64-1:0]  in_data,
  input  logic [LANES*2-1:0]   in_error,
  input  logic                 in_last,
  input  logic [7:0]           in_end_code,
  output logic                 space_ok,

  // HEAD PAGE
  output logic [LANES*64-1:0]  window_data,
  output logic [LANES-1:0]     available_at_least,   // bit k-1: at least k values of the head page
  output logic [2:0]           mark_index,           // first window entry with an error mark, LANES if none
  output logic [1:0]           mark_kind,
  output logic                 window_settled,
  output logic                 page_ended,
  output logic [7:0]           page_end_code,
  input  logic [2:0]           pop,
  input  logic                 drop,
  output logic                 drop_ready
);

  localparam int ROWS     = 8;
  localparam int CAPACITY = LANES * ROWS;
  localparam int ENDS     = ALLOWANCE + 2;

  typedef struct packed {
    logic [2:0] row;
    logic [2:0] bank;
  } position_t;

  typedef struct packed {
    position_t  stop;
    logic [5:0] count;
    logic [7:0] code;
  } page_end_t;

  // Steps are below 2*LANES, so one wrap is enough.
  function automatic position_t advance_position(position_t start, logic [3:0] step);
    position_t  result;
    logic [4:0] bank;
    bank = {2'd0, start.bank} + {1'b0, step};
    if (bank >= 5'(LANES)) begin
      result.bank = 3'(bank - 5'(LANES));
      result.row  = start.row + 3'd1;
    end else begin
      result.bank = bank[2:0];
      result.row  = start.row;
    end
    return result;
  endfunction

  // STORAGE
  logic [65:0] entry [LANES][ROWS];
  position_t   write_position;
  position_t   read_position;
  logic [5:0]  occupancy;
  logic [5:0]  available;

  // PAGE BOUNDARIES
  logic        head_ended;
  logic [7:0]  head_code;
  position_t   head_stop;
  logic [5:0]  tail_count;       // values of the newest page while the head page has ended
  logic [2:0]  discard_pages;    // dropped pages whose last group is still to come

  page_end_t   ends [ENDS];
  logic [2:0]  ends_read;
  logic [2:0]  ends_write;
  logic [3:0]  ends_count;

  // ARRIVALS
  logic        to_head;
  logic        arrival_dropped;
  logic [5:0]  written;
  position_t   write_next;

  assign arrival_dropped = (discard_pages != 3'd0) || (drop && !head_ended);
  assign written         = (in_valid && !arrival_dropped) ? {3'd0, in_count} : 6'd0;
  assign to_head         = !head_ended && !drop;
  assign write_next      = advance_position(write_position, written[3:0]);

  // Lane j of a group goes to bank (write bank + j) mod LANES, one row on when it wraps.
  for (genvar bank = 0; bank < LANES; bank++) begin : g_write_bank
    logic [2:0]  lane;
    logic [2:0]  row;
    logic [65:0] data;

    always_comb begin
      if (bank >= int'(write_position.bank))
        lane = 3'(bank - int'(write_position.bank));
      else
        lane = 3'(bank + LANES - int'(write_position.bank));
      row  = (bank >= int'(write_position.bank)) ? write_position.row : write_position.row + 3'd1;
      data = '0;
      for (int j = 0; j < LANES; j++) begin
        if (lane == 3'(j))
          data = {in_error[2*j +: 2], in_data[64*j +: 64]};
      end
    end

    // The lane compare with the group size is too late for the gate, so the
    // gate opens for the bank's row and the write holds the entry.
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic        write_entry;
      logic        entry_clock;
      logic [65:0] stored;

      assign write_entry = (lane < written[2:0]) && (row == 3'(r));

      pdec_clock_gate gate (
        .clk         (clk),
        .enable      ((in_valid && (row == 3'(r))) || gate_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (write_entry)
          stored <= data;
      end

      assign entry[bank][r] = stored;
    end
  end

  // READ WINDOW
  logic [65:0] bank_head [LANES];       // entry at the read row, or the row after for banks behind the read bank
  logic [65:0] bank_next [LANES];       // the row after that

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      bank_head[bank] = '0;
      bank_next[bank] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (3'(r) == read_position.row + ((bank < int'(read_position.bank)) ? 3'd1 : 3'd0))
          bank_head[bank] = entry[bank][r];
        if (3'(r) == read_position.row + ((bank < int'(read_position.bank)) ? 3'd2 : 3'd1))
          bank_next[bank] = entry[bank][r];
      end
    end

    for (int j = 0; j < LANES; j++) begin
      window_data[64*j +: 64] = '0;
      for (int bank = 0; bank < LANES; bank++) begin
        if ((int'(read_position.bank) + j == bank) || (int'(read_position.bank) + j == bank + LANES))
          window_data[64*j +: 64] = bank_head[bank][63:0];
      end
    end
  end

  // ERROR MARKS AHEAD OF THE READ POSITION
  // Marks of the next 2*LANES entries, taken from this cycle's arrivals where
  // an entry is being written now.
  logic [1:0] mark_ahead [2*LANES];

  always_comb begin
    for (int k = 0; k < 2 * LANES; k++) begin
      int lane;
      mark_ahead[k] = '0;
      for (int bank = 0; bank < LANES; bank++) begin
        if ((int'(read_position.bank) + k == bank) || (int'(read_position.bank) + k == bank + LANES))
          mark_ahead[k] = (k < LANES) ? bank_head[bank][65:64] : bank_next[bank][65:64];
        if (int'(read_position.bank) + k == bank + 2 * LANES)
          mark_ahead[k] = bank_next[bank][65:64];
      end
      lane = k - int'(occupancy);
      if ((lane >= 0) && (lane < int'(written)))
        mark_ahead[k] = in_error[2*lane +: 2];
    end
  end

  // HEAD AND TAIL BOOKKEEPING
  logic        ends_push;
  logic        ends_pop;
  page_end_t   ends_head;
  logic [5:0]  head_arrivals;
  logic [3:0]  ends_count_next;
  logic        ends_room;

  assign ends_head       = ends[ends_read];
  assign ends_pop        = drop && head_ended && (ends_count != 4'd0);
  assign ends_push       = in_valid && in_last && !arrival_dropped && !to_head
                           && !(drop && ends_count == 4'd0);
  assign head_arrivals   = to_head ? written : 6'd0;
  assign ends_count_next = ends_count + 4'(ends_push) - 4'(ends_pop);
  assign ends_room       = ends_count_next <= 4'(ENDS - ALLOWANCE);

  always_ff @(posedge clk) begin
    if (ends_push)
      ends[ends_write] <= {write_next, tail_count + written, in_end_code};
  end

  // NEXT STATE FOR EVERY POP
  // The pop arrives late from the assembler's selection, so each register is
  // worked out for every pop value and the pop only picks one.
  position_t        read_choice      [LANES+1];
  logic [5:0]       available_choice [LANES+1];
  logic [LANES-1:0] at_least_choice  [LANES+1];
  logic [2:0]       mark_choice      [LANES+1];
  logic [1:0]       kind_choice      [LANES+1];
  logic             space_choice     [LANES+1];

  always_comb begin
    for (int p = 0; p <= LANES; p++) begin
      logic [5:0] occupancy_after;
      read_choice[p]      = advance_position(read_position, 4'(p));
      available_choice[p] = available + head_arrivals - 6'(p);
      for (int k = 1; k <= LANES; k++)
        at_least_choice[p][k-1] = available_choice[p] >= 6'(k);
      mark_choice[p] = 3'(LANES);
      kind_choice[p] = 2'd0;
      for (int j = LANES - 1; j >= 0; j--) begin
        if (mark_ahead[p + j] != 2'd0) begin
          mark_choice[p] = 3'(j);
          kind_choice[p] = mark_ahead[p + j];
        end
      end
      occupancy_after = occupancy + written - 6'(p);
      space_choice[p] = (6'(CAPACITY) - occupancy_after >= 6'(ALLOWANCE * LANES)) && ends_room;
    end
  end

  // Each command taken may drop one more page, so stop at six to keep the count in range.
  assign drop_ready = discard_pages < 3'd6;

  logic [5:0] available_next;
  logic [5:0] occupancy_dropped;

  assign occupancy_dropped = occupancy + written - available;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_position <= '0;
      read_position  <= '0;
      occupancy      <= '0;
      available      <= '0;
      available_at_least <= '0;
      mark_index     <= 3'(LANES);
      mark_kind      <= 2'd0;
      window_settled <= 1'b0;
      head_ended     <= 1'b0;
      head_code      <= '0;
      head_stop      <= '0;
      tail_count     <= '0;
      discard_pages  <= '0;
      ends_read      <= '0;
      ends_write     <= '0;
      ends_count     <= '0;
      space_ok       <= 1'b0;
    end else begin
      write_position <= write_next;
      ends_count     <= ends_count_next;
      window_settled <= !drop;
      discard_pages  <= discard_pages + 3'(drop && !head_ended)
                        - 3'(in_valid && in_last && arrival_dropped);

      if (ends_push)
        ends_write <= (ends_write == 3'(ENDS - 1)) ? 3'd0 : ends_write + 3'd1;
      if (ends_pop)
        ends_read <= (ends_read == 3'(ENDS - 1)) ? 3'd0 : ends_read + 3'd1;

      // Dropping the head page moves the read side to the next page at once.
      // The marks ahead follow one cycle later, which window_settled shows.
      if (drop) begin
        occupancy <= occupancy_dropped;
        space_ok  <= (6'(CAPACITY) - occupancy_dropped >= 6'(ALLOWANCE * LANES)) && ends_room;
        for (int k = 1; k <= LANES; k++)
          available_at_least[k-1] <= available_next >= 6'(k);
        available <= available_next;
      end else begin
        occupancy <= occupancy + written - {3'd0, pop};
        for (int p = 0; p <= LANES; p++) begin
          if (pop == 3'(p)) begin
            read_position      <= read_choice[p];
            available          <= available_choice[p];
            available_at_least <= at_least_choice[p];
            mark_index         <= mark_choice[p];
            mark_kind          <= kind_choice[p];
            space_ok           <= space_choice[p];
          end
        end
      end

      if (drop && head_ended) begin
        read_position <= head_stop;
        if (ends_count != 4'd0) begin
          head_ended <= 1'b1;
          head_code  <= ends_head.code;
          head_stop  <= ends_head.stop;
          tail_count <= (in_valid && in_last) ? 6'd0 : tail_count + written;
        end else begin
          head_ended <= in_valid && in_last;
          head_code  <= in_end_code;
          head_stop  <= write_next;
          tail_count <= '0;
        end
      end else if (drop) begin
        read_position <= write_position;
        head_ended    <= 1'b0;
      end else begin
        if (to_head && in_valid && in_last && !arrival_dropped) begin
          head_ended <= 1'b1;
          head_code  <= in_end_code;
          head_stop  <= write_next;
        end
        if (!to_head && in_valid && !arrival_dropped)
          tail_count <= in_last ? 6'd0 : tail_count + written;
      end
    end
  end

  always_comb begin
    if (head_ended && (ends_count != 4'd0))
      available_next = ends_head.count;
    else if (head_ended)
      available_next = tail_count + written;
    else
      available_next = '0;
  end

  assign page_ended    = head_ended;
  assign page_end_code = head_code;

endmodule
