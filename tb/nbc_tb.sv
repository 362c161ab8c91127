// ===========================================================================
// nbc_tb.sv: Nemours-BC self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module nbc_tb;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int          IMAGE_DEPTH     = 16384;
  localparam int          CASE_DEPTH      = 16384;
  localparam int          WINDOW_WORDS    = 5 * 256 * 8;
  localparam int          WATCHDOG_CYCLES = 600000;
  localparam int          APB_TIMEOUT     = 4000;
  localparam int          MARKER_TIMEOUT  = 20000;
  localparam int          DRIP_CYCLES     = 200;
  localparam int          T2_HOLD_CYCLES  = 6000;
  localparam int          STARVE_CYCLES   = 600;
  localparam real         APB_DRIVE_NS    = 0.1;
  localparam logic [15:0] CTRL_ADDR       = 16'hC000;
  localparam logic [15:0] STATUS_ADDR     = 16'hC004;
  localparam logic [31:0] STOPPED         = 32'h1;
  localparam logic [31:0] CORE_RESET      = 32'h2;
  localparam logic [32:0] MARKER_BEAT     = {1'b1, 32'h2000_0000};

  typedef logic [83:0] input_beat_t;   // {2'b00, tlast, tuser[16:0], tdata[63:0]}
  typedef logic [32:0] output_beat_t;  // {tlast, tdata[31:0]}

  typedef enum int {SINK_READY, SINK_RANDOM, SINK_STRETCH, SINK_ALLOW} sink_mode_t;

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  real  clk_period_ns  = 0.9375;
  real  pclk_period_ns = 10.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.9375;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts on an odd offset so that its edges walk across those of clk.
  // While pclk_follows_clk is set it is the inverse of clk instead, which
  // adds no events of its own to the simulation; the guard keeps every phase
  // at least 0.4 clk periods long when it starts or stops following.
  bit      pclk_follows_clk = 1'b0;
  realtime pclk_edge_time   = 0;

  initial begin
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 10.0;
    #3.217;
    forever begin
      if (pclk_follows_clk) begin
        @(clk);
        if (pclk === clk && $realtime - pclk_edge_time > 0.4 * clk_period_ns) begin
          pclk = ~pclk;
          pclk_edge_time = $realtime;
        end
      end else begin
        #(pclk_period_ns / 2.0);
        pclk = ~pclk;
        pclk_edge_time = $realtime;
      end
    end
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic [63:0] s_axis_tdata  = '0;
  logic [16:0] s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [15:0] apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;

  nemours_bc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string       run_name         = "";
  string       case_dir         = "tests/cases/";
  longint      cycle            = 0;
  longint      last_progress    = 0;
  bit          core_checks_on   = 1'b0;
  bit          apb_checks_on    = 1'b0;
  int unsigned source_rng       = 32'h1F2E_3D4C;
  int unsigned sink_rng         = 32'h5B6A_7988;
  int unsigned test_rng         = 32'h9C8D_7E6F;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (at %0t ps, clk cycle %0d)", run_name, message, $time, cycle);
    $error("%s: %s", run_name, message);
    $finish;
  endfunction

  // Distinct 32-bit values for window rows, so that a word landing in the
  // wrong slot, row or bank reads back differently.
  function automatic logic [31:0] pattern(input int salt, input int index);
    int unsigned value;
    value = 32'h6D2B_79F5 ^ (salt * 32'h0100_0193) ^ (index * 32'h9E37_79B9);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [15:0] window_address(input int bank, input int row, input int word);
    return 16'(bank << 13 | row << 5 | word << 2);
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  logic [47:0]  image_mem  [0:IMAGE_DEPTH-1];
  logic [83:0]  chunk_mem  [0:CASE_DEPTH-1];
  logic [35:0]  expect_mem [0:CASE_DEPTH-1];
  input_beat_t  case_beats  [$];
  output_beat_t case_expect [$];

  task automatic read_case(input string name);
    int count;
    chunk_mem[0]  = '0;
    expect_mem[0] = '0;
    $readmemh({case_dir, "chunk_", name, ".hex"}, chunk_mem);
    $readmemh({case_dir, "expect_", name, ".hex"}, expect_mem);
    count = int'(chunk_mem[0]);
    if (count <= 0 || count >= CASE_DEPTH) fail($sformatf("cannot read %schunk_%s.hex", case_dir, name));
    case_beats.delete();
    for (int i = 1; i <= count; i++) case_beats.push_back(chunk_mem[i]);
    count = int'(expect_mem[0]);
    if (count <= 0 || count >= CASE_DEPTH) fail($sformatf("cannot read %sexpect_%s.hex", case_dir, name));
    case_expect.delete();
    for (int i = 1; i <= count; i++) case_expect.push_back(expect_mem[i][32:0]);
  endtask

  // Beats of the current case grouped by TLAST, one group per chunk
  function automatic int beat_group_start(input int group);
    int seen = 0;
    for (int i = 0; i < case_beats.size(); i++) begin
      if (seen == group) return i;
      if (case_beats[i][81]) seen++;
    end
    return case_beats.size();
  endfunction

  function automatic int expect_group_start(input int group);
    int seen = 0;
    for (int i = 0; i < case_expect.size(); i++) begin
      if (seen == group) return i;
      if (case_expect[i][32]) seen++;
    end
    return case_expect.size();
  endfunction

  function automatic int header_t(input int group);
    return int'(case_beats[beat_group_start(group)][40:32]);
  endfunction

  // =========================================================================
  // Sample stream source
  // =========================================================================

  input_beat_t source_queue [$];
  int  source_gap_percent   = 0;
  int  source_starve_permil = 0;
  int  source_starve_min    = 0;
  int  source_starve_max    = 0;
  int  source_idle          = 0;
  bit  source_rested        = 1'b0;
  int  source_accepted      = 0;
  int  headers_accepted     = 0;
  longint header_cycle      = 0;
  int  junk_dropped         = 0;
  bit  source_in_chunk      = 1'b0;

  // Control shadow, for the rule that TREADY stays low while a header is
  // expected and ENABLE is 0
  bit      ctrl_enable      = 1'b0;
  realtime ctrl_change_time = 0;

  function automatic bit enable_low_settled();
    return !ctrl_enable && ($realtime - ctrl_change_time > 12.0 * pclk_period_ns + 20.0);
  endfunction

  // =========================================================================
  // Base-call stream sink and monitor
  // =========================================================================

  output_beat_t expect_queue [$];
  longint       tlast_cycles [$];
  sink_mode_t   sink_mode          = SINK_READY;
  int           sink_ready_percent = 100;
  int           sink_low_min       = 0;
  int           sink_low_max       = 0;
  int           sink_high_min      = 0;
  int           sink_high_max      = 0;
  int           sink_stretch_left  = 0;
  bit           sink_stretch_high  = 1'b1;
  int           sink_allowance     = 0;
  bit           sink_hold_ready    = 1'b0;
  int           beats_checked      = 0;
  int           chunks_checked     = 0;
  int           markers_seen       = 0;
  bit           marker_owed        = 1'b1;
  int           burst              = 0;
  int           longest_burst      = 0;
  logic         m_prev_valid       = 1'b0;
  logic         m_prev_ready       = 1'b0;
  output_beat_t m_prev_beat        = '0;

  // Core reset pulses, counted in clk edges from the fall of rst_n
  bit core_fall_pending = 1'b1;
  int core_fall_edges   = 0;
  int core_low_edges    = 0;
  bit marker_was_owed   = 1'b1;
  bit pulse_first_cycle = 1'b0;

  always @(negedge rst_n) core_fall_pending = 1'b1;

  // The fall of rst_n sets the synchronizer at once. With rst_n low on n clk
  // edges, the logic is in reset on the 3rd to the (n + 4)th edge after the
  // fall. Outputs come from registers and the monitors sample before an edge
  // acts, so they see reset values on the 4th to the (n + 5)th edge.
  function automatic bit core_outputs_reset();
    return core_fall_edges >= 4 && core_fall_edges <= core_low_edges + 5;
  endfunction

  function automatic string core_reset_edge();
    return $sformatf("clk edge %0d after rst_n fell, low on %0d", core_fall_edges, core_low_edges);
  endfunction

  function automatic void take_output(input output_beat_t beat);
    output_beat_t expected;
    last_progress = cycle;
    if (marker_owed && beat == MARKER_BEAT) begin
      marker_owed = 1'b0;
      markers_seen++;
      expect_queue.delete();
      return;
    end
    if (marker_owed)
      fail($sformatf("output beat %0d: expected the reset marker tlast=1 tdata=0x20000000, seen tlast=%0d tdata=0x%08h",
                     beats_checked, beat[32], beat[31:0]));
    if (expect_queue.size() == 0)
      fail($sformatf("output beat %0d: unexpected, tlast=%0d tdata=0x%08h", beats_checked, beat[32], beat[31:0]));
    expected = expect_queue.pop_front();
    if (beat !== expected)
      fail($sformatf("output beat %0d, chunk %0d: expected tlast=%0d tdata=0x%08h, seen tlast=%0d tdata=0x%08h",
                     beats_checked, chunks_checked, expected[32], expected[31:0], beat[32], beat[31:0]));
    beats_checked++;
    if (beat[32]) begin
      chunks_checked++;
      tlast_cycles.push_back(cycle);
    end
  endfunction

  function automatic void sink_step();
    bit transfer;
    bit ready;
    transfer = m_axis_tvalid && m_axis_tready;

    if (core_checks_on) begin
      if (core_outputs_reset() && m_axis_tvalid)
        fail($sformatf("m_axis TVALID high while the core is in reset (%s)", core_reset_edge()));
      if (!core_outputs_reset() && m_prev_valid && !m_prev_ready) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis TVALID dropped without a transfer (beat %0d, %s)", beats_checked, core_reset_edge()));
        else if ({m_axis_tlast, m_axis_tdata} !== m_prev_beat)
          fail($sformatf("m_axis beat changed while stalled: was tlast=%0d tdata=0x%08h, now tlast=%0d tdata=0x%08h",
                         m_prev_beat[32], m_prev_beat[31:0], m_axis_tlast, m_axis_tdata));
      end
      if (transfer) take_output({m_axis_tlast, m_axis_tdata});

      // beats taken up to the first edge in reset belong to the dropped chunk
      if (core_fall_edges == 3) marker_owed = 1'b1;
    end

    burst = transfer ? burst + 1 : 0;
    if (burst > longest_burst) longest_burst = burst;
    m_prev_valid = m_axis_tvalid;
    m_prev_ready = m_axis_tready;
    m_prev_beat  = {m_axis_tlast, m_axis_tdata};

    if (transfer && sink_allowance > 0) sink_allowance--;
    case (sink_mode)
      SINK_READY:  ready = 1'b1;
      SINK_RANDOM: ready = (next_random(sink_rng) % 100) < sink_ready_percent;
      SINK_ALLOW:  ready = sink_allowance > 0;
      default: begin
        if (sink_stretch_left == 0) begin
          sink_stretch_high = !sink_stretch_high;
          sink_stretch_left = sink_stretch_high
            ? sink_high_min + int'(next_random(sink_rng) % (sink_high_max - sink_high_min + 1))
            : sink_low_min + int'(next_random(sink_rng) % (sink_low_max - sink_low_min + 1));
        end
        sink_stretch_left--;
        ready = sink_stretch_high;
      end
    endcase
    m_axis_tready <= core_checks_on && (ready || sink_hold_ready);
  endfunction

  function automatic void source_step();
    bit          accepted;
    bit          present;
    input_beat_t beat;
    accepted = s_axis_tvalid && s_axis_tready;

    if (core_checks_on) begin
      if (core_outputs_reset() && s_axis_tready)
        fail($sformatf("s_axis TREADY high while the core is in reset (%s)", core_reset_edge()));
      if (marker_was_owed && s_axis_tready)
        fail($sformatf("s_axis TREADY high before the reset marker was accepted (%s)", core_reset_edge()));
      if (!source_in_chunk && enable_low_settled() && s_axis_tready)
        fail("s_axis TREADY high while a header is expected and ENABLE is 0");
    end

    if (accepted) begin
      beat = source_queue.pop_front();
      source_accepted++;
      last_progress = cycle;
      if (source_in_chunk) begin
        if (beat[81]) source_in_chunk = 1'b0;
      end else if (beat[80]) begin
        headers_accepted++;
        header_cycle = cycle;
        source_in_chunk = !beat[81];
      end else begin
        junk_dropped++;
      end
    end
    if (core_fall_edges == 3) source_in_chunk = 1'b0;

    if (!s_axis_tvalid || accepted) begin
      present = 1'b0;
      if (source_idle > 0) begin
        source_idle--;
        source_rested = 1'b1;
      end else if (source_queue.size() != 0) begin
        if (!source_rested && source_starve_permil > 0 && (next_random(source_rng) % 1000) < source_starve_permil)
          source_idle = source_starve_min
                      + int'(next_random(source_rng) % (source_starve_max - source_starve_min + 1));
        else if (source_rested || source_gap_percent == 0 || (next_random(source_rng) % 100) >= source_gap_percent)
          present = 1'b1;
      end
      if (present) begin
        source_rested = 1'b0;
        s_axis_tvalid <= 1'b1;
        s_axis_tlast  <= source_queue[0][81];
        s_axis_tuser  <= source_queue[0][80:64];
        s_axis_tdata  <= source_queue[0][63:0];
      end else begin
        // idle beats carry junk, which the design must not take
        s_axis_tvalid <= 1'b0;
        s_axis_tlast  <= 1'(next_random(source_rng));
        s_axis_tuser  <= 17'(next_random(source_rng));
        s_axis_tdata  <= {next_random(source_rng), next_random(source_rng)};
      end
    end
  endfunction

  always @(posedge clk) begin
    if (core_fall_pending) begin
      core_fall_pending = 1'b0;
      core_fall_edges   = 0;
      core_low_edges    = 0;
    end
    core_fall_edges++;
    if (!rst_n) core_low_edges++;

    // A run asks for a sample beat and a ready sink in the first cycle after
    // a pulse, which the design samples on the (n + 5)th edge.
    if (pulse_first_cycle && core_fall_edges == core_low_edges + 5) begin
      pulse_first_cycle = 1'b0;
      if (!(s_axis_tvalid && m_axis_tready))
        fail($sformatf("no sample beat offered or sink not ready in the first cycle after the reset (%s)",
                       core_reset_edge()));
    end

    marker_was_owed = marker_owed;
    sink_step();
    source_step();

    if (core_checks_on && cycle - last_progress > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles (%0d beats checked, %0d expected beats left, %0d sample beats queued)",
                     WATCHDOG_CYCLES, beats_checked, expect_queue.size(), source_queue.size()));
    cycle <= cycle + 1;
  end

  // =========================================================================
  // APB master
  // =========================================================================

  realtime     apb_free          = -1.0;
  bit          apb_master_held   = 1'b0;
  realtime     presetn_rise_time = 0;
  int          apb_transfers     = 0;
  int          apb_low_edges     = 0;
  int          apb_high_edges    = 0;
  logic [15:0] idle_addresses [$];

  always @(posedge pclk) begin
    if (presetn) begin
      apb_high_edges++;
      apb_low_edges = 0;
    end else begin
      apb_low_edges++;
      apb_high_edges = 0;
    end
    if (apb_checks_on && apb_low_edges >= 5 && apb_pready)
      fail("PREADY high while the APB side is in reset");
  end

  // Bus monitor: PREADY ends the access phase it comes in and is low at any
  // other time, so each transfer sees exactly one. A window access never
  // completes in its setup phase, and one that succeeds waits at least while
  // the core's acknowledge crosses back through two pclk flops.
  int          bus_waits   = 0;
  logic [15:0] bus_address = '0;
  bit          bus_write   = 1'b0;

  always @(posedge pclk) begin
    if (!presetn && !apb_master_held) begin
      bus_waits = 0;
    end else if (apb_checks_on) begin
      if (apb_pready && !(apb_psel && apb_penable))
        fail($sformatf("PREADY high outside an access phase (PSEL=%0d PENABLE=%0d PADDR=0x%04h)",
                       apb_psel, apb_penable, apb_paddr));
      if (apb_psel && !apb_penable) begin
        bus_waits   = 0;
        bus_address = apb_paddr;
        bus_write   = apb_pwrite;
      end
      if (apb_psel && apb_penable) begin
        if (!apb_pready) begin
          bus_waits++;
        end else begin
          if (bus_address < 16'hA000 && bus_waits < (apb_pslverr ? 1 : 2))
            fail($sformatf("window %s at 0x%04h completed with PSLVERR=%0d after %0d wait states",
                           bus_write ? "write" : "read", bus_address, apb_pslverr, bus_waits));
          bus_waits = 0;
        end
      end
    end
  end

  // The master samples on the pclk edge and drives 0.1 ns after it, from
  // this process, so that no simulator can let the design see a new value on
  // the edge that launched it. A transfer called when the bus has just been
  // freed starts at once, as a back-to-back master would.
  task automatic apb_transfer(input  logic        write,
                              input  logic [15:0] address,
                              input  logic [31:0] wdata,
                              output logic [31:0] rdata,
                              output logic        error,
                              output bit          aborted,
                              output int          waits);
    if ($realtime != apb_free) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? wdata : next_random(test_rng);
    aborted = 1'b0;
    waits   = 0;
    @(posedge pclk);
    if (!presetn && !apb_master_held) begin
      aborted = 1'b1;
    end else begin
      #(APB_DRIVE_NS);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn && !apb_master_held) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) break;
        waits++;
        if (waits > APB_TIMEOUT)
          fail($sformatf("APB %s at 0x%04h: no PREADY after %0d cycles", write ? "write" : "read", address, waits));
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_transfers++;
    last_progress = cycle;

    #(APB_DRIVE_NS);
    if (!aborted) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'(next_random(test_rng));
      apb_paddr   = 16'(next_random(test_rng));
      apb_pwdata  = next_random(test_rng);
    end
    apb_free = $realtime;
  endtask

  // The master's outputs reset with presetn, at once. The idle bus then looks
  // like a word-7 write to a loaded row, which is read back later: no request
  // may come of it.
  function automatic void apb_bus_reset();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = window_address(int'(next_random(test_rng) % 4), int'(next_random(test_rng) % 254), 7);
    apb_pwdata  = next_random(test_rng);
    idle_addresses.push_back(apb_paddr);
  endfunction

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;
    apb_transfer(1'b1, address, data, rdata, error, aborted, waits);
    if (aborted) fail($sformatf("APB write at 0x%04h ended by an APB reset", address));
    if (error !== expect_error)
      fail($sformatf("APB write 0x%08h at 0x%04h: expected PSLVERR=%0d, seen %0d", data, address, expect_error, error));
    if (rdata !== 32'h0)
      fail($sformatf("APB write at 0x%04h: PRDATA 0x%08h, expected 0", address, rdata));
  endtask

  task automatic apb_read(input logic [15:0] address, input bit expect_error, output logic [31:0] data);
    logic error;
    bit   aborted;
    int   waits;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted, waits);
    if (aborted) fail($sformatf("APB read at 0x%04h ended by an APB reset", address));
    if (error !== expect_error)
      fail($sformatf("APB read at 0x%04h: expected PSLVERR=%0d, seen %0d", address, expect_error, error));
    if (error && data !== 32'h0)
      fail($sformatf("APB read at 0x%04h ended with PSLVERR and PRDATA 0x%08h, expected 0", address, data));
  endtask

  // Idle cycles before the next transfer; with none it follows at once
  task automatic apb_idle(input int cycles);
    if (cycles > 0) begin
      repeat (cycles - 1) @(posedge pclk);
      apb_free = -1.0;
    end
  endtask

  // =========================================================================
  // Registers
  // =========================================================================

  function automatic bit just_after_apb_reset();
    return $realtime - presetn_rise_time < 12.0 * pclk_period_ns;
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    bit   aborted;
    bit   lenient;
    int   waits;
    lenient = just_after_apb_reset();
    apb_transfer(1'b0, address, 32'h0, data, error, aborted, waits);
    if (aborted) fail($sformatf("register read at 0x%04h ended by an APB reset", address));
    if (error !== 1'b0) fail($sformatf("register read at 0x%04h ended with PSLVERR", address));
    if (waits != 0 && !lenient) fail($sformatf("register read at 0x%04h took %0d wait states", address, waits));
    if (address[15:2] == CTRL_ADDR[15:2] && data[31:1] !== 31'h0)
      fail($sformatf("CTRL reads 0x%08h, bits 31:1 must read 0", data));
    if (address[15:2] == STATUS_ADDR[15:2] && data[31:2] !== 30'h0)
      fail($sformatf("STATUS reads 0x%08h, bits 31:2 must read 0", data));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    bit          lenient;
    int          waits;
    lenient = just_after_apb_reset();

    // A register write may take effect when its access phase starts, a pclk
    // before PREADY ends it, so a set ENABLE counts from the start.
    if (address[15:2] == CTRL_ADDR[15:2] && data[0]) ctrl_enable = 1'b1;
    apb_transfer(1'b1, address, data, rdata, error, aborted, waits);
    if (aborted) fail($sformatf("register write at 0x%04h ended by an APB reset", address));
    if (error !== 1'b0) fail($sformatf("register write at 0x%04h ended with PSLVERR", address));
    if (rdata !== 32'h0) fail($sformatf("register write at 0x%04h: PRDATA 0x%08h, expected 0", address, rdata));
    if (waits != 0 && !lenient) fail($sformatf("register write at 0x%04h took %0d wait states", address, waits));
    if (address[15:2] == CTRL_ADDR[15:2]) begin
      ctrl_enable      = data[0];
      ctrl_change_time = $realtime;
    end
  endtask

  task automatic check_ctrl(input logic [31:0] expected);
    logic [31:0] data;
    reg_read(CTRL_ADDR, data);
    if (data !== expected) fail($sformatf("CTRL reads 0x%08h, expected 0x%08h", data, expected));
  endtask

  task automatic set_enable(input bit enable);
    reg_write(CTRL_ADDR, {31'h0, enable});
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(STATUS_ADDR, data);
      if ((data & mask) == value) return;
      repeat (2) @(posedge pclk);
    end
    fail($sformatf("STATUS still 0x%08h after %0d reads, waiting for %s", data, limit, what));
  endtask

  task automatic wait_stopped(input int limit);
    wait_status(STOPPED | CORE_RESET, STOPPED, limit, "STOPPED=1 and CORE_RESET=0");
  endtask

  // =========================================================================
  // Window and its shadow
  // =========================================================================

  logic [31:0] window_shadow  [0:WINDOW_WORDS-1];
  bit          window_known   [0:WINDOW_WORDS-1];
  logic [31:0] staging_shadow [0:7];

  initial begin
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      window_shadow[i] = '0;
      window_known[i]  = 1'b0;
    end
    for (int i = 0; i < 8; i++) staging_shadow[i] = '0;
  end

  function automatic void clear_staging_shadow();
    for (int i = 0; i < 8; i++) staging_shadow[i] = '0;
  endfunction

  function automatic void shadow_store(input logic [15:0] address, input logic [31:0] data);
    int row;
    staging_shadow[address[4:2]] = data;
    if (address[4:2] == 3'd7) begin
      row = int'(address[15:5]) * 8;
      for (int i = 0; i < 8; i++) begin
        window_shadow[row + i] = staging_shadow[i];
        window_known[row + i]  = 1'b1;
      end
    end
  endfunction

  task automatic window_write(input logic [15:0] address, input logic [31:0] data);
    apb_write(address, data, 1'b0);
    shadow_store(address, data);
  endtask

  task automatic window_check(input logic [15:0] address);
    logic [31:0] data;
    int          index;
    index = int'(address[15:2]);
    apb_read(address, 1'b0, data);
    if (window_known[index] && data !== window_shadow[index])
      fail($sformatf("window read at 0x%04h (bank %0d row %0d word %0d): expected 0x%08h, seen 0x%08h",
                     address, address[15:13], address[12:5], address[4:2], window_shadow[index], data));
  endtask

  task automatic row_check(input int bank, input int row);
    for (int w = 0; w < 8; w++) window_check(window_address(bank, row, w));
  endtask

  task automatic row_write(input int bank, input int row, input int salt);
    for (int w = 0; w < 8; w++) window_write(window_address(bank, row, w), pattern(salt, bank * 2048 + row * 8 + w));
  endtask

  function automatic string transfer_end(input bit aborted, input logic error);
    if (aborted) return "ended by the reset";
    if (error) return "ended with PSLVERR";
    return "ended without PSLVERR";
  endfunction

  function automatic string row_state(input bit is_old, input bit is_new);
    if (is_new) return "new";
    if (is_old) return "old";
    return "neither old nor new";
  endfunction

  task automatic check_idle_rows();
    while (idle_addresses.size() != 0) begin
      logic [15:0] idle;
      idle = idle_addresses.pop_front();
      $display("%s: bank %0d row %0d, named by the idle bus after an APB reset, read back",
               run_name, idle[15:13], idle[12:5]);
      row_check(int'(idle[15:13]), int'(idle[12:5]));
    end
  endtask

  task automatic window_reject(input bit write, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    if (write) apb_write(address, data, 1'b1);
    else apb_read(address, 1'b1, rdata);
  endtask

  // With +load_pclk=clk the image goes in with pclk following clk, which
  // takes about half the simulation time of a load at 2.5 ns.
  task automatic load_image();
    int count;
    image_mem[0] = '0;
    $readmemh({case_dir, "image.hex"}, image_mem);
    count = int'(image_mem[0]);
    if (count <= 0 || count >= IMAGE_DEPTH) fail($sformatf("cannot read %simage.hex", case_dir));
    pclk_follows_clk = $test$plusargs("load_pclk=clk");
    for (int i = 1; i <= count; i++) begin
      logic [31:0] rdata;
      logic        error;
      bit          aborted;
      int          waits;
      apb_transfer(1'b1, image_mem[i][47:32], image_mem[i][31:0], rdata, error, aborted, waits);
      if (aborted || error !== 1'b0)
        fail($sformatf("image write %0d of %0d at 0x%04h ended with PSLVERR", i, count, image_mem[i][47:32]));
      shadow_store(image_mem[i][47:32], image_mem[i][31:0]);
    end
    pclk_follows_clk = 1'b0;
    $display("%s: image loaded, %0d window writes", run_name, count);
  endtask

  // =========================================================================
  // Run steps
  // =========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_markers(input int count);
    int waited = 0;
    while (markers_seen < count) begin
      @(posedge clk);
      if (++waited > MARKER_TIMEOUT) fail($sformatf("no reset marker %0d after %0d cycles", count, waited));
    end
  endtask

  task automatic wait_headers(input int count);
    while (headers_accepted < count) @(posedge clk);
  endtask

  task automatic send_expect(input int first, input int last);
    for (int i = first; i < last; i++) expect_queue.push_back(case_expect[i]);
  endtask

  task automatic send_beats(input int first, input int last);
    for (int i = first; i < last; i++) source_queue.push_back(case_beats[i]);
  endtask

  task automatic send_case();
    send_expect(0, case_expect.size());
    send_beats(0, case_beats.size());
  endtask

  task automatic wait_drained();
    while (source_queue.size() != 0 || expect_queue.size() != 0) wait_clk(8);
  endtask

  // Both resets from time zero, then the reset marker and a settled STATUS
  task automatic start_run();
    #120.4 presetn = 1'b1;
    presetn_rise_time = $realtime;
    apb_checks_on = 1'b1;
    #10.3 rst_n = 1'b1;
    core_checks_on = 1'b1;
    last_progress = cycle;
    wait_markers(1);
    wait_stopped(200);
    check_ctrl(32'h0);
  endtask

  task automatic finish_run();
    wait_drained();
    wait_clk(400);
    if (marker_owed) fail("a reset marker is still owed at the end of the run");
    if (expect_queue.size() != 0) fail($sformatf("%0d expected beats never came", expect_queue.size()));
    $display("%s: %0d beats checked in %0d chunks, %0d markers, %0d sample beats taken (%0d outside chunks), %0d APB transfers",
             run_name, beats_checked, chunks_checked, markers_seen, source_accepted, junk_dropped, apb_transfers);
    $display("BENCH PASS");
    $finish;
  endtask

  // Core reset pulse, which also clears the staging register
  task automatic core_reset_pulse(input real width_ns);
    rst_n = 1'b0;
    clear_staging_shadow();
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // Pulse on rst_n that falls a fraction phase of a clk period after an edge
  // and is low on exactly edges clk edges. A starved source resumes at the
  // fall, and the sink is held ready from the fall until the marker is taken.
  task automatic clk_edge_pulse(input int edges, input real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    source_idle       = 0;
    sink_hold_ready   = 1'b1;
    pulse_first_cycle = 1'b1;
    core_reset_pulse((edges + (1.0 - phase) / 2.0) * clk_period_ns);
    wait_clk(2);
    if (core_low_edges != edges)
      fail($sformatf("pulse meant for %0d clk edges was low on %0d", edges, core_low_edges));
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  task automatic run_workload();
    int t_second;
    longint span;
    longint per_step;
    start_run();
    load_image();
    set_enable(1'b1);
    read_case("workload");
    t_second = header_t(1);
    send_case();
    wait_drained();
    if (tlast_cycles.size() != 2) fail($sformatf("expected 2 chunks, saw %0d", tlast_cycles.size()));
    span = tlast_cycles[1] - tlast_cycles[0];
    per_step = (span + t_second - 1) / t_second;
    $display("%s: TLAST beats at cycles %0d and %0d, %0d cycles for T=%0d",
             run_name, tlast_cycles[0], tlast_cycles[1], span, t_second);
    $display("FIGURE cycles_per_timestep %0d", per_step);
    if (per_step > 1000) fail($sformatf("%0d cycles per timestep, above 1000", per_step));
    finish_run();
  endtask

  task automatic run_case(input string name);
    start_run();
    load_image();
    set_enable(1'b1);
    read_case(name);
    send_case();
    finish_run();
  endtask

  task automatic run_short();
    start_run();
    load_image();
    set_enable(1'b1);
    read_case("t1");
    send_case();
    read_case("t2");
    send_case();
    finish_run();
  endtask

  // A chunk with T out of range: dropped up to its TLAST, surplus beats with
  // any TUSER included, and answered by one error beat carrying its tag
  task automatic send_bad_chunk(input logic [15:0] tag, input int t, input int samples);
    source_queue.push_back({2'b00, samples == 0, 1'b1, tag, 23'(next_random(test_rng)), 9'(t), next_random(test_rng)});
    for (int i = 1; i <= samples; i++)
      source_queue.push_back({2'b00, i == samples, 17'(next_random(test_rng)), next_random(test_rng), next_random(test_rng)});
    expect_queue.push_back({1'b1, 32'h1000_0000 | 32'(tag)});
  endtask

  // One beat at a time, each followed by a pause in which the engine can
  // fill the freed entry again
  task automatic drip(input int beats);
    for (int i = 0; i < beats; i++) begin
      sink_allowance = 1;
      while (sink_allowance != 0) @(posedge clk);
      wait_clk(DRIP_CYCLES);
    end
  endtask

  // m_axis stays low until both workload chunks are computed, so the FIFO
  // fills and the engine waits in the second chunk's final layer. Single
  // beats then let that chunk end and two dropped chunks send their error
  // beats, each time into a full FIFO. The T = 2 chunk is computed with
  // m_axis low again, ends into a full FIFO beat by beat, and is followed by
  // a third dropped chunk. Then m_axis opens in short bursts between long
  // stretches.
  task automatic run_backpressure();
    source_gap_percent   = 10;
    source_starve_permil = 50;
    source_starve_min    = 500;
    source_starve_max    = 4000;
    start_run();
    load_image();
    set_enable(1'b1);
    sink_mode      = SINK_ALLOW;
    sink_allowance = 0;
    read_case("workload");
    send_case();
    send_bad_chunk(16'hB0A1, 0, 2);
    send_bad_chunk(16'hB0A2, 300, 0);
    read_case("t2");
    send_case();
    send_bad_chunk(16'hB0A3, 511, 1);

    // workload computed, FIFO full
    wait_headers(2);
    while (source_in_chunk) @(posedge clk);
    source_starve_permil = 0;
    wait_clk(24000 + 6000);
    if (!m_axis_tvalid || beats_checked != 0) fail("the output is not waiting on m_axis");

    // second chunk's end and two error beats, beat by beat
    while (headers_accepted < 5) begin
      if (beats_checked > 12) fail("the T = 2 chunk was not taken after the dropped chunks");
      drip(1);
    end
    $display("%s: T = 2 chunk taken after %0d single beats", run_name, beats_checked);

    // T = 2 chunk computed, then its end and a third error beat one at a time
    wait_clk(T2_HOLD_CYCLES);
    if (!m_axis_tvalid) fail("the output is not waiting on m_axis after the T = 2 chunk");
    drip(8);

    sink_low_min  = 1500;
    sink_low_max  = 5000;
    sink_high_min = 1;
    sink_high_max = 24;
    sink_mode     = SINK_STRETCH;
    wait_drained();
    $display("%s: longest burst of back-to-back output beats %0d", run_name, longest_burst);
    finish_run();
  endtask

  // -------------------------------------------------------------------------
  // Core reset in mid-traffic
  // -------------------------------------------------------------------------

  // The two workload chunks go in with the second one's TLAST held back, and
  // m_axis is held low after two beats. The first chunk's output stays in the
  // FIFO and the second one's fills it, so the engine waits in its final
  // layer. Surplus beats trickle in meanwhile, which the front end drops even
  // outside its phase, and the reset falls in a cycle where one is taken.
  function automatic input_beat_t junk_beat(input bit last);
    return {2'b00, last, 1'b0, 16'(next_random(test_rng)), next_random(test_rng), next_random(test_rng)};
  endfunction

  // Pulses of no, one and two clk edges while a workload chunk goes in. For
  // odd ones the bases of the T = 2 chunk before it wait in the FIFO, with
  // m_axis low up to the fall. The source offers the next beat through the
  // reset, and the T = 1 chunk queued behind must come out exact.
  //
  // The source is starved before each fall, so the front end waits for
  // samples and the lanes have run dry. pulses_in_flight cuts busy lanes.
  task automatic short_pulses_in_traffic();
    int           widths [6] = '{0, 1, 2, 0, 1, 2};
    real          phases [6] = '{0.15, 0.62, 0.38, 0.74, 0.27, 0.86};
    int           markers;
    int           taken;
    int           target;
    output_beat_t t1_expect [$];
    input_beat_t  t1_beats [$];

    read_case("t1");
    t1_expect = case_expect;
    t1_beats  = case_beats;

    foreach (widths[i]) begin
      markers = markers_seen;
      taken   = beats_checked;
      target  = source_accepted + 9;
      if (i % 2) begin
        sink_mode      = SINK_ALLOW;
        sink_allowance = 0;
        read_case("t2");
        send_case();
        target += case_beats.size();
      end else begin
        sink_mode          = SINK_RANDOM;
        sink_ready_percent = 70;
      end
      read_case("workload");
      send_expect(0, expect_group_start(1));
      send_beats(0, beat_group_start(1));
      foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      while (source_accepted < target) @(posedge clk);
      source_idle = STARVE_CYCLES;
      wait_clk(STARVE_CYCLES / 2);
      if (i % 2 && !m_axis_tvalid) fail("no base waiting on m_axis before the pulse");

      clk_edge_pulse(widths[i], phases[i]);
      wait_markers(markers + 1);
      taken = beats_checked - taken;
      sink_hold_ready    = 1'b0;
      sink_mode          = SINK_RANDOM;
      sink_ready_percent = 70;
      foreach (t1_expect[b]) expect_queue.push_back(t1_expect[b]);
      wait_drained();
      $display("%s: %0d-edge pulse %0.2f clk after an edge, %0d beats out before the marker, T = 1 chunk exact",
               run_name, widths[i], phases[i], taken);
    end
  endtask

  // Pulses that cut a T = 2 chunk with weights and activations in flight in
  // the lanes and partial sums in the accumulators. Each falls a set number
  // of clk edges after the edge that takes the chunk's header. The source and
  // the sink keep up, so the schedule runs the same every time and the pulse
  // meets the point named beside its offset. The T = 1 chunk queued behind
  // waits on s_axis through the reset and must come out exact. The last
  // pulse is a long one at the point of the third, for contrast.
  task automatic pulses_in_flight();
    int           offsets [9] = '{19, 118, 165, 268, 719, 1607, 2394, 2405, 165};
    int           widths  [9] = '{0, 1, 2, 0, 1, 2, 0, 1, 40};
    real          phases  [9] = '{0.21, 0.56, 0.83, 0.44, 0.12, 0.67, 0.91, 0.35, 0.83};
    string        points  [9] = '{"the front end, first half",
                                  "the first depthwise group of block 0",
                                  "the middle of a pointwise group of block 0",
                                  "a depthwise group of block 0, a pointwise group in requantization",
                                  "the drain after the fused layers of block 0",
                                  "the rescale pass of block 1",
                                  "the final layer, second timestep",
                                  "the drain after the final layer, a base just taken",
                                  "the middle of a pointwise group of block 0"};
    int           markers;
    int           taken;
    int           headers;
    output_beat_t t1_expect [$];
    input_beat_t  t1_beats [$];
    output_beat_t t2_expect [$];
    input_beat_t  t2_beats [$];

    read_case("t1");
    t1_expect = case_expect;
    t1_beats  = case_beats;
    read_case("t2");
    t2_expect = case_expect;
    t2_beats  = case_beats;
    sink_mode = SINK_READY;

    foreach (offsets[i]) begin
      markers = markers_seen;
      taken   = beats_checked;
      headers = headers_accepted;
      foreach (t2_expect[b]) expect_queue.push_back(t2_expect[b]);
      foreach (t2_beats[b]) source_queue.push_back(t2_beats[b]);
      foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      while (headers_accepted == headers) @(posedge clk);
      wait_clk(offsets[i] - int'(cycle - header_cycle) - 1);

      clk_edge_pulse(widths[i], phases[i]);
      wait_markers(markers + 1);
      taken = beats_checked - taken;
      sink_hold_ready = 1'b0;
      foreach (t1_expect[b]) expect_queue.push_back(t1_expect[b]);
      wait_drained();
      $display("%s: %0d-edge pulse %0d clk after the header, in %s: %0d beats out before the marker, T = 1 chunk exact",
               run_name, widths[i], offsets[i], points[i], taken);
    end
  endtask

  task automatic run_core_reset();
    int          waited;
    int          queued;
    logic [31:0] data;
    bit          seen;

    start_run();
    load_image();
    row_write(3, 255, 9);
    set_enable(1'b1);

    read_case("workload");
    sink_mode      = SINK_ALLOW;
    sink_allowance = 2;
    send_expect(0, case_expect.size());
    send_beats(0, case_beats.size() - 1);
    source_queue.push_back(case_beats[case_beats.size() - 1] & ~(84'h1 << 81));
    while (source_queue.size() != 0) @(posedge clk);

    // both chunks computed, with at most 1,000 cycles a timestep
    source_starve_permil = 1000;
    source_starve_min    = 100;
    source_starve_max    = 300;
    for (int i = 0; i < header_t(1) * 1000 + 6000; i++) begin
      if (source_queue.size() == 0) source_queue.push_back(junk_beat(1'b0));
      @(posedge clk);
    end
    if (!(m_axis_tvalid && beats_checked == 2)) fail("the output is not waiting on m_axis");

    waited = 0;
    forever begin
      if (source_queue.size() == 0) source_queue.push_back(junk_beat(1'b0));
      @(negedge clk);
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid && !m_axis_tready) break;
      if (++waited > 100000) fail("no surplus beat taken while the engine waits on m_axis");
    end
    $display("%s: core reset at %0t ps, %0d beats out, a surplus beat moving and m_axis stalled",
             run_name, $time, beats_checked);
    rst_n = 1'b0;
    clear_staging_shadow();
    source_starve_permil = 0;

    // during the reset: registers normal, window refused, CORE_RESET seen
    check_ctrl(32'h1);
    seen = 1'b0;
    for (int i = 0; i < 30 && !seen; i++) begin
      reg_read(STATUS_ADDR, data);
      seen = data[1];
    end
    if (!seen) fail("STATUS.CORE_RESET not seen as 1 during the core reset");
    window_reject(1'b0, window_address(0, 5, 3), 32'h0);
    window_reject(1'b1, window_address(3, 255, 2), 32'hDEAD_BEEF);
    window_reject(1'b1, window_address(3, 255, 7), 32'hFEED_F00D);
    repeat (6) @(posedge pclk);
    #(0.23 * pclk_period_ns) rst_n = 1'b1;

    // an access whose setup phase is the first pclk cycle after the reset
    apb_free = $realtime;
    window_reject(1'b0, window_address(1, 17, 4), 32'h0);

    // ENABLE kept at 1 and no chunk in progress: not stopped, window refused
    wait_status(CORE_RESET, 32'h0, 20, "CORE_RESET=0 after the core reset");
    window_reject(1'b1, window_address(3, 255, 7), 32'hFEED_0007);
    window_reject(1'b0, window_address(0, 5, 3), 32'h0);
    wait_status(STOPPED, 32'h0, 3, "STOPPED=0 after the core reset with ENABLE at 1");

    // the marker waits for m_axis, and the sample stream waits for the marker
    source_queue.push_back(junk_beat(1'b0));
    source_queue.push_back(junk_beat(1'b1));
    source_queue.push_back(junk_beat(1'b0));
    queued = source_queue.size();
    wait_clk(600);
    if (markers_seen != 1) fail("the reset marker left before m_axis was ready");
    if (source_queue.size() != queued) fail("sample beats taken before the reset marker");
    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 70;
    wait_markers(2);
    read_case("reset_after");
    send_case();
    wait_drained();
    short_pulses_in_traffic();
    pulses_in_flight();

    // weights kept, and nothing written while the reset was on
    set_enable(1'b0);
    wait_stopped(2000);
    row_check(0, 0);
    row_check(1, 201);
    row_check(3, 253);
    row_check(3, 255);
    row_check(4, 134);
    finish_run();
  endtask

  // -------------------------------------------------------------------------
  // APB reset in mid-traffic and mid-write
  // -------------------------------------------------------------------------

  task automatic apb_reset_pulse(input int edges, input real phase);
    repeat (edges) @(posedge pclk);
    #(phase * pclk_period_ns) presetn = 1'b0;
    apb_bus_reset();
    ctrl_enable      = 1'b0;
    ctrl_change_time = $realtime;
  endtask

  task automatic apb_reset_release();
    repeat (7) @(posedge pclk);
    #(0.41 * pclk_period_ns) presetn = 1'b1;
    presetn_rise_time = $realtime;
    apb_free = $realtime;
  endtask

  task automatic run_apb_reset();
    int          headers_before;
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;
    logic [31:0] data;
    bit          is_old;
    bit          is_new;
    int          row;
    int          cut_edges  [9] = '{0, 1, 2, 2, 2, 2, 2, 3, 4};
    real         cut_phases [9] = '{0.33, 0.41, 0.05, 0.23, 0.41, 0.59, 0.77, 0.41, 0.33};

    start_run();
    load_image();
    for (int r = 199; r <= 236; r++) row_write(4, r, 1);
    set_enable(1'b1);
    read_case("workload");
    send_case();
    read_case("t2");
    send_case();

    // mid-traffic, during a refused window write
    wait_headers(1);
    while (source_accepted < 12) @(posedge clk);
    headers_before = headers_accepted;
    fork
      apb_transfer(1'b1, window_address(4, 236, 7), 32'h1357_9BDF, rdata, error, aborted, waits);
      apb_reset_pulse(3, 0.33);
    join
    if (!aborted && error !== 1'b1) fail("window write with the engine running ended without PSLVERR");
    apb_reset_release();
    check_ctrl(32'h0);
    reg_read(STATUS_ADDR, data);

    // the chunk in progress completes, the next waits
    wait_stopped(5000);
    check_idle_rows();
    wait_clk(3000);
    if (headers_accepted != headers_before)
      fail($sformatf("%0d headers taken after the APB reset cleared ENABLE", headers_accepted - headers_before));
    if (markers_seen != 1) fail("the APB reset disturbed the base-call stream");
    if (source_queue.size() == 0) fail("the whole input went through with ENABLE at 0");
    if (chunks_checked != headers_before)
      fail($sformatf("%0d chunks finished, expected %0d", chunks_checked, headers_before));

    // window writes cut by an APB reset at several points of the access
    foreach (cut_edges[k]) begin
      row = 200 + 4 * k;
      for (int w = 0; w < 7; w++) window_write(window_address(4, row, w), pattern(2, row * 8 + w));
      fork
        apb_transfer(1'b1, window_address(4, row, 7), pattern(2, row * 8 + 7), rdata, error, aborted, waits);
        apb_reset_pulse(cut_edges[k], cut_phases[k]);
      join
      apb_reset_release();
      check_ctrl(32'h0);
      wait_stopped(200);
      is_old = 1'b1;
      is_new = 1'b1;
      for (int w = 0; w < 8; w++) begin
        apb_read(window_address(4, row, w), 1'b0, data);
        if (data !== window_shadow[(4 * 256 + row) * 8 + w]) is_old = 1'b0;
        if (data !== (w < 7 ? staging_shadow[w] : pattern(2, row * 8 + 7))) is_new = 1'b0;
      end
      if (!is_old && !is_new)
        fail($sformatf("row %0d of bank 4 holds neither its old nor its new data after the cut write", row));
      $display("%s: write cut %0.2f pclk after edge %0d %s, row %0d %s", run_name, cut_phases[k], cut_edges[k],
               transfer_end(aborted, error), row, row_state(is_old, is_new));
      if (!aborted && !error && !is_new) fail($sformatf("write to row %0d completed without effect", row));
      if (is_new) shadow_store(window_address(4, row, 7), pattern(2, row * 8 + 7));
      row_check(4, row - 1);
      row_check(4, row + 1);
      check_idle_rows();
    end
    row_check(4, 236);
    held_across_apb_reset();

    // the rest of the input once ENABLE is set again
    set_enable(1'b1);
    finish_run();
  endtask

  // A master outside the APB reset keeps its window access through pulses of
  // no, one and two pclk edges that fall 1 to 6 pclk edges into it. With n
  // such edges the APB logic is in reset on the 3rd to the (n + 4)th edge
  // after the fall. PREADY seen up to the 3rd edge comes from before the
  // reset, and the access completes normally. Later the reset has ended the
  // access, and the transfer ends with PSLVERR and PRDATA 0.
  task automatic held_across_apb_reset();
    logic [31:0] rdata;
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    bit          write;
    int          edges;
    int          row;
    int          seen;
    bit          is_old;
    bit          is_new;
    logic [15:0] address;
    realtime     fall;
    string       outcome;
    string       kind;

    for (int k = 0; k < 12; k++) begin
      write = k % 2;
      kind  = "read";
      if (write) kind = "write";
      edges = k % 3;
      row   = 240 + k;
      if (write) begin
        for (int w = 0; w < 7; w++) window_write(window_address(4, row, w), pattern(9, row * 8 + w));
        address = window_address(4, row, 7);
      end else begin
        address = window_address(0, 3 * k + 1, k % 8);
      end

      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_free        = $realtime;
      apb_master_held = 1'b1;
      fork
        apb_transfer(write, address, pattern(9, row * 8 + 7), rdata, error, aborted, waits);
        begin
          repeat (1 + k / 2) @(posedge pclk);
          #((0.2 + 0.05 * k) * pclk_period_ns) presetn = 1'b0;
          fall             = $realtime;
          ctrl_enable      = 1'b0;
          ctrl_change_time = $realtime;
          #((edges + (0.8 - 0.05 * k) / 2.0) * pclk_period_ns) presetn = 1'b1;
          presetn_rise_time = $realtime;
        end
      join
      apb_master_held = 1'b0;

      // edge of the fall on which the master saw PREADY, 0 before the fall
      seen = (apb_free - APB_DRIVE_NS < fall) ? 0 : int'($ceil((apb_free - APB_DRIVE_NS - fall) / pclk_period_ns));
      if (seen >= 4 && seen <= edges + 5)
        fail($sformatf("PREADY high on pclk edge %0d after an APB reset fell, low on %0d", seen, edges));
      if (seen <= 3 && error !== 1'b0)
        fail($sformatf("window %s at 0x%04h ended with PSLVERR before the APB reset acted", kind, address));
      if (seen <= 3 && !write && window_known[address[15:2]] && rdata !== window_shadow[address[15:2]])
        fail($sformatf("window read at 0x%04h: expected 0x%08h, seen 0x%08h", address, window_shadow[address[15:2]], rdata));
      if (seen > 3 && (error !== 1'b1 || rdata !== 32'h0))
        fail($sformatf("window %s at 0x%04h held across an APB reset ended with PSLVERR=%0d PRDATA=0x%08h on pclk edge %0d, expected PSLVERR and 0",
                       kind, address, error, rdata, seen));
      outcome = transfer_end(aborted, error);

      if (write) begin
        is_old = 1'b1;
        is_new = 1'b1;
        for (int w = 0; w < 8; w++) begin
          apb_read(window_address(4, row, w), 1'b0, data);
          if (data !== window_shadow[(4 * 256 + row) * 8 + w]) is_old = 1'b0;
          if (data !== (w < 7 ? staging_shadow[w] : pattern(9, row * 8 + 7))) is_new = 1'b0;
        end
        if (!is_old && !is_new) fail($sformatf("row %0d of bank 4 holds neither its old nor its new data", row));
        if (!error && !is_new) fail($sformatf("write to row %0d completed without effect", row));
        if (is_new) shadow_store(address, pattern(9, row * 8 + 7));
        outcome = {outcome, ", row ", row_state(is_old, is_new)};
      end
      $display("%s: %s held across a %0d-edge APB reset %0d pclk into it %s on edge %0d after the fall",
               run_name, kind, edges, 1 + k / 2, outcome, seen);
      check_ctrl(32'h0);
      wait_stopped(200);
    end
  endtask

  // -------------------------------------------------------------------------
  // Register map and window
  // -------------------------------------------------------------------------

  task automatic run_apb();
    logic [15:0] unmapped [10] = '{16'hA000, 16'hA004, 16'hA01C, 16'hBFFC, 16'hC008,
                                   16'hC00C, 16'hC01C, 16'hD000, 16'hE01C, 16'hFFFC};
    logic [31:0] data;
    logic [31:0] status;
    int          order [7] = '{4, 1, 6, 0, 5, 2, 3};
    int          row;

    start_run();

    // CTRL and STATUS
    reg_read(STATUS_ADDR, status);
    if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h after reset, expected 0x1", status));
    reg_write(CTRL_ADDR, 32'hFFFF_FFFF);
    check_ctrl(32'h1);
    wait_status(STOPPED, 32'h0, 50, "STOPPED=0 with ENABLE set");
    reg_write(CTRL_ADDR, 32'hFFFF_FFFE);
    check_ctrl(32'h0);
    wait_stopped(50);
    reg_write(CTRL_ADDR | 16'h3, 32'h1);
    reg_read(CTRL_ADDR | 16'h2, data);
    if (data !== 32'h1) fail($sformatf("CTRL at 0xC002 reads 0x%08h, expected 0x1", data));
    reg_write(CTRL_ADDR | 16'h1, 32'h0);
    check_ctrl(32'h0);
    wait_stopped(50);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 1'b1);
    apb_write(STATUS_ADDR | 16'h1, 32'h0000_0001, 1'b1);
    check_ctrl(32'h0);
    reg_read(STATUS_ADDR | 16'h3, status);
    if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h after a STATUS write, expected 0x1", status));

    // the image, and rows read back
    load_image();
    row_check(0, 0);
    row_check(0, 1);
    row_check(1, 128);
    row_check(2, 200);
    row_check(3, 253);
    row_check(4, 0);
    row_check(4, 8);
    row_check(4, 134);
    window_check(window_address(2, 77, 5) | 16'h3);

    // window accesses between register accesses, back to back and with one
    // to three idle cycles between transfers
    for (int gap = 0; gap < 4; gap++) begin
      row = 160 + gap;
      for (int w = 0; w < 8; w++) begin
        window_write(window_address(4, row, w), pattern(6 + gap, w));
        apb_idle(gap);
        if (w % 2) begin
          reg_read(STATUS_ADDR, status);
          if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h between window accesses", status));
        end else begin
          reg_write(CTRL_ADDR, 32'h0);
        end
        apb_idle(gap);
        window_check(window_address(0, 1, w));
        apb_idle(gap);
      end
      row_check(4, row);
      apb_idle(gap);
      check_ctrl(32'h0);
    end

    // unmapped addresses: error, PRDATA 0, no effect on CTRL, staging or rows
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], 1'b1, data);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_ctrl(32'h0);
    reg_read(STATUS_ADDR, status);
    if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h after unmapped writes", status));

    // staging keeps its slots between rows
    window_write(window_address(3, 254, 2), pattern(3, 2));
    window_write(window_address(3, 254, 7), pattern(3, 7));
    row_check(3, 254);

    // a row loaded in a scrambled order, word 7 last
    foreach (order[i]) window_write(window_address(3, 255, order[i]), pattern(4, order[i]));
    window_write(window_address(3, 255, 7), pattern(4, 7));
    row_check(3, 255);
    for (int b = 0; b < 5; b++) begin
      row_check(b, 0);
      row_check(b, 255);
    end

    // With ENABLE at 1 the engine is not stopped, so window accesses are
    // refused from the end of the CTRL write on, before STATUS can follow.
    set_enable(1'b1);
    window_reject(1'b1, window_address(3, 254, 7), 32'hBAD0_0107);
    window_reject(1'b1, window_address(3, 254, 5), 32'hBAD0_0105);
    window_reject(1'b0, window_address(3, 254, 2), 32'h0);
    wait_status(STOPPED, 32'h0, 3, "STOPPED=0 with ENABLE set and no chunk");
    set_enable(1'b0);
    wait_stopped(3);
    row_check(3, 254);

    // window refused with the engine enabled, idle and then busy
    window_write(window_address(4, 150, 0), pattern(5, 0));
    set_enable(1'b1);
    repeat (10) @(posedge pclk);
    window_reject(1'b0, window_address(0, 3, 1), 32'h0);
    window_reject(1'b1, window_address(4, 150, 3), 32'hBAD0_0003);
    window_reject(1'b1, window_address(3, 255, 7), 32'hBAD0_0007);
    read_case("workload");
    send_expect(0, expect_group_start(1));
    send_beats(0, beat_group_start(1));
    wait_headers(1);
    window_reject(1'b0, window_address(4, 134, 0), 32'h0);
    window_reject(1'b1, window_address(4, 150, 1), 32'hBAD0_0001);
    window_reject(1'b1, window_address(2, 10, 7), 32'hBAD0_0017);

    // ENABLE cleared inside a chunk: it completes, then STOPPED
    set_enable(1'b0);
    repeat (6) @(posedge pclk);
    reg_read(STATUS_ADDR, status);
    if (status[0] !== 1'b0) fail("STOPPED read 1 with a chunk in progress");
    wait_stopped(5000);
    wait_drained();

    // refused writes left the rows and the staging register alone
    row_check(3, 255);
    row_check(2, 10);
    window_write(window_address(4, 150, 7), pattern(5, 7));
    row_check(4, 150);

    // the engine still computes with the image
    set_enable(1'b1);
    read_case("t1");
    send_case();
    finish_run();
  endtask

  // -------------------------------------------------------------------------
  // Short core reset pulses next to window writes
  // -------------------------------------------------------------------------

  task automatic first_cycle_read(input logic [15:0] address);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    int          index;
    index = int'(address[15:2]);
    apb_transfer(1'b0, address, 32'h0, data, error, aborted, waits);
    if (aborted) fail("window read ended by an APB reset");
    if (error && data !== 32'h0) fail($sformatf("window read ended with PSLVERR and PRDATA 0x%08h", data));
    if (!error && window_known[index] && data !== window_shadow[index])
      fail($sformatf("window read at 0x%04h just after a core reset: expected 0x%08h, seen 0x%08h",
                     address, window_shadow[index], data));
  endtask

  task automatic run_short_core_reset();
    real         offsets [4] = '{0.04, 0.13, 0.29, 0.61};
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;
    logic [31:0] data;
    bit          is_old;
    bit          is_new;
    int          row;
    logic [31:0] fresh [8];
    realtime     fall;
    real         lag;

    start_run();

    // pulses just after a completed word-7 write
    foreach (offsets[i]) begin
      row = 10 + 4 * i;
      row_write(2, row + 1, 10 + i);
      row_write(2, row - 1, 20 + i);
      row_write(2, row, 30 + i);
      #(offsets[i] * pclk_period_ns);
      core_reset_pulse(0.4 * pclk_period_ns);
      apb_free = $realtime;
      first_cycle_read(window_address(2, row, 0));
      wait_stopped(200);
      wait_markers(i + 2);
      row_check(2, row - 1);
      row_check(2, row);
      row_check(2, row + 1);

      // staging cleared: a row with words left out gets zeros there
      window_write(window_address(2, row + 2, 3), pattern(40 + i, 3));
      window_write(window_address(2, row + 2, 7), pattern(40 + i, 7));
      row_check(2, row + 2);
      row_check(2, row + 1);
      $display("%s: pulse %0.1f ns after a word-7 write: rows intact", run_name, offsets[i] * pclk_period_ns);
    end

    // pulses while a word-7 write is outstanding
    for (int k = 0; k < 3; k++) begin
      row = 100 + 4 * k;
      row_write(2, row, 50 + k);
      row_write(2, row + 1, 60 + k);
      for (int w = 0; w < 7; w++) begin
        fresh[w] = pattern(70 + k, w);
        window_write(window_address(2, row, w), fresh[w]);
      end
      fresh[7] = pattern(70 + k, 7);
      fork
        apb_transfer(1'b1, window_address(2, row, 7), fresh[7], rdata, error, aborted, waits);
        begin
          repeat (1 + k) @(posedge pclk);
          #(0.21 * pclk_period_ns);
          fall = $realtime;
          core_reset_pulse(0.4 * pclk_period_ns);
        end
      join
      if (aborted) fail("window write ended by an APB reset");
      lag = (apb_free - APB_DRIVE_NS - fall) / pclk_period_ns;
      wait_stopped(200);
      wait_markers(6 + k);
      is_old = 1'b1;
      is_new = 1'b1;
      for (int w = 0; w < 8; w++) begin
        apb_read(window_address(2, row, w), 1'b0, data);
        if (data !== window_shadow[(2 * 256 + row) * 8 + w]) is_old = 1'b0;
        if (data !== fresh[w]) is_new = 1'b0;
      end
      $display("%s: pulse during a word-7 write, which %s %0.1f pclk after it, row %s", run_name,
               transfer_end(1'b0, error), lag, row_state(is_old, is_new));
      if (!is_old && !is_new) fail($sformatf("row %0d of bank 2 holds neither its old nor its new data", row));
      if (!error && !is_new) fail($sformatf("write to row %0d completed without effect", row));

      // An acknowledge already crossing may still end the write normally
      // until the reset flag can have reached the APB side.
      if (!error && lag > 3.0)
        fail($sformatf("write outstanding at the core reset ended without PSLVERR %0.1f pclk after it", lag));
      if (is_new) for (int w = 0; w < 8; w++) window_shadow[(2 * 256 + row) * 8 + w] = fresh[w];
      row_check(2, row + 1);
      row_write(2, row + 2, 80 + k);
      row_check(2, row + 2);
    end
    finish_run();
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("cases=%s", case_dir));
    run_name   = test;
    source_rng = source_rng ^ (seed * 32'h2545_F491);
    sink_rng   = sink_rng ^ (seed * 32'h6C07_8965);
    test_rng   = test_rng ^ (seed * 32'h9E37_79B9);

    case (test)
      "workload":         run_workload();
      "random": begin
        run_name           = $sformatf("random seed %0d", seed);
        source_gap_percent = 35;
        sink_mode          = SINK_RANDOM;
        sink_ready_percent = 55;
        run_case("random");
      end
      "t256": begin
        sink_mode          = SINK_RANDOM;
        sink_ready_percent = 75;
        run_case("t256");
      end
      "short":            run_short();
      "framing": begin
        source_gap_percent = 10;
        sink_mode          = SINK_RANDOM;
        sink_ready_percent = 80;
        run_case("framing");
      end
      "backpressure":     run_backpressure();
      "core_reset":       run_core_reset();
      "apb_reset":        run_apb_reset();
      "apb":              run_apb();
      "short_core_reset": run_short_core_reset();
      default:            fail($sformatf("unknown test '%s'", test));
    endcase
  end

  // Backstop for a run that keeps one side busy without finishing
  initial begin
    #(1.5e6 + 3.0e6 * clk_period_ns);
    fail("run time limit");
  end

endmodule
