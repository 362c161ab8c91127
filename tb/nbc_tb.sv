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
  localparam int          STATUS_POLLS    = 80;
  localparam real         APB_DRIVE_NS    = 0.1;
  localparam logic [15:0] CTRL_ADDR       = 16'hC000;
  localparam logic [15:0] STATUS_ADDR     = 16'hC004;
  localparam logic [15:0] ID_ADDR         = 16'hC008;
  localparam logic [15:0] SPARE_ADDR      = 16'hC00C;
  localparam logic [31:0] ID_VALUE        = 32'h4E42_1500;
  localparam logic [31:0] STOPPED         = 32'h1;
  localparam logic [31:0] CORE_RESET      = 32'h2;
  localparam logic [32:0] MARKER_BEAT     = {1'b1, 32'h2000_0000};
  localparam int          CORE_RESET_SET_BOUND   = 7;
  localparam int          CORE_RESET_CLEAR_BOUND = 10;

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
  bit   pclk_fast      = 1'b0;

  // Processes that drive clocks or resets wait only constant times: once one
  // of them waits a computed time, Verilator evaluates the design's clocked
  // logic in its active region too, at about a sixth more work a cycle. clk
  // therefore has the one period, pclk one of two, and computed waits go
  // through wait_ns.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && period != clk_period_ns)
      fail($sformatf("+period_ns=%0g: the bench runs clk at %0g ns only", period, clk_period_ns));
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns)) pclk_period_ns = 10.0;
    if (pclk_period_ns != 2.5 && pclk_period_ns != 10.0)
      fail($sformatf("+pclk_ns=%0g: the bench runs pclk at 2.5 or 10 ns only", pclk_period_ns));
    pclk_fast = pclk_period_ns == 2.5;
  end

  initial forever #0.46875 clk = ~clk;

  // A computed wait in constant steps of 1 ps to 65.536 ns
  task automatic wait_ns(input real ns);
    int ps;
    ps = int'(ns * 1000.0);
    if (ps < 0 || ps >= 1 << 17) fail($sformatf("wait of %0g ns out of range", ns));
    if (ps[0])  #0.001;
    if (ps[1])  #0.002;
    if (ps[2])  #0.004;
    if (ps[3])  #0.008;
    if (ps[4])  #0.016;
    if (ps[5])  #0.032;
    if (ps[6])  #0.064;
    if (ps[7])  #0.128;
    if (ps[8])  #0.256;
    if (ps[9])  #0.512;
    if (ps[10]) #1.024;
    if (ps[11]) #2.048;
    if (ps[12]) #4.096;
    if (ps[13]) #8.192;
    if (ps[14]) #16.384;
    if (ps[15]) #32.768;
    if (ps[16]) #65.536;
  endtask

  // At exactly 10 ns (and 2.5 ns) pclk meets clk at three phases only, so at
  // 10 ns every fifth low phase is 137 ps longer. The phase then moves by
  // 0.45 ns against clk every five cycles, and the mean period stays within
  // 0.3% of 10 ns. While pclk_follows_clk is set pclk is the inverse of clk
  // instead, which adds no events of its own to the simulation; the guard
  // keeps every phase at least 0.4 clk periods long when it starts or stops
  // following.
  localparam int PCLK_WALK_CYCLES = 5;

  bit      pclk_follows_clk = 1'b0;
  realtime pclk_edge_time   = 0;
  int      pclk_walk        = 0;
  int      pclk_edges       = 0;

  initial begin
    #3.217;
    forever begin
      if (pclk_follows_clk) begin
        @(clk);
        if (pclk === clk && $realtime - pclk_edge_time > 0.4 * clk_period_ns) begin
          pclk = ~pclk;
          pclk_edge_time = $realtime;
        end
      end else begin
        if (pclk_fast) #1.25;
        else #5.0;
        if (!pclk_fast && !pclk) begin
          pclk_walk++;
          if (pclk_walk == PCLK_WALK_CYCLES) begin
            pclk_walk = 0;
            #0.137;
          end
        end
        pclk = ~pclk;
        pclk_edge_time = $realtime;
      end
    end
  end

  realtime pclk_rise_time = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_rise_time = $realtime;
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

  task automatic read_case_files(input string chunk_file, input string expect_file);
    int count;
    chunk_mem[0]  = '0;
    expect_mem[0] = '0;
    $readmemh({case_dir, chunk_file}, chunk_mem);
    $readmemh({case_dir, expect_file}, expect_mem);
    count = int'(chunk_mem[0]);
    if (count <= 0 || count >= CASE_DEPTH) fail($sformatf("cannot read %s%s", case_dir, chunk_file));
    case_beats.delete();
    for (int i = 1; i <= count; i++) case_beats.push_back(chunk_mem[i]);
    count = int'(expect_mem[0]);
    if (count <= 0 || count >= CASE_DEPTH) fail($sformatf("cannot read %s%s", case_dir, expect_file));
    case_expect.delete();
    for (int i = 1; i <= count; i++) case_expect.push_back(expect_mem[i][32:0]);
  endtask

  task automatic read_case(input string name);
    read_case_files({"chunk_", name, ".hex"}, {"expect_", name, ".hex"});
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
  int  source_pattern       = 0;
  int  source_pattern_bits  = 0;
  int  source_withdraw_percent = 0;
  int  source_withdrawn     = 0;
  int  source_gaps_ready    = 0;

  // Control shadow, for the rule that the front end takes no beat while a
  // header is expected and ENABLE is 0
  bit      ctrl_enable      = 1'b0;
  realtime ctrl_change_time = 0;

  function automatic bit enable_low_settled();
    return !ctrl_enable && ($realtime - ctrl_change_time > 12.0 * pclk_period_ns + 20.0);
  endfunction

  function automatic bit enable_high_settled();
    return ctrl_enable && ($realtime - ctrl_change_time > 12.0 * pclk_period_ns + 20.0);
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
  bit marker_before     = 1'b1;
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

  // =========================================================================
  // Register slice model
  // =========================================================================

  // The front end's handshake with the slice is inside the design, so the
  // bench keeps the set of beat counts (0, 1 or 2) that the slice can hold,
  // given what the ports have shown. TREADY tells whether the count is 2,
  // and a cycle in which no count fits the slice's rules fails.
  logic [2:0]  slice_counts      = 3'b001;
  logic [2:0]  slice_judged      = 3'b001;
  int          slice_accepted    = 0;
  input_beat_t slice_beats [0:3];
  bit          slice_opens [0:3];
  input_beat_t reset_held  [$];
  bit          reset_held_known  = 1'b1;
  string       reset_held_text   = "nothing";
  int          headers_at_reset  = 0;
  int          slice_full_cycles = 0;
  int          slice_full_run    = 0;
  int          slice_longest_full = 0;

  // The oldest of held beats reaches the front end in a header-expected
  // state, and ENABLE has been 0 long enough to be seen in the core
  function automatic bit front_end_stalled(input int held);
    return enable_low_settled() && slice_opens[(slice_accepted - held) % 4];
  endfunction

  function automatic string beat_kind(input input_beat_t beat, input bit opens);
    if (opens && beat[80] && beat[81]) return $sformatf("header with TLAST (tag %04h)", beat[79:64]);
    if (opens && beat[80]) return $sformatf("header (tag %04h, T = %0d)", beat[79:64], beat[40:32]);
    if (opens) return beat[81] ? "junk TLAST beat" : "junk beat";
    return beat[81] ? "TLAST beat" : "sample beat";
  endfunction

  function automatic string counts_text(input logic [2:0] counts);
    string text = "";
    for (int held = 0; held <= 2; held++)
      if (counts[held]) text = {text, text == "" ? "" : " or ", $sformatf("%0d", held)};
    return text;
  endfunction

  function automatic void slice_judge();
    logic [2:0] fits;
    string      story;
    fits = slice_counts & (s_axis_tready ? 3'b011 : 3'b100);
    if (fits == '0) begin
      story = $sformatf("%0d beats accepted since the core reset", slice_accepted);
      if (s_axis_tready && front_end_stalled(2))
        fail($sformatf("s_axis TREADY high with two beats held in the register slice while a header is expected and ENABLE is 0 (%s)",
                       story));
      if (s_axis_tready)
        fail($sformatf("s_axis TREADY high with two beats held in the register slice (%s)", story));
      fail($sformatf("s_axis TREADY low with %s beats held in the register slice (%s)", counts_text(slice_counts), story));
    end
    slice_counts = fits;
    slice_judged = fits;
    slice_full_run = fits == 3'b100 ? slice_full_run + 1 : 0;
    if (fits == 3'b100) slice_full_cycles++;
    if (slice_full_run > slice_longest_full) slice_longest_full = slice_full_run;
  endfunction

  function automatic string slice_text(input logic [2:0] counts);
    string text;
    int    held;
    if (!$onehot(counts)) return $sformatf("%s beats", counts_text(counts));
    held = 0;
    while (!counts[held]) held++;
    if (held == 0) return "nothing";
    text = "";
    for (int i = held; i > 0; i--)
      text = {text, text == "" ? "" : ", ",
              beat_kind(slice_beats[(slice_accepted - i) % 4], slice_opens[(slice_accepted - i) % 4])};
    return text;
  endfunction

  // What the slice held at the first edge in reset, where the reset drops it
  function automatic void slice_note_reset(input bit accepted, input input_beat_t beat);
    int held;
    reset_held.delete();
    reset_held_known = $onehot(slice_counts);
    reset_held_text  = slice_text(slice_counts);
    if (reset_held_known) begin
      held = 0;
      while (!slice_counts[held]) held++;
      for (int i = held; i > 0; i--) reset_held.push_back(slice_beats[(slice_accepted - i) % 4]);
    end
    if (accepted) reset_held_text = {reset_held_text, "; accepted at that edge: ", beat_kind(beat, !source_in_chunk)};
  endfunction

  function automatic void slice_advance(input bit accepted, input input_beat_t beat);
    logic [2:0] next;
    next = '0;
    for (int held = 0; held <= 2; held++) begin
      if (!slice_counts[held]) continue;
      if (held + int'(accepted) <= 2) next[held + int'(accepted)] = 1'b1;
      if (held > 0 && !front_end_stalled(held)) next[held + int'(accepted) - 1] = 1'b1;
    end
    if (accepted) begin
      slice_beats[slice_accepted % 4] = beat;
      slice_opens[slice_accepted % 4] = !source_in_chunk;
      slice_accepted++;
    end
    if (next == '0) fail("s_axis beat accepted with two beats held in the register slice");
    slice_counts = next;
  endfunction

  function automatic void source_step();
    bit          accepted;
    bit          present;
    input_beat_t beat;
    accepted = s_axis_tvalid && s_axis_tready;
    beat     = accepted ? source_queue[0] : '0;
    if (!s_axis_tvalid && s_axis_tready && source_queue.size() != 0) source_gaps_ready++;

    if (core_checks_on) begin
      if (core_outputs_reset() && s_axis_tready)
        fail($sformatf("s_axis TREADY high while the core is in reset (%s)", core_reset_edge()));
      if (marker_was_owed && s_axis_tready)
        fail($sformatf("s_axis TREADY high before the reset marker was accepted (%s)", core_reset_edge()));
      if (marker_before && s_axis_tready)
        fail($sformatf("s_axis TREADY high in the cycle after the reset marker was accepted (%s)", core_reset_edge()));
      if (!core_outputs_reset() && !marker_was_owed && !marker_before) slice_judge();
    end
    if (core_fall_edges == 3) slice_note_reset(accepted, beat);
    slice_advance(accepted, beat);

    if (accepted) begin
      void'(source_queue.pop_front());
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

    // the first edge in reset empties the slice
    if (core_fall_edges == 3) begin
      source_in_chunk  = 1'b0;
      headers_at_reset = headers_accepted;
      slice_counts     = 3'b001;
      slice_accepted   = 0;
    end

    if (!s_axis_tvalid || accepted) begin
      present = 1'b0;
      if (source_idle > 0) begin
        source_idle--;
        source_rested = 1'b1;
      end else if (source_queue.size() != 0) begin
        if (!source_rested && source_starve_permil > 0 && (next_random(source_rng) % 1000) < source_starve_permil)
          source_idle = source_starve_min
                      + int'(next_random(source_rng) % (source_starve_max - source_starve_min + 1));
        else if (source_pattern_bits > 0)
          present = source_pattern[int'(cycle % source_pattern_bits)];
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
    end else if (source_withdraw_percent > 0 && (next_random(source_rng) % 100) < source_withdraw_percent) begin
      // TVALID falls without a transfer, and the beat is offered again later
      source_withdrawn++;
      s_axis_tvalid <= 1'b0;
      s_axis_tlast  <= 1'(next_random(source_rng));
      s_axis_tuser  <= 17'(next_random(source_rng));
      s_axis_tdata  <= {next_random(source_rng), next_random(source_rng)};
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

    marker_before   = marker_was_owed;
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
  int          apb_end_edge      = 0;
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
    apb_end_edge = pclk_edges;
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
    if (address[15:2] == STATUS_ADDR[15:2] && data[0] && enable_high_settled())
      fail($sformatf("STATUS reads 0x%08h with ENABLE at 1, STOPPED must read 0", data));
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
    if (address[15:2] == CTRL_ADDR[15:2] && data[0] && !ctrl_enable) begin
      ctrl_enable      = 1'b1;
      ctrl_change_time = $realtime;
    end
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

  task automatic check_id(input logic [15:0] address);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== ID_VALUE) fail($sformatf("ID at 0x%04h reads 0x%08h, expected 0x%08h", address, data, ID_VALUE));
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
  bit          staging_known  [0:7];

  // The staging register keeps its slots through every reset and is
  // undefined from power-up until a slot is written.
  initial begin
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      window_shadow[i] = '0;
      window_known[i]  = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      staging_shadow[i] = '0;
      staging_known[i]  = 1'b0;
    end
  end

  function automatic void shadow_store(input logic [15:0] address, input logic [31:0] data);
    int row;
    staging_shadow[address[4:2]] = data;
    staging_known[address[4:2]]  = 1'b1;
    if (address[4:2] == 3'd7) begin
      row = int'(address[15:5]) * 8;
      for (int i = 0; i < 8; i++) begin
        window_shadow[row + i] = staging_shadow[i];
        window_known[row + i]  = staging_known[i];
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
    print_core_reset_latency();
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic core_reset_pulse(input real width_ns);
    rst_n = 1'b0;
    wait_ns(width_ns);
    rst_n = 1'b1;
  endtask

  // Pulse on rst_n that falls a fraction phase of a clk period after an edge
  // and is low on exactly edges clk edges. A starved source resumes at the
  // fall, and the sink is held ready from the fall until the marker is taken.
  // With ENABLE at 1, STATUS is read back to back from the fall until the
  // marker is taken, and STOPPED must read 0 throughout.
  task automatic clk_edge_pulse(input int edges, input real phase);
    int markers;
    @(posedge clk);
    wait_ns(phase * clk_period_ns);
    source_idle       = 0;
    sink_hold_ready   = 1'b1;
    pulse_first_cycle = 1'b1;
    markers           = markers_seen;
    fork
      begin
        core_reset_pulse((edges + (1.0 - phase) / 2.0) * clk_period_ns);
        wait_clk(2);
        if (core_low_edges != edges)
          fail($sformatf("pulse meant for %0d clk edges was low on %0d", edges, core_low_edges));
      end
      if (enable_high_settled()) poll_status(markers);
    join
  endtask

  task automatic poll_status(input int markers);
    logic [31:0] data;
    int          after;
    after = 0;
    for (int i = 0; i < STATUS_POLLS && after < 4; i++) begin
      reg_read(STATUS_ADDR, data);
      if (markers_seen > markers) after++;
    end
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
    read_case("quality");
    send_case();
    wait_drained();
    send_wide_case();
    finish_run();
  endtask

  // Each T = 1 chunk of the wide case follows the rows that change before
  // it, written whole with the engine stopped. The final layer's bias row
  // changes for every chunk and closes its writes.
  task automatic send_wide_case();
    logic [15:0] closing;
    int          count;
    int          next;
    int          margins;
    image_mem[0] = '0;
    $readmemh({case_dir, "wide_image.hex"}, image_mem);
    count = int'(image_mem[0]);
    if (count <= 0 || count >= IMAGE_DEPTH) fail($sformatf("cannot read %swide_image.hex", case_dir));
    read_case_files("wide_chunk.hex", "wide_expect.hex");
    closing = window_address(4, 134, 7);
    next    = 1;
    margins = 0;
    while (beat_group_start(margins) < case_beats.size()) begin
      set_enable(1'b0);
      wait_stopped(200);
      do begin
        if (next > count) fail($sformatf("wide_image.hex ends before the writes of wide chunk %0d", margins));
        window_write(image_mem[next][47:32], image_mem[next][31:0]);
        next++;
      end while (image_mem[next - 1][47:32] != closing);
      set_enable(1'b1);
      send_expect(expect_group_start(margins), expect_group_start(margins + 1));
      send_beats(beat_group_start(margins), beat_group_start(margins + 1));
      wait_drained();
      margins++;
    end
    if (next != count + 1) fail($sformatf("%0d writes of wide_image.hex left after %0d wide chunks", count + 1 - next, margins));
    $display("%s: %0d wide chunks, %0d window writes between them", run_name, margins, count);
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
    int           offsets [9] = '{20, 119, 166, 269, 720, 1608, 2395, 2406, 166};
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

      // A T = 1 header accepted before the reset is dropped with the slice
      // and its chunk is ended by the marker, so the chunk is sent again.
      if (headers_at_reset > headers + 1) foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      foreach (t1_expect[b]) expect_queue.push_back(t1_expect[b]);
      wait_drained();
      $display("%s: %0d-edge pulse %0d clk after the header, in %s: %0d beats out before the marker, slice held %s, T = 1 chunk exact",
               run_name, widths[i], offsets[i], points[i], taken, reset_held_text);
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
    source_starve_permil = 0;

    // during the reset: registers normal, window refused, CORE_RESET seen
    check_ctrl(32'h1);
    check_id(ID_ADDR);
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
    wait_ns(0.23 * pclk_period_ns);
    rst_n = 1'b1;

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
  // Register slice at the sample pins
  // -------------------------------------------------------------------------

  task automatic check_stopped_held(input int reads, input string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      reg_read(STATUS_ADDR, status);
      if (status !== STOPPED)
        fail($sformatf("STATUS reads 0x%08h with %s held in the register slice and ENABLE at 0, expected 0x1", status, what));
    end
  endtask

  function automatic bit is_sample_beat(input input_beat_t beat);
    return !beat[80] && !beat[81];
  endfunction

  // ENABLE at 0 with nothing in progress: the slice takes a junk beat and the
  // T = 2 header, TREADY falls, and the source withdraws the next beat at
  // random while it waits. STOPPED stays 1, and once ENABLE is set the junk
  // beat is dropped and the chunk comes out exact.
  task automatic slice_enable_hold();
    int start;
    start = source_accepted;
    source_withdraw_percent = 30;
    read_case("t2");
    source_queue.push_back(junk_beat(1'b0));
    send_case();
    wait_clk(400);
    if (source_accepted != start + 2 || beats_checked != 0 || s_axis_tready)
      fail($sformatf("with ENABLE at 0 the slice took %0d beats and TREADY is %0d, expected 2 beats and TREADY low",
                     source_accepted - start, s_axis_tready));
    wait_stopped(200);
    check_stopped_held(4, "a junk beat and a header");
    if (source_withdrawn == 0) fail("no beat was withdrawn while TREADY was low");
    source_withdraw_percent = 0;
    set_enable(1'b1);
    wait_drained();
    $display("%s: junk beat and T = 2 header held with ENABLE at 0, STOPPED 1, %0d beats withdrawn, T = 2 chunk exact",
             run_name, source_withdrawn);
  endtask

  // Patterns of TVALID against stalls of the output stream, of ENABLE and of
  // the front end's window, each with chunks checked exactly
  task automatic slice_patterns();
    int first;
    int start;

    // TVALID in every other cycle, sink always ready
    source_pattern      = 32'b01;
    source_pattern_bits = 2;
    sink_mode           = SINK_READY;
    first = source_gaps_ready;
    read_case("t1");
    send_case();
    read_case("t2");
    send_case();
    wait_drained();
    if (source_gaps_ready == first) fail("TVALID never low with TREADY high and a beat to send");
    $display("%s: TVALID in every other cycle, low in %0d cycles with TREADY high: T = 1 and T = 2 chunks exact",
             run_name, source_gaps_ready - first);

    // TVALID at random, withdrawn at random while TREADY is low, sink at random
    source_pattern_bits     = 0;
    source_gap_percent      = 50;
    source_withdraw_percent = 25;
    sink_mode               = SINK_RANDOM;
    sink_ready_percent      = 30;
    first = source_withdrawn;
    read_case("t2");
    send_case();
    read_case("reset_after");
    send_case();
    read_case("t1");
    send_case();
    wait_drained();
    if (source_withdrawn == first) fail("no beat was withdrawn while TREADY was low");
    $display("%s: TVALID half the time, %0d beats withdrawn, sink ready 30%%: T = 2, T = 8 and T = 1 chunks exact",
             run_name, source_withdrawn - first);

    // Six T = 2 chunks at full rate into a held output stream: the FIFO
    // fills, the engine waits, and the next header waits in the slice
    source_gap_percent      = 0;
    source_withdraw_percent = 0;
    sink_mode               = SINK_ALLOW;
    sink_allowance          = 0;
    first = beats_checked;
    slice_longest_full = 0;
    read_case("t2");
    repeat (6) send_case();
    read_case("t1");
    send_case();
    for (int waited = 0; slice_full_run < 4000; waited++) begin
      if (waited > 40000) fail("TREADY never stayed low for 4,000 cycles behind the held output stream");
      @(posedge clk);
    end
    if (!m_axis_tvalid || beats_checked != first) fail("the output is not waiting on m_axis");
    $display("%s: output held with %0d sample beats queued, slice holding %s", run_name, source_queue.size(), slice_text(slice_judged));
    sink_low_min  = 300;
    sink_low_max  = 1500;
    sink_high_min = 1;
    sink_high_max = 6;
    sink_mode     = SINK_STRETCH;
    wait_drained();
    $display("%s: TREADY low for %0d cycles at most, six T = 2 chunks and the T = 1 chunk exact",
             run_name, slice_longest_full);

    // ENABLE cleared in a chunk, TVALID two cycles on and two off: the chunk
    // completes, and the next header and a sample beat wait in the slice
    source_pattern      = 32'b0110;
    source_pattern_bits = 4;
    sink_mode           = SINK_RANDOM;
    sink_ready_percent  = 60;
    start = source_accepted;
    first  = headers_accepted;
    read_case("t2");
    send_case();
    read_case("t1");
    send_case();
    wait_headers(first + 1);
    set_enable(1'b0);
    wait_stopped(2000);
    wait_clk(300);
    if (source_accepted != start + 4 + 2 || headers_accepted != first + 2)
      fail($sformatf("%0d beats accepted after ENABLE was cleared in a T = 2 chunk, expected its 4 and 2 of the next",
                     source_accepted - start));
    check_stopped_held(3, "a header and a sample beat");
    wait_clk(500);
    set_enable(1'b1);
    wait_drained();
    source_pattern_bits = 0;
    $display("%s: ENABLE cleared in a chunk with TVALID two on and two off: T = 2 chunk exact, T = 1 held, then exact",
             run_name);
  endtask

  // Core reset pulses with beats held in the slice. The held beats are read
  // from the slice model at the first edge in reset and must be the ones
  // that the setup aims at. Each pulse is followed by an exact T = 1 chunk,
  // sent again when its header went into the slice before the reset.
  task automatic slice_pulse(input int edges, input real phase, input string aim);
    int markers;
    markers = markers_seen;
    clk_edge_pulse(edges, phase);
    wait_markers(markers + 1);
    sink_hold_ready = 1'b0;
    if (!reset_held_known || reset_held.size() == 0)
      fail($sformatf("%0d-edge pulse meant to meet %s in the slice, which held %s", edges, aim, reset_held_text));
    $display("%s: %0d-edge pulse %0.2f clk after an edge, slice held %s", run_name, edges, phase, reset_held_text);
  endtask

  task automatic slice_reset_pulses();
    int           widths [4] = '{0, 1, 2, 40};
    real          phases [12] = '{0.31, 0.58, 0.12, 0.77, 0.66, 0.24, 0.93, 0.45, 0.08, 0.52, 0.85, 0.37};
    input_beat_t  t1_beats [$];
    output_beat_t t1_expect [$];
    input_beat_t  work_beats [$];
    input_beat_t  last_header;
    int           start;
    int           target;
    int           headers;

    read_case("t1");
    t1_beats  = case_beats;
    t1_expect = case_expect;
    read_case("workload");
    for (int i = 0; i < beat_group_start(1); i++) work_beats.push_back(case_beats[i]);
    sink_mode = SINK_READY;

    // header and first sample beat held with ENABLE at 0; the TLAST beat
    // left over is dropped once ENABLE is set
    foreach (widths[w]) begin
      set_enable(1'b0);
      wait_stopped(2000);
      start = source_accepted;
      foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      while (source_accepted < start + 2) @(posedge clk);
      wait_clk(4);
      if (s_axis_tready) fail("TREADY high with the T = 1 header and a sample beat held and ENABLE at 0");
      slice_pulse(widths[w], phases[w], "a header");
      if (reset_held.size() != 2 || reset_held[0] !== t1_beats[0] || reset_held[1] !== t1_beats[1])
        fail($sformatf("the pulse met %s in the slice, not the T = 1 header and its first sample beat", reset_held_text));
      wait_clk(100);
      if (source_queue.size() != 0) fail("the T = 1 TLAST beat was not taken after the reset with ENABLE at 0");
      set_enable(1'b1);
      foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      foreach (t1_expect[b]) expect_queue.push_back(t1_expect[b]);
      wait_drained();
    end

    // a header with TLAST in front of the T = 1 header, held with ENABLE at 0
    set_enable(1'b0);
    wait_stopped(2000);
    last_header = t1_beats[0] | (84'h1 << 81);
    last_header[79:64] = 16'hB0A4;
    source_queue.push_back(last_header);
    foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
    start = source_accepted;
    while (source_accepted < start + 2) @(posedge clk);
    wait_clk(4);
    slice_pulse(1, 0.71, "a header with TLAST");
    if (reset_held.size() != 2 || reset_held[0] !== last_header || reset_held[1] !== t1_beats[0])
      fail($sformatf("the pulse met %s in the slice, not a header with TLAST and the T = 1 header", reset_held_text));
    set_enable(1'b1);
    foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
    foreach (t1_expect[b]) expect_queue.push_back(t1_expect[b]);
    wait_drained();

    // sample beats, then the chunk's TLAST beat, held while the front end's
    // window is full; the T = 1 chunk queued behind is offered through the reset
    for (int k = 0; k < 8; k++) begin
      start  = source_accepted;
      headers = headers_accepted;
      target  = k < 4 ? 13 : work_beats.size();
      foreach (work_beats[b]) source_queue.push_back(work_beats[b]);
      foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      forever begin
        @(negedge clk);
        if (k < 4 && source_accepted >= start + target && !s_axis_tready) break;
        if (k >= 4 && source_accepted == start + target && !s_axis_tready) break;
        if (source_accepted > start + (k < 4 ? work_beats.size() - 1 : work_beats.size()))
          fail("the slice was never full with the aimed beat last in it");
      end
      slice_pulse(widths[k % 4], phases[4 + k], k < 4 ? "sample beats" : "a TLAST beat");
      foreach (reset_held[b])
        if (k < 4 && !is_sample_beat(reset_held[b]))
          fail($sformatf("the pulse met %s in the slice, not sample beats alone", reset_held_text));
      if (k >= 4 && reset_held[reset_held.size() - 1] !== work_beats[work_beats.size() - 1])
        fail($sformatf("the pulse met %s in the slice, not the workload chunk's TLAST beat", reset_held_text));
      if (headers_at_reset > headers + 1) foreach (t1_beats[b]) source_queue.push_back(t1_beats[b]);
      foreach (t1_expect[b]) expect_queue.push_back(t1_expect[b]);
      wait_drained();
    end
  endtask

  task automatic run_slice();
    start_run();
    load_image();
    slice_enable_hold();
    slice_patterns();
    slice_reset_pulses();
    $display("%s: TREADY judged low with two beats held in %0d cycles", run_name, slice_full_cycles);
    finish_run();
  endtask

  // -------------------------------------------------------------------------
  // APB reset in mid-traffic and mid-write
  // -------------------------------------------------------------------------

  task automatic apb_reset_pulse(input int edges, input real phase);
    repeat (edges) @(posedge pclk);
    wait_ns(phase * pclk_period_ns);
    presetn = 1'b0;
    apb_bus_reset();
    ctrl_enable      = 1'b0;
    ctrl_change_time = $realtime;
  endtask

  task automatic apb_reset_release();
    repeat (7) @(posedge pclk);
    wait_ns(0.41 * pclk_period_ns);
    presetn = 1'b1;
    presetn_rise_time = $realtime;
    apb_free = $realtime;
  endtask

  task automatic run_apb_reset();
    int          headers_before;
    int          chunk_ends [3];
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
    for (int c = 0; c <= 2; c++) chunk_ends[c] = beat_group_start(c);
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
    check_id(ID_ADDR);
    reg_read(STATUS_ADDR, data);

    // the chunk in progress completes, the next waits
    wait_stopped(5000);
    check_idle_rows();
    // the slice holds the next header and one sample beat, and takes no more
    wait_clk(3000);
    if (headers_accepted != headers_before + 1 || source_accepted != chunk_ends[headers_before] + 2)
      fail($sformatf("%0d beats and %0d headers accepted after the APB reset cleared ENABLE, expected 2 beats and 1 header",
                     source_accepted - chunk_ends[headers_before], headers_accepted - headers_before));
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
    id_across_apb_reset();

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
    int          fall_edge;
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
          wait_ns((0.2 + 0.05 * k) * pclk_period_ns);
          presetn = 1'b0;
          fall             = $realtime;
          fall_edge        = pclk_edges;
          ctrl_enable      = 1'b0;
          ctrl_change_time = $realtime;
          wait_ns((edges + (0.8 - 0.05 * k) / 2.0) * pclk_period_ns);
          presetn = 1'b1;
          presetn_rise_time = $realtime;
        end
      join
      apb_master_held = 1'b0;

      // At 10 ns a late pulse can fall after the access has ended, so the
      // next access waits until the APB logic has left reset.
      while (pclk_edges - fall_edge < edges + 6) @(posedge pclk);

      // edge of the fall on which the master saw PREADY, 0 before the fall
      seen = (apb_free - APB_DRIVE_NS < fall) ? 0 : apb_end_edge - fall_edge;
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

  // ID accesses cut by APB resets. A master reset with the slave drops its
  // read, which may only have completed with the ID before the fall, and the
  // next access is an ID read whose setup phase is the first pclk cycle after
  // presetn rises. A master outside the reset keeps its access, with the
  // setup phase from the edge before the fall to the fourth edge after it. A
  // register access is served whenever the logic is out of reset, so a read
  // ends with the ID and a write with PSLVERR, and never in reset.
  task automatic id_across_apb_reset();
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    int          waits;
    bit          write;
    int          edges;
    int          seen;
    realtime     fall;
    int          fall_edge;
    string       kind;
    int          setups [7] = '{-1, 0, 1, 2, 3, 0, 2};
    int          widths [7] = '{0, 1, 2, 2, 1, 2, 0};

    for (int k = 0; k < 3; k++) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_free = $realtime;
      fork
        apb_transfer(1'b0, ID_ADDR, 32'h0, rdata, error, aborted, waits);
        apb_reset_pulse(k, 0.3);
      join
      if (!aborted && (error !== 1'b0 || rdata !== ID_VALUE))
        fail($sformatf("ID read before an APB reset ended with PSLVERR=%0d PRDATA=0x%08h", error, rdata));
      $display("%s: ID read with an APB reset falling %0d pclk edges into it %s", run_name, k, transfer_end(aborted, error));
      apb_reset_release();
      check_id(ID_ADDR);
      check_ctrl(32'h0);
      check_idle_rows();
    end

    foreach (setups[k]) begin
      write = k >= 5;
      kind  = write ? "write" : "read";
      edges = widths[k];
      @(posedge pclk);
      #(APB_DRIVE_NS);
      apb_free        = $realtime;
      apb_master_held = 1'b1;
      fork
        begin
          if (setups[k] > 0) begin
            repeat (setups[k]) @(posedge pclk);
            #(APB_DRIVE_NS);
            apb_free = $realtime;
          end
          apb_transfer(write, ID_ADDR, ~ID_VALUE, rdata, error, aborted, waits);
        end
        begin
          wait_ns((setups[k] < 0 ? 1.3 : 0.3) * pclk_period_ns);
          presetn = 1'b0;
          fall             = $realtime;
          fall_edge        = pclk_edges;
          ctrl_enable      = 1'b0;
          ctrl_change_time = $realtime;
          wait_ns((edges + 0.5) * pclk_period_ns);
          presetn = 1'b1;
          presetn_rise_time = $realtime;
        end
      join
      apb_master_held = 1'b0;

      seen = (apb_free - APB_DRIVE_NS < fall) ? 0 : apb_end_edge - fall_edge;
      if (seen >= 4 && seen <= edges + 5)
        fail($sformatf("PREADY high on pclk edge %0d after an APB reset fell, low on %0d", seen, edges));
      if (!write && (error !== 1'b0 || rdata !== ID_VALUE))
        fail($sformatf("ID read held across an APB reset ended with PSLVERR=%0d PRDATA=0x%08h on pclk edge %0d",
                       error, rdata, seen));
      if (write && (error !== 1'b1 || rdata !== 32'h0))
        fail($sformatf("ID write held across an APB reset ended with PSLVERR=%0d PRDATA=0x%08h on pclk edge %0d",
                       error, rdata, seen));
      $display("%s: ID %s held across a %0d-edge APB reset, setup phase on edge %0d, %s on edge %0d after the fall",
               run_name, kind, edges, setups[k] + 1, transfer_end(aborted, error), seen);
      check_id(ID_ADDR);
      check_ctrl(32'h0);
      wait_stopped(200);
    end
  endtask

  // -------------------------------------------------------------------------
  // Register map and window
  // -------------------------------------------------------------------------

  task automatic run_apb();
    logic [15:0] unmapped [10] = '{16'hA000, 16'hA004, 16'hA01C, 16'hBFFC, 16'hC010,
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

    // ID, read-only
    check_id(ID_ADDR);
    apb_write(ID_ADDR, 32'hFFFF_FFFF, 1'b1);
    check_id(ID_ADDR);
    apb_write(ID_ADDR | 16'h2, ~ID_VALUE, 1'b1);
    check_id(ID_ADDR | 16'h3);
    apb_write(ID_ADDR | 16'h1, 32'h0, 1'b1);
    check_id(ID_ADDR | 16'h1);
    check_id(ID_ADDR | 16'h2);
    check_ctrl(32'h0);
    reg_read(STATUS_ADDR, status);
    if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h after ID writes, expected 0x1", status));
    reg_write(CTRL_ADDR, 32'hFFFF_FFFF);
    check_id(ID_ADDR);
    reg_write(CTRL_ADDR, 32'h0);
    wait_stopped(50);

    // the next word stays unmapped
    apb_read(SPARE_ADDR, 1'b1, data);
    apb_write(SPARE_ADDR, ID_VALUE, 1'b1);
    apb_read(SPARE_ADDR | 16'h3, 1'b1, data);
    check_id(ID_ADDR);
    check_ctrl(32'h0);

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
      wait_ns(offsets[i] * pclk_period_ns);
      core_reset_pulse(0.4 * pclk_period_ns);
      apb_free = $realtime;
      first_cycle_read(window_address(2, row, 0));
      wait_stopped(200);
      wait_markers(i + 2);
      row_check(2, row - 1);
      row_check(2, row);
      row_check(2, row + 1);

      // staging kept: a row with words left out takes the slots written before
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
          wait_ns(0.21 * pclk_period_ns);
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
    enabled_core_resets();
    staged_row_across_reset();
    core_reset_latencies();
    double_core_resets();
    finish_run();
  endtask

  // -------------------------------------------------------------------------
  // CORE_RESET latency
  // -------------------------------------------------------------------------

  // Largest counts over the run, in pclk edges: from the fall of rst_n to the
  // STATUS read that first shows CORE_RESET at 1, and from the rise to the
  // read that first shows it at 0 again
  int core_reset_measured  = 0;
  int core_reset_set_most   = 0;
  int core_reset_clear_most = 0;

  function automatic void print_core_reset_latency();
    if (core_reset_measured == 0)
      $display("CORE_RESET latency: no core reset measured");
    else
      $display("CORE_RESET latency: %0d core resets, set within %0d pclk cycles of the fall of rst_n, cleared within %0d of its rise (bounds %0d and %0d)",
               core_reset_measured, core_reset_set_most, core_reset_clear_most, CORE_RESET_SET_BOUND, CORE_RESET_CLEAR_BOUND);
  endfunction

  // Core reset pulse of width_ns that falls phase of a clk period after the
  // first clk edge lead_ns past the third pclk edge, with STATUS read back to
  // back from before the fall until CORE_RESET has read 1 and then 0 three
  // times. The handshake of every earlier reset must be complete.
  task automatic measured_core_reset(input real width_ns, input real phase, input real lead_ns);
    int fall_edge;
    int rise_edge;
    int set_edges;
    int clear_edges;
    bit fell;
    bit risen;

    fell      = 1'b0;
    risen     = 1'b0;
    set_edges = -1;
    fork
      begin
        repeat (3) @(posedge pclk);
        wait_ns(lead_ns);
        @(posedge clk);
        wait_ns(phase * clk_period_ns);
        rst_n = 1'b0;
        fall_edge = pclk_edges;
        fell      = 1'b1;
        wait_ns(width_ns);
        rst_n = 1'b1;
        rise_edge = pclk_edges;
        risen     = 1'b1;
      end
      begin
        logic [31:0] status;
        int          zeros;
        zeros = 0;
        for (int reads = 0; zeros < 3; reads++) begin
          if (reads > 400) fail("CORE_RESET did not read 1 and then 0 within 400 STATUS reads of a core reset");
          reg_read(STATUS_ADDR, status);
          if (!fell || apb_end_edge <= fall_edge) begin
            if (status[1])
              fail("STATUS.CORE_RESET reads 1 before the core reset, with the handshake of the last one complete");
            continue;
          end
          if (status[1]) begin
            if (set_edges < 0) set_edges = apb_end_edge - fall_edge;
            if (zeros > 0)
              fail($sformatf("STATUS.CORE_RESET reads 1 again, %0d pclk cycles after the rise of rst_n, after reading 0",
                             apb_end_edge - rise_edge));
          end else if (set_edges >= 0) begin
            if (!risen || apb_end_edge <= rise_edge)
              fail($sformatf("STATUS.CORE_RESET reads 0 while rst_n is low, %0d pclk cycles after the fall",
                             apb_end_edge - fall_edge));
            if (zeros == 0) clear_edges = apb_end_edge - rise_edge;
            zeros++;
          end
        end
      end
    join

    core_reset_measured++;
    if (set_edges > core_reset_set_most) core_reset_set_most = set_edges;
    if (clear_edges > core_reset_clear_most) core_reset_clear_most = clear_edges;
    if (set_edges > CORE_RESET_SET_BOUND)
      fail($sformatf("STATUS.CORE_RESET first read 1 %0d pclk cycles after the fall of rst_n, above the bound of %0d",
                     set_edges, CORE_RESET_SET_BOUND));
    if (clear_edges > CORE_RESET_CLEAR_BOUND)
      fail($sformatf("STATUS.CORE_RESET first read 0 %0d pclk cycles after the rise of rst_n, above the bound of %0d",
                     clear_edges, CORE_RESET_CLEAR_BOUND));
  endtask

  task automatic wait_marker_paid();
    int waited = 0;
    while (marker_owed || core_fall_edges < core_low_edges + 8) begin
      @(posedge clk);
      if (++waited > MARKER_TIMEOUT) fail("no reset marker after the core reset");
    end
  endtask

  // -------------------------------------------------------------------------
  // Staging register across core resets
  // -------------------------------------------------------------------------

  // Words 0 to 6 of a row, a core reset pulse with no access open, STATUS
  // read until CORE_RESET has been 1 and is 0 again, then word 7: the row
  // reads as written.
  task automatic staged_row_across_reset();
    int  edges  [6] = '{1, 0, 2, 1, 3, 1};
    real phases [6] = '{0.30, 0.55, 0.12, 0.81, 0.47, 0.66};
    int  row;

    foreach (edges[k]) begin
      row = 11 + k;
      for (int w = 0; w < 7; w++) window_write(window_address(1, row, w), pattern(90 + k, w));
      measured_core_reset((edges[k] + (1.0 - phases[k]) / 2.0) * clk_period_ns, phases[k], 0.0);
      window_write(window_address(1, row, 7), pattern(90 + k, 7));
      row_check(1, row);
      wait_marker_paid();
      $display("%s: words 0 to 6 of bank 1 row %0d, a %0d-edge core reset, word 7: row as written",
               run_name, row, edges[k]);
    end
  endtask

  // Pulses of 0 to 3 clk edges and of 4 and 12 pclk cycles at random
  // phases, for the latency figures alone
  localparam int LATENCY_PULSES = 24;

  task automatic core_reset_latencies();
    real width;
    real phase;
    int  edges;
    for (int k = 0; k < LATENCY_PULSES; k++) begin
      phase = 0.05 + real'(next_random(test_rng) % 901) / 1000.0;
      edges = k % 6;
      if (edges < 4) width = (edges + (1.0 - phase) / 2.0) * clk_period_ns;
      else width = (edges == 4 ? 4.0 : 12.0) * pclk_period_ns + real'(next_random(test_rng) % 9001) / 1000.0;
      measured_core_reset(width, phase, 0.0);
      wait_marker_paid();
    end
  endtask

  // -------------------------------------------------------------------------
  // Core resets with ENABLE at 1
  // -------------------------------------------------------------------------

  // Pulses of 0 to 3 clk edges with ENABLE at 1, STOPPED read 0 throughout.
  // STATUS is read once every two pclk cycles, so a one-cycle STOPPED pulse
  // of the core shows only when a pclk edge of the right parity falls in it.
  // The fall is therefore swept over 24 ns from the third pclk edge of the
  // reads, in steps of about half a clk period, and moved back by one clk
  // period for each edge of the pulse so that every width sweeps the same
  // span of the core's release.
  localparam int  ENABLED_PULSES = 48;
  localparam real ENABLED_STEP   = 0.5;

  task automatic enabled_core_resets();
    real phase;
    real lead;
    int  edges;

    set_enable(1'b1);
    while (!enable_high_settled()) @(posedge pclk);
    for (int k = 0; k < ENABLED_PULSES; k++) begin
      edges = k % 4;
      phase = 0.05 + real'((k * 37) % 90) / 100.0;
      lead  = k * ENABLED_STEP + (3 - edges) * clk_period_ns;
      measured_core_reset((edges + (1.0 - phase) / 2.0) * clk_period_ns, phase, lead);
      wait_marker_paid();
    end
    set_enable(1'b0);
    wait_stopped(200);
    $display("%s: %0d core resets of 0 to 3 clk edges with ENABLE at 1, STOPPED 0 throughout",
             run_name, ENABLED_PULSES);
  endtask

  // -------------------------------------------------------------------------
  // Two core resets close together
  // -------------------------------------------------------------------------

  // The first reset falls at a random point, a window read may follow at
  // once, and the access under test starts as that read ends, a pclk cycle
  // later, or 1 to 5 pclk edges after the fall. The second reset falls 0.2 to
  // 10 ns into the setup phase of that access and is low on one to three clk
  // edges. The access is a word-7 write of a row whose slots were written
  // before, a write to a staging slot, or a window read.
  //
  // Outcome: OKAY needs the effect, PSLVERR allows either, and a row or slot
  // holds its old or its new content. A request that the APB side makes
  // 1 ns or more after the fall reaches the core after its first edge in
  // reset, so the core cannot have performed it before the reset: PSLVERR
  // and no effect.
  localparam int  DOUBLE_RESET_ROUNDS = 96;
  localparam real EARLIEST_TAKE_NS    = 1.0;

  string   double_kinds [3] = '{"word-7 write", "staging slot write", "window read"};
  int      double_outcomes [3][4];
  real     double_spacing_least = 1.0e9;
  real     double_spacing_most  = 0.0;

  // A row whose word 7 was just written, old content or new
  task automatic judge_row(input int bank, input int row, input logic [31:0] word7, input bit error,
                           input bit strict, input string what, output bit is_new);
    logic [31:0] data;
    bit          is_old;
    is_old = 1'b1;
    is_new = 1'b1;
    for (int w = 0; w < 8; w++) begin
      apb_read(window_address(bank, row, w), 1'b0, data);
      if (data !== window_shadow[(bank * 256 + row) * 8 + w]) is_old = 1'b0;
      if (data !== (w < 7 ? staging_shadow[w] : word7)) is_new = 1'b0;
    end
    if (!is_old && !is_new)
      fail($sformatf("%s: bank %0d row %0d holds neither its old content nor the staging slots with the new word 7",
                     what, bank, row));
    if (!error && !is_new) fail($sformatf("%s ended without PSLVERR and without effect", what));
    if (strict && is_new) fail($sformatf("%s was performed after the core reset", what));
    if (is_new) shadow_store(window_address(bank, row, 7), word7);
  endtask

  task automatic double_reset_round(input int round);
    int          kind;
    bit          filler;
    int          lead;
    int          slot;
    int          row;
    int          pulse_edges;
    real         first_width;
    real         first_delay;
    real         phase;
    real         offset;
    real         spacing;
    real         request_lag;
    realtime     first_fall;
    realtime     first_rise;
    realtime     second_fall;
    realtime     setup_edge;
    realtime     request_edge;
    bit          setup_begun;
    logic [15:0] address;
    logic [15:0] filler_address;
    logic [31:0] value;
    logic [31:0] rdata;
    logic        error;
    logic [31:0] filler_data;
    logic        filler_error;
    bit          aborted;
    int          waits;
    bit          strict;
    bit          is_new;
    string       what;

    kind        = round % 3;
    filler      = (round / 3) % 2 == 0;
    lead        = 1 + int'(next_random(test_rng) % 5);
    pulse_edges = 1 + int'(next_random(test_rng) % 3);
    first_width = 1.5 + real'(next_random(test_rng) % 4001) / 1000.0;
    first_delay = 0.3 + real'(next_random(test_rng) % 9401) / 1000.0;
    phase       = 0.05 + real'(next_random(test_rng) % 901) / 1000.0;
    offset      = 0.2 + real'(next_random(test_rng) % 9601) / 1000.0;
    row         = 100 + round % 8;
    slot        = round % 7;
    value       = pattern(200 + round, kind);

    // the access under test and its setup
    case (kind)
      0: begin
        for (int w = 0; w < 7; w++) window_write(window_address(3, row, w), pattern(300 + round, w));
        address = window_address(3, row, 7);
      end
      1: address = window_address(3, row, slot);
      default: address = window_address(3, row, (round / 3) % 8);
    endcase
    filler_address = window_address(3, 100 + (round + 3) % 8, round % 8);
    what = $sformatf("%s at 0x%04h open at the second core reset", double_kinds[kind], address);
    wait_marker_paid();

    setup_begun = 1'b0;
    fork
      begin
        @(posedge pclk);
        wait_ns(first_delay);
        @(posedge clk);
        wait_ns(phase * clk_period_ns);
        rst_n = 1'b0;
        first_fall = $realtime;
        wait_ns(first_width);
        rst_n = 1'b1;
        first_rise = $realtime;
        wait (setup_begun);
        if (setup_edge + offset < first_rise + 1.0) offset = first_rise + 1.0 - setup_edge;
        wait_ns(setup_edge + offset - $realtime);
        rst_n = 1'b0;
        second_fall = $realtime;
        wait_ns((pulse_edges + 0.5) * clk_period_ns);
        rst_n = 1'b1;
        if (pclk_rise_time > second_fall) request_edge = pclk_rise_time;
        else begin
          @(posedge pclk);
          request_edge = $realtime;
        end
      end
      begin
        wait (!rst_n);
        if (filler) begin
          apb_transfer(1'b0, filler_address, 32'h0, filler_data, filler_error, aborted, waits);
          setup_edge = $realtime - APB_DRIVE_NS;
          if (lead % 2) begin
            @(posedge pclk);
            setup_edge = $realtime;
            #(APB_DRIVE_NS);
          end
        end else begin
          repeat (lead) @(posedge pclk);
          setup_edge = $realtime;
          #(APB_DRIVE_NS);
        end
        apb_free    = $realtime;
        setup_begun = 1'b1;
        apb_transfer(kind != 2, address, value, rdata, error, aborted, waits);
      end
    join

    spacing     = second_fall - first_fall;
    request_lag = request_edge - second_fall;
    strict      = request_lag >= EARLIEST_TAKE_NS;
    if (spacing < double_spacing_least) double_spacing_least = spacing;
    if (spacing > double_spacing_most) double_spacing_most = spacing;
    if (aborted) fail("window access ended by an APB reset");

    // the handshake of the second reset completes before the results are read
    repeat (8) @(posedge pclk);
    wait_status(CORE_RESET, 32'h0, 40, "CORE_RESET=0 after two core resets");
    wait_stopped(40);
    wait_marker_paid();

    if (filler) begin
      if (filler_error && filler_data !== 32'h0)
        fail($sformatf("window read after the first core reset ended with PSLVERR and PRDATA 0x%08h", filler_data));
      if (!filler_error)
        fail($sformatf("window read at 0x%04h made after the first core reset fell ended without PSLVERR", filler_address));
    end
    if (error && rdata !== 32'h0) fail($sformatf("%s ended with PSLVERR and PRDATA 0x%08h", what, rdata));
    if (strict && !error)
      fail($sformatf("%s ended without PSLVERR, its request made %0.2f ns after the fall of rst_n", what, request_lag));

    case (kind)
      0: judge_row(3, row, value, error, strict, what, is_new);
      1: begin
        // slot old or new, read through a word-7 write to a spare row
        logic [31:0] data;
        logic [31:0] old_value;
        int          spare;
        old_value = staging_shadow[slot];
        spare     = 200 + round % 16;
        window_write(window_address(3, spare, 7), pattern(400 + round, 7));
        apb_read(window_address(3, spare, slot), 1'b0, data);
        is_new = data === value;
        if (data !== old_value && !is_new)
          fail($sformatf("%s: slot %0d reads 0x%08h, neither its old 0x%08h nor the new 0x%08h",
                         what, slot, data, old_value, value));
        if (!error && !is_new) fail($sformatf("%s ended without PSLVERR and without effect", what));
        if (strict && is_new) fail($sformatf("%s was performed after the core reset", what));
        staging_shadow[slot] = data;
        window_shadow[(3 * 256 + spare) * 8 + slot] = data;
        row_check(3, spare);
      end
      default: begin
        is_new = !error;
        if (!error && rdata !== window_shadow[address[15:2]])
          fail($sformatf("%s returned 0x%08h, expected 0x%08h", what, rdata, window_shadow[address[15:2]]));
      end
    endcase
    double_outcomes[kind][{error, is_new}]++;
    $display("%s: two core resets %0.1f ns apart, the second %0.1f ns into the setup of a %s (request %0.1f ns after it, %0d edges low)%s: %s, %s",
             run_name, spacing, offset, double_kinds[kind], request_lag, pulse_edges, filler ? ", after a read" : "",
             error ? "PSLVERR" : "OKAY", is_new ? "effect" : "no effect");
  endtask

  task automatic double_core_resets();
    for (int r = 100; r < 108; r++) row_write(3, r, 500 + r);
    for (int round = 0; round < DOUBLE_RESET_ROUNDS; round++) double_reset_round(round);
    for (int r = 100; r < 108; r++) row_check(3, r);
    for (int k = 0; k < 3; k++)
      $display("%s: %s open at the second of two core resets: %0d OKAY with effect, %0d PSLVERR without, %0d PSLVERR with",
               run_name, double_kinds[k], double_outcomes[k][1], double_outcomes[k][2], double_outcomes[k][3]);
    $display("%s: %0d double core resets %0.1f to %0.1f ns apart", run_name, DOUBLE_RESET_ROUNDS,
             double_spacing_least, double_spacing_most);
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
      "staged_row": begin
        start_run();
        staged_row_across_reset();
        core_reset_latencies();
        finish_run();
      end
      "double_core_reset": begin
        start_run();
        double_core_resets();
        finish_run();
      end
      "slice":            run_slice();
      default:            fail($sformatf("unknown test '%s'", test));
    endcase
  end

  // Backstop for a run that keeps one side busy without finishing
  initial begin
    #(1.5e6 + 3.0e6 * clk_period_ns);
    fail("run time limit");
  end

endmodule
