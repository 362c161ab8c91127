// =============================================================================
// nbc_reset_sync.sv: reset synchronizer with scan bypass
// =============================================================================

module nbc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage0_n;
  logic reset_raw;
  logic [1:0] reset_pipe;
  logic reset_in;
  logic scan_mode_n;

  // ---------------------------------------------------------------------------
  // Asynchronous assert, synchronous release
  // ---------------------------------------------------------------------------
  // The kit's only flop with asynchronous pins has an inverted output, so the
  // first stage is preset and the second cleared, which needs no inverter:
  // stage0_n is low and reset_raw high while async_rst_n is low.

  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .QN     (stage0_n),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (reset_raw),
    .D      (stage0_n),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  // ---------------------------------------------------------------------------
  // Plain stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_pipe[0] <= reset_raw;
    reset_pipe[1] <= reset_pipe[0];
  end

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------
  // The bypass is one kit cell: an inferred mux gains a consensus term that
  // keeps rst_n reaching every flop with scan_mode held at 0.

  assign reset_in    = ~async_rst_n;
  assign scan_mode_n = ~scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst),
    .A1 (scan_mode),
    .A2 (reset_in),
    .B1 (scan_mode_n),
    .B2 (reset_pipe[1])
  );

endmodule
