// =============================================================================
// nbc_mac_array.sv: 32 MAC lanes and the reduction tree
// =============================================================================

module nbc_mac_array #(
  parameter int PIPE_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [255:0] weight_word,
  input  logic         weight_word_valid,
  input  logic [255:0] act_word,
  input  logic [7:0]   broadcast_byte,
  input  logic [511:0] gates,
  input  logic [255:0] param_word,

  input  logic         issue_weight,
  input  logic         operand_load,
  input  logic         use_broadcast,
  input  logic         use_gate,
  input  logic         gate_half,
  input  logic         bias_load_low,
  input  logic         bias_zero_low,
  input  logic         bias_load_high,
  input  logic         bias_zero_high,
  input  logic         product_load,
  input  logic         first_load,
  input  logic [2:0]   tree_load,
  input  logic         dot_load,
  input  logic         dot_first,
  input  logic [2:0]   dot_bias_index,
  input  logic         dot_write,
  input  logic [2:0]   dot_write_index,

  output logic [767:0] acc_word,
  output logic [191:0] dot_results
);

  localparam int LANES = 32;

  logic signed [16:0] product [LANES];
  logic [15:0]        bias [LANES];
  logic [7:0]         gate_byte [LANES];

  logic signed [18:0] tree_quad [8];
  logic signed [20:0] tree_pair [2];
  logic signed [21:0] tree_sum;
  logic signed [23:0] dot_base;
  logic signed [23:0] dot_acc;
  logic [15:0]        dot_bias;
  logic [2:0]         tree_clk;
  logic               dot_clk;
  logic               weight_operand_valid;
  logic               weight_product_valid;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // Lane i takes byte i of every word. The bias rows of a half come one after
  // the other: lanes 0 to 15 load from the first, lanes 16 to 31 from the
  // second.

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign gate_byte[i] = gate_half ? gates[256 + 8*i +: 8] : gates[8*i +: 8];

    nbc_mac_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_load   (operand_load),
      .use_broadcast  (use_broadcast),
      .use_gate       (use_gate),
      .act_byte       (act_word[8*i +: 8]),
      .broadcast_byte (broadcast_byte),
      .weight_byte    (weight_word[8*i +: 8]),
      .gate_byte      (gate_byte[i]),
      .bias_load      ((i < 16) ? bias_load_low : bias_load_high),
      .bias_zero      ((i < 16) ? bias_zero_low : bias_zero_high),
      .bias_field     (param_word[16*(i % 16) +: 16]),
      .product_load   (product_load),
      .first_load     (first_load),
      .product        (product[i]),
      .acc            (acc_word[24*i +: 24]),
      .bias           (bias[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Reduction tree
  // ---------------------------------------------------------------------------
  // Dot-product layers sum the 32 products of one half in three registered
  // levels. The tree is clocked only in those layers.

  for (genvar level = 0; level < 3; level++) begin : g_tree_gate
    nbc_clock_gate u_tree_gate (
      .clk         (clk),
      .enable      (tree_load[level]),
      .test_enable (scan_en),
      .gated_clk   (tree_clk[level])
    );
  end

  always_ff @(posedge tree_clk[0]) begin
    for (int q = 0; q < 8; q++) begin
      tree_quad[q] <= 19'(product[4*q]) + 19'(product[4*q + 1])
                    + 19'(product[4*q + 2]) + 19'(product[4*q + 3]);
    end
  end

  always_ff @(posedge tree_clk[1]) begin
    for (int p = 0; p < 2; p++) begin
      tree_pair[p] <= 21'(tree_quad[4*p]) + 21'(tree_quad[4*p + 1])
                    + 21'(tree_quad[4*p + 2]) + 21'(tree_quad[4*p + 3]);
    end
  end

  always_ff @(posedge tree_clk[2]) begin
    tree_sum <= 22'(tree_pair[0]) + 22'(tree_pair[1]);
  end

  // ---------------------------------------------------------------------------
  // Dot accumulator and results
  // ---------------------------------------------------------------------------
  // The first half of a dot product starts from the bias that lane k holds
  // for output k; the second half adds to it.

  assign dot_bias = bias[{2'b00, dot_bias_index}];
  assign dot_base = dot_first ? {{8{dot_bias[15]}}, dot_bias} : dot_acc;

  nbc_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      (dot_load),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  always_ff @(posedge dot_clk) begin
    dot_acc <= dot_base + 24'(tree_sum);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (dot_write && dot_write_index == 3'(k)) begin
        dot_results[24*k +: 24] <= dot_acc;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The weight word is followed through its own registers from the address
  // register to P. The accumulate stage must see it PIPE_DEPTH - 1 cycles after
  // the address, as the sequencer assumes.

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_operand_valid <= 1'b0;
      weight_product_valid <= 1'b0;
    end else begin
      weight_operand_valid <= weight_word_valid;
      weight_product_valid <= weight_operand_valid;
    end
  end

  // A reset empties the pipe, so the check waits until the last address
  // it looks back to was issued after the reset
  logic [PIPE_DEPTH-2:0] reset_recent;

  always_ff @(posedge clk) begin
    reset_recent <= {reset_recent[PIPE_DEPTH-3:0], rst};
  end

  a_pipe_depth: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_recent !== '0)
    weight_product_valid == $past(issue_weight, PIPE_DEPTH - 1));

endmodule
