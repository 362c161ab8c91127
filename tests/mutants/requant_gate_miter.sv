// =============================================================================
// requant_gate_miter.sv: gate registers of two requantizers under one sequencer
// =============================================================================

module requant_gate_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic [8:0]   hdr_count,
  input  logic [15:0]  hdr_tag,
  input  logic         hdr_bad,
  input  logic         win_valid,
  input  logic         room,
  input  logic         window_busy,
  input  logic         line_write,
  input  logic         write_busy,

  input  logic [767:0] acc_word,
  input  logic [191:0] dot_results,
  input  logic [255:0] act_word,
  input  logic [255:0] param_word
);

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic         use_gate;
  logic         gate_half;
  logic         snap;
  logic         scale_load_low;
  logic         scale_load_high;
  logic [1:0]   desc_source;
  logic [1:0]   desc_dest;
  logic         desc_half;
  logic         desc_relu;
  logic         desc_sum;
  logic [2:0]   desc_macro;
  logic [7:0]   desc_addr;
  logic [11:0]  desc_tag;
  logic         rescale;
  logic [2:0]   rescale_macro;
  logic [7:0]   rescale_addr;
  logic         requant_busy;
  logic         chunk_start;
  logic [8:0]   chunk_count;
  logic         sum_clear;

  nbc_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .accept_header    (),
    .hdr_valid        (hdr_valid),
    .hdr_count        (hdr_count),
    .hdr_tag          (hdr_tag),
    .hdr_bad          (hdr_bad),
    .hdr_take         (),
    .win_valid        (win_valid),
    .win_next         (),
    .chunk_begin      (),
    .chunk_tag        (),
    .chunk_end        (),
    .chunk_error      (),
    .logits_valid     (),
    .room             (room),
    .window_busy      (window_busy),
    .idle             (),
    .weight_read      (),
    .weight_addr      (),
    .param_read       (),
    .param_addr       (),
    .act_read         (),
    .act_macro        (),
    .act_addr         (),
    .act_tag          (),
    .broadcast_source (),
    .broadcast_index  (),
    .line_write       (line_write),
    .write_busy       (write_busy),
    .operand_load     (),
    .use_broadcast    (),
    .use_gate         (use_gate),
    .gate_half        (gate_half),
    .bias_load_low    (),
    .bias_zero_low    (),
    .bias_load_high   (),
    .bias_zero_high   (),
    .product_load     (),
    .first_load       (),
    .tree_load        (),
    .dot_load         (),
    .dot_first        (),
    .dot_bias_index   (),
    .dot_write        (),
    .dot_write_index  (),
    .snap             (snap),
    .scale_load_low   (scale_load_low),
    .scale_load_high  (scale_load_high),
    .desc_source      (desc_source),
    .desc_dest        (desc_dest),
    .desc_half        (desc_half),
    .desc_relu        (desc_relu),
    .desc_sum         (desc_sum),
    .desc_macro       (desc_macro),
    .desc_addr        (desc_addr),
    .desc_tag         (desc_tag),
    .rescale          (rescale),
    .rescale_macro    (rescale_macro),
    .rescale_addr     (rescale_addr),
    .requant_busy     (requant_busy),
    .chunk_start      (chunk_start),
    .chunk_count      (chunk_count),
    .sum_clear        (sum_clear)
  );

  // ---------------------------------------------------------------------------
  // Original and mutated requantizer, each with its own squeeze unit
  // ---------------------------------------------------------------------------

  logic               result_valid;
  logic [2:0]         result_index;
  logic               result_half;
  logic [31:0]        result_data;
  logic               result_to_hidden;
  logic [1:0]         result_to_gate;
  logic               result_to_sum;
  logic               sum_rotate;
  logic [1:0][67:0]   sum_heads;
  logic [1:0][15:0]   recip;
  logic [1:0]         single_step;
  logic [1:0][511:0]  gates;

    nbc_requant u_requant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .acc_word         (acc_word),
    .dot_results      (dot_results),
    .act_word         (act_word),
    .param_word       (param_word),
    .sum_heads        (sum_heads[0]),
    .recip            (recip[0]),
    .single_step      (single_step[0]),
    .sum_rotate       (sum_rotate),
    .snap             (snap),
    .scale_load_low   (scale_load_low),
    .scale_load_high  (scale_load_high),
    .desc_source      (desc_source),
    .desc_dest        (desc_dest),
    .desc_half        (desc_half),
    .desc_relu        (desc_relu),
    .desc_sum         (desc_sum),
    .desc_macro       (desc_macro),
    .desc_addr        (desc_addr),
    .desc_tag         (desc_tag),
    .rescale          (rescale),
    .rescale_macro    (rescale_macro),
    .rescale_addr     (rescale_addr),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_half      (result_half),
    .result_data      (result_data),
    .result_to_vector (),
    .result_to_word   (),
    .result_to_hidden (result_to_hidden),
    .result_to_gate   (result_to_gate[0]),
    .result_to_sum    (result_to_sum),
    .rescale_valid    (),
    .rescale_word     (),
    .write_request    (),
    .write_macro      (),
    .write_addr       (),
    .write_tag        (),
    .busy             (requant_busy)
  );

  // Only result_to_gate is taken from the mutated copy. Its other outputs
  // are proved equal to the original's in a task of their own.
  nbc_requant_mutant u_requant_mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .acc_word         (acc_word),
    .dot_results      (dot_results),
    .act_word         (act_word),
    .param_word       (param_word),
    .sum_heads        (sum_heads[0]),
    .recip            (recip[0]),
    .single_step      (single_step[0]),
    .sum_rotate       (),
    .snap             (snap),
    .scale_load_low   (scale_load_low),
    .scale_load_high  (scale_load_high),
    .desc_source      (desc_source),
    .desc_dest        (desc_dest),
    .desc_half        (desc_half),
    .desc_relu        (desc_relu),
    .desc_sum         (desc_sum),
    .desc_macro       (desc_macro),
    .desc_addr        (desc_addr),
    .desc_tag         (desc_tag),
    .rescale          (rescale),
    .rescale_macro    (rescale_macro),
    .rescale_addr     (rescale_addr),
    .result_valid     (),
    .result_index     (),
    .result_half      (),
    .result_data      (),
    .result_to_vector (),
    .result_to_word   (),
    .result_to_hidden (),
    .result_to_gate   (result_to_gate[1]),
    .result_to_sum    (),
    .rescale_valid    (),
    .rescale_word     (),
    .write_request    (),
    .write_macro      (),
    .write_addr       (),
    .write_tag        (),
    .busy             ()
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_squeeze
    nbc_squeeze u_squeeze (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .chunk_start      (chunk_start),
      .chunk_count      (chunk_count),
      .sum_clear        (sum_clear),
      .sum_rotate       (sum_rotate),
      .result_valid     (result_valid),
      .result_index     (result_index),
      .result_half      (result_half),
      .result_data      (result_data),
      .result_to_sum    (result_to_sum),
      .result_to_hidden (result_to_hidden),
      .result_to_gate   (result_to_gate[copy]),
      .sum_heads        (sum_heads[copy]),
      .recip            (recip[copy]),
      .single_step      (single_step[copy]),
      .hidden           (),
      .gates            (gates[copy])
    );
  end

  // ---------------------------------------------------------------------------
  // Gate registers written by one copy alone
  // ---------------------------------------------------------------------------
  // A register is marked on a write that only the mutated copy makes and
  // cleared on a write that both make. The scan enable opens every gate, so
  // it clears them all.

  logic [15:0] stale;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (scan_en | (result_valid & result_to_gate[0] & ({result_half, result_index} == 4'(g)))) begin
        stale[g] <= 1'b0;
      end else if (result_valid & result_to_gate[1] & ({result_half, result_index} == 4'(g))) begin
        stale[g] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start: both copies equal, checks from the first reset on
  // ---------------------------------------------------------------------------

  logic first = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (stale == '0);
      assume (gates[0] == gates[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // The lanes read the gates only through their weight operand, with
  // use_gate high, so equal gates there leave every port unchanged.

`ifdef STALE_LEMMA
  always_comb begin
    if (started & use_gate) begin
      assert (stale == '0);
    end
  end
`else
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      if (!stale[g]) begin
        assert (gates[0][32*g +: 32] == gates[1][32*g +: 32]);
      end
    end
  end

`ifdef ASSUME_STALE
  always_comb begin
    if (started & use_gate) begin
      assume (stale == '0);
    end
  end
`endif

  always_comb begin
    if (started & use_gate) begin
      assert (gates[0] == gates[1]);
    end
  end
`endif

endmodule
