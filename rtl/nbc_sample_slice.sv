// =============================================================================
// nbc_sample_slice.sv: sample stream register slice at the block's edge
// =============================================================================

module nbc_sample_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold_ready,

  input  logic [63:0] s_axis_tdata,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] beat_tdata,
  output logic [16:0] beat_tuser,
  output logic        beat_tlast,
  output logic        beat_tvalid,
  input  logic        beat_tready
);

  localparam int WIDTH = 82;

  logic [WIDTH-1:0] port_word;
  logic [WIDTH-1:0] main_word;
  logic [WIDTH-1:0] spare_word;
  logic             main_valid;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             accept;
  logic             main_load;

  assign port_word = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  assign accept    = s_axis_tvalid & s_axis_tready;

  // The main register takes a beat whenever it is empty or handing its beat
  // on. The spare register catches the one beat that can arrive while the
  // main register is held, because TREADY is a register and falls a cycle
  // late. Both load without TVALID, which drives only the valid flags.
  assign main_load        = ~main_valid | beat_tready;
  assign spare_valid_next = ~main_load & (spare_valid | accept);

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_word <= spare_valid ? spare_word : port_word;
    end
  end

  always_ff @(posedge clk) begin
    if (~main_load & ~spare_valid) begin
      spare_word <= port_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid | accept;
      end
      spare_valid   <= spare_valid_next;
      s_axis_tready <= ~spare_valid_next & ~hold_ready;
    end
  end

  assign beat_tdata  = main_word[63:0];
  assign beat_tuser  = main_word[80:64];
  assign beat_tlast  = main_word[81];
  assign beat_tvalid = main_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Qualified from the first reset on, as a random start state can hold
  // both registers full with TREADY high.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  a_no_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
                                 accept |-> ~spare_valid);

endmodule
