// =============================================================================
// nbc_mac_lane.sv: INT8 multiply-accumulate lane
// =============================================================================

module nbc_mac_lane (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               operand_load,
  input  logic               use_broadcast,
  input  logic               use_gate,
  input  logic [7:0]         act_byte,
  input  logic [7:0]         broadcast_byte,
  input  logic [7:0]         weight_byte,
  input  logic [7:0]         gate_byte,

  input  logic               bias_load,
  input  logic               bias_zero,
  input  logic [15:0]        bias_field,

  input  logic               product_load,
  input  logic               first_load,

  output logic signed [16:0] product,
  output logic signed [23:0] acc,
  output logic [15:0]        bias
);

  logic               operand_clk;
  logic               bias_clk;
  logic signed [7:0]  act;
  logic signed [8:0]  weight;
  logic               first;
  logic signed [23:0] acc_base;
  logic [23:0]        addend;
  logic [12:0]        sum_low;
  logic [11:0]        sum_high0;
  logic [11:0]        sum_high1;

  // ---------------------------------------------------------------------------
  // Operand registers (AL, WL)
  // ---------------------------------------------------------------------------
  // The weight operand is nine bits wide so that the unsigned Q0.8 gate of the
  // rescale pass enters zero-extended beside the sign-extended INT8 weights.

  nbc_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    act    <= use_broadcast ? broadcast_byte : act_byte;
    weight <= use_gate ? {1'b0, gate_byte} : {weight_byte[7], weight_byte};
  end

  // ---------------------------------------------------------------------------
  // Bias register
  // ---------------------------------------------------------------------------

  nbc_clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (bias_load),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    bias <= bias_zero ? 16'd0 : bias_field;
  end

  // ---------------------------------------------------------------------------
  // Multiply (P)
  // ---------------------------------------------------------------------------
  // An idle or out-of-range slot enters as zero, so the accumulator needs no
  // hold path of its own.

  always_ff @(posedge clk) begin
    if (product_load) begin
      product <= act * weight;
    end else begin
      product <= '0;
    end
  end

  // Each lane keeps its own copy of the bias-load select, so that the select
  // inside the accumulate loop drives this lane's 24 bits and no more.
  always_ff @(posedge clk) begin
    first <= first_load;
  end

  // ---------------------------------------------------------------------------
  // Accumulate (ACC)
  // ---------------------------------------------------------------------------
  // The loop is ACC, the bias-load select and the 24-bit adder, nothing else.
  // The adder is split at bit 12 with both upper sums ready, so that the
  // carry runs through 12 bits and one select rather than 24 bits.

  assign acc_base = first ? {{8{bias[15]}}, bias} : acc;
  assign addend   = {{7{product[16]}}, product};

  assign sum_low   = {1'b0, acc_base[11:0]} + {1'b0, addend[11:0]};
  assign sum_high0 = acc_base[23:12] + addend[23:12];
  assign sum_high1 = acc_base[23:12] + addend[23:12] + 12'd1;

  always_ff @(posedge clk) begin
    acc <= {sum_low[12] ? sum_high1 : sum_high0, sum_low[11:0]};
  end

endmodule
