// =============================================================================
// nbc_frontend.sv: chunk framing, normalization and front-end window
// =============================================================================

module nbc_frontend (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  input  logic [63:0]  s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         accept_header,
  output logic         hdr_valid,
  output logic [8:0]   hdr_count,
  output logic [15:0]  hdr_tag,
  output logic         hdr_bad,
  input  logic         hdr_take,

  output logic         win_valid,
  output logic [159:0] win_data,
  input  logic         win_next,

  output logic         busy
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    TAKE_SAMPLES,
    DROP_SURPLUS,
    DROP_CHUNK
  } frame_state_t;

  localparam int STAGE_BYTES = 5;

  frame_state_t       frame_state;
  frame_state_t       frame_next;

  logic               accept;
  logic               take_header;
  logic               take_samples;
  logic [8:0]         header_count;
  logic               header_bad;
  logic [10:0]        header_samples;

  logic [10:0]        to_receive;
  logic [10:0]        to_issue;
  logic [8:0]         windows_left;
  logic [8:0]         windows_left_next;
  logic               beat_ends_chunk;
  logic [2:0]         beat_samples;

  logic [15:0]        offset;
  logic [15:0]        scale;
  logic [63:0]        beat;
  logic [2:0]         beat_count;
  logic [2:0]         beat_count_next;
  logic               hdr_valid_next;
  logic               ready_next;

  logic               pad_pending;
  logic               issue;
  logic               issue_pad;
  logic [2:0]         reserved;

  logic               p1_valid;
  logic               p2_valid;
  logic               p3_valid;
  logic               p4_valid;
  logic signed [16:0] difference;
  logic signed [8:0]  scale_low;
  logic signed [7:0]  scale_high;
  logic signed [24:0] part_low;
  logic signed [24:0] part_high;
  logic [32:0]        product;
  logic [17:0]        quotient;
  logic [14:0]        remainder;
  logic               round_up;
  logic [17:0]        rounded;
  logic [7:0]         normalized;

  logic [4:0][7:0]    stage;
  logic [2:0]         stage_count;
  logic               transfer;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  assign accept          = s_axis_tvalid & s_axis_tready;
  assign header_count    = s_axis_tdata[40:32];
  assign header_bad      = (header_count == 9'd0) | (header_count > 9'd256);
  assign header_samples  = {header_count, 2'b00} + {2'b00, header_count};
  assign take_header     = accept & (frame_state == EXPECT_HEADER) & s_axis_tuser[16];
  assign take_samples    = accept & (frame_state == TAKE_SAMPLES);
  assign beat_ends_chunk = (to_receive <= 11'd4);
  assign beat_samples    = beat_ends_chunk ? to_receive[2:0] : 3'd4;

  always_comb begin
    frame_next = frame_state;
    case (frame_state)
      EXPECT_HEADER: begin
        if (take_header & ~s_axis_tlast) begin
          frame_next = header_bad ? DROP_CHUNK : TAKE_SAMPLES;
        end
      end
      TAKE_SAMPLES: begin
        if (take_samples & s_axis_tlast) begin
          frame_next = EXPECT_HEADER;
        end else if (take_samples & beat_ends_chunk) begin
          frame_next = DROP_SURPLUS;
        end
      end
      default: begin
        if (accept & s_axis_tlast) begin
          frame_next = EXPECT_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= EXPECT_HEADER;
    end else begin
      frame_state <= frame_next;
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
      hdr_count <= '0;
      hdr_tag   <= '0;
      hdr_bad   <= 1'b0;
    end else begin
      hdr_valid <= hdr_valid_next;
      if (take_header) begin
        hdr_count <= header_count;
        hdr_tag   <= s_axis_tuser[15:0];
        hdr_bad   <= header_bad;
      end
    end
  end

  assign hdr_valid_next = take_header | (hdr_valid & ~hdr_take);

  always_ff @(posedge clk) begin
    if (take_header) begin
      offset <= s_axis_tdata[15:0];
      scale  <= s_axis_tdata[31:16];
    end
  end

  // Sample and window counts
  always_ff @(posedge clk) begin
    if (rst) begin
      to_receive   <= '0;
      to_issue     <= '0;
      windows_left <= '0;
    end else begin
      windows_left <= windows_left_next;
      if (take_header) begin
        to_receive <= header_samples;
        to_issue   <= header_bad ? 11'd0 : header_samples;
      end else begin
        if (take_samples) begin
          to_receive <= to_receive - 11'(beat_samples);
        end
        if (issue) begin
          to_issue <= to_issue - 11'd1;
        end
      end
    end
  end

  always_comb begin
    windows_left_next = windows_left;
    if (take_header) begin
      windows_left_next = header_bad ? 9'd0 : header_count;
    end else if (win_next) begin
      windows_left_next = windows_left - 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat buffer and sample issue
  // ---------------------------------------------------------------------------
  // A beat holds up to four samples and is taken only when the buffer is
  // empty. A sample enters the pipeline only while it is sure of a staging
  // byte, so the pipeline never stalls.

  assign pad_pending = (frame_state != TAKE_SAMPLES) & (beat_count == 3'd0) & (to_issue != 11'd0);
  assign issue       = ((beat_count != 3'd0) | pad_pending) & (reserved < 3'(STAGE_BYTES));
  assign issue_pad   = (beat_count == 3'd0);

  always_comb begin
    beat_count_next = beat_count;
    if (take_samples) begin
      beat_count_next = beat_samples;
    end else if (issue & ~issue_pad) begin
      beat_count_next = beat_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_samples) begin
      beat <= s_axis_tdata;
    end else if (issue) begin
      beat <= {16'd0, beat[63:16]};
    end
  end

  // Reserved staging bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (transfer) begin
      reserved <= reserved - 3'(STAGE_BYTES);
    end else if (issue) begin
      reserved <= reserved + 3'd1;
    end
  end

  // Stream ready
  always_comb begin
    case (frame_next)
      EXPECT_HEADER: ready_next = enable & accept_header & ~hdr_valid_next
                                & (windows_left_next == 9'd0);
      TAKE_SAMPLES:  ready_next = (beat_count_next == 3'd0);
      default:       ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // A ready stream counts as busy, because it may take a header in this cycle.
  assign busy = (frame_state != EXPECT_HEADER) | hdr_valid | (windows_left != 9'd0) | s_axis_tready;

  // ---------------------------------------------------------------------------
  // Normalization pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  // Difference at 17 bits, missing samples as 0
  always_ff @(posedge clk) begin
    if (issue_pad) begin
      difference <= '0;
    end else begin
      difference <= {beat[15], beat[15:0]} - {offset[15], offset};
    end
  end

  // Product in two halves of the scale
  assign scale_low  = {1'b0, scale[7:0]};
  assign scale_high = scale[15:8];

  always_ff @(posedge clk) begin
    part_low  <= difference * scale_low;
    part_high <= difference * scale_high;
  end

  always_ff @(posedge clk) begin
    product <= {part_high, 8'd0} + {{8{part_low[24]}}, part_low};
  end

  // Round half to even at bit 15
  assign quotient  = product[32:15];
  assign remainder = product[14:0];
  assign round_up  = remainder[14] & ((remainder[13:0] != 14'd0) | quotient[0]);

  always_ff @(posedge clk) begin
    rounded <= quotient + 18'(round_up);
  end

  // Saturate to int8
  always_comb begin
    if (rounded[17:7] == 11'h000 || rounded[17:7] == 11'h7ff) begin
      normalized = rounded[7:0];
    end else if (rounded[17]) begin
      normalized = 8'h80;
    end else begin
      normalized = 8'h7f;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging bytes and window
  // ---------------------------------------------------------------------------
  // Byte k of the window is xn[5t + k - 15]. Five new samples gather in the
  // staging bytes and shift in at the top when the window is free.

  assign transfer = (stage_count == 3'(STAGE_BYTES)) & (~win_valid | win_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_count <= '0;
    end else if (transfer) begin
      stage_count <= '0;
    end else if (p4_valid) begin
      stage_count <= stage_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_valid) begin
      stage[stage_count] <= normalized;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else if (transfer) begin
      win_valid <= 1'b1;
    end else if (win_next) begin
      win_valid <= 1'b0;
    end
  end

  // Cleared for every chunk
  always_ff @(posedge clk) begin
    if (rst | take_header) begin
      win_data <= '0;
    end else if (transfer) begin
      win_data <= {stage, win_data[159:40]};
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_take_with_header: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                       hdr_take |-> hdr_valid);
  a_next_with_window: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                       win_next |-> win_valid);
  a_beat_into_empty:  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                       take_samples |-> beat_count == 3'd0);
  // The bound holds from the first reset on: a random start state can
  // begin with more bytes reserved than the stage holds.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  a_reserved_bound:   assert property (@(posedge clk) disable iff (rst !== 1'b0 || checks_on !== 1'b1)
                                       reserved <= 3'(STAGE_BYTES));

endmodule
