// Reset synchroniser for rst_n, giving the port reset and one cycle later the logic reset.
module pdec_reset_sync #(
  parameter int GATE_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   port_reset,
  output logic                   reset,
  output logic [GATE_COPIES-1:0] gate_reset
);

  logic sync_meta;
  logic sync_out;
  logic reset_delay;

  // Both edges of rst_n are synchronised. The port reset leads the logic reset
  // by one cycle on entry and falls with it on release, so the registered
  // handshake outputs are low from before the logic enters reset until the
  // cycle after it leaves.
  always_ff @(posedge clk) begin
    sync_meta <= rst_n;
    sync_out  <= sync_meta;
  end

  // Each unit's clock gates take the logic reset from a copy of their own,
  // so that every copy drives a short local net, clear of the tree that
  // reaches every register. All the copies are marked keep, or synthesis
  // merges them.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_delay <= ~sync_out;
  end

  for (genvar k = 0; k < GATE_COPIES; k++) begin : gate_copy
    (* keep *)
    always_ff @(posedge clk) begin
      gate_reset[k] <= ~sync_out;
    end
  end

  assign port_reset = ~sync_out | reset_delay;
  assign reset      = reset_delay;

endmodule
