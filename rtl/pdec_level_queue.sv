// Repetition and definition level queues.
module pdec_level_queue #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  // REPETITION LEVELS
  input  logic                 rep_in_valid,
  output logic                 rep_in_ready,
  input  logic [2:0]           rep_in_count,
  input  logic [LANES*16-1:0]  rep_in_items,
  input  logic                 rep_in_last,
  input  logic [7:0]           rep_in_end_code,
  output logic [LANES*4-1:0]   rep_levels,
  output logic [2:0]           rep_count,
  output logic                 rep_end,
  output logic [7:0]           rep_end_code,
  input  logic [2:0]           rep_pop,
  input  logic                 rep_page_done,

  // DEFINITION LEVELS
  input  logic                 def_in_valid,
  output logic                 def_in_ready,
  input  logic [2:0]           def_in_count,
  input  logic [LANES*16-1:0]  def_in_items,
  input  logic                 def_in_last,
  input  logic [7:0]           def_in_end_code,
  output logic [LANES*4-1:0]   def_levels,
  output logic [2:0]           def_count,
  output logic                 def_end,
  output logic [7:0]           def_end_code,
  input  logic [2:0]           def_pop,
  input  logic                 def_page_done
);

  pdec_level_fifo #(
    .LANES (LANES)
  ) repetition (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (rep_in_valid),
    .in_ready    (rep_in_ready),
    .in_count    (rep_in_count),
    .in_items    (rep_in_items),
    .in_last     (rep_in_last),
    .in_end_code (rep_in_end_code),
    .levels      (rep_levels),
    .count       (rep_count),
    .page_end    (rep_end),
    .end_code    (rep_end_code),
    .pop         (rep_pop),
    .page_done   (rep_page_done)
  );

  pdec_level_fifo #(
    .LANES (LANES)
  ) definition (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (def_in_valid),
    .in_ready    (def_in_ready),
    .in_count    (def_in_count),
    .in_items    (def_in_items),
    .in_last     (def_in_last),
    .in_end_code (def_in_end_code),
    .levels      (def_levels),
    .count       (def_count),
    .page_end    (def_end),
    .end_code    (def_end_code),
    .pop         (def_pop),
    .page_done   (def_page_done)
  );

endmodule
