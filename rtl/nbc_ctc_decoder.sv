// =============================================================================
// nbc_ctc_decoder.sv: greedy CTC decoding and base-call output FIFO
// =============================================================================

module nbc_ctc_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         chunk_begin,
  input  logic [15:0]  chunk_tag,
  input  logic         logits_valid,
  input  logic [119:0] logits,
  input  logic         chunk_end,
  input  logic         chunk_error,
  output logic         room,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         marker_pending
);

  localparam int CLASSES = 5;
  localparam int DEPTH   = 16;

  // FIFO entry, base 0 for a TLAST beat
  typedef struct packed {
    logic [15:0] tag;
    logic [7:0]  quality;
    logic [2:0]  base;
    logic        error;
  } beat_t;

  logic [15:0]        current_tag;

  logic               s1_logits;
  logic               s1_begin;
  logic               s1_end;
  logic               s1_error;
  logic [15:0]        s1_tag;
  logic signed [23:0] s1_value [CLASSES];

  logic               s2_logits;
  logic               s2_begin;
  logic               s2_end;
  logic               s2_error;
  logic [15:0]        s2_tag;
  logic signed [23:0] s2_value [CLASSES];
  logic [9:0]         s2_ahead;

  logic               s3_logits;
  logic               s3_begin;
  logic               s3_end;
  logic               s3_error;
  logic [15:0]        s3_tag;
  logic [2:0]         s3_best;
  logic signed [23:0] s3_best_value;
  logic signed [23:0] s3_second_value;

  logic               s4_logits;
  logic               s4_begin;
  logic               s4_end;
  logic               s4_error;
  logic [15:0]        s4_tag;
  logic [2:0]         s4_best;
  logic [20:0]        s4_margin;

  logic [9:0]         ahead;
  logic [CLASSES-1:0] wins [CLASSES];
  logic [CLASSES-1:0] best_hot;
  logic [CLASSES-1:0] second_hot;
  logic [2:0]         best_index;
  logic signed [23:0] best_value;
  logic signed [23:0] second_value;
  logic [20:0]        margin;

  logic [2:0]         previous_best;
  logic [2:0]         previous_effective;
  logic [7:0]         quality;
  logic               emit_base;
  beat_t              push_beat;
  logic               push;

  beat_t              entry_data [DEPTH];
  logic [DEPTH-1:0]   entry_write;
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [4:0]         count;
  logic [4:0]         count_next;
  logic [4:0]         stored;
  logic               popped;
  logic               pop;
  beat_t              head;
  logic [2:0]         in_flight;
  logic [5:0]         committed;

  logic [15:0]        out_tag;
  logic [7:0]         out_quality;
  logic [2:0]         out_base;
  logic               out_error;
  logic               out_marker;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  // Begin and end travel with the logits, so every token meets the tag and
  // the previous best of its own chunk at the output stage.

  always_ff @(posedge clk) begin
    if (rst) begin
      current_tag <= '0;
      s1_logits   <= 1'b0;
      s1_begin    <= 1'b0;
      s1_end      <= 1'b0;
      s1_error    <= 1'b0;
      s1_tag      <= '0;
    end else begin
      if (chunk_begin) begin
        current_tag <= chunk_tag;
      end
      s1_logits <= logits_valid;
      s1_begin  <= chunk_begin;
      s1_end    <= chunk_end;
      s1_error  <= chunk_error;
      s1_tag    <= chunk_begin ? chunk_tag : current_tag;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLASSES; k++) begin
      s1_value[k] <= logits[24*k +: 24];
    end
  end

  // ---------------------------------------------------------------------------
  // Argmax, stage 1: all pairwise comparisons
  // ---------------------------------------------------------------------------
  // Bit (i, j) for i < j is set when class i wins against class j; a tie goes
  // to the lower index.

  always_comb begin
    int n;
    n = 0;
    for (int i = 0; i < CLASSES; i++) begin
      for (int j = i + 1; j < CLASSES; j++) begin
        ahead[n] = (s1_value[i] >= s1_value[j]);
        n = n + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_logits <= 1'b0;
      s2_begin  <= 1'b0;
      s2_end    <= 1'b0;
      s2_error  <= 1'b0;
      s2_tag    <= '0;
    end else begin
      s2_logits <= s1_logits;
      s2_begin  <= s1_begin;
      s2_end    <= s1_end;
      s2_error  <= s1_error;
      s2_tag    <= s1_tag;
    end
  end

  always_ff @(posedge clk) begin
    s2_ahead <= ahead;
    s2_value <= s1_value;
  end

  // ---------------------------------------------------------------------------
  // Argmax, stage 2: best and second best
  // ---------------------------------------------------------------------------

  always_comb begin
    int n;
    n = 0;
    for (int i = 0; i < CLASSES; i++) begin
      wins[i][i] = 1'b1;
    end
    for (int i = 0; i < CLASSES; i++) begin
      for (int j = i + 1; j < CLASSES; j++) begin
        wins[i][j] = s2_ahead[n];
        wins[j][i] = ~s2_ahead[n];
        n = n + 1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      best_hot[i] = &wins[i];
    end
  end

  // The second best wins against every class but the best
  always_comb begin
    for (int i = 0; i < CLASSES; i++) begin
      second_hot[i] = ~best_hot[i] & (&(wins[i] | best_hot));
    end
  end

  always_comb begin
    best_index   = '0;
    best_value   = '0;
    second_value = '0;
    for (int i = 0; i < CLASSES; i++) begin
      best_index   = best_index | ({3{best_hot[i]}} & 3'(i));
      best_value   = best_value | ({24{best_hot[i]}} & s2_value[i]);
      second_value = second_value | ({24{second_hot[i]}} & s2_value[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_logits <= 1'b0;
      s3_begin  <= 1'b0;
      s3_end    <= 1'b0;
      s3_error  <= 1'b0;
      s3_tag    <= '0;
    end else begin
      s3_logits <= s2_logits;
      s3_begin  <= s2_begin;
      s3_end    <= s2_end;
      s3_error  <= s2_error;
      s3_tag    <= s2_tag;
    end
  end

  always_ff @(posedge clk) begin
    s3_best         <= best_index;
    s3_best_value   <= best_value;
    s3_second_value <= second_value;
  end

  // ---------------------------------------------------------------------------
  // Margin at 25 bits, kept in sixteenths
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_logits <= 1'b0;
      s4_begin  <= 1'b0;
      s4_end    <= 1'b0;
      s4_error  <= 1'b0;
      s4_tag    <= '0;
    end else begin
      s4_logits <= s3_logits;
      s4_begin  <= s3_begin;
      s4_end    <= s3_end;
      s4_error  <= s3_error;
      s4_tag    <= s3_tag;
    end
  end

  assign margin = 21'(({s3_best_value[23], s3_best_value}
                     - {s3_second_value[23], s3_second_value}) >> 3);

  always_ff @(posedge clk) begin
    s4_best   <= s3_best;
    s4_margin <= margin;
  end

  // ---------------------------------------------------------------------------
  // Quality, repeat collapse and blank removal
  // ---------------------------------------------------------------------------

  assign quality            = (s4_margin[20:8] != 13'd0) ? 8'hff : s4_margin[7:0];
  assign previous_effective = s4_begin ? 3'd0 : previous_best;
  assign emit_base          = s4_logits & (s4_best != 3'd0) & (s4_best != previous_effective);

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_best <= '0;
    end else if (s4_logits) begin
      previous_best <= s4_best;
    end else if (s4_begin) begin
      previous_best <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= emit_base | s4_end;
    end
  end

  always_ff @(posedge clk) begin
    push_beat.tag <= s4_tag;
    if (s4_end) begin
      push_beat.quality <= '0;
      push_beat.base    <= '0;
      push_beat.error   <= s4_error;
    end else begin
      push_beat.quality <= quality;
      push_beat.base    <= s4_best;
      push_beat.error   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------
  // One clock gate per entry

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    assign entry_write[e] = push & (write_pointer == 4'(e));

    nbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_beat;
    end

    assign entry_data[e] = entry;
  end

  // A pop is taken off the count a cycle late, so that TREADY reaches no
  // adder: the timing models of the block leave out the adders'
  // output-to-output arcs.
  assign stored     = count - 5'(popped);
  assign head       = entry_data[read_pointer];
  assign pop        = (stored != 5'd0) & ~marker_pending & (~m_axis_tvalid | m_axis_tready);
  assign count_next = stored + 5'(push);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      popped        <= 1'b0;
    end else begin
      count  <= count_next;
      popped <= pop;
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Room: four free entries beyond the beats stored and in flight. The late
  // TREADY only selects between two precomputed limits.
  assign in_flight = 3'(s1_logits | s1_end) + 3'(s2_logits | s2_end) + 3'(s3_logits | s3_end)
                   + 3'(s4_logits | s4_end);
  assign committed = 6'(stored) + 6'(push) + 6'(in_flight) + 6'(logits_valid | chunk_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else if (pop) begin
      room <= (committed <= 6'(DEPTH - 4 + 1));
    end else begin
      room <= (committed <= 6'(DEPTH - 4));
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and reset marker
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b1;
      m_axis_tvalid  <= 1'b0;
      m_axis_tlast   <= 1'b0;
      out_marker     <= 1'b0;
      out_tag        <= '0;
      out_quality    <= '0;
      out_base       <= '0;
      out_error      <= 1'b0;
    end else if (marker_pending) begin
      m_axis_tvalid <= ~(m_axis_tvalid & m_axis_tready);
      m_axis_tlast  <= 1'b1;
      out_marker    <= 1'b1;
      if (m_axis_tvalid & m_axis_tready) begin
        marker_pending <= 1'b0;
      end
    end else if (~m_axis_tvalid | m_axis_tready) begin
      m_axis_tvalid <= pop;
      if (pop) begin
        m_axis_tlast <= (head.base == 3'd0);
        out_marker   <= 1'b0;
        out_tag      <= head.tag;
        out_quality  <= head.quality;
        out_base     <= head.base;
        out_error    <= head.error;
      end
    end
  end

  assign m_axis_tdata = {2'b00, out_marker, out_error, 1'b0, out_base, out_quality, out_tag};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_no_overflow:  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   push |-> stored < 5'(DEPTH));
  a_one_beat:     assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   !(logits_valid && chunk_end));
  a_output_holds: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   m_axis_tvalid && !m_axis_tready
                                   |=> m_axis_tvalid && $stable({m_axis_tlast, m_axis_tdata}));

endmodule
