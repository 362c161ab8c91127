// =============================================================================
// nbc_squeeze.sv: chunk sums, reciprocal, hidden units and gates
// =============================================================================

module nbc_squeeze (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         chunk_start,
  input  logic [8:0]   chunk_count,
  input  logic         sum_clear,
  input  logic         sum_rotate,

  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic         result_half,
  input  logic [31:0]  result_data,
  input  logic         result_to_sum,
  input  logic         result_to_hidden,
  input  logic         result_to_gate,

  output logic [67:0]  sum_heads,
  output logic [15:0]  recip,
  output logic         single_step,
  output logic [63:0]  hidden,
  output logic [511:0] gates
);

  localparam int UNITS   = 4;
  localparam int ENTRIES = 16;

  logic               sum_add;
  logic [UNITS-1:0]   column_clk;

  logic [4:0]         divide_steps;
  logic [7:0]         remainder;
  logic [8:0]         trial;
  logic [16:0]        quotient;
  logic [8:0]         divisor;

  logic [1:0]         hidden_clk;
  logic [15:0]        gate_clk;

  // ---------------------------------------------------------------------------
  // Chunk sums
  // ---------------------------------------------------------------------------
  // Scale unit j converts channels j, j + 4, ... in turn, so its sums form a
  // column of 16 that rotates by one entry per output. A timestep of B's
  // pointwise output turns every column once around, and so does the mean.

  assign sum_add = result_valid & result_to_sum;

  for (genvar j = 0; j < UNITS; j++) begin : g_column
    logic signed [16:0] column [ENTRIES];

    nbc_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (sum_clear | sum_rotate | sum_add),
      .test_enable (scan_en),
      .gated_clk   (column_clk[j])
    );

    always_ff @(posedge column_clk[j]) begin
      if (sum_clear) begin
        for (int e = 0; e < ENTRIES; e++) begin
          column[e] <= '0;
        end
      end else begin
        for (int e = 0; e < ENTRIES - 1; e++) begin
          column[e] <= column[e + 1];
        end
        if (sum_add) begin
          column[ENTRIES - 1] <= column[0] + 17'(signed'(result_data[8*j +: 8]));
        end else begin
          column[ENTRIES - 1] <= column[0];
        end
      end
    end

    assign sum_heads[17*j +: 17] = column[0];
  end

  // ---------------------------------------------------------------------------
  // Reciprocal R = floor(65536 / T)
  // ---------------------------------------------------------------------------
  // A restoring division, one quotient bit a cycle, finishes long before the
  // first mean is taken.

  assign trial = {remainder, (divide_steps == 5'd17)};

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_steps <= '0;
    end else if (chunk_start) begin
      divide_steps <= 5'd17;
    end else if (divide_steps != 5'd0) begin
      divide_steps <= divide_steps - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_start) begin
      divisor   <= chunk_count;
      remainder <= '0;
      quotient  <= '0;
    end else if (divide_steps != 5'd0) begin
      if (trial >= divisor) begin
        remainder <= 8'(trial - divisor);
        quotient  <= {quotient[15:0], 1'b1};
      end else begin
        remainder <= trial[7:0];
        quotient  <= {quotient[15:0], 1'b0};
      end
    end
  end

  assign recip       = quotient[15:0];
  assign single_step = quotient[16];

  // ---------------------------------------------------------------------------
  // Hidden units
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_hidden
    logic [31:0] units;

    nbc_clock_gate u_hidden_gate (
      .clk         (clk),
      .enable      (result_valid & result_to_hidden & (result_index == 3'(m))),
      .test_enable (scan_en),
      .gated_clk   (hidden_clk[m])
    );

    always_ff @(posedge hidden_clk[m]) begin
      units <= result_data;
    end

    assign hidden[32*m +: 32] = units;
  end

  // ---------------------------------------------------------------------------
  // Gates
  // ---------------------------------------------------------------------------
  // The gate is the requantized value plus 128, which is its sign bit
  // inverted.

  for (genvar g = 0; g < 16; g++) begin : g_gate
    logic [31:0] group;

    nbc_clock_gate u_gate_gate (
      .clk         (clk),
      .enable      (result_valid & result_to_gate & ({result_half, result_index} == 4'(g))),
      .test_enable (scan_en),
      .gated_clk   (gate_clk[g])
    );

    always_ff @(posedge gate_clk[g]) begin
      group <= result_data ^ 32'h80808080;
    end

    assign gates[32*g +: 32] = group;
  end

endmodule
