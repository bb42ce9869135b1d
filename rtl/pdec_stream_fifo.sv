// Small FIFO of clock-gated entries with its oldest word in a head register, filled on the writer's credit.
module pdec_stream_fifo #(
  parameter int DEPTH      = 4,
  parameter int WIDTH      = 8,
  parameter bit LATE_READY = 1'b0   // read_ready comes too late for the head's clock gate
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         gate_reset,
  input  logic                         scan_en,
  input  logic                         write_early,   // high in every cycle that write_valid can be, from registers
  input  logic                         write_valid,
  input  logic [WIDTH-1:0]             write_data,
  output logic                         read_valid,
  input  logic                         read_ready,
  output logic [WIDTH-1:0]             read_data,
  output logic [$clog2(DEPTH + 1)-1:0] count
);

  localparam int BODY         = DEPTH - 1;
  localparam int BODY_ENTRIES = (BODY > 0) ? BODY : 1;
  localparam int POINTER_BITS = (BODY > 1) ? $clog2(BODY) : 1;

  // HEAD
  // The oldest word sits in its own register, so the reader sees flops.
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             head_clock;
  logic             head_load;
  logic             head_open;      // the head may load in this cycle
  logic             head_take;      // the head loads when its clock runs
  logic             pop;

  // BODY
  logic [BODY_ENTRIES-1:0][WIDTH-1:0] body;
  logic [POINTER_BITS-1:0]    write_pointer;
  logic [POINTER_BITS-1:0]    read_pointer;
  logic [$clog2(DEPTH):0]     body_count;
  logic                       body_empty;
  logic                       body_full;
  logic                       body_write;
  logic                       body_read;

  assign read_valid = head_valid;
  assign read_data  = head_data;
  assign pop        = head_valid && read_ready;
  assign body_empty = (body_count == '0);
  assign body_full  = (body_count == ($clog2(DEPTH) + 1)'(BODY));
  assign head_load  = !head_valid || pop;
  assign body_read  = head_load && !body_empty;
  assign body_write = write_valid && !(head_load && body_empty);
  assign count      = ($clog2(DEPTH + 1))'(head_valid) + ($clog2(DEPTH + 1))'(body_count);

  // A late ready holds the head on the data side. Otherwise the gate opens
  // for a load, and a word that does not come leaves the head invalid.
  if (LATE_READY) begin : ready_on_data
    assign head_open = write_early || !body_empty;
    assign head_take = head_load || reset;
  end else begin : ready_on_gate
    assign head_open = head_load && (write_early || !body_empty);
    assign head_take = 1'b1;
  end

  pdec_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_open || gate_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_take) begin
      head_data <= body_empty ? write_data : body[read_pointer];
    end
  end

  // A FIFO of depth 1 is its head alone.
  if (BODY == 0) begin : no_body
    assign body = '0;
  end

  // The entry at the write pointer is free unless the body is full, so it
  // takes the write data whenever a write may come. A word that goes to the
  // head instead leaves the pointer where it is, and the entry is written
  // again before it is read.
  for (genvar i = 0; i < BODY; i++) begin : slot
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    pdec_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((write_early && !body_full && (write_pointer == POINTER_BITS'(i))) || gate_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign body[i] = stored;
  end

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(BODY_ENTRIES - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + POINTER_BITS'(1);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      body_count    <= '0;
    end else begin
      if (head_load) begin
        head_valid <= write_valid || !body_empty;
      end
      if (body_write) begin
        write_pointer <= advance(write_pointer);
      end
      if (body_read) begin
        read_pointer <= advance(read_pointer);
      end
      if (body_write && !body_read) begin
        body_count <= body_count + 1'b1;
      end else if (body_read && !body_write) begin
        body_count <= body_count - 1'b1;
      end
    end
  end

endmodule
