// =============================================================================
// nbc_scan_tb.sv: shift test of every scan chain
// =============================================================================

`timescale 1ns/1ps

module nbc_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 256;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [15:0] lengths [CHAINS];
  int          longest;
  int          errors [CHAINS];
  int          checked [CHAINS];
  bit          sent [CHAINS][$];
  string       folder;
  int          failed;

  // ---------------------------------------------------------------------------
  // Both clocks at the shift period, in phase
  // ---------------------------------------------------------------------------
  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  nemours_bc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (17'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every stage of a chain is a scan flop with an inverted output, so a chain
  // of L stages returns its input L cycles later, inverted if L is odd.
  initial begin
    if (!$value$plusargs("scan_dir=%s", folder)) folder = "build/scan";
    $readmemh({folder, "/chain_lengths.hex"}, lengths);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || $isunknown(lengths[chain])) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        bit expected;
        length = lengths[chain];
        if (sent[chain].size() >= length) begin
          expected = sent[chain][sent[chain].size() - length] ^ length[0];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("SCAN chain %0d cycle %0d: expected %b, seen %b", chain, cycle, expected, scan_out[chain]);
            end
            errors[chain]++;
          end
          checked[chain]++;
        end
        scan_in[chain] = $urandom_range(1, 0);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d stages, %0d bits checked, %0d errors", chain, lengths[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
