// Ping-pong page buffer with a flop head store and two SRAM slices in each half.
module pdec_page_buffer (
  input  logic          clk,
  input  logic          reset,
  input  logic          gate_reset,
  input  logic          scan_en,

  // WRITE PORT
  input  logic          head_write_valid,
  input  logic          head_write_half,
  input  logic [1:0]    head_write_beat,
  input  logic [255:0]  head_write_data,
  input  logic          sram_write_valid,
  input  logic          sram_write_half,
  input  logic [7:0]    sram_write_address,
  input  logic [255:0]  sram_write_data,

  // READ PORT
  input  logic          read_valid,
  input  logic          read_half,
  input  logic [8:0]    read_word,
  output logic          read_data_valid,
  output logic [255:0]  read_data,

  // HEAD STORES
  output logic [1023:0] head_bytes_0,
  output logic [1023:0] head_bytes_1
);

  // HEAD STORES
  logic [1:0][3:0][255:0] head_store;

  for (genvar h = 0; h < 2; h++) begin : head_half
    for (genvar b = 0; b < 4; b++) begin : head_beat
      logic         beat_clock;
      logic [255:0] stored;

      pdec_clock_gate beat_gate (
        .clk         (clk),
        .enable      ((head_write_valid && (head_write_half == 1'(h)) && (head_write_beat == 2'(b))) || gate_reset),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        stored <= head_write_data;
      end

      assign head_store[h][b] = stored;
    end
  end

  assign head_bytes_0 = head_store[0];
  assign head_bytes_1 = head_store[1];

  // READ SELECTION
  // The head store is muxed in the cycle after the read from registered
  // selects, beside the SRAM data, so the late read request reaches only the
  // SRAM pins. The half is not written while it is read.
  logic       head_read;
  logic       sram_read;
  logic [7:0] read_address;
  logic       head_selected;
  logic       half_selected;
  logic [1:0] beat_selected;

  assign head_read    = read_valid && (read_word < 9'd4);
  assign sram_read    = read_valid && (read_word >= 9'd4);
  assign read_address = 8'(read_word - 9'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
    end
    head_selected <= head_read;
    half_selected <= read_half;
    beat_selected <= read_word[1:0];
  end

  // SRAM SLICES
  // A half is written only while it fills and read only while it drains. The
  // read request comes from registers, so it steers the address pins.
  logic [1:0][255:0] sram_read_data;

  for (genvar h = 0; h < 2; h++) begin : sram_half
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = sram_write_valid && (sram_write_half == 1'(h));
    assign read_here  = sram_read && (read_half == 1'(h));
    assign address    = read_here ? read_address : sram_write_address;

    pdec_sram_256x128 low_slice (
      .clk          (clk),
      .enable       (write_here || read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (sram_write_data[127:0]),
      .read_data    (sram_read_data[h][127:0])
    );

    pdec_sram_256x128 high_slice (
      .clk          (clk),
      .enable       (write_here || read_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (sram_write_data[255:128]),
      .read_data    (sram_read_data[h][255:128])
    );
  end

  // SRAM data is valid only in the cycle after the read, so the reader
  // captures read_data in that cycle.
  logic [1023:0] head_selected_half;
  logic [255:0]  head_word;
  logic [255:0]  sram_word;

  assign head_selected_half = half_selected ? head_store[1] : head_store[0];
  assign head_word          = head_selected_half[256 * beat_selected +: 256];
  assign sram_word = half_selected ? sram_read_data[1] : sram_read_data[0];
  assign read_data = head_selected ? head_word : sram_word;

endmodule
