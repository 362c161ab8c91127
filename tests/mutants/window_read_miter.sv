// =============================================================================
// window_read_miter.sv: window crossing with the weight store and its mutant
// =============================================================================

module window_read_miter #(
  parameter int CLK_EDGES = 10
) (
  input  logic         clk,
  input  logic         pclk,

  input  logic         rst_in,
  input  logic         prst_in,
  input  logic         psel_in,
  input  logic         penable_in,
  input  logic         pwrite_in,
  input  logic [15:0]  paddr_in,
  input  logic [31:0]  pwdata_in,

  input  logic         engine_idle_in,
  input  logic         weight_read_in,
  input  logic [9:0]   weight_addr_in,
  input  logic         param_read_in,
  input  logic [7:0]   param_addr_in,

  input  logic [255:0] bank_rdata_0,
  input  logic [255:0] bank_rdata_1,
  input  logic [255:0] bank_rdata_2,
  input  logic [255:0] bank_rdata_3,
  input  logic [255:0] bank_rdata_4
);

  // ---------------------------------------------------------------------------
  // Clock model
  // ---------------------------------------------------------------------------
  // One solver step is half a clk period. pclk may rise on any step, but only
  // after at least CLK_EDGES rising edges of clk since its last rising edge.
  // A pclk period of 10 ns or more holds at least 10 edges of a clk period of
  // 937.5 ps or less (10 / 0.9375 = 10.67), so CLK_EDGES = 10 is the least
  // that the specified rates give. Coincident edges are allowed.

  logic       clk_last  = 1'b0;
  logic       pclk_last = 1'b0;
  logic [4:0] clk_count = 5'd31;
  logic       clk_rise;
  logic       pclk_rise;

  assign clk_rise  = clk & ~clk_last;
  assign pclk_rise = pclk & ~pclk_last;

  always @($global_clock) begin
    clk_last  <= clk;
    pclk_last <= pclk;
    if (pclk_rise) begin
      clk_count <= 5'd0;
    end else if (clk_rise && clk_count != 5'd31) begin
      clk_count <= clk_count + 5'd1;
    end
  end

  always @* begin
    assume (clk == ~clk_last);
    if (pclk_rise) begin
      assume ({1'b0, clk_count} + 6'(clk_rise) >= 6'(CLK_EDGES));
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs launched by their clocks
  // ---------------------------------------------------------------------------
  // Resets are the outputs of the reset synchronizers and change only on an
  // edge of their own clock. APB is left free of protocol rules, and scan_en
  // is held at 0 as in func mode.

  logic        rst = 1'b0;
  logic        engine_idle = 1'b0;
  logic        weight_read = 1'b0;
  logic [9:0]  weight_addr = '0;
  logic        param_read = 1'b0;
  logic [7:0]  param_addr = '0;

  always_ff @(posedge clk) begin
    rst         <= rst_in;
    engine_idle <= engine_idle_in;
    weight_read <= weight_read_in;
    weight_addr <= weight_addr_in;
    param_read  <= param_read_in;
    param_addr  <= param_addr_in;
  end

  logic        prst = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  always_ff @(posedge pclk) begin
    prst        <= prst_in;
    apb_psel    <= psel_in;
    apb_penable <= penable_in;
    apb_pwrite  <= pwrite_in;
    apb_paddr   <= paddr_in;
    apb_pwdata  <= pwdata_in;
  end

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------
  // The sequencer and the front end reach the crossing only through
  // engine_stopped, which is ~enable & engine_idle in both copies.

  logic [31:0]  prdata_original;
  logic         pready_original;
  logic         pslverr_original;
  logic         enable_original;
  logic         win_valid_original;
  logic         win_write_original;
  logic [2:0]   win_bank_original;
  logic [7:0]   win_row_original;
  logic [2:0]   win_word_original;
  logic [31:0]  win_wdata_original;
  logic         win_done_original;
  logic [31:0]  win_rdata_original;
  logic [255:0] weight_word_original;
  logic         weight_word_valid_original;
  logic [255:0] param_word_original;
  logic         window_busy_original;

  nbc_apb_regs u_regs_original (
    .pclk           (pclk),
    .prst           (prst),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (prdata_original),
    .apb_pready     (pready_original),
    .apb_pslverr    (pslverr_original),
    .enable         (enable_original),
    .win_valid      (win_valid_original),
    .win_write      (win_write_original),
    .win_bank       (win_bank_original),
    .win_row        (win_row_original),
    .win_word       (win_word_original),
    .win_wdata      (win_wdata_original),
    .win_done       (win_done_original),
    .win_rdata      (win_rdata_original),
    .engine_stopped (~enable_original & engine_idle)
  );

  nbc_weight_store u_store_original (
    .clk               (clk),
    .rst               (rst),
    .weight_read       (weight_read),
    .weight_addr       (weight_addr),
    .param_read        (param_read),
    .param_addr        (param_addr),
    .weight_word       (weight_word_original),
    .weight_word_valid (weight_word_valid_original),
    .param_word        (param_word_original),
    .win_valid         (win_valid_original),
    .win_write         (win_write_original),
    .win_bank          (win_bank_original),
    .win_row           (win_row_original),
    .win_word          (win_word_original),
    .win_wdata         (win_wdata_original),
    .win_done          (win_done_original),
    .win_rdata         (win_rdata_original),
    .window_busy       (window_busy_original)
  );

  // ---------------------------------------------------------------------------
  // Mutant
  // ---------------------------------------------------------------------------

  logic [31:0]  prdata_mutant;
  logic         pready_mutant;
  logic         pslverr_mutant;
  logic         enable_mutant;
  logic         win_valid_mutant;
  logic         win_write_mutant;
  logic [2:0]   win_bank_mutant;
  logic [7:0]   win_row_mutant;
  logic [2:0]   win_word_mutant;
  logic [31:0]  win_wdata_mutant;
  logic         win_done_mutant;
  logic [31:0]  win_rdata_mutant;
  logic [255:0] weight_word_mutant;
  logic         weight_word_valid_mutant;
  logic [255:0] param_word_mutant;
  logic         window_busy_mutant;

  nbc_apb_regs u_regs_mutant (
    .pclk           (pclk),
    .prst           (prst),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (prdata_mutant),
    .apb_pready     (pready_mutant),
    .apb_pslverr    (pslverr_mutant),
    .enable         (enable_mutant),
    .win_valid      (win_valid_mutant),
    .win_write      (win_write_mutant),
    .win_bank       (win_bank_mutant),
    .win_row        (win_row_mutant),
    .win_word       (win_word_mutant),
    .win_wdata      (win_wdata_mutant),
    .win_done       (win_done_mutant),
    .win_rdata      (win_rdata_mutant),
    .engine_stopped (~enable_mutant & engine_idle)
  );

  nbc_weight_store_mutant u_store_mutant (
    .clk               (clk),
    .rst               (rst),
    .weight_read       (weight_read),
    .weight_addr       (weight_addr),
    .param_read        (param_read),
    .param_addr        (param_addr),
    .weight_word       (weight_word_mutant),
    .weight_word_valid (weight_word_valid_mutant),
    .param_word        (param_word_mutant),
    .win_valid         (win_valid_mutant),
    .win_write         (win_write_mutant),
    .win_bank          (win_bank_mutant),
    .win_row           (win_row_mutant),
    .win_word          (win_word_mutant),
    .win_wdata         (win_wdata_mutant),
    .win_done          (win_done_mutant),
    .win_rdata         (win_rdata_mutant),
    .window_busy       (window_busy_mutant)
  );

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------
  // The window requests of both copies must match, so both drive the same
  // SRAM pins and may share one free read word a bank until they part.
  //
  // window_busy reaches the ports through the front end, which reads it only
  // with enable high, and through the sequencer's header take, which needs a
  // header that the front end accepted with enable high two cycles before.
  // It is therefore compared in the cycles with enable high in the cycle or in
  // one of the two before it.

  logic enable_before = 1'b0;
  logic enable_before_last = 1'b0;

  always_ff @(posedge clk) begin
    enable_before      <= enable_original;
    enable_before_last <= enable_before;
  end

  always @* begin
    assert (prdata_original == prdata_mutant);
    assert (pready_original == pready_mutant);
    assert (pslverr_original == pslverr_mutant);
    assert (enable_original == enable_mutant);
    assert ({win_valid_original, win_write_original, win_bank_original, win_row_original,
             win_word_original, win_wdata_original}
            == {win_valid_mutant, win_write_mutant, win_bank_mutant, win_row_mutant,
                win_word_mutant, win_wdata_mutant});
    assert (weight_word_original == weight_word_mutant);
    assert (weight_word_valid_original == weight_word_valid_mutant);
    assert (param_word_original == param_word_mutant);
    if (enable_original | enable_before | enable_before_last) begin
      assert (window_busy_original == window_busy_mutant);
    end
  end

endmodule
