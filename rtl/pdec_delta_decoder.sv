// Delta running sum over lane groups.
module pdec_delta_decoder #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                gate_reset,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [2:0]          in_count,
  input  logic [LANES*64-1:0] in_values,
  input  logic [63:0]         in_min_delta,
  input  logic                in_accumulate,
  input  logic                in_write,
  input  logic                in_dictionary_end,
  input  logic [9:0]          in_aux,
  input  logic                in_wide,
  input  logic                in_last,
  input  logic [7:0]          in_end_code,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [2:0]          out_count,
  output logic [LANES*64-1:0] out_values,
  output logic                out_write,
  output logic                out_dictionary_end,
  output logic [9:0]          out_aux,
  output logic                out_wide,
  output logic                out_last,
  output logic [7:0]          out_end_code
);

  // HANDSHAKE
  logic prefix_valid;
  logic sum_take;
  logic prefix_move;
  logic prefix_load;

  assign sum_take = ~out_valid | out_ready;
  assign prefix_move = prefix_valid & sum_take;
  assign in_ready = ~prefix_valid | prefix_move;
  assign prefix_load = in_valid & in_ready;

  // OFFSET AND PREFIX STAGE
  // Lane j gets the sum of deltas 0 .. j plus (j + 1) times the block minimum,
  // so the next stage only adds the carried value. Groups that do not
  // accumulate (plain values, dictionary words, a page's first value) keep
  // their own value. That choice is made after the sum, because the flag
  // fans out to every lane and would otherwise lead the adder trees.
  logic [63:0] prefix_sum [LANES];

  for (genvar j = 0; j < LANES; j++) begin : lane_prefix
    localparam int MULTIPLE = j + 1;
    localparam int MINIMUM_TERMS = (MULTIPLE & 1) + ((MULTIPLE >> 1) & 1) + ((MULTIPLE >> 2) & 1);
    localparam int OPERANDS = MULTIPLE + MINIMUM_TERMS;

    logic [OPERANDS*64-1:0] operands;
    logic [63:0]            tree_sum;

    always_comb begin
      int slot;
      slot = 0;
      for (int i = 0; i <= j; i++) begin
        operands[64*slot +: 64] = in_values[64*i +: 64];
        slot++;
      end
      for (int b = 0; b < 3; b++) begin
        if (((MULTIPLE >> b) & 1) != 0) begin
          operands[64*slot +: 64] = in_min_delta << b;
          slot++;
        end
      end
    end

    pdec_sum_tree #(
      .OPERANDS (OPERANDS),
      .WIDTH    (64)
    ) tree (
      .operands (operands),
      .sum      (tree_sum)
    );

    assign prefix_sum[j] = in_accumulate ? tree_sum : in_values[64*j +: 64];
  end

  logic [2:0]          prefix_count;
  logic [LANES*64-1:0] prefix_values;
  logic                prefix_accumulate;
  logic                prefix_write;
  logic                prefix_dictionary_end;
  logic [9:0]          prefix_aux;
  logic                prefix_wide;
  logic                prefix_last;
  logic [7:0]          prefix_end_code;
  logic                prefix_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefix_valid <= 1'b0;
    end else if (in_ready) begin
      prefix_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_load) begin
      prefix_count          <= in_count;
      prefix_accumulate     <= in_accumulate;
      prefix_write          <= in_write;
      prefix_dictionary_end <= in_dictionary_end;
      prefix_aux            <= in_aux;
      prefix_wide           <= in_wide;
      prefix_last           <= in_last;
      prefix_end_code       <= in_end_code;
    end
  end

  pdec_clock_gate prefix_gate (
    .clk         (clk),
    .enable      (prefix_load | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (prefix_clock)
  );

  always_ff @(posedge prefix_clock) begin
    for (int j = 0; j < LANES; j++) begin
      prefix_values[64*j +: 64] <= prefix_sum[j];
    end
  end

  // RUNNING SUM STAGE
  // The carried value is the last lane of the group in the output register,
  // which is always the page's previous group because the register loads only
  // when a group moves in. Its select is decoded a cycle ahead, from the next
  // state of both stages, to keep the loop down to one mux and one adder.
  logic [LANES-1:0] carry_select;
  logic [63:0]      carried;
  logic [2:0]       out_count_next;
  logic             accumulate_next;
  logic [63:0]      running_sum [LANES];
  logic             sum_clock;

  assign out_count_next = prefix_move ? prefix_count : out_count;
  assign accumulate_next = prefix_load ? in_accumulate : prefix_accumulate;

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_select <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        carry_select[j] <= accumulate_next & (out_count_next == 3'(j + 1));
      end
    end
  end

  always_comb begin
    carried = 64'd0;
    for (int j = 0; j < LANES; j++) begin
      carried = carried | (carry_select[j] ? out_values[64*j +: 64] : 64'd0);
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      running_sum[j] = carried + prefix_values[64*j +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_count <= 3'd0;
    end else begin
      if (sum_take) begin
        out_valid <= prefix_valid;
      end
      if (prefix_move) begin
        out_count <= prefix_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefix_move) begin
      out_write          <= prefix_write;
      out_dictionary_end <= prefix_dictionary_end;
      out_aux            <= prefix_aux;
      out_wide           <= prefix_wide;
      out_last           <= prefix_last;
      out_end_code       <= prefix_end_code;
    end
  end

  pdec_clock_gate sum_gate (
    .clk         (clk),
    .enable      (prefix_move | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int j = 0; j < LANES; j++) begin
      out_values[64*j +: 64] <= running_sum[j];
    end
  end

endmodule
