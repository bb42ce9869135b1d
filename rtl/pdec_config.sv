// Configuration packet decoder that holds the ingress view of the open column chunk.
module pdec_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_reset,
  input  logic        scan_en,

  input  logic        config_early,     // high in every cycle that config_valid can be, from registers
  input  logic        config_valid,
  input  logic [95:0] config_data,
  output logic [63:0] config_descriptor,
  output logic        chunk_open,
  output logic [63:0] descriptor
);

  // FIELDS
  logic [7:0]      opcode;
  logic [7:0]      physical_type;
  logic [7:0]      max_rep;
  logic [7:0]      max_def;
  logic [3:0][7:0] list_def;       // list level k at index k - 1
  logic [3:0][7:0] elem_def;

  assign opcode        = config_data[7:0];
  assign physical_type = config_data[15:8];
  assign max_rep       = config_data[23:16];
  assign max_def       = config_data[31:24];
  assign list_def      = config_data[63:32];
  assign elem_def      = config_data[95:64];

  // LEGALITY
  logic       type_legal;
  logic       levels_legal;
  logic [7:0] top_elem_def;

  assign type_legal = (physical_type == 8'd1) || (physical_type == 8'd2) ||
                      (physical_type == 8'd4) || (physical_type == 8'd5);

  always_comb begin
    levels_legal = (max_rep <= 8'd4) && (max_def <= 8'd15);
    top_elem_def = 8'd0;
    for (int k = 1; k <= 4; k++) begin
      if (max_rep >= 8'(k)) begin
        if (list_def[k - 1] < top_elem_def) begin
          levels_legal = 1'b0;
        end
        if (list_def[k - 1] >= elem_def[k - 1]) begin
          levels_legal = 1'b0;
        end
        top_elem_def = elem_def[k - 1];
      end
    end
    if (top_elem_def > max_def) begin
      levels_legal = 1'b0;
    end
  end

  // PACKED DESCRIPTOR
  always_comb begin
    config_descriptor         = '0;
    config_descriptor[3:0]    = physical_type[3:0];
    config_descriptor[6:4]    = max_rep[2:0];
    config_descriptor[10:7]   = max_def[3:0];
    for (int k = 0; k < 4; k++) begin
      config_descriptor[11 + 4 * k +: 4] = config_data[32 + 8 * k +: 4];
      config_descriptor[27 + 4 * k +: 4] = config_data[64 + 8 * k +: 4];
    end
    config_descriptor[43]     = !(type_legal && levels_legal);
  end

  // CHUNK STATE
  logic chunk_start;
  logic chunk_end;
  logic descriptor_clock;

  assign chunk_start = config_valid && (opcode == 8'd1);
  assign chunk_end   = config_valid && (opcode == 8'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_open <= 1'b0;
    end else if (chunk_start) begin
      chunk_open <= 1'b1;
    end else if (chunk_end) begin
      chunk_open <= 1'b0;
    end
  end

  // The opcode arrives through the skid mux, so the gate opens for any
  // packet start and the start itself holds the descriptor.
  pdec_clock_gate descriptor_gate (
    .clk         (clk),
    .enable      (config_early || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    if (chunk_start || reset) begin
      descriptor <= config_descriptor;
    end
  end

endmodule
