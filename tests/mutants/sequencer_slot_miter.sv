// =============================================================================
// sequencer_slot_miter.sv: sequencer against its slot-hold mutant
// =============================================================================

module sequencer_slot_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        hdr_valid,
  input  logic [8:0]  hdr_count,
  input  logic [15:0] hdr_tag,
  input  logic        hdr_bad,
  input  logic        win_valid,
  input  logic        room,
  input  logic        window_busy,
  input  logic        line_write,
  input  logic        write_busy,
  input  logic        requant_busy
);

  // ---------------------------------------------------------------------------
  // Outputs of both copies
  // ---------------------------------------------------------------------------

  logic        accept_header_original, accept_header_mutant;
  logic        hdr_take_original, hdr_take_mutant;
  logic        win_next_original, win_next_mutant;
  logic        chunk_begin_original, chunk_begin_mutant;
  logic [15:0] chunk_tag_original, chunk_tag_mutant;
  logic        chunk_end_original, chunk_end_mutant;
  logic        chunk_error_original, chunk_error_mutant;
  logic        logits_valid_original, logits_valid_mutant;
  logic        idle_original, idle_mutant;
  logic        weight_read_original, weight_read_mutant;
  logic [9:0]  weight_addr_original, weight_addr_mutant;
  logic        param_read_original, param_read_mutant;
  logic [7:0]  param_addr_original, param_addr_mutant;
  logic        act_read_original, act_read_mutant;
  logic [2:0]  act_macro_original, act_macro_mutant;
  logic [7:0]  act_addr_original, act_addr_mutant;
  logic [11:0] act_tag_original, act_tag_mutant;
  logic [1:0]  broadcast_source_original, broadcast_source_mutant;
  logic [5:0]  broadcast_index_original, broadcast_index_mutant;
  logic        operand_load_original, operand_load_mutant;
  logic        use_broadcast_original, use_broadcast_mutant;
  logic        use_gate_original, use_gate_mutant;
  logic        gate_half_original, gate_half_mutant;
  logic        bias_load_low_original, bias_load_low_mutant;
  logic        bias_zero_low_original, bias_zero_low_mutant;
  logic        bias_load_high_original, bias_load_high_mutant;
  logic        bias_zero_high_original, bias_zero_high_mutant;
  logic        product_load_original, product_load_mutant;
  logic        first_load_original, first_load_mutant;
  logic [2:0]  tree_load_original, tree_load_mutant;
  logic        dot_load_original, dot_load_mutant;
  logic        dot_first_original, dot_first_mutant;
  logic [2:0]  dot_bias_index_original, dot_bias_index_mutant;
  logic        dot_write_original, dot_write_mutant;
  logic [2:0]  dot_write_index_original, dot_write_index_mutant;
  logic        snap_original, snap_mutant;
  logic        scale_load_low_original, scale_load_low_mutant;
  logic        scale_load_high_original, scale_load_high_mutant;
  logic [1:0]  desc_source_original, desc_source_mutant;
  logic [1:0]  desc_dest_original, desc_dest_mutant;
  logic        desc_half_original, desc_half_mutant;
  logic        desc_relu_original, desc_relu_mutant;
  logic        desc_sum_original, desc_sum_mutant;
  logic [2:0]  desc_macro_original, desc_macro_mutant;
  logic [7:0]  desc_addr_original, desc_addr_mutant;
  logic [11:0] desc_tag_original, desc_tag_mutant;
  logic        rescale_original, rescale_mutant;
  logic [2:0]  rescale_macro_original, rescale_macro_mutant;
  logic [7:0]  rescale_addr_original, rescale_addr_mutant;
  logic        chunk_start_original, chunk_start_mutant;
  logic [8:0]  chunk_count_original, chunk_count_mutant;
  logic        sum_clear_original, sum_clear_mutant;

  nbc_sequencer u_original (
    .clk              (clk),
    .rst              (rst),
    .accept_header    (accept_header_original),
    .hdr_valid        (hdr_valid),
    .hdr_count        (hdr_count),
    .hdr_tag          (hdr_tag),
    .hdr_bad          (hdr_bad),
    .hdr_take         (hdr_take_original),
    .win_valid        (win_valid),
    .win_next         (win_next_original),
    .chunk_begin      (chunk_begin_original),
    .chunk_tag        (chunk_tag_original),
    .chunk_end        (chunk_end_original),
    .chunk_error      (chunk_error_original),
    .logits_valid     (logits_valid_original),
    .room             (room),
    .window_busy      (window_busy),
    .idle             (idle_original),
    .weight_read      (weight_read_original),
    .weight_addr      (weight_addr_original),
    .param_read       (param_read_original),
    .param_addr       (param_addr_original),
    .act_read         (act_read_original),
    .act_macro        (act_macro_original),
    .act_addr         (act_addr_original),
    .act_tag          (act_tag_original),
    .broadcast_source (broadcast_source_original),
    .broadcast_index  (broadcast_index_original),
    .line_write       (line_write),
    .write_busy       (write_busy),
    .operand_load     (operand_load_original),
    .use_broadcast    (use_broadcast_original),
    .use_gate         (use_gate_original),
    .gate_half        (gate_half_original),
    .bias_load_low    (bias_load_low_original),
    .bias_zero_low    (bias_zero_low_original),
    .bias_load_high   (bias_load_high_original),
    .bias_zero_high   (bias_zero_high_original),
    .product_load     (product_load_original),
    .first_load       (first_load_original),
    .tree_load        (tree_load_original),
    .dot_load         (dot_load_original),
    .dot_first        (dot_first_original),
    .dot_bias_index   (dot_bias_index_original),
    .dot_write        (dot_write_original),
    .dot_write_index  (dot_write_index_original),
    .snap             (snap_original),
    .scale_load_low   (scale_load_low_original),
    .scale_load_high  (scale_load_high_original),
    .desc_source      (desc_source_original),
    .desc_dest        (desc_dest_original),
    .desc_half        (desc_half_original),
    .desc_relu        (desc_relu_original),
    .desc_sum         (desc_sum_original),
    .desc_macro       (desc_macro_original),
    .desc_addr        (desc_addr_original),
    .desc_tag         (desc_tag_original),
    .rescale          (rescale_original),
    .rescale_macro    (rescale_macro_original),
    .rescale_addr     (rescale_addr_original),
    .requant_busy     (requant_busy),
    .chunk_start      (chunk_start_original),
    .chunk_count      (chunk_count_original),
    .sum_clear        (sum_clear_original)
  );

  nbc_sequencer_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .accept_header    (accept_header_mutant),
    .hdr_valid        (hdr_valid),
    .hdr_count        (hdr_count),
    .hdr_tag          (hdr_tag),
    .hdr_bad          (hdr_bad),
    .hdr_take         (hdr_take_mutant),
    .win_valid        (win_valid),
    .win_next         (win_next_mutant),
    .chunk_begin      (chunk_begin_mutant),
    .chunk_tag        (chunk_tag_mutant),
    .chunk_end        (chunk_end_mutant),
    .chunk_error      (chunk_error_mutant),
    .logits_valid     (logits_valid_mutant),
    .room             (room),
    .window_busy      (window_busy),
    .idle             (idle_mutant),
    .weight_read      (weight_read_mutant),
    .weight_addr      (weight_addr_mutant),
    .param_read       (param_read_mutant),
    .param_addr       (param_addr_mutant),
    .act_read         (act_read_mutant),
    .act_macro        (act_macro_mutant),
    .act_addr         (act_addr_mutant),
    .act_tag          (act_tag_mutant),
    .broadcast_source (broadcast_source_mutant),
    .broadcast_index  (broadcast_index_mutant),
    .line_write       (line_write),
    .write_busy       (write_busy),
    .operand_load     (operand_load_mutant),
    .use_broadcast    (use_broadcast_mutant),
    .use_gate         (use_gate_mutant),
    .gate_half        (gate_half_mutant),
    .bias_load_low    (bias_load_low_mutant),
    .bias_zero_low    (bias_zero_low_mutant),
    .bias_load_high   (bias_load_high_mutant),
    .bias_zero_high   (bias_zero_high_mutant),
    .product_load     (product_load_mutant),
    .first_load       (first_load_mutant),
    .tree_load        (tree_load_mutant),
    .dot_load         (dot_load_mutant),
    .dot_first        (dot_first_mutant),
    .dot_bias_index   (dot_bias_index_mutant),
    .dot_write        (dot_write_mutant),
    .dot_write_index  (dot_write_index_mutant),
    .snap             (snap_mutant),
    .scale_load_low   (scale_load_low_mutant),
    .scale_load_high  (scale_load_high_mutant),
    .desc_source      (desc_source_mutant),
    .desc_dest        (desc_dest_mutant),
    .desc_half        (desc_half_mutant),
    .desc_relu        (desc_relu_mutant),
    .desc_sum         (desc_sum_mutant),
    .desc_macro       (desc_macro_mutant),
    .desc_addr        (desc_addr_mutant),
    .desc_tag         (desc_tag_mutant),
    .rescale          (rescale_mutant),
    .rescale_macro    (rescale_macro_mutant),
    .rescale_addr     (rescale_addr_mutant),
    .requant_busy     (requant_busy),
    .chunk_start      (chunk_start_mutant),
    .chunk_count      (chunk_count_mutant),
    .sum_clear        (sum_clear_mutant)
  );

  // ---------------------------------------------------------------------------
  // Every output but act_tag, which loads only an assertion of the RTL
  // ---------------------------------------------------------------------------

  always_comb begin
    assert ({accept_header_original,
             hdr_take_original,
             win_next_original,
             chunk_begin_original,
             chunk_tag_original,
             chunk_end_original,
             chunk_error_original,
             logits_valid_original,
             idle_original,
             weight_read_original,
             weight_addr_original,
             param_read_original,
             param_addr_original,
             act_read_original,
             act_macro_original,
             act_addr_original,
             broadcast_source_original,
             broadcast_index_original,
             operand_load_original,
             use_broadcast_original,
             use_gate_original,
             gate_half_original,
             bias_load_low_original,
             bias_zero_low_original,
             bias_load_high_original,
             bias_zero_high_original,
             product_load_original,
             first_load_original,
             tree_load_original,
             dot_load_original,
             dot_first_original,
             dot_bias_index_original,
             dot_write_original,
             dot_write_index_original,
             snap_original,
             scale_load_low_original,
             scale_load_high_original,
             desc_source_original,
             desc_dest_original,
             desc_half_original,
             desc_relu_original,
             desc_sum_original,
             desc_macro_original,
             desc_addr_original,
             desc_tag_original,
             rescale_original,
             rescale_macro_original,
             rescale_addr_original,
             chunk_start_original,
             chunk_count_original,
             sum_clear_original}
         == {accept_header_mutant,
             hdr_take_mutant,
             win_next_mutant,
             chunk_begin_mutant,
             chunk_tag_mutant,
             chunk_end_mutant,
             chunk_error_mutant,
             logits_valid_mutant,
             idle_mutant,
             weight_read_mutant,
             weight_addr_mutant,
             param_read_mutant,
             param_addr_mutant,
             act_read_mutant,
             act_macro_mutant,
             act_addr_mutant,
             broadcast_source_mutant,
             broadcast_index_mutant,
             operand_load_mutant,
             use_broadcast_mutant,
             use_gate_mutant,
             gate_half_mutant,
             bias_load_low_mutant,
             bias_zero_low_mutant,
             bias_load_high_mutant,
             bias_zero_high_mutant,
             product_load_mutant,
             first_load_mutant,
             tree_load_mutant,
             dot_load_mutant,
             dot_first_mutant,
             dot_bias_index_mutant,
             dot_write_mutant,
             dot_write_index_mutant,
             snap_mutant,
             scale_load_low_mutant,
             scale_load_high_mutant,
             desc_source_mutant,
             desc_dest_mutant,
             desc_half_mutant,
             desc_relu_mutant,
             desc_sum_mutant,
             desc_macro_mutant,
             desc_addr_mutant,
             desc_tag_mutant,
             rescale_mutant,
             rescale_macro_mutant,
             rescale_addr_mutant,
             chunk_start_mutant,
             chunk_count_mutant,
             sum_clear_mutant});
  end

endmodule
