// =============================================================================
// window_read_models.sv: SRAM and synchronizer models for the window proof
// =============================================================================

// The read port is left undriven here. The proof script ties each bank's read
// data to one free input shared by both copies of the weight store.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

endmodule

// Two-flop synchronizer that may also take a change one edge late, because a
// change in the last cycle can leave the first flop metastable.
module nbc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last_d;
  (* anyseq *) logic [WIDTH-1:0] settle_new;

  always_ff @(posedge clk) begin
    last_d <= d;
    meta   <= (d & settle_new) | (last_d & ~settle_new) | (d & last_d);
    q      <= meta;
  end

endmodule
