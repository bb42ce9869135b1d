// Value lane with its own dictionary copy.
module pdec_value_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_reset,
  input  logic        scan_en,

  input  logic        item_valid,
  input  logic        item_is_index,
  input  logic        item_wide,
  input  logic [63:0] item,

  input  logic        dictionary_write_valid,
  input  logic [7:0]  dictionary_write_address,
  input  logic        dictionary_valid,
  input  logic [9:0]  dictionary_entries,

  output logic        out_valid,
  output logic [63:0] out_value,
  output logic [1:0]  out_error
);

  localparam logic [1:0] DICT_INDEX = 2'd1;
  localparam logic [1:0] NO_DICT    = 2'd2;

  // INDEX REGISTER
  logic        index_valid;
  logic        index_is_index;
  logic        index_wide;
  logic        index_write;
  logic [7:0]  index_write_address;
  logic [63:0] index_item;
  logic        index_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
      index_write <= 1'b0;
    end else begin
      index_valid <= item_valid;
      index_write <= dictionary_write_valid;
    end
  end

  pdec_clock_gate index_gate (
    .clk         (clk),
    .enable      (item_valid | dictionary_write_valid | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  always_ff @(posedge index_clock) begin
    index_is_index      <= item_is_index;
    index_wide          <= item_wide;
    index_write_address <= dictionary_write_address;
    index_item          <= item;
  end

  // DICTIONARY COPY
  logic        read_request;
  logic [7:0]  memory_address;
  logic [63:0] read_data;
  logic [1:0]  index_error;

  assign read_request = index_valid & index_is_index;
  assign memory_address = index_write ? index_write_address
                        : index_wide ? index_item[7:0] : index_item[8:1];

  pdec_sram_256x64 dictionary (
    .clk          (clk),
    .enable       (read_request | index_write),
    .write_enable (index_write),
    .address      (memory_address),
    .write_data   (index_item),
    .read_data    (read_data)
  );

  always_comb begin
    if (!dictionary_valid) begin
      index_error = NO_DICT;
    end else if (index_item[15:0] >= {6'd0, dictionary_entries}) begin
      index_error = DICT_INDEX;
    end else begin
      index_error = 2'd0;
    end
  end

  // SRAM OUTPUT STAGE
  logic        read_valid;
  logic        value_valid;
  logic        read_wide;
  logic        read_half;
  logic [1:0]  read_error;
  logic        value_wide;
  logic [63:0] value_item;
  logic        value_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid  <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      read_valid  <= read_request;
      value_valid <= index_valid & ~index_is_index;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_wide  <= index_wide;
      read_half  <= index_item[0];
      read_error <= index_error;
    end
  end

  pdec_clock_gate value_gate (
    .clk         (clk),
    .enable      ((index_valid & ~index_is_index) | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    value_wide <= index_wide;
    value_item <= index_item;
  end

  // LANE REGISTER
  // The SRAM output is taken only in the cycle after its read, because the
  // macro drives unknown data after an edge without an access.
  logic [63:0] lane_value;
  logic        lane_clock;

  always_comb begin
    if (read_valid) begin
      if (read_error != 2'd0) begin
        lane_value = 64'd0;
      end else if (read_wide) begin
        lane_value = read_data;
      end else begin
        lane_value = {32'd0, read_half ? read_data[63:32] : read_data[31:0]};
      end
    end else begin
      lane_value = value_wide ? value_item : {32'd0, value_item[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_valid | value_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid | value_valid) begin
      out_error <= read_valid ? read_error : 2'd0;
    end
  end

  pdec_clock_gate lane_gate (
    .clk         (clk),
    .enable      (read_valid | value_valid | gate_reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    out_value <= lane_value;
  end

endmodule
