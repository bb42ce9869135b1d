// Level queue of one stream, sixteen levels to a register file entry.
module pdec_level_fifo #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [2:0]           in_count,
  input  logic [LANES*16-1:0]  in_items,
  input  logic                 in_last,
  input  logic [7:0]           in_end_code,

  output logic [LANES*4-1:0]   levels,
  output logic [2:0]           count,
  output logic                 page_end,
  output logic [7:0]           end_code,
  input  logic [2:0]           pop,
  input  logic                 page_done
);

  localparam int RECORDS = 4;
  localparam int GROUP_LEVELS = (2 * LANES > 7) ? 7 : 2 * LANES;   // as the level decoder's groups
  localparam int COMBINED_BITS = (16 + GROUP_LEVELS) * 4;
  localparam logic [2:0] LANE_COUNT = 3'(LANES);

  // POINTERS
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] read_pointer_next;
  logic       room;               // at most 62 entries used, as its own flop

  // The decoder's output clock gate waits on in_ready, so the room compare is
  // made on the next pointers into a flop rather than after the pointers.
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b1;
    end else begin
      room <= (write_pointer_next - read_pointer_next) <= 7'd62;
    end
  end

  // PAGE RECORDS
  // One record a page, pushed with its last entry: the pointer after that entry,
  // the levels in that entry and the stream's end code.
  logic [6:0] record_end    [RECORDS];
  logic [4:0] record_levels [RECORDS];
  logic [7:0] record_code   [RECORDS];
  logic [1:0] record_head;
  logic [1:0] record_tail;
  logic [2:0] record_count;
  logic       record_push;
  logic       record_pop;
  logic [6:0] push_end;
  logic [4:0] push_levels;
  logic [7:0] push_code;

  // WRITE SIDE
  logic [63:0]               assembly;
  logic [4:0]                assembly_count;
  logic                      pending;
  logic [7:0]                pending_code;
  logic                      accept;
  logic [GROUP_LEVELS*4-1:0] incoming;
  logic [COMBINED_BITS-1:0]  combined;
  logic [4:0]                total;
  logic                      write_enable;
  logic [63:0]               write_data;

  assign in_ready = ~pending & room & (record_count != 3'(RECORDS));
  assign accept = in_valid & in_ready;

  always_comb begin
    for (int j = 0; j < GROUP_LEVELS; j++) begin
      incoming[4*j +: 4] = (3'(j) < in_count) ? in_items[4*j +: 4] : 4'd0;
    end
  end

  assign combined = COMBINED_BITS'(assembly) | (COMBINED_BITS'(incoming) << {assembly_count, 2'b00});
  assign total = assembly_count + 5'(in_count);

  always_comb begin
    write_enable = 1'b0;
    write_data = combined[63:0];
    record_push = 1'b0;
    push_end = write_pointer + 7'd1;
    push_levels = 5'd16;
    push_code = in_end_code;
    if (pending) begin
      write_enable = 1'b1;
      write_data = assembly;
      record_push = 1'b1;
      push_levels = assembly_count;
      push_code = pending_code;
    end else if (accept) begin
      if (total >= 5'd16) begin
        write_enable = 1'b1;
        record_push = in_last & (total == 5'd16);
      end else if (in_last) begin
        write_enable = total != 5'd0;
        record_push = 1'b1;
        push_levels = total;
        if (total == 5'd0) begin
          push_end = write_pointer;
          push_levels = 5'd16;
        end
      end
    end
  end

  assign write_pointer_next = write_pointer + 7'(write_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly       <= 64'd0;
      assembly_count <= 5'd0;
      pending        <= 1'b0;
      write_pointer  <= 7'd0;
    end else begin
      write_pointer <= write_pointer_next;
      if (pending) begin
        assembly       <= 64'd0;
        assembly_count <= 5'd0;
        pending        <= 1'b0;
      end else if (accept) begin
        if (total >= 5'd16) begin
          assembly       <= 64'(combined[COMBINED_BITS-1:64]);
          assembly_count <= total - 5'd16;
          pending        <= in_last & (total != 5'd16);
        end else if (in_last) begin
          assembly       <= 64'd0;
          assembly_count <= 5'd0;
        end else begin
          assembly       <= combined[63:0];
          assembly_count <= total;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pending_code <= in_end_code;
    end
  end

  // READ SIDE
  logic [127:0] buffer;
  logic [5:0]   buffer_count;
  logic         in_flight;
  logic [4:0]   flight_levels;
  logic [2:0]   drop_count;          // finished pages still to be removed
  logic         record_valid;
  logic [6:0]   read_limit;
  logic         read_enable;
  logic [4:0]   read_levels;
  logic [63:0]  read_data;
  logic         append;
  logic [127:0] buffer_next;
  logic [5:0]   buffer_count_next;
  logic         in_flight_next;
  logic [2:0]   drop_pending;
  logic [2:0]   drop_count_next;

  assign record_valid = record_count != 3'd0;
  assign read_limit = record_valid ? record_end[record_head] : write_pointer;
  assign read_enable = ~in_flight & (drop_count == 3'd0) & ~page_done & (read_pointer != read_limit) & (buffer_count <= 6'd16);
  assign read_levels = (record_valid && read_pointer + 7'd1 == record_end[record_head]) ? record_levels[record_head] : 5'd16;
  assign append = in_flight & ~page_done;

  always_comb begin
    logic [127:0] merged;
    merged = buffer | (append ? {64'd0, read_data} << {buffer_count, 2'b00} : 128'd0);
    buffer_next = page_done ? 128'd0 : merged >> {pop, 2'b00};
    buffer_count_next = page_done ? 6'd0 : buffer_count + (append ? 6'(flight_levels) : 6'd0) - 6'(pop);
  end

  // A finished page is removed once its record is in, and until then every
  // entry written is dropped as it arrives. The assembler may finish further
  // pages in the meantime, so the finished pages are counted.
  assign drop_pending = drop_count + 3'(page_done);

  always_comb begin
    read_pointer_next = read_pointer;
    record_pop = 1'b0;
    drop_count_next = drop_pending;
    if (drop_pending != 3'd0) begin
      if (record_valid) begin
        read_pointer_next = record_end[record_head];
        record_pop = 1'b1;
        drop_count_next = drop_pending - 3'd1;
      end else begin
        read_pointer_next = write_pointer;
      end
    end else if (read_enable) begin
      read_pointer_next = read_pointer + 7'd1;
    end
  end

  assign in_flight_next = read_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 6'd0;
      read_pointer <= 7'd0;
      in_flight    <= 1'b0;
      drop_count   <= 3'd0;
    end else begin
      buffer_count <= buffer_count_next;
      read_pointer <= read_pointer_next;
      in_flight    <= in_flight_next;
      drop_count   <= drop_count_next;
    end
  end

  // The buffer is merged by OR above its count, so it must start clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer <= 128'd0;
    end else begin
      buffer <= buffer_next;
    end
    if (read_enable) begin
      flight_levels <= read_levels;
    end
  end

  // RECORD QUEUE
  logic [1:0] head_next;
  logic [2:0] record_count_next;
  logic       head_valid_next;
  logic [6:0] head_end_next;
  logic [7:0] head_code_next;

  assign head_next = record_head + 2'(record_pop);
  assign record_count_next = record_count + 3'(record_push) - 3'(record_pop);
  assign head_valid_next = record_count_next != 3'd0;

  // The head after this edge may be the record being pushed now.
  always_comb begin
    if (record_push && record_tail == head_next) begin
      head_end_next = push_end;
      head_code_next = push_code;
    end else begin
      head_end_next = record_end[head_next];
      head_code_next = record_code[head_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_head  <= 2'd0;
      record_tail  <= 2'd0;
      record_count <= 3'd0;
    end else begin
      record_head  <= head_next;
      record_tail  <= record_tail + 2'(record_push);
      record_count <= record_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_end[record_tail]    <= push_end;
      record_levels[record_tail] <= push_levels;
      record_code[record_tail]   <= push_code;
    end
  end

  // PRESENTED LEVELS
  always_ff @(posedge clk) begin
    if (reset) begin
      count    <= 3'd0;
      page_end <= 1'b0;
    end else begin
      count    <= (buffer_count_next < 6'(LANES)) ? buffer_count_next[2:0] : LANE_COUNT;
      page_end <= head_valid_next & (drop_count_next == 3'd0) & ~in_flight_next & (read_pointer_next == head_end_next)
                  & (buffer_count_next <= 6'(LANES));
    end
  end

  always_ff @(posedge clk) begin
    end_code <= head_code_next;
  end

  assign levels = buffer[LANES*4-1:0];

  // MEMORY
  pdec_regfile_64x64 memory (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[5:0]),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data)
  );

endmodule
