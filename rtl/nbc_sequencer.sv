// =============================================================================
// nbc_sequencer.sv: chunk and layer schedule, addresses and hand-offs
// =============================================================================

module nbc_sequencer #(
  parameter int PIPE_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst,

  output logic        accept_header,
  input  logic        hdr_valid,
  input  logic [8:0]  hdr_count,
  input  logic [15:0] hdr_tag,
  input  logic        hdr_bad,
  output logic        hdr_take,
  input  logic        win_valid,
  output logic        win_next,

  output logic        chunk_begin,
  output logic [15:0] chunk_tag,
  output logic        chunk_end,
  output logic        chunk_error,
  output logic        logits_valid,
  input  logic        room,

  input  logic        window_busy,
  output logic        idle,

  output logic        weight_read,
  output logic [9:0]  weight_addr,
  output logic        param_read,
  output logic [7:0]  param_addr,

  output logic        act_read,
  output logic [2:0]  act_macro,
  output logic [7:0]  act_addr,
  output logic [11:0] act_tag,
  output logic [1:0]  broadcast_source,
  output logic [5:0]  broadcast_index,
  input  logic        line_write,
  input  logic        write_busy,

  output logic        operand_load,
  output logic        use_broadcast,
  output logic        use_gate,
  output logic        gate_half,
  output logic        bias_load_low,
  output logic        bias_zero_low,
  output logic        bias_load_high,
  output logic        bias_zero_high,
  output logic        product_load,
  output logic        first_load,
  output logic [2:0]  tree_load,
  output logic        dot_load,
  output logic        dot_first,
  output logic [2:0]  dot_bias_index,
  output logic        dot_write,
  output logic [2:0]  dot_write_index,

  output logic        snap,
  output logic        scale_load_low,
  output logic        scale_load_high,
  output logic [1:0]  desc_source,
  output logic [1:0]  desc_dest,
  output logic        desc_half,
  output logic        desc_relu,
  output logic        desc_sum,
  output logic [2:0]  desc_macro,
  output logic [7:0]  desc_addr,
  output logic [11:0] desc_tag,
  output logic        rescale,
  output logic [2:0]  rescale_macro,
  output logic [7:0]  rescale_addr,
  input  logic        requant_busy,

  output logic        chunk_start,
  output logic [8:0]  chunk_count,
  output logic        sum_clear
);

  // ---------------------------------------------------------------------------
  // Pipeline stages, counted from the address registers (stage 0)
  // ---------------------------------------------------------------------------

  localparam int OPERAND     = PIPE_DEPTH - 3;
  localparam int PRODUCT     = PIPE_DEPTH - 2;
  localparam int ACCUMULATE  = PIPE_DEPTH - 1;
  localparam int SNAPSHOT    = PIPE_DEPTH;
  localparam int DOT         = PIPE_DEPTH + 2;
  localparam int RESULT      = PIPE_DEPTH + 3;
  localparam int LAST        = PIPE_DEPTH + 4;

  // Parameter reads: bias rows land in the lanes by the first accumulate, and
  // each scale row lands as the conversion reaches its channels.
  localparam int BIAS_LOW    = ACCUMULATE - 4;
  localparam int BIAS_HIGH   = ACCUMULATE - 3;
  localparam int SCALE_LOW   = SNAPSHOT - 2;
  localparam int SCALE_HIGH  = SNAPSHOT + 2;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_BAD,
    PHASE_FRONT,
    PHASE_FUSED,
    PHASE_MEAN,
    PHASE_HIDDEN,
    PHASE_HIDDEN_CONVERT,
    PHASE_GATE,
    PHASE_RESCALE,
    PHASE_FINAL,
    PHASE_FINISH,
    PHASE_DRAIN
  } phase_t;

  localparam logic [1:0] SLOT_A_DEPTH   = 2'd0;
  localparam logic [1:0] SLOT_A_POINT   = 2'd1;
  localparam logic [1:0] SLOT_B_DEPTH   = 2'd2;
  localparam logic [1:0] SLOT_B_POINT   = 2'd3;

  localparam logic [2:0] MACRO_LINE     = 3'd4;

  localparam logic [1:0] SOURCE_NONE    = 2'd0;
  localparam logic [1:0] SOURCE_VECTOR  = 2'd1;
  localparam logic [1:0] SOURCE_WINDOW  = 2'd2;
  localparam logic [1:0] SOURCE_HIDDEN  = 2'd3;

  localparam logic [1:0] FROM_ACC       = 2'd0;
  localparam logic [1:0] FROM_DOT       = 2'd1;
  localparam logic [1:0] FROM_SUMS      = 2'd2;

  localparam logic [1:0] TO_VECTOR      = 2'd0;
  localparam logic [1:0] TO_WORD        = 2'd1;
  localparam logic [1:0] TO_HIDDEN      = 2'd2;
  localparam logic [1:0] TO_GATE        = 2'd3;

  localparam logic [9:0] FINAL_WORD     = 10'd1012;
  localparam logic [7:0] FINAL_ROW      = 8'd134;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  phase_t            phase;
  phase_t            after;
  logic [8:0]        count;
  logic [1:0]        block;
  logic              parity;
  logic [8:0]        step;
  logic signed [9:0] b_step;
  logic [1:0]        slot;
  logic              half;
  logic [5:0]        tap;
  logic signed [4:0] offset;
  logic [9:0]        waddr;
  logic [9:0]        line_halves;

  // Block constants
  logic [2:0]        dilation;
  logic [4:0]        reach;
  logic [9:0]        block_word;
  logic [7:0]        block_row;
  logic              in_buffer;
  logic [7:0]        layer_row;

  // Issue
  logic              go;
  logic              ready;
  logic              bias_clash;
  logic              window_hold;
  logic              rows_ready;
  logic [8:0]        rows_needed;
  logic signed [9:0] row;
  logic              row_inside;
  logic              group_end;
  logic              busy;

  // Token of the issue
  logic              t_valid;
  logic              t_zero;
  logic              t_first;
  logic              t_last;
  logic              t_scaled;
  logic              t_bias;
  logic              t_bias_zero;
  logic [7:0]        t_bias_row;
  logic [7:0]        t_scale_row;
  logic              t_weight;
  logic              t_read;
  logic [2:0]        t_macro;
  logic [7:0]        t_addr;
  logic [11:0]       t_tag;
  logic [1:0]        t_source;
  logic [5:0]        t_index;
  logic              t_gate;
  logic              t_dot;
  logic [2:0]        t_dot_index;
  logic              t_rescale;
  logic              t_logits;
  logic              t_window;

  // Conversion descriptor of the issue
  logic [1:0]        n_source;
  logic [1:0]        n_dest;
  logic              n_relu;
  logic              n_sum;
  logic [2:0]        n_macro;
  logic [7:0]        n_addr;
  logic [11:0]       n_tag;

  // Stage pipes
  logic [LAST:0]     live_pipe;
  logic [PRODUCT:0]  valid_pipe;
  logic [PRODUCT:0]  zero_pipe;
  logic [PRODUCT:0]  first_pipe;
  logic [LAST:0]     last_pipe;
  logic [LAST:0]     scaled_pipe;
  logic [PRODUCT:0]  bias_pipe;
  logic [PRODUCT:0]  bias_zero_pipe;
  logic [7:0]        bias_row_pipe [BIAS_HIGH+1];
  logic [7:0]        scale_row_pipe [SCALE_LOW+1];
  logic [7:0]        scale_row_hold;
  logic [OPERAND:0]  broadcast_pipe;
  logic [OPERAND:0]  gate_pipe;
  logic [OPERAND:0]  half_pipe;
  logic [RESULT:0]   dot_pipe;
  logic [RESULT:0]   dot_half_pipe;
  logic [2:0]        dot_index_pipe [RESULT+1];
  logic [SNAPSHOT:0] rescale_pipe;
  logic [2:0]        rescale_macro_pipe [SNAPSHOT+1];
  logic [7:0]        rescale_addr_pipe [SNAPSHOT+1];
  logic [LAST:0]     logits_pipe;
  logic [1:0]        window_pipe;

  logic              bias_low_read;
  logic              bias_high_read;
  logic              scale_low_read;
  logic              scale_high_read;

  // ---------------------------------------------------------------------------
  // Block constants
  // ---------------------------------------------------------------------------
  // Block b has dilation b + 1, weights from word 40 + 324b and parameters
  // from row 8 + 42b. It reads chunk buffer b mod 2 and writes the other.

  assign dilation  = {1'b0, block} + 3'd1;
  assign reach     = {dilation, 2'b00};
  assign in_buffer = block[0];

  always_comb begin
    case (block)
      2'd0: begin
        block_word = 10'd40;
        block_row  = 8'd8;
      end
      2'd1: begin
        block_word = 10'd364;
        block_row  = 8'd50;
      end
      default: begin
        block_word = 10'd688;
        block_row  = 8'd92;
      end
    endcase
  end

  assign layer_row = block_row + {3'd0, slot, 3'd0};

  // ---------------------------------------------------------------------------
  // Issue conditions
  // ---------------------------------------------------------------------------
  // The window of the next timestep is taken only after the front end has
  // seen win_next, two cycles after the last tap went out.

  assign window_hold = window_pipe[0] | window_pipe[1];

  // B's depthwise at step s needs A's rows up to min(s, T) - 1 in the line
  // buffer. Skipped slots near the ends of a chunk would otherwise let it
  // start before the last of them is written.
  assign rows_needed = (step < count) ? step : count;
  assign rows_ready  = (line_halves[9:1] >= rows_needed);

  assign row        = ((slot == SLOT_A_DEPTH) ? signed'({1'b0, step}) : b_step) + 10'(offset);
  assign row_inside = ~row[9] & (row < signed'({1'b0, count}));

  assign busy = (|live_pipe) | requant_busy | write_busy;

  // A group that starts a few cycles after the previous one ended would read
  // its bias rows in the cycles of that group's scale reads, so it waits.
  assign bias_clash = scaled_pipe[SCALE_LOW - 1 - BIAS_LOW] | scaled_pipe[SCALE_LOW - 1 - BIAS_HIGH]
                    | scaled_pipe[SCALE_HIGH - 1 - BIAS_LOW] | scaled_pipe[SCALE_HIGH - 1 - BIAS_HIGH];

  assign go = ready & ~(t_bias & ~t_bias_zero & bias_clash);

  // ---------------------------------------------------------------------------
  // Token of the next issue
  // ---------------------------------------------------------------------------

  always_comb begin
    ready       = 1'b0;
    group_end   = 1'b0;
    t_valid     = 1'b0;
    t_zero      = 1'b0;
    t_first     = 1'b0;
    t_last      = 1'b0;
    t_scaled    = 1'b0;
    t_bias      = 1'b0;
    t_bias_zero = 1'b0;
    t_bias_row  = layer_row + {6'd0, half, 1'b0};
    t_scale_row = layer_row + {6'd0, half, 1'b0} + 8'd4;
    t_weight    = 1'b0;
    t_read      = 1'b0;
    t_macro     = {1'b0, in_buffer, half};
    t_addr      = step[7:0];
    t_tag       = {parity, block, row[8:0]};
    t_source    = SOURCE_NONE;
    t_index     = tap;
    t_gate      = 1'b0;
    t_dot       = 1'b0;
    t_dot_index = tap[3:1];
    t_rescale   = 1'b0;
    t_logits    = 1'b0;
    t_window    = 1'b0;
    n_source    = FROM_ACC;
    n_dest      = TO_VECTOR;
    n_relu      = 1'b0;
    n_sum       = 1'b0;
    n_macro     = MACRO_LINE;
    n_addr      = '0;
    n_tag       = '0;

    case (phase)
      // Front end: 20 taps a half, the window byte broadcast
      PHASE_FRONT: begin
        ready       = (tap != 6'd0) | half | (win_valid & ~window_hold);
        group_end   = (tap == 6'd19);
        t_valid     = 1'b1;
        t_weight    = 1'b1;
        t_source    = SOURCE_WINDOW;
        t_first     = (tap == 6'd0);
        t_last      = group_end;
        t_scaled    = 1'b1;
        t_bias      = (tap == 6'd0);
        t_bias_row  = {6'd0, half, 1'b0};
        t_scale_row = {5'd0, 1'b1, half, 1'b0};
        t_window    = half & group_end;
        n_dest      = TO_WORD;
        n_relu      = 1'b1;
        n_macro     = {2'd0, half};
        n_addr      = step[7:0];
      end

      // Fused sub-layers
      PHASE_FUSED: begin
        t_valid    = 1'b1;
        t_weight   = 1'b1;
        t_first    = (tap == 6'd0);
        t_bias     = (tap == 6'd0);
        t_scaled   = 1'b1;
        case (slot)
          SLOT_A_DEPTH: begin
            ready     = 1'b1;
            group_end = (tap == 6'd8);
            t_zero    = ~row_inside;
            t_read    = row_inside;
            t_addr    = row[7:0];
          end
          SLOT_A_POINT: begin
            ready     = 1'b1;
            group_end = (tap == 6'd63);
            t_source  = SOURCE_VECTOR;
            n_dest    = TO_WORD;
            n_relu    = 1'b1;
            n_addr    = {2'd0, step[4:0], half};
            n_tag     = {parity, block, step};
          end
          SLOT_B_DEPTH: begin
            ready     = rows_ready | (tap != 6'd0) | half;
            group_end = (tap == 6'd8);
            t_zero    = ~row_inside;
            t_read    = row_inside;
            t_macro   = MACRO_LINE;
            t_addr    = {2'd0, row[4:0], half};
          end
          default: begin
            ready     = 1'b1;
            group_end = (tap == 6'd63);
            t_source  = SOURCE_VECTOR;
            n_dest    = TO_WORD;
            n_sum     = 1'b1;
            n_macro   = {1'b0, ~in_buffer, half};
            n_addr    = b_step[7:0];
          end
        endcase
        t_last = group_end;
      end

      // Mean of the chunk sums: two conversions, eight cycles apart, into
      // line-buffer words 0 and 1
      PHASE_MEAN: begin
        ready     = 1'b1;
        group_end = (tap == 6'd15);
        t_last    = (tap[2:0] == 3'd0);
        n_source  = FROM_SUMS;
        n_dest    = TO_WORD;
        n_addr    = {7'd0, tap[3]};
        n_tag     = {parity, block, 8'h80, tap[3]};
      end

      // SE layer 1: dot products against the mean
      PHASE_HIDDEN: begin
        ready       = 1'b1;
        group_end   = (tap == 6'd15);
        t_valid     = 1'b1;
        t_weight    = 1'b1;
        t_read      = 1'b1;
        t_macro     = MACRO_LINE;
        t_addr      = {7'd0, tap[0]};
        t_tag       = {parity, block, 8'h80, tap[0]};
        t_dot       = 1'b1;
        t_bias      = (tap == 6'd0);
        t_bias_row  = block_row + 8'd32;
      end

      PHASE_HIDDEN_CONVERT: begin
        ready       = 1'b1;
        group_end   = 1'b1;
        t_last      = 1'b1;
        t_scaled    = 1'b1;
        t_scale_row = block_row + 8'd33;
        n_source    = FROM_DOT;
        n_dest      = TO_HIDDEN;
        n_relu      = 1'b1;
      end

      // SE layer 2: eight taps a half, the hidden unit broadcast
      PHASE_GATE: begin
        ready       = 1'b1;
        group_end   = (tap == 6'd7);
        t_valid     = 1'b1;
        t_weight    = 1'b1;
        t_source    = SOURCE_HIDDEN;
        t_first     = (tap == 6'd0);
        t_last      = group_end;
        t_scaled    = 1'b1;
        t_bias      = (tap == 6'd0);
        t_bias_row  = block_row + 8'd34 + {6'd0, half, 1'b0};
        t_scale_row = block_row + 8'd38 + {6'd0, half, 1'b0};
        n_dest      = TO_GATE;
      end

      // Rescale in place: in every four cycles Z of each half is read, and X
      // of each half three cycles later, so that it meets Z * G at the
      // accumulators. Each output macro is read in one cycle of the four and
      // written back in another. Reads that fall outside the chunk are left
      // in, because nothing takes their data.
      PHASE_RESCALE: begin
        ready       = 1'b1;
        group_end   = (tap[1:0] == 2'd1) & (step == count);
        t_bias      = (step == 9'd0) & (tap[1:0] == 2'd0);
        t_bias_zero = 1'b1;
        t_read      = 1'b1;
        case (tap[1:0])
          2'd0, 2'd2: begin
            t_valid   = (step != count);
            t_first   = 1'b1;
            t_gate    = 1'b1;
            t_rescale = (step != count);
            t_macro   = {1'b0, ~in_buffer, tap[1]};
          end
          2'd1: begin
            t_addr    = step[7:0] - 8'd1;
            t_macro   = {1'b0, in_buffer, 1'b1};
          end
          default: begin
            t_macro   = {1'b0, in_buffer, 1'b0};
          end
        endcase
      end

      // Final layer: dot products against Y, after the decoder has room
      PHASE_FINAL: begin
        ready       = room | (tap != 6'd0);
        group_end   = (tap == 6'd9);
        t_valid     = 1'b1;
        t_weight    = 1'b1;
        t_read      = 1'b1;
        t_macro     = {2'b01, tap[0]};
        t_dot       = 1'b1;
        t_bias      = (step == 9'd0) & (tap == 6'd0);
        t_bias_row  = FINAL_ROW;
        t_logits    = group_end;
      end

      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Stage 0: address registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_read <= 1'b0;
      act_read    <= 1'b0;
    end else begin
      weight_read <= go & t_weight;
      act_read    <= go & t_read;
    end
  end

  always_ff @(posedge clk) begin
    weight_addr      <= waddr;
    act_macro        <= t_macro;
    act_addr         <= t_addr;
    act_tag          <= t_tag;
    broadcast_index  <= t_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_source <= SOURCE_NONE;
    end else begin
      broadcast_source <= go ? t_source : SOURCE_NONE;
    end
  end

  // Descriptor of the latest group end, used at its snapshot
  always_ff @(posedge clk) begin
    if (go & t_last) begin
      desc_source <= n_source;
      desc_dest   <= n_dest;
      desc_half   <= half;
      desc_relu   <= n_relu;
      desc_sum    <= n_sum;
      desc_macro  <= n_macro;
      desc_addr   <= n_addr;
      desc_tag    <= n_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage pipes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      live_pipe      <= '0;
      valid_pipe     <= '0;
      zero_pipe      <= '0;
      first_pipe     <= '0;
      last_pipe      <= '0;
      scaled_pipe    <= '0;
      bias_pipe      <= '0;
      bias_zero_pipe <= '0;
      broadcast_pipe <= '0;
      gate_pipe      <= '0;
      dot_pipe       <= '0;
      rescale_pipe   <= '0;
      logits_pipe    <= '0;
      window_pipe    <= '0;
    end else begin
      live_pipe      <= {live_pipe[LAST-1:0], go};
      valid_pipe     <= {valid_pipe[PRODUCT-1:0], go & t_valid};
      zero_pipe      <= {zero_pipe[PRODUCT-1:0], go & t_zero};
      first_pipe     <= {first_pipe[PRODUCT-1:0], go & t_first};
      last_pipe      <= {last_pipe[LAST-1:0], go & t_last};
      scaled_pipe    <= {scaled_pipe[LAST-1:0], go & t_last & t_scaled};
      bias_pipe      <= {bias_pipe[PRODUCT-1:0], go & t_bias};
      bias_zero_pipe <= {bias_zero_pipe[PRODUCT-1:0], go & t_bias & t_bias_zero};
      broadcast_pipe <= {broadcast_pipe[OPERAND-1:0], go & (t_source != SOURCE_NONE)};
      gate_pipe      <= {gate_pipe[OPERAND-1:0], go & t_gate};
      dot_pipe       <= {dot_pipe[RESULT-1:0], go & t_dot};
      rescale_pipe   <= {rescale_pipe[SNAPSHOT-1:0], go & t_rescale};
      logits_pipe    <= {logits_pipe[LAST-1:0], go & t_logits};
      window_pipe    <= {window_pipe[0], go & t_window};
    end
  end

  always_ff @(posedge clk) begin
    half_pipe          <= {half_pipe[OPERAND-1:0], (phase == PHASE_RESCALE) ? tap[1] : half};
    dot_half_pipe      <= {dot_half_pipe[RESULT-1:0], tap[0]};
    dot_index_pipe[0]  <= t_dot_index;
    bias_row_pipe[0]   <= t_bias_row;
    scale_row_pipe[0]  <= t_scale_row;
    rescale_macro_pipe[0] <= t_macro;
    rescale_addr_pipe[0]  <= t_addr;
    for (int n = 1; n <= RESULT; n++) begin
      dot_index_pipe[n] <= dot_index_pipe[n - 1];
    end
    for (int n = 1; n <= BIAS_HIGH; n++) begin
      bias_row_pipe[n] <= bias_row_pipe[n - 1];
    end
    for (int n = 1; n <= SCALE_LOW; n++) begin
      scale_row_pipe[n] <= scale_row_pipe[n - 1];
    end
    for (int n = 1; n <= SNAPSHOT; n++) begin
      rescale_macro_pipe[n] <= rescale_macro_pipe[n - 1];
      rescale_addr_pipe[n]  <= rescale_addr_pipe[n - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Parameter reads
  // ---------------------------------------------------------------------------

  assign bias_low_read   = bias_pipe[BIAS_LOW] & ~bias_zero_pipe[BIAS_LOW];
  assign bias_high_read  = bias_pipe[BIAS_HIGH] & ~bias_zero_pipe[BIAS_HIGH];
  assign scale_low_read  = scaled_pipe[SCALE_LOW];
  assign scale_high_read = scaled_pipe[SCALE_HIGH];

  always_ff @(posedge clk) begin
    if (scale_low_read) begin
      scale_row_hold <= scale_row_pipe[SCALE_LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      param_read <= 1'b0;
    end else begin
      param_read <= bias_low_read | bias_high_read | scale_low_read | scale_high_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bias_low_read) begin
      param_addr <= bias_row_pipe[BIAS_LOW];
    end else if (bias_high_read) begin
      param_addr <= bias_row_pipe[BIAS_HIGH] + 8'd1;
    end else if (scale_low_read) begin
      param_addr <= scale_row_pipe[SCALE_LOW];
    end else begin
      param_addr <= scale_row_hold + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage controls
  // ---------------------------------------------------------------------------

  assign operand_load    = valid_pipe[OPERAND];
  assign use_broadcast   = broadcast_pipe[OPERAND];
  assign use_gate        = gate_pipe[OPERAND];
  assign gate_half       = half_pipe[OPERAND];
  assign bias_load_low   = bias_pipe[OPERAND];
  assign bias_zero_low   = bias_zero_pipe[OPERAND];
  assign bias_load_high  = bias_pipe[PRODUCT];
  assign bias_zero_high  = bias_zero_pipe[PRODUCT];
  assign product_load    = valid_pipe[PRODUCT] & ~zero_pipe[PRODUCT];
  assign first_load      = first_pipe[PRODUCT];
  assign tree_load       = dot_pipe[ACCUMULATE+2:ACCUMULATE];
  assign dot_load        = dot_pipe[DOT];
  assign dot_first       = dot_pipe[DOT] & ~dot_half_pipe[DOT];
  assign dot_bias_index  = dot_index_pipe[DOT];
  assign dot_write       = dot_pipe[RESULT] & dot_half_pipe[RESULT];
  assign dot_write_index = dot_index_pipe[RESULT];

  assign snap            = last_pipe[SNAPSHOT];
  assign scale_load_low  = scaled_pipe[SNAPSHOT];
  assign scale_load_high = scaled_pipe[LAST];
  assign rescale         = rescale_pipe[SNAPSHOT];
  assign rescale_macro   = rescale_macro_pipe[SNAPSHOT];
  assign rescale_addr    = rescale_addr_pipe[SNAPSHOT];
  assign logits_valid    = logits_pipe[LAST];
  assign win_next        = window_pipe[1];

  // ---------------------------------------------------------------------------
  // Line-buffer rows of sub-layer A
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || phase != PHASE_FUSED) begin
      line_halves <= '0;
    end else if (line_write) begin
      line_halves <= line_halves + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= PHASE_IDLE;
      after       <= PHASE_IDLE;
      count       <= '0;
      block       <= '0;
      parity      <= 1'b0;
      step        <= '0;
      b_step      <= '0;
      slot        <= '0;
      half        <= 1'b0;
      tap         <= '0;
      offset      <= '0;
      waddr       <= '0;
      hdr_take    <= 1'b0;
      chunk_begin <= 1'b0;
      chunk_tag   <= '0;
      chunk_start <= 1'b0;
      chunk_end   <= 1'b0;
      chunk_error <= 1'b0;
      sum_clear   <= 1'b0;
    end else begin
      hdr_take    <= 1'b0;
      chunk_begin <= 1'b0;
      chunk_start <= 1'b0;
      chunk_end   <= 1'b0;
      chunk_error <= 1'b0;
      sum_clear   <= 1'b0;

      if (go) begin
        tap   <= tap + 6'd1;
        waddr <= waddr + 10'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (hdr_valid & ~window_busy) begin
            hdr_take    <= 1'b1;
            chunk_begin <= 1'b1;
            chunk_tag   <= hdr_tag;
            count       <= hdr_count;
            parity      <= ~parity;
            if (hdr_bad) begin
              phase <= PHASE_BAD;
            end else begin
              chunk_start <= 1'b1;
              phase       <= PHASE_FRONT;
              step        <= '0;
              half        <= 1'b0;
              tap         <= '0;
              waddr       <= '0;
            end
          end
        end

        PHASE_BAD: begin
          if (room) begin
            chunk_end   <= 1'b1;
            chunk_error <= 1'b1;
            phase       <= PHASE_IDLE;
          end
        end

        PHASE_FRONT: begin
          if (go & group_end) begin
            tap  <= '0;
            half <= ~half;
            if (half) begin
              step  <= step + 9'd1;
              waddr <= '0;
              if (step == count - 9'd1) begin
                phase <= PHASE_DRAIN;
                after <= PHASE_FUSED;
                block <= '0;
              end
            end
          end
        end

        PHASE_FUSED: begin
          if (go) begin
            offset <= offset + 5'(dilation);
          end
          if (go & group_end) begin
            tap    <= '0;
            half   <= ~half;
            offset <= -5'(reach);
            if (half) begin
              if (slot == SLOT_A_DEPTH || slot == SLOT_B_DEPTH) begin
                slot <= slot + 2'd1;
              end else if (slot == SLOT_A_POINT && ~b_step[9]) begin
                slot <= SLOT_B_DEPTH;
              end else if (slot == SLOT_B_POINT && b_step == signed'({1'b0, count - 9'd1})) begin
                phase <= PHASE_DRAIN;
                after <= PHASE_MEAN;
              end else if (step + 9'd1 < count) begin
                step   <= step + 9'd1;
                b_step <= b_step + 10'sd1;
                slot   <= SLOT_A_DEPTH;
                waddr  <= block_word;
              end else if (b_step != -10'sd1 && b_step[9]) begin
                // Neither sub-layer has work until B's first step
                step   <= {4'd0, reach} + 9'd1;
                b_step <= '0;
                slot   <= SLOT_B_DEPTH;
                waddr  <= block_word + 10'd146;
              end else begin
                step   <= step + 9'd1;
                b_step <= b_step + 10'sd1;
                slot   <= SLOT_B_DEPTH;
                waddr  <= block_word + 10'd146;
              end
            end
          end
        end

        PHASE_MEAN: begin
          if (go & group_end) begin
            phase <= PHASE_DRAIN;
            after <= PHASE_HIDDEN;
          end
        end

        PHASE_HIDDEN: begin
          if (go & group_end) begin
            phase <= PHASE_DRAIN;
            after <= PHASE_HIDDEN_CONVERT;
          end
        end

        PHASE_HIDDEN_CONVERT: begin
          phase <= PHASE_DRAIN;
          after <= PHASE_GATE;
        end

        PHASE_GATE: begin
          if (go & group_end) begin
            tap  <= '0;
            half <= ~half;
            if (half) begin
              phase <= PHASE_DRAIN;
              after <= PHASE_RESCALE;
            end
          end
        end

        PHASE_RESCALE: begin
          if (tap[1:0] == 2'd3) begin
            step <= step + 9'd1;
          end
          if (group_end) begin
            phase <= PHASE_DRAIN;
            if (block == 2'd2) begin
              after <= PHASE_FINAL;
            end else begin
              after <= PHASE_FUSED;
              block <= block + 2'd1;
            end
          end
        end

        PHASE_FINAL: begin
          if (go & group_end) begin
            tap   <= '0;
            step  <= step + 9'd1;
            waddr <= FINAL_WORD;
            if (step == count - 9'd1) begin
              phase <= PHASE_DRAIN;
              after <= PHASE_FINISH;
            end
          end
        end

        PHASE_FINISH: begin
          if (room) begin
            chunk_end <= 1'b1;
            phase     <= PHASE_IDLE;
          end
        end

        default: begin
          if (~busy) begin
            phase  <= after;
            step   <= '0;
            b_step <= -signed'({4'd0, reach}) - 10'sd1;
            slot   <= SLOT_A_DEPTH;
            half   <= 1'b0;
            tap    <= '0;
            offset <= -5'(reach);
            case (after)
              PHASE_FUSED: begin
                waddr     <= block_word;
                sum_clear <= 1'b1;
              end
              PHASE_HIDDEN: waddr <= block_word + 10'd292;
              PHASE_GATE:   waddr <= block_word + 10'd308;
              PHASE_FINAL:  waddr <= FINAL_WORD;
              default:      waddr <= '0;
            endcase
          end
        end
      endcase
    end
  end

  assign idle          = (phase == PHASE_IDLE);
  assign accept_header = idle & ~window_busy;
  assign chunk_count   = count;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Conversions take eight cycles, so group ends must be eight cycles apart,
  // and the parameter bank takes one read a cycle.

  a_group_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    last_pipe[0] |-> last_pipe[7:1] == '0);

  a_one_param_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $onehot0({bias_low_read, bias_high_read, scale_low_read, scale_high_read}));

  a_rows_stored: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    phase == PHASE_FUSED && slot == SLOT_B_DEPTH && go |-> rows_ready || tap != 6'd0 || half);

endmodule
