// Self-checking testbench of pdec that replays the generated cases in tests/cases.
module pdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     CAPACITY       = 65536;   // lines of a case file, count line included
  localparam int     SPAN_CAPACITY  = 4096;    // lines of a spans file, count line included
  localparam int     RESET_EDGES    = 8;       // edges with rst_n low in every reset
  localparam int     DRAIN_CYCLES   = 256;
  localparam int     SILENCE_LIMIT  = 20000;   // cycles without a transfer before the watchdog stops a run
  localparam longint CYCLE_LIMIT    = 1000000;
  localparam int     BOUNDARY_STALL = 1000;    // cycles of output stall at a chunk boundary
  localparam int     BOUNDARY_SLOW  = 512;     // cycles of slow output after that stall
  localparam int     BOUNDARY_PACE  = 6;       // cycles for each word of a slow output
  localparam int     READY_BLINK    = 1024;    // virus: cycles between one-cycle drops of each tready

  // CLOCK AND RESET
  logic        clk;
  logic        rst_n;
  logic        judge;          // outputs are judged once the first reset has acted
  logic [63:0] cycle;          // edges before the current one
  real         period_ns;

  // DESIGN PORTS
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic [0:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] m_axis_value_tdata;
  logic [31:0]  m_axis_value_tkeep;
  logic         m_axis_value_tlast;
  logic         m_axis_value_tvalid;
  logic         m_axis_value_tready;
  logic [127:0] m_axis_meta_tdata;
  logic [15:0]  m_axis_meta_tkeep;
  logic [3:0]   m_axis_meta_tuser;
  logic         m_axis_meta_tlast;
  logic         m_axis_meta_tvalid;
  logic         m_axis_meta_tready;
  logic [15:0]  scan_out;

  // RUN CONTROL
  string       test;
  string       case_root;      // folder of the case folders
  string       stream;         // case played by test=stream
  logic [31:0] seed;
  logic        source_enable;
  logic        source_restart;
  logic        source_gaps;
  logic        sparse;         // lighter random stalls and gaps
  logic        sink_rewind;
  logic        value_random;
  logic        meta_random;
  logic        drain;
  logic        boundary_stalls;
  logic [10:0] boundary_left;
  logic [1:0]  boundary_kind;
  logic [31:0] boundary_index;
  logic        boundary_hold;
  logic        ready_blink;
  logic        value_stall;
  logic        meta_stall;
  logic [63:0] last_transfer;
  logic [63:0] watch_from;
  string       summary[$];     // printed at the end, so a failure's first lines are its diagnosis
  logic [159:0] spans [SPAN_CAPACITY];
  logic [63:0]  value_edges [CAPACITY];  // edge at which each value word was taken

  // SOURCE AND SINK STATUS
  logic [31:0] beat_count;
  logic [31:0] beats_taken;
  logic        source_done;
  logic [63:0] first_offer_cycle;
  logic        source_boundary;
  logic [31:0] boundary_count;
  logic [31:0] value_count;
  logic [31:0] value_taken;
  logic        value_complete;
  logic [63:0] value_last_cycle;
  logic [31:0] meta_count;
  logic [31:0] meta_taken;
  logic        meta_complete;
  logic [63:0] meta_last_cycle;

  // DESIGN
  pdec dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .m_axis_value_tdata  (m_axis_value_tdata),
    .m_axis_value_tkeep  (m_axis_value_tkeep),
    .m_axis_value_tlast  (m_axis_value_tlast),
    .m_axis_value_tvalid (m_axis_value_tvalid),
    .m_axis_value_tready (m_axis_value_tready),
    .m_axis_meta_tdata   (m_axis_meta_tdata),
    .m_axis_meta_tkeep   (m_axis_meta_tkeep),
    .m_axis_meta_tuser   (m_axis_meta_tuser),
    .m_axis_meta_tlast   (m_axis_meta_tlast),
    .m_axis_meta_tvalid  (m_axis_meta_tvalid),
    .m_axis_meta_tready  (m_axis_meta_tready),
    .scan_en             (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  // STIMULUS AND CHECKERS
  pdec_tb_source #(.CAPACITY(CAPACITY)) source (
    .clk               (clk),
    .cycle             (cycle),
    .enable            (source_enable),
    .restart           (source_restart),
    .gaps              (source_gaps),
    .sparse            (sparse),
    .seed              (seed),
    .tdata             (s_axis_tdata),
    .tkeep             (s_axis_tkeep),
    .tuser             (s_axis_tuser),
    .tlast             (s_axis_tlast),
    .tvalid            (s_axis_tvalid),
    .tready            (s_axis_tready),
    .beat_count        (beat_count),
    .beats_taken       (beats_taken),
    .done              (source_done),
    .first_offer_cycle (first_offer_cycle),
    .boundary          (source_boundary),
    .boundary_count    (boundary_count)
  );

  pdec_tb_value_sink #(.CAPACITY(CAPACITY)) value_sink (
    .clk          (clk),
    .cycle        (cycle),
    .judge        (judge),
    .rewind       (sink_rewind),
    .stall        (value_stall),
    .random_stall (value_random),
    .sparse       (sparse),
    .drain        (drain),
    .seed         (seed ^ 32'h5bd1e995),
    .tdata        (m_axis_value_tdata),
    .tkeep        (m_axis_value_tkeep),
    .tlast        (m_axis_value_tlast),
    .tvalid       (m_axis_value_tvalid),
    .tready       (m_axis_value_tready),
    .word_count   (value_count),
    .words_taken  (value_taken),
    .complete     (value_complete),
    .last_cycle   (value_last_cycle)
  );

  pdec_tb_meta_sink #(.CAPACITY(CAPACITY)) meta_sink (
    .clk          (clk),
    .cycle        (cycle),
    .judge        (judge),
    .rewind       (sink_rewind),
    .stall        (meta_stall),
    .random_stall (meta_random),
    .sparse       (sparse),
    .drain        (drain),
    .seed         (seed ^ 32'h27d4eb2f),
    .tdata        (m_axis_meta_tdata),
    .tkeep        (m_axis_meta_tkeep),
    .tuser        (m_axis_meta_tuser),
    .tlast        (m_axis_meta_tlast),
    .tvalid       (m_axis_meta_tvalid),
    .tready       (m_axis_meta_tready),
    .word_count   (meta_count),
    .words_taken  (meta_taken),
    .complete     (meta_complete),
    .last_cycle   (meta_last_cycle)
  );

  pdec_tb_axis_monitor #(
    .PORT("s_axis"), .DATA_BITS(256), .KEEP_BITS(32), .USER_BITS(1), .DESIGN_SENDS(1'b0)
  ) input_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .judge  (judge),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready)
  );

  pdec_tb_axis_monitor #(
    .PORT("m_axis_value"), .DATA_BITS(256), .KEEP_BITS(32), .USER_BITS(1), .DESIGN_SENDS(1'b1)
  ) value_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .judge  (judge),
    .cycle  (cycle),
    .tdata  (m_axis_value_tdata),
    .tkeep  (m_axis_value_tkeep),
    .tuser  (1'b0),
    .tlast  (m_axis_value_tlast),
    .tvalid (m_axis_value_tvalid),
    .tready (m_axis_value_tready)
  );

  pdec_tb_axis_monitor #(
    .PORT("m_axis_meta"), .DATA_BITS(128), .KEEP_BITS(16), .USER_BITS(4), .DESIGN_SENDS(1'b1)
  ) meta_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .judge  (judge),
    .cycle  (cycle),
    .tdata  (m_axis_meta_tdata),
    .tkeep  (m_axis_meta_tkeep),
    .tuser  (m_axis_meta_tuser),
    .tlast  (m_axis_meta_tlast),
    .tvalid (m_axis_meta_tvalid),
    .tready (m_axis_meta_tready)
  );

  // CLOCK
  initial begin
    real low_ns;
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // EDGE COUNT AND BOUNDARY STALLS
  // With boundary stalls the outputs are held when the last page before a
  // later chunk start begins to arrive, so that the next chunk's dictionary
  // page comes in behind a full pipeline. The value output is held at the
  // first such boundary, both outputs at the second, the meta output at the
  // third, and so on. After the hold, a held output is ready in only one
  // cycle of BOUNDARY_PACE for a while. The assembler then moves one step at
  // a time, so the last slots of a chunk can still be in its pipeline when a
  // chunk start on that chunk is taken.
  assign boundary_hold = boundary_left > 11'(BOUNDARY_SLOW)
                         || (boundary_left != 0 && boundary_left % 11'(BOUNDARY_PACE) != 0);
  assign value_stall = (boundary_hold && boundary_kind != 2'd2) || (ready_blink && cycle % READY_BLINK == 0);
  assign meta_stall = (boundary_hold && boundary_kind != 2'd0) || (ready_blink && cycle % READY_BLINK == 512);

  always @(posedge clk) begin
    cycle <= cycle + 64'd1;
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_value_tvalid && m_axis_value_tready)
        || (m_axis_meta_tvalid && m_axis_meta_tready))
      last_transfer <= cycle;

    if (source_restart) begin
      boundary_left <= '0;
      boundary_index <= '0;
    end else if (boundary_stalls && source_boundary) begin
      boundary_left <= 11'(BOUNDARY_STALL + BOUNDARY_SLOW);
      boundary_kind <= 2'(boundary_index % 3);
      boundary_index <= boundary_index + 32'd1;
    end else if (boundary_left != 0) begin
      boundary_left <= boundary_left - 11'd1;
    end
  end

  // VALUE WORD EDGES
  always @(posedge clk)
    if (m_axis_value_tvalid && m_axis_value_tready && value_taken < 32'(CAPACITY))
      value_edges[value_taken] <= cycle;

  // SEQUENCE
  // The run ends only at the end of the time step, so the caller is held
  // here to keep it from printing further lines.
  task automatic fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
    forever @(posedge clk);
  endtask

  // The sequence acts between edges, so that what it drives is sampled at
  // the next edge and what it reads is what that edge will sample.
  task automatic wait_edge();
    @(negedge clk);
    if (cycle - (last_transfer > watch_from ? last_transfer : watch_from) > 64'(SILENCE_LIMIT))
      fail($sformatf("watchdog: no transfer for %0d cycles; input beats %0d of %0d, value words %0d of %0d, meta words %0d of %0d",
                     SILENCE_LIMIT, beats_taken, beat_count, value_taken, value_count, meta_taken, meta_count));
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  endtask

  task automatic load_case(input string name);
    string problem;
    source.load({case_root, name, "/input.hex"}, problem);
    if (problem == "")
      value_sink.load({case_root, name, "/value.hex"}, problem);
    if (problem == "")
      meta_sink.load({case_root, name, "/meta.hex"}, problem);
    if (problem != "")
      fail({"case ", name, ": ", problem});
  endtask

  // A count file holds one non-zero count. With optional set, a missing file gives 0.
  task automatic read_count(input string name, input string file_name, input bit optional, output longint count);
    logic [63:0] lines [2];
    string       path;
    int          file;
    path = {case_root, name, "/", file_name};
    file = $fopen(path, "r");
    count = 0;
    if (file == 0) begin
      if (!optional)
        fail({"cannot open ", path});
      return;
    end
    $fclose(file);
    lines[0] = '1;
    lines[1] = '1;
    $readmemh(path, lines);
    if (lines[0] == '1 || lines[0] == 0 || lines[1] != '1)
      fail({path, " must hold exactly one non-zero count"});
    count = longint'(lines[0]);
  endtask

  // A spans file is optional. Each line holds page, block, first and last
  // value word, limit and budget, in fields of 16, 16, 32, 32, 32 and 32 bits.
  task automatic read_spans(input string name, output int count);
    string path;
    int    file;
    path = {case_root, name, "/spans.hex"};
    count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    $fclose(file);
    foreach (spans[index])
      spans[index] = '1;
    $readmemh(path, spans);
    if (spans[0] == '1 || spans[0] == 0 || spans[0] >= 160'(SPAN_CAPACITY))
      fail({path, ": count line missing, zero or above the bench's lines"});
    count = int'(spans[0]);
    if (count + 1 < SPAN_CAPACITY && spans[count + 1] != '1)
      fail($sformatf("%s holds more lines than its count of %0d", path, count));
    for (int index = 1; index <= count; index++)
      if (spans[index] == '1 || spans[index][95:64] <= spans[index][127:96] || spans[index][95:64] >= value_count)
        fail($sformatf("%s: span %0d is missing or names no value words of the case", path, index - 1));
  endtask

  // A span takes the cycles between the edges of its first and last value
  // words. Each span is held to its limit, and the spans of a page so far to
  // the budget of the last one. Every miss is printed before the case fails.
  task automatic check_spans(input string name, input int count);
    logic [15:0] page;
    logic [15:0] block;
    logic [31:0] first_word;
    logic [31:0] last_word;
    logic [31:0] limit;
    logic [31:0] budget;
    logic [15:0] previous_page;
    longint      cycles;
    longint      page_cycles;
    bit          page_over;
    int          spans_over;
    int          pages_over;
    longint      worst_excess;
    string       worst;

    spans_over = 0;
    pages_over = 0;
    page_cycles = 0;
    page_over = 1'b0;
    previous_page = '1;
    worst_excess = 0;
    worst = "";
    for (int index = 1; index <= count; index++) begin
      {page, block, first_word, last_word, limit, budget} = spans[index];
      if (page != previous_page) begin
        page_cycles = 0;
        page_over = 1'b0;
      end
      previous_page = page;
      cycles = longint'(value_edges[last_word]) - longint'(value_edges[first_word]);
      page_cycles += cycles;

      if (cycles > longint'(limit)) begin
        spans_over++;
        $display("case %s: page %0d block %0d takes %0d cycles (value words %0d to %0d), over its limit of %0d",
                 name, page, block, cycles, first_word, last_word, limit);
      end
      if (page_cycles > longint'(budget) && !page_over) begin
        pages_over++;
        page_over = 1'b1;
        $display("case %s: page %0d blocks up to %0d take %0d cycles, over their budget of %0d",
                 name, page, block, page_cycles, budget);
      end
      if (index == 1 || cycles - longint'(limit) > worst_excess) begin
        worst_excess = cycles - longint'(limit);
        worst = $sformatf("%0d cycles against %0d at page %0d block %0d", cycles, limit, page, block);
      end
    end

    if (spans_over != 0 || pages_over != 0)
      fail($sformatf("case %s: %0d of %0d block spans over their limits and %0d pages over their budgets, worst %s",
                     name, spans_over, count, pages_over, worst));
    summary.push_back($sformatf("case %s: %0d block spans within their limits, worst %s", name, count, worst));
  endtask

  // rst_n is sampled low on the next RESET_EDGES edges. The source and sinks
  // are rewound, and a case loaded, after the fifth of them, when no transfer
  // may complete any more. With late_offer the first beat is offered on the
  // first edge at which the design may take it, else from the first edge
  // after release.
  task automatic reset_design(input string load_name, input bit late_offer);
    rst_n = 1'b0;
    repeat (3) wait_edge();
    judge = 1'b1;
    repeat (2) wait_edge();
    if (load_name != "")
      load_case(load_name);
    source_restart = 1'b1;
    source_enable = 1'b0;
    sink_rewind = 1'b1;
    wait_edge();
    source_restart = 1'b0;
    sink_rewind = 1'b0;
    repeat (RESET_EDGES - 6) wait_edge();
    rst_n = 1'b1;
    watch_from = cycle;
    if (late_offer) begin
      repeat (3) wait_edge();
    end
    source_enable = 1'b1;
  endtask

  // Waits for every expected word, then drains: any further word fails in its sink.
  // A case with a cycle limit fails as soon as its last output transfer can
  // no longer come within the limit, counted as the measured cycles are.
  task automatic finish_case(input string name, input longint limit, output longint measured);
    longint ideal;
    string  pace;

    while (!(source_done && value_complete && meta_complete)) begin
      wait_edge();
      if (limit != 0 && beats_taken != 0 && !(source_done && value_complete && meta_complete)
          && longint'(cycle - first_offer_cycle) + 1 > limit)
        fail({$sformatf("case %s: not done within its limit of %0d cycles from the first input beat; ", name, limit),
              $sformatf("input beats %0d of %0d, value words %0d of %0d, meta words %0d of %0d",
                        beats_taken, beat_count, value_taken, value_count, meta_taken, meta_count)});
    end
    measured = longint'(value_last_cycle > meta_last_cycle ? value_last_cycle : meta_last_cycle)
               - longint'(first_offer_cycle) + 1;
    pace = "";
    if (limit != 0) begin
      read_count(name, "ideal.hex", 1'b0, ideal);
      pace = $sformatf(", limit %0d, ideal %0d (%0.2f%%)", limit, ideal, 100.0 * real'(ideal) / real'(measured));
    end
    drain = 1'b1;
    repeat (DRAIN_CYCLES) wait_edge();
    drain = 1'b0;
    summary.push_back($sformatf("case %s%s: %0d beats, %0d value words, %0d meta words in %0d cycles%s",
                                name, sparse ? " (sparse stalls)" : "", beat_count, value_count, meta_count,
                                measured, pace));
  endtask

  // Stalls and gaps would void a cycle limit or a block span, so only a run
  // without them reads either. Spans are read once the case's value words are
  // loaded, so that each can be checked against them.
  task automatic play_case(input string name, input bit late_offer, output longint measured);
    longint limit;
    int     span_count;
    bit     paced;
    limit = 0;
    span_count = 0;
    paced = !(value_random || meta_random || source_gaps || boundary_stalls || ready_blink);
    if (paced)
      read_count(name, "limit.hex", 1'b1, limit);
    reset_design(name, late_offer);
    if (paced)
      read_spans(name, span_count);
    if (boundary_stalls && boundary_count == 0)
      fail({"case ", name, " has no chunk start after a page, so no boundary stall can be applied"});
    if (boundary_stalls)
      summary.push_back($sformatf("case %s: outputs stalled at %0d chunk boundaries", name, boundary_count));
    finish_case(name, limit, measured);
    if (span_count != 0)
      check_spans(name, span_count);
  endtask

  // Mid-traffic resets: while input beats stream at full rate, while value
  // words leave and while meta words leave. Words seen before each reset are
  // checked as a prefix of the expected words, and the case is then replayed
  // from its first beat. The last replay must match in full.
  task automatic reset_run(input string name, output longint measured);
    int streak;

    reset_design(name, 1'b0);
    streak = 0;
    do begin
      wait_edge();
      streak = (s_axis_tvalid && s_axis_tready) ? streak + 1 : 0;
      if (source_done)
        fail("reset run: the input never streamed at full rate in the middle of the case");
    end while (!(streak >= 4 && beats_taken >= beat_count / 4));
    $display("reset while input beats stream, after %0d of %0d beats", beats_taken, beat_count);
    reset_design("", 1'b0);

    do begin
      wait_edge();
      if (value_complete)
        fail("reset run: the value words ended before the reset point");
    end while (!(m_axis_value_tvalid && m_axis_value_tready && value_taken >= value_count / 4));
    $display("reset while value words leave, after %0d of %0d words", value_taken, value_count);
    reset_design("", 1'b0);

    do begin
      wait_edge();
      if (meta_complete)
        fail("reset run: the meta words ended before the reset point");
    end while (!(m_axis_meta_tvalid && m_axis_meta_tready && meta_taken >= meta_count / 4));
    $display("reset while meta words leave, after %0d of %0d words", meta_taken, meta_count);
    reset_design("", 1'b0);

    finish_case(name, 0, measured);
  endtask

  initial begin
    string  cases[$];
    string  directed[$] = '{"nesting", "dictionary", "delta", "v2", "errors", "config"};
    longint measured;
    longint total;
    longint ideal;
    bit     late_offer;

    rst_n = 1'b0;
    judge = 1'b0;
    cycle = '0;
    last_transfer = '0;
    watch_from = '0;
    source_enable = 1'b0;
    source_restart = 1'b0;
    source_gaps = 1'b0;
    sparse = 1'b0;
    sink_rewind = 1'b0;
    value_random = 1'b0;
    meta_random = 1'b0;
    drain = 1'b0;
    boundary_stalls = 1'b0;
    boundary_left = '0;
    boundary_kind = '0;
    boundary_index = '0;
    ready_blink = 1'b0;
    seed = 32'd1;
    total = 0;
    ideal = 0;
    late_offer = 1'b0;

    if (!$value$plusargs("test=%s", test))
      fail("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    case_root = "tests/cases/";
    void'($value$plusargs("case_root=%s", case_root));

    case (test)
      "workload", "virus": begin
        cases = '{test};
        late_offer = 1'b1;
      end
      "stream": begin
        if (!$value$plusargs("stream=%s", stream))
          fail("test=stream needs +stream=NAME, a case folder under +case_root=");
        cases = '{stream};
        late_offer = 1'b1;
      end
      "nesting", "v2":
        cases = '{test};
      "delta":
        cases = '{"delta", "delta_pace", "delta_header_pace", "delta_block_pace", "delta_int64_pace",
                  "delta_int64_block_pace", "delta_wide_header_pace"};
      "delta_six_lanes":
        cases = '{"delta_six_lane_walk_pace", "delta_six_lane_pace", "delta_six_lane_block_pace",
                  "delta_six_lane_wide_header_pace", "delta_six_lane_int64_pace"};
      "errors":
        cases = '{"errors", "header_fields", "failed_pace", "discarded_pace"};
      "reset":
        cases = '{"nesting"};
      "dictionary": begin
        cases = '{"dictionary", "dictionary_queue", "long_chunk"};
        boundary_stalls = 1'b1;
      end
      "config": begin
        cases = '{test};
        boundary_stalls = 1'b1;
      end
      "stall_value": begin
        cases = directed;
        value_random = 1'b1;
      end
      "stall_meta": begin
        cases = directed;
        meta_random = 1'b1;
      end
      "stall_both": begin
        cases = directed;
        value_random = 1'b1;
        meta_random = 1'b1;
        source_gaps = 1'b1;
      end
      default:
        fail({"unknown test ", test});
    endcase
    if (test == "workload")
      read_count("workload", "ideal.hex", 1'b0, ideal);

    // The virus drops each tready for one cycle in 1024, so that these
    // inputs toggle too without slowing the outputs.
    ready_blink = test == "virus";

    // Runs with random stalls play each case twice, with heavy and with
    // sparse stalls.
    if (test == "reset") begin
      reset_run(cases[0], total);
    end else begin
      foreach (cases[index]) begin
        play_case(cases[index], late_offer, measured);
        total += measured;
        if (value_random || meta_random) begin
          sparse = 1'b1;
          play_case(cases[index], late_offer, measured);
          total += measured;
          sparse = 1'b0;
        end
      end
    end

    $display("test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);
    foreach (summary[index])
      $display("%s", summary[index]);
    $display("FIGURE cycles %0d", total);
    if (test == "workload")
      $display("FIGURE throughput_pct %0.2f", 100.0 * real'(ideal) / real'(total));
    $display("BENCH PASS");
    $finish;
  end

endmodule
