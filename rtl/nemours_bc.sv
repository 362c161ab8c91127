// =============================================================================
// nemours_bc.sv: Nemours-BC basecaller engine, top level
// =============================================================================

module nemours_bc #(
  parameter logic [31:0] ID_VALUE = 32'h4E42_1500
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic [16:0] s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PIPE_DEPTH = 5;

  logic         rst;
  logic         prst;
  logic         unused_scan;

  // Control and window
  logic         enable;
  logic         engine_stopped;
  logic         win_valid;
  logic         win_write;
  logic [2:0]   win_bank;
  logic [7:0]   win_row;
  logic [2:0]   win_word;
  logic [31:0]  win_wdata;
  logic         win_done;
  logic [31:0]  win_rdata;
  logic         window_busy;

  // Sample slice
  logic [63:0]  beat_tdata;
  logic [16:0]  beat_tuser;
  logic         beat_tlast;
  logic         beat_tvalid;
  logic         beat_tready;

  // Front end
  logic         accept_header;
  logic         hdr_valid;
  logic [8:0]   hdr_count;
  logic [15:0]  hdr_tag;
  logic         hdr_bad;
  logic         hdr_take;
  logic         sample_window_valid;
  logic [159:0] sample_window;
  logic         sample_window_next;
  logic         frontend_busy;

  // Decoder
  logic         chunk_begin;
  logic [15:0]  chunk_tag;
  logic         chunk_end;
  logic         chunk_error;
  logic         logits_valid;
  logic         room;
  logic         marker_pending;

  // Sequencer
  logic         sequencer_idle;
  logic         weight_read;
  logic [9:0]   weight_addr;
  logic         param_read;
  logic [7:0]   param_addr;
  logic         act_read;
  logic [2:0]   act_macro;
  logic [7:0]   act_addr;
  logic [11:0]  act_tag;
  logic [1:0]   broadcast_source;
  logic [5:0]   broadcast_index;
  logic         operand_load;
  logic         use_broadcast;
  logic         use_gate;
  logic         gate_half;
  logic         bias_load_low;
  logic         bias_zero_low;
  logic         bias_load_high;
  logic         bias_zero_high;
  logic         product_load;
  logic         first_load;
  logic [2:0]   tree_load;
  logic         dot_load;
  logic         dot_first;
  logic [2:0]   dot_bias_index;
  logic         dot_write;
  logic [2:0]   dot_write_index;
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
  logic         chunk_start;
  logic [8:0]   chunk_count;
  logic         sum_clear;

  // Stores
  logic [255:0] weight_word;
  logic         weight_word_valid;
  logic [255:0] param_word;
  logic [255:0] act_word;
  logic [7:0]   broadcast_byte;
  logic         line_write;
  logic         write_busy;

  // Lanes and requantizer
  logic [767:0] acc_word;
  logic [191:0] dot_results;
  logic         requant_busy;
  logic         sum_rotate;
  logic         result_valid;
  logic [2:0]   result_index;
  logic         result_half;
  logic [31:0]  result_data;
  logic         result_to_vector;
  logic         result_to_word;
  logic         result_to_hidden;
  logic         result_to_gate;
  logic         result_to_sum;
  logic         rescale_valid;
  logic [255:0] rescale_word;
  logic         write_request;
  logic [2:0]   write_macro;
  logic [7:0]   write_addr;
  logic [11:0]  write_tag;

  // Squeeze-excitation
  logic [67:0]  sum_heads;
  logic [15:0]  recip;
  logic         single_step;
  logic [63:0]  hidden;
  logic [511:0] gates;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  nbc_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst         (rst)
  );

  nbc_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .rst         (prst)
  );

  // ---------------------------------------------------------------------------
  // APB registers and window
  // ---------------------------------------------------------------------------

  assign engine_stopped = ~enable & sequencer_idle & ~frontend_busy;

  nbc_apb_regs #(
    .ID_VALUE(ID_VALUE)
  ) u_apb_regs (
    .pclk           (pclk),
    .prst           (prst),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .enable         (enable),
    .win_valid      (win_valid),
    .win_write      (win_write),
    .win_bank       (win_bank),
    .win_row        (win_row),
    .win_word       (win_word),
    .win_wdata      (win_wdata),
    .win_done       (win_done),
    .win_rdata      (win_rdata),
    .engine_stopped (engine_stopped)
  );

  // ---------------------------------------------------------------------------
  // Sample slice and front end
  // ---------------------------------------------------------------------------

  nbc_sample_slice u_sample_slice (
    .clk           (clk),
    .rst           (rst),
    .hold_ready    (marker_pending),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_tdata    (beat_tdata),
    .beat_tuser    (beat_tuser),
    .beat_tlast    (beat_tlast),
    .beat_tvalid   (beat_tvalid),
    .beat_tready   (beat_tready)
  );

  nbc_frontend u_frontend (
    .clk           (clk),
    .rst           (rst),
    .enable        (enable),
    .s_axis_tdata  (beat_tdata),
    .s_axis_tuser  (beat_tuser),
    .s_axis_tlast  (beat_tlast),
    .s_axis_tvalid (beat_tvalid),
    .s_axis_tready (beat_tready),
    .accept_header (accept_header),
    .hdr_valid     (hdr_valid),
    .hdr_count     (hdr_count),
    .hdr_tag       (hdr_tag),
    .hdr_bad       (hdr_bad),
    .hdr_take      (hdr_take),
    .win_valid     (sample_window_valid),
    .win_data      (sample_window),
    .win_next      (sample_window_next),
    .busy          (frontend_busy)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  nbc_sequencer #(
    .PIPE_DEPTH (PIPE_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .accept_header    (accept_header),
    .hdr_valid        (hdr_valid),
    .hdr_count        (hdr_count),
    .hdr_tag          (hdr_tag),
    .hdr_bad          (hdr_bad),
    .hdr_take         (hdr_take),
    .win_valid        (sample_window_valid),
    .win_next         (sample_window_next),
    .chunk_begin      (chunk_begin),
    .chunk_tag        (chunk_tag),
    .chunk_end        (chunk_end),
    .chunk_error      (chunk_error),
    .logits_valid     (logits_valid),
    .room             (room),
    .window_busy      (window_busy),
    .idle             (sequencer_idle),
    .weight_read      (weight_read),
    .weight_addr      (weight_addr),
    .param_read       (param_read),
    .param_addr       (param_addr),
    .act_read         (act_read),
    .act_macro        (act_macro),
    .act_addr         (act_addr),
    .act_tag          (act_tag),
    .broadcast_source (broadcast_source),
    .broadcast_index  (broadcast_index),
    .line_write       (line_write),
    .write_busy       (write_busy),
    .operand_load     (operand_load),
    .use_broadcast    (use_broadcast),
    .use_gate         (use_gate),
    .gate_half        (gate_half),
    .bias_load_low    (bias_load_low),
    .bias_zero_low    (bias_zero_low),
    .bias_load_high   (bias_load_high),
    .bias_zero_high   (bias_zero_high),
    .product_load     (product_load),
    .first_load       (first_load),
    .tree_load        (tree_load),
    .dot_load         (dot_load),
    .dot_first        (dot_first),
    .dot_bias_index   (dot_bias_index),
    .dot_write        (dot_write),
    .dot_write_index  (dot_write_index),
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
  // Weight and activation stores
  // ---------------------------------------------------------------------------

  nbc_weight_store u_weight_store (
    .clk               (clk),
    .rst               (rst),
    .weight_read       (weight_read),
    .weight_addr       (weight_addr),
    .param_read        (param_read),
    .param_addr        (param_addr),
    .weight_word       (weight_word),
    .weight_word_valid (weight_word_valid),
    .param_word        (param_word),
    .win_valid         (win_valid),
    .win_write         (win_write),
    .win_bank          (win_bank),
    .win_row           (win_row),
    .win_word          (win_word),
    .win_wdata         (win_wdata),
    .win_done          (win_done),
    .win_rdata         (win_rdata),
    .window_busy       (window_busy)
  );

  nbc_act_store u_act_store (
    .clk              (clk),
    .rst              (rst),
    .act_read         (act_read),
    .act_macro        (act_macro),
    .act_addr         (act_addr),
    .act_tag          (act_tag),
    .broadcast_source (broadcast_source),
    .broadcast_index  (broadcast_index),
    .act_word         (act_word),
    .broadcast_byte   (broadcast_byte),
    .window           (sample_window),
    .hidden           (hidden),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_half      (result_half),
    .result_data      (result_data),
    .result_to_vector (result_to_vector),
    .result_to_word   (result_to_word),
    .rescale_valid    (rescale_valid),
    .rescale_word     (rescale_word),
    .write_request    (write_request),
    .write_macro      (write_macro),
    .write_addr       (write_addr),
    .write_tag        (write_tag),
    .write_busy       (write_busy),
    .line_write       (line_write)
  );

  // ---------------------------------------------------------------------------
  // MAC lanes
  // ---------------------------------------------------------------------------

  nbc_mac_array #(
    .PIPE_DEPTH (PIPE_DEPTH)
  ) u_mac_array (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .weight_word       (weight_word),
    .weight_word_valid (weight_word_valid),
    .act_word          (act_word),
    .broadcast_byte    (broadcast_byte),
    .gates             (gates),
    .param_word        (param_word),
    .issue_weight      (weight_read),
    .operand_load      (operand_load),
    .use_broadcast     (use_broadcast),
    .use_gate          (use_gate),
    .gate_half         (gate_half),
    .bias_load_low     (bias_load_low),
    .bias_zero_low     (bias_zero_low),
    .bias_load_high    (bias_load_high),
    .bias_zero_high    (bias_zero_high),
    .product_load      (product_load),
    .first_load        (first_load),
    .tree_load         (tree_load),
    .dot_load          (dot_load),
    .dot_first         (dot_first),
    .dot_bias_index    (dot_bias_index),
    .dot_write         (dot_write),
    .dot_write_index   (dot_write_index),
    .acc_word          (acc_word),
    .dot_results       (dot_results)
  );

  // ---------------------------------------------------------------------------
  // Requantizer
  // ---------------------------------------------------------------------------

  nbc_requant u_requant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .acc_word         (acc_word),
    .dot_results      (dot_results),
    .act_word         (act_word),
    .param_word       (param_word),
    .sum_heads        (sum_heads),
    .recip            (recip),
    .single_step      (single_step),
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
    .result_to_vector (result_to_vector),
    .result_to_word   (result_to_word),
    .result_to_hidden (result_to_hidden),
    .result_to_gate   (result_to_gate),
    .result_to_sum    (result_to_sum),
    .rescale_valid    (rescale_valid),
    .rescale_word     (rescale_word),
    .write_request    (write_request),
    .write_macro      (write_macro),
    .write_addr       (write_addr),
    .write_tag        (write_tag),
    .busy             (requant_busy)
  );

  // ---------------------------------------------------------------------------
  // Squeeze-excitation
  // ---------------------------------------------------------------------------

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
    .result_to_gate   (result_to_gate),
    .sum_heads        (sum_heads),
    .recip            (recip),
    .single_step      (single_step),
    .hidden           (hidden),
    .gates            (gates)
  );

  // ---------------------------------------------------------------------------
  // CTC decoder
  // ---------------------------------------------------------------------------

  nbc_ctc_decoder u_decoder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .chunk_begin    (chunk_begin),
    .chunk_tag      (chunk_tag),
    .logits_valid   (logits_valid),
    .logits         (dot_results[119:0]),
    .chunk_end      (chunk_end),
    .chunk_error    (chunk_error),
    .room           (room),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .marker_pending (marker_pending)
  );

  // Scan chains are stitched in the layout, which also connects scan_in
  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

endmodule
