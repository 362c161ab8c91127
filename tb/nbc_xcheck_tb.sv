// =============================================================================
// nbc_xcheck_tb.sv: four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module nbc_xcheck_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;

  logic [63:0] s_axis_tdata;
  logic [16:0] s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int          unknown_count = 0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #0.46875 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  nemours_bc dut (.*);

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  task automatic check_outputs(input string when);
    if ($isunknown(s_axis_tready)) begin
      $display("XCHECK unknown s_axis_tready %s", when);
      unknown_count++;
    end
    if ($isunknown(m_axis_tvalid)) begin
      $display("XCHECK unknown m_axis_tvalid %s", when);
      unknown_count++;
    end
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata})) begin
      $display("XCHECK unknown m_axis data with TVALID %s", when);
      unknown_count++;
    end
    if ($isunknown(apb_pready)) begin
      $display("XCHECK unknown apb_pready %s", when);
      unknown_count++;
    end
    if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
      $display("XCHECK unknown APB response with PREADY %s", when);
      unknown_count++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  initial begin
    rst_n         = 1'b0;
    presetn       = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;

    // Both resets held for ten core and three APB cycles
    repeat (10) @(posedge clk);
    repeat (3) @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Every cycle after the reset has taken effect
    repeat (12) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      check_outputs($sformatf("at %0t ns", $realtime));
    end

    // One status read over APB
    @(posedge pclk);
    apb_psel  = 1'b1;
    apb_paddr = 16'hc004;
    @(posedge pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0) break;
    end
    check_outputs("in the STATUS read");
    if (apb_pready !== 1'b1) begin
      $display("XCHECK no PREADY for the STATUS read");
      unknown_count++;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;

    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", unknown_count);
    end
    $finish;
  end

endmodule
