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

  localparam int STATUS_READS = 20;

  int          unknown_count = 0;
  string       order;
  logic [31:0] status;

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

    // Reset order from +order: both together after ten core and three APB
    // cycles, the core first (after ten core cycles, the APB reset held for
    // 20 APB cycles), or the APB side first (after three APB cycles, the
    // core reset held for 20 APB cycles)
    if (!$value$plusargs("order=%s", order)) order = "together";
    case (order)
      "together": begin
        repeat (10) @(posedge clk);
        repeat (3) @(posedge pclk);
        rst_n   = 1'b1;
        presetn = 1'b1;
      end
      "core_first": begin
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge pclk);
        presetn = 1'b1;
      end
      "apb_first": begin
        repeat (3) @(posedge pclk);
        presetn = 1'b1;
        repeat (17) @(posedge pclk);
        rst_n = 1'b1;
      end
      default: begin
        $error("XCHECK FAIL: unknown +order=%s", order);
        $finish;
      end
    endcase

    // Every cycle after the reset has taken effect
    repeat (12) @(posedge clk);
    repeat (200) begin
      @(negedge clk);
      check_outputs($sformatf("at %0t ns", $realtime));
    end

    // STATUS reads over APB, each with known PRDATA, until CORE_RESET is 0
    for (int read = 0; read < STATUS_READS; read++) begin
      @(posedge pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_paddr   = 16'hc004;
      @(posedge pclk);
      apb_penable = 1'b1;
      for (int cycle = 0; cycle < 20; cycle++) begin
        @(negedge pclk);
        if (apb_pready !== 1'b0) break;
      end
      check_outputs($sformatf("in STATUS read %0d", read));
      if (apb_pready !== 1'b1) begin
        $display("XCHECK no PREADY for STATUS read %0d", read);
        unknown_count++;
      end
      if ($isunknown(apb_prdata)) begin
        $display("XCHECK unknown PRDATA 0x%08h in STATUS read %0d", apb_prdata, read);
        unknown_count++;
      end
      status = apb_prdata;
      @(posedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      if (status[1] === 1'b0 || unknown_count != 0) break;
    end
    if (status[1] !== 1'b0) begin
      $display("XCHECK STATUS reads 0x%08h after %0d reads, CORE_RESET not 0", status, STATUS_READS);
      unknown_count++;
    end

    if (unknown_count == 0) begin
      $display("XCHECK PASS %s", order);
    end else begin
      $error("XCHECK FAIL %s: %0d unknown or stuck control outputs after reset", order, unknown_count);
    end
    $finish;
  end

endmodule
