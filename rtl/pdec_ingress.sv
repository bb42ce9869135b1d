// Input skid buffer that writes each page into the next page-buffer half and queues configuration packets.
module pdec_ingress (
  input  logic             clk,
  input  logic             port_reset,
  input  logic             reset,
  input  logic             gate_reset,
  input  logic             scan_en,

  // PAGE INPUT
  input  logic [255:0]     s_axis_tdata,
  input  logic [31:0]      s_axis_tkeep,
  input  logic [0:0]       s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // PAGE BUFFER WRITES
  output logic             head_write_valid,
  output logic             head_write_half,
  output logic [1:0]       head_write_beat,
  output logic [255:0]     head_write_data,
  output logic             sram_write_valid,
  output logic             sram_write_half,
  output logic [7:0]       sram_write_address,
  output logic [255:0]     sram_write_data,

  // HALF STATUS
  input  logic [1:0]       half_release,
  output logic [1:0]       half_full,
  output logic [1:0]       head_bytes_ready,
  output logic [1:0][13:0] half_packet_bytes,
  output logic [1:0]       half_length_error,
  output logic [1:0]       half_chunk_open,
  output logic [1:0][63:0] half_descriptor,

  // CONFIGURATION QUEUE
  output logic             config_valid,
  input  logic             config_ready,
  output logic             config_start,
  output logic [63:0]      config_descriptor,
  output logic [1:0]       config_sequence
);

  localparam int unsigned MAX_BEATS = 260;

  // SKID BUFFER
  // Every input lands in a register. The payload goes straight into one of
  // two entries whose clock gate depends on registers only, and tvalid lands
  // in the landed flag through one mux. A landing is confirmed a cycle later,
  // so the next one goes to the other entry only when the last was valid.
  logic [1:0][255:0] entry_data;
  logic [1:0][31:0]  entry_keep;
  logic [1:0]        entry_config;
  logic [1:0]        entry_last;
  logic              landed;             // the beat that landed at the last edge is valid
  logic              write_pointer;      // entry of the last landing
  logic              landing_entry;
  logic              read_pointer;
  logic [1:0]        entry_count;        // confirmed beats
  logic [1:0]        entry_count_next;
  logic              beat_waiting;
  logic              pop;

  assign landing_entry = write_pointer ^ landed;
  assign beat_waiting  = (entry_count != 2'd0) || landed;

  for (genvar i = 0; i < 2; i++) begin : skid_entry
    logic         entry_clock;
    logic [255:0] stored_data;
    logic [31:0]  stored_keep;
    logic         stored_config;
    logic         stored_last;

    pdec_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((s_axis_tready && (landing_entry == 1'(i))) || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data   <= s_axis_tdata;
      stored_keep   <= s_axis_tkeep;
      stored_config <= s_axis_tuser[0];
      stored_last   <= s_axis_tlast;
    end

    assign entry_data[i]   = stored_data;
    assign entry_keep[i]   = stored_keep;
    assign entry_config[i] = stored_config;
    assign entry_last[i]   = stored_last;
  end

  always_comb begin
    entry_count_next = entry_count + 2'(landed) - 2'(pop);
    if (reset) begin
      entry_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      landed        <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      landed        <= s_axis_tready ? s_axis_tvalid : 1'b0;
      write_pointer <= landing_entry;
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
    entry_count <= entry_count_next;
  end

  // The ready register is cleared by port_reset, which leads reset by one
  // cycle, so no beat is taken on an edge where the logic behind is in reset.
  // It counts a landing whenever it was high, because tvalid is not looked at
  // before it is registered.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (entry_count_next + 2'(s_axis_tready)) <= 2'd1;
    end
  end

  // CURRENT BEAT
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_config;
  logic         beat_last;

  assign beat_data   = entry_data[read_pointer];
  assign beat_keep   = entry_keep[read_pointer];
  assign beat_config = entry_config[read_pointer];
  assign beat_last   = entry_last[read_pointer];

  // PACKET STATE
  logic       in_packet;
  logic       packet_config;
  logic       page_beat;
  logic [1:0] page_sequence;      // pages started, modulo 4
  logic       config_space;
  logic       fill_half;
  logic       next_half;
  logic [8:0] beat_count;         // beats taken so far, saturating at MAX_BEATS
  logic [13:0] byte_count;
  logic       keep_error;
  logic       first_beat;
  logic       beat_half;
  logic [8:0] beat_index;
  logic [5:0] beat_bytes;
  logic       beat_keep_error;
  logic       beat_overflow;

  assign first_beat = !in_packet;

  // Beats of a configuration packet are decoded at the first beat and not stored.
  assign page_beat  = first_beat ? !beat_config : !packet_config;
  assign beat_half  = first_beat ? next_half : fill_half;
  assign beat_index = first_beat ? 9'd0 : beat_count;
  assign pop        = beat_waiting &&
                      (in_packet || (beat_config ? config_space : !half_full[next_half]));

  // Kept byte count as an adder tree
  logic [15:0][1:0] keep_sum_2;
  logic [7:0][2:0]  keep_sum_4;
  logic [3:0][3:0]  keep_sum_8;
  logic [1:0][4:0]  keep_sum_16;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      keep_sum_2[i] = 2'(beat_keep[2 * i]) + 2'(beat_keep[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      keep_sum_4[i] = 3'(keep_sum_2[2 * i]) + 3'(keep_sum_2[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      keep_sum_8[i] = 4'(keep_sum_4[2 * i]) + 4'(keep_sum_4[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      keep_sum_16[i] = 5'(keep_sum_8[2 * i]) + 5'(keep_sum_8[2 * i + 1]);
    end
    beat_bytes = 6'(keep_sum_16[0]) + 6'(keep_sum_16[1]);
  end

  assign beat_overflow = (beat_index >= 9'(MAX_BEATS));

  // Every beat but the last must be full, and the last must keep a prefix.
  assign beat_keep_error = beat_last ? ((beat_keep & (beat_keep + 32'd1)) != 32'd0)
                                     : (beat_keep != 32'hffff_ffff);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet     <= 1'b0;
      next_half     <= 1'b0;
      page_sequence <= 2'd0;
    end else if (pop) begin
      in_packet <= !beat_last;
      if (beat_last && page_beat) begin
        next_half <= !beat_half;
      end
      if (first_beat && !beat_config) begin
        page_sequence <= page_sequence + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      packet_config <= first_beat ? beat_config : packet_config;
      fill_half     <= beat_half;
      if (beat_index < 9'(MAX_BEATS)) begin
        beat_count <= beat_index + 9'd1;
      end else begin
        beat_count <= 9'(MAX_BEATS);
      end
    end
  end

  // PACKET LENGTH
  // The kept bytes of a beat are added up one cycle after the beat, and the
  // half is marked full from there, to keep the adder tree out of the pop cycle.
  logic        count_valid;
  logic        count_first;
  logic        count_last;
  logic        count_page;
  logic        count_half;
  logic [5:0]  count_bytes;
  logic        count_error;
  logic [14:0] byte_sum;
  logic [13:0] packet_bytes;
  logic        packet_keep_error;
  logic [1:0]  end_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= pop;
    end
    if (pop) begin
      count_first <= first_beat;
      count_last  <= beat_last;
      count_page  <= page_beat;
      count_half  <= beat_half;
      count_bytes <= beat_bytes;
      count_error <= beat_keep_error || beat_overflow;
    end
  end

  assign byte_sum          = (count_first ? 15'd0 : {1'b0, byte_count}) + 15'(count_bytes);
  assign packet_bytes      = byte_sum[14] ? 14'h3fff : byte_sum[13:0];
  assign packet_keep_error = (!count_first && keep_error) || count_error;

  always_ff @(posedge clk) begin
    if (count_valid) begin
      byte_count <= packet_bytes;
      keep_error <= packet_keep_error;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : end_of_page
    assign end_write[h] = count_valid && count_last && count_page && (count_half == 1'(h));
  end

  // PAGE BUFFER WRITES
  // The head write leaves out the first beat's tag, which comes through the
  // skid mux too late for the head store's clock gates. The half is free
  // whenever a first beat may be written, so a configuration packet only
  // fills a head store that the next page overwrites.
  assign head_write_valid   = beat_waiting && (in_packet ? (!packet_config && (beat_count < 9'd4))
                                                         : !half_full[next_half]);
  assign head_write_half    = beat_half;
  assign head_write_beat    = beat_index[1:0];
  assign head_write_data    = beat_data;
  assign sram_write_valid   = pop && page_beat && (beat_index >= 9'd4) && !beat_overflow;
  assign sram_write_half    = beat_half;
  assign sram_write_address = 8'(beat_index - 9'd4);
  assign sram_write_data    = beat_data;

  // CHUNK STATE AT INGRESS
  logic [63:0] decoded_descriptor;
  logic        chunk_open;
  logic [63:0] descriptor;
  logic        config_take;
  logic        config_operation;
  logic [1:0]  config_fill;

  assign config_take      = pop && first_beat && beat_config;
  assign config_operation = (beat_data[7:0] == 8'd1) || (beat_data[7:0] == 8'd2);

  pdec_config config_decoder (
    .clk               (clk),
    .reset             (reset),
    .gate_reset        (gate_reset),
    .scan_en           (scan_en),
    .config_early      (beat_waiting && first_beat),
    .config_valid      (config_take),
    .config_data       (beat_data[95:0]),
    .config_descriptor (decoded_descriptor),
    .chunk_open        (chunk_open),
    .descriptor        (descriptor)
  );

  // A configuration packet takes no half. It waits in this queue with the
  // number of pages ahead of it, and the reader takes it in page order.
  logic [46:0] config_head;

  assign config_space = (config_fill != 2'd2);

  pdec_stream_fifo #(
    .DEPTH (2),
    .WIDTH (47)
  ) config_fifo (
    .clk         (clk),
    .reset       (reset),
    .gate_reset  (gate_reset),
    .scan_en     (scan_en),
    .write_early (beat_waiting && first_beat),
    .write_valid (config_take && config_operation),
    .write_data  ({page_sequence, (beat_data[7:0] == 8'd1), decoded_descriptor[43:0]}),
    .read_valid  (config_valid),
    .read_ready  (config_ready),
    .read_data   (config_head),
    .count       (config_fill)
  );

  assign config_descriptor = {20'd0, config_head[43:0]};
  assign config_start      = config_head[44];
  assign config_sequence   = config_head[46:45];

  // HALF STATUS
  for (genvar h = 0; h < 2; h++) begin : half_state
    logic        start_clock;
    logic        end_clock;
    logic        start_write;
    logic        full;
    logic        ready;
    logic        stored_chunk_open;
    logic [63:0] stored_descriptor;
    logic [13:0] stored_bytes;
    logic        stored_error;

    // The chunk state is taken whenever a first beat may start a page in this
    // half, ahead of the tag. The half is free then, and the last cycle taken
    // is the one in which its page starts.
    assign start_write = beat_waiting && first_beat && (next_half == 1'(h)) && !full;

    always_ff @(posedge clk) begin
      if (reset) begin
        full  <= 1'b0;
        ready <= 1'b0;
      end else begin
        if (half_release[h]) begin
          full  <= 1'b0;
          ready <= 1'b0;
        end
        // The head is readable once four beats are in, or with the full
        // mark when the page is shorter, so the parser sees the page length.
        if (end_write[h]) begin
          full  <= 1'b1;
          ready <= 1'b1;
        end
        if (pop && page_beat && (beat_half == 1'(h)) && !beat_last && (beat_index == 9'd3)) begin
          ready <= 1'b1;
        end
      end
    end

    assign half_full[h]        = full;
    assign head_bytes_ready[h] = ready;

    pdec_clock_gate start_gate (
      .clk         (clk),
      .enable      (start_write || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    always_ff @(posedge start_clock) begin
      stored_chunk_open <= chunk_open;
      stored_descriptor <= descriptor;
    end

    assign half_chunk_open[h] = stored_chunk_open;
    assign half_descriptor[h] = stored_descriptor;

    pdec_clock_gate end_gate (
      .clk         (clk),
      .enable      (end_write[h] || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (end_clock)
    );

    always_ff @(posedge end_clock) begin
      stored_bytes <= packet_bytes;
      stored_error <= packet_keep_error;
    end

    assign half_packet_bytes[h] = stored_bytes;
    assign half_length_error[h] = stored_error;
  end

endmodule
