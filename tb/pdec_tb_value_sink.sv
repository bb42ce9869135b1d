// Value stream sink that compares every word taken with the case's expected words.
module pdec_tb_value_sink #(
  parameter int CAPACITY = 65536
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         judge,
  input  logic         rewind,        // start the expected words again from the first
  input  logic         stall,
  input  logic         random_stall,
  input  logic         sparse,        // random stalls in one cycle of eight instead of every other
  input  logic         drain,         // ready in every cycle, over any stall
  input  logic [31:0]  seed,

  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,

  output logic [31:0]  word_count,
  output logic [31:0]  words_taken,
  output logic         complete,
  output logic [63:0]  last_cycle
);

  // A repeat line (tag 1 in bits 295:292) gives the number of further copies
  // of the word above it. Loading moves the words up over the repeat lines
  // and keeps each word's copies in repeats[].
  logic [295:0] words [CAPACITY];
  logic [31:0]  repeats [CAPACITY];
  int           entry;                // word of the file being compared
  logic [31:0]  copy;                 // copies of it taken so far
  logic [31:0]  chunk;
  logic [31:0]  random;
  logic [8:0]   stall_left;
  logic [295:0] expected;

  initial begin
    tready = 1'b0;
    word_count = '0;
    words_taken = '0;
    last_cycle = '0;
    entry = 0;
    copy = '0;
    chunk = '0;
    random = 32'h1;
    stall_left = '0;
  end

  assign complete = words_taken == word_count;
  assign expected = words[entry + 1];

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic fail(input string reason);
    $display("value stream: %s at edge %0d", reason, cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  // CASE LOADING
  task automatic load(input string path, output string problem);
    int file;
    int line_count;
    int kept;

    problem = "";
    file = $fopen(path, "r");
    if (file == 0) begin
      problem = $sformatf("cannot open %s", path);
      return;
    end
    $fclose(file);

    foreach (words[index])
      words[index] = '1;
    $readmemh(path, words);
    if (words[0] == '1 || words[0] >= 296'(CAPACITY)) begin
      problem = $sformatf("%s: count line missing or above the bench's %0d lines", path, CAPACITY - 1);
      return;
    end
    line_count = int'(words[0][31:0]);
    if (line_count + 1 < CAPACITY && words[line_count + 1] != '1) begin
      problem = $sformatf("%s holds more lines than its count of %0d", path, line_count);
      return;
    end

    kept = 0;
    word_count = '0;
    for (int index = 1; index <= line_count; index++) begin
      if (words[index][295:292] == 4'd1 && kept != 0 && words[index][291:32] == '0 && words[index][31:0] != 0) begin
        repeats[kept - 1] += words[index][31:0];
        word_count += words[index][31:0];
      end else if (words[index] == '1 || words[index][295:292] != 4'd0 || words[index][291:288] > 4'd1) begin
        problem = $sformatf("%s: line %0d is missing or malformed", path, index - 1);
        return;
      end else begin
        words[kept + 1] = words[index];
        repeats[kept] = '0;
        kept++;
        word_count += 32'd1;
      end
    end
  endtask

  // BACK-PRESSURE
  // Random mode is ready in half the cycles (seven in eight when sparse),
  // with a stall of 16 to 271 cycles starting about once in 512 cycles.
  always @(posedge clk) begin
    random <= rewind ? (seed | 32'h1) : next_random(random);
    if (drain) begin
      tready <= 1'b1;
      stall_left <= '0;
    end else if (stall) begin
      tready <= 1'b0;
    end else if (random_stall) begin
      if (stall_left != 0) begin
        stall_left <= stall_left - 9'd1;
        tready <= 1'b0;
      end else if (random[8:0] == 9'd0) begin
        stall_left <= 9'd16 + 9'(random[16:9]);
        tready <= 1'b0;
      end else begin
        tready <= sparse ? random[22:20] != 3'd0 : random[20];
      end
    end else begin
      tready <= 1'b1;
    end
  end

  // COMPARISON
  always @(posedge clk) begin
    if (rewind) begin
      words_taken <= '0;
      entry <= 0;
      copy <= '0;
      chunk <= '0;
    end else if (judge && tvalid && tready) begin
      if (words_taken >= word_count)
        fail($sformatf("word beyond the %0d expected words of the case (tkeep %h tlast %0d)",
                       word_count, tkeep, tlast));
      else if (tkeep != expected[287:256] || tlast != expected[288])
        fail($sformatf("word %0d (chunk %0d) mismatch: expected tkeep %h tlast %0d, got tkeep %h tlast %0d",
                       words_taken, chunk, expected[287:256], expected[288], tkeep, tlast));
      else if (tdata != expected[255:0]) begin
        for (int index = 0; index < 32; index++)
          if (tdata[8*index +: 8] != expected[8*index +: 8]) begin
            $display("value stream: word %0d (chunk %0d) data mismatch from byte %0d: expected %h, got %h",
                     words_taken, chunk, index, expected[8*index +: 8], tdata[8*index +: 8]);
            break;
          end
        $display("  expected %h", expected[255:0]);
        $display("  got      %h", tdata);
        fail("data mismatch");
      end
      words_taken <= words_taken + 32'd1;
      if (copy == repeats[entry]) begin
        entry <= entry + 1;
        copy <= '0;
      end else begin
        copy <= copy + 32'd1;
      end
      last_cycle <= cycle;
      if (tlast)
        chunk <= chunk + 32'd1;
    end
  end

endmodule
