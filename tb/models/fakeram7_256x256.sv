// =============================================================================
// fakeram7_256x256.sv: simulation model of the 256x256 kit macro
// =============================================================================

module fakeram7_256x256 (
  output logic [255:0]  rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [255:0]  wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [255:0] mem [256];

  // A plain write, and read data only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  a_known_access: assert property (@(posedge clk) ce_in |-> !$isunknown({we_in, addr_in}));

endmodule
