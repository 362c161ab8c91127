// =============================================================================
// nbc_requant.sv: snapshot, scale units and rescale path
// =============================================================================

module nbc_requant (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [767:0] acc_word,
  input  logic [191:0] dot_results,
  input  logic [255:0] act_word,
  input  logic [255:0] param_word,

  input  logic [67:0]  sum_heads,
  input  logic [15:0]  recip,
  input  logic         single_step,
  output logic         sum_rotate,

  input  logic         snap,
  input  logic         scale_load_low,
  input  logic         scale_load_high,
  input  logic [1:0]   desc_source,
  input  logic [1:0]   desc_dest,
  input  logic         desc_half,
  input  logic         desc_relu,
  input  logic         desc_sum,
  input  logic [2:0]   desc_macro,
  input  logic [7:0]   desc_addr,
  input  logic [11:0]  desc_tag,

  input  logic         rescale,
  input  logic [2:0]   rescale_macro,
  input  logic [7:0]   rescale_addr,

  output logic         result_valid,
  output logic [2:0]   result_index,
  output logic         result_half,
  output logic [31:0]  result_data,
  output logic         result_to_vector,
  output logic         result_to_word,
  output logic         result_to_hidden,
  output logic         result_to_gate,
  output logic         result_to_sum,

  output logic         rescale_valid,
  output logic [255:0] rescale_word,

  output logic         write_request,
  output logic [2:0]   write_macro,
  output logic [7:0]   write_addr,
  output logic [11:0]  write_tag,

  output logic         busy
);

  localparam int LANES = 32;
  localparam int UNITS = 4;

  localparam logic [1:0] SOURCE_ACC     = 2'd0;
  localparam logic [1:0] SOURCE_DOT     = 2'd1;
  localparam logic [1:0] SOURCE_SUMS    = 2'd2;

  localparam logic [1:0] DEST_VECTOR    = 2'd0;
  localparam logic [1:0] DEST_WORD      = 2'd1;
  localparam logic [1:0] DEST_HIDDEN    = 2'd2;
  localparam logic [1:0] DEST_GATE      = 2'd3;

  // Conversion descriptor
  typedef struct packed {
    logic [1:0]  source;
    logic [1:0]  dest;
    logic        half;
    logic        relu;
    logic        sum;
    logic [2:0]  macro;
    logic [7:0]  addr;
    logic [11:0] tag;
  } desc_t;

  typedef struct packed {
    logic [1:0]  dest;
    logic        half;
    logic        relu;
    logic        sum;
    logic [2:0]  macro;
    logic [7:0]  addr;
    logic [11:0] tag;
  } round_desc_t;

  logic signed [23:0] snapshot [LANES];
  logic [LANES-1:0]   snapshot_clk;
  logic               snapshot_acc;
  logic               snapshot_dot;
  logic [255:0]       scale;

  desc_t              select_desc;
  round_desc_t        round_desc;
  logic [1:0]         output_dest;
  logic               output_half;
  logic               output_sum;
  logic [2:0]         output_macro;
  logic [7:0]         output_addr;
  logic [11:0]        output_tag;
  logic               select_valid;
  logic [2:0]         select_step;

  logic               multiply_valid;
  logic [2:0]         multiply_step;
  logic signed [23:0] operand [UNITS];
  logic [15:0]        factor [UNITS];

  logic               add_valid;
  logic [2:0]         add_step;
  logic signed [31:0] part_low [UNITS];
  logic signed [31:0] part_high [UNITS];

  logic               round_valid;
  logic [2:0]         round_step;
  logic signed [23:0] quotient [UNITS];
  logic [UNITS-1:0]   round_bit;
  logic [UNITS-1:0]   sticky;

  logic signed [39:0] full [UNITS];
  logic signed [24:0] rounded [UNITS];
  logic [7:0]         converted [UNITS];

  logic               conversion_write;

  logic signed [8:0]  shifted [LANES];
  logic [LANES-1:0]   round_up;
  logic signed [9:0]  residual [LANES];

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  // The snapshot takes all 32 accumulators in one cycle, so the next group can
  // start in the lanes at once. SE layer 1 places its eight dot products in
  // slots 0 to 7 instead.

  assign snapshot_acc = snap & (desc_source == SOURCE_ACC);
  assign snapshot_dot = snap & (desc_source == SOURCE_DOT);

  for (genvar i = 0; i < LANES; i++) begin : g_snapshot
    logic signed [23:0] slot;

    nbc_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (snapshot_acc | ((i < 8) & snapshot_dot)),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[i])
    );

    if (i < 8) begin : g_dot_slot
      always_ff @(posedge snapshot_clk[i]) begin
        slot <= snapshot_dot ? dot_results[24*i +: 24] : acc_word[24*i +: 24];
      end
    end else begin : g_acc_slot
      always_ff @(posedge snapshot_clk[i]) begin
        slot <= acc_word[24*i +: 24];
      end
    end

    assign snapshot[i] = slot;
  end

  // The first scale row serves channels 0 to 15 of the half and the second 16
  // to 31; each arrives just before the conversion reaches its channels.
  always_ff @(posedge clk) begin
    if (scale_load_low | scale_load_high) begin
      scale <= param_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Select: four channels a cycle
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_step  <= '0;
    end else if (snap) begin
      select_valid <= 1'b1;
      select_step  <= '0;
    end else if (select_valid) begin
      select_valid <= (select_step != 3'd7);
      select_step  <= select_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (snap) begin
      select_desc.source <= desc_source;
      select_desc.dest   <= desc_dest;
      select_desc.half   <= desc_half;
      select_desc.relu   <= desc_relu;
      select_desc.sum    <= desc_sum;
      select_desc.macro  <= desc_macro;
      select_desc.addr   <= desc_addr;
      select_desc.tag    <= desc_tag;
    end
  end

  assign sum_rotate = select_valid & (select_desc.source == SOURCE_SUMS);

  // The mean runs on the scale units with R = floor(65536 / T). For T = 1 the
  // factor 65536 does not fit in 16 bits, so the sum is doubled instead and
  // scaled by 32768.
  always_ff @(posedge clk) begin
    for (int j = 0; j < UNITS; j++) begin
      if (select_desc.source == SOURCE_SUMS) begin
        if (single_step) begin
          operand[j] <= 24'(signed'(sum_heads[17*j +: 17])) <<< 1;
          factor[j]  <= 16'h8000;
        end else begin
          operand[j] <= 24'(signed'(sum_heads[17*j +: 17]));
          factor[j]  <= recip;
        end
      end else begin
        operand[j] <= snapshot[{select_step, 2'(j)}];
        factor[j]  <= scale[16*{select_step[1:0], 2'(j)} +: 16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiply: 24 x 16 as two 24 x 8 products
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int j = 0; j < UNITS; j++) begin
      part_low[j]  <= operand[j] * signed'({1'b0, factor[j][7:0]});
      part_high[j] <= operand[j] * signed'({1'b0, factor[j][15:8]});
    end
  end

  // ---------------------------------------------------------------------------
  // Add the halves, keep the quotient and the rounding bits
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < UNITS; j++) begin
      full[j] = (40'(part_high[j]) <<< 8) + 40'(part_low[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < UNITS; j++) begin
      quotient[j]  <= full[j][39:16];
      round_bit[j] <= full[j][15];
      sticky[j]    <= |full[j][14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Round half to even, saturate, optional ReLU
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int j = 0; j < UNITS; j++) begin
      rounded[j] = 25'(quotient[j]) + 25'({1'b0, round_bit[j] & (sticky[j] | quotient[j][0])});
      if (rounded[j] >= 25'sd128) begin
        converted[j] = 8'h7f;
      end else if (round_desc.relu && rounded[j][24]) begin
        converted[j] = 8'h00;
      end else if (rounded[j] <= -25'sd129) begin
        converted[j] = 8'h80;
      end else begin
        converted[j] = rounded[j][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < UNITS; j++) begin
      result_data[8*j +: 8] <= converted[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage valids, steps and descriptors
  // ---------------------------------------------------------------------------
  // Each later stage takes the descriptor over with the conversion's first
  // channels, because the next snapshot replaces the select stage's copy
  // while the last channels are still in flight.

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      add_valid      <= 1'b0;
      round_valid    <= 1'b0;
      result_valid   <= 1'b0;
    end else begin
      multiply_valid <= select_valid;
      add_valid      <= multiply_valid;
      round_valid    <= add_valid;
      result_valid   <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_step <= select_step;
    add_step      <= multiply_step;
    round_step    <= add_step;
    result_index  <= round_step;
  end

  always_ff @(posedge clk) begin
    if (add_valid && add_step == 3'd0) begin
      round_desc.dest  <= select_desc.dest;
      round_desc.half  <= select_desc.half;
      round_desc.relu  <= select_desc.relu;
      round_desc.sum   <= select_desc.sum;
      round_desc.macro <= select_desc.macro;
      round_desc.addr  <= select_desc.addr;
      round_desc.tag   <= select_desc.tag;
    end
    if (round_valid && round_step == 3'd0) begin
      output_dest  <= round_desc.dest;
      output_half  <= round_desc.half;
      output_sum   <= round_desc.sum;
      output_macro <= round_desc.macro;
      output_addr  <= round_desc.addr;
      output_tag   <= round_desc.tag;
    end
  end

  assign result_half      = output_half;
  assign result_to_vector = (output_dest == DEST_VECTOR);
  assign result_to_word   = (output_dest == DEST_WORD);
  assign result_to_hidden = (output_dest == DEST_HIDDEN);
  assign result_to_gate   = (output_dest == DEST_GATE);
  assign result_to_sum    = output_sum;

  // ---------------------------------------------------------------------------
  // Rescale path
  // ---------------------------------------------------------------------------
  // In the rescale pass each accumulator holds Z * G alone, which fits in 17
  // bits, and the residual X arrives in the activation word in the same
  // cycle: y = relu(sat8(rhe(Z * G, 8) + X)).

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      shifted[i]  = acc_word[24*i + 8 +: 9];
      round_up[i] = acc_word[24*i + 7] & ((acc_word[24*i +: 7] != 7'd0) | acc_word[24*i + 8]);
      residual[i] = 10'(shifted[i]) + 10'(signed'(act_word[8*i +: 8])) + 10'({1'b0, round_up[i]});
      if (residual[i] >= 10'sd128) begin
        rescale_word[8*i +: 8] = 8'h7f;
      end else if (residual[i][9]) begin
        rescale_word[8*i +: 8] = 8'h00;
      end else begin
        rescale_word[8*i +: 8] = residual[i][7:0];
      end
    end
  end

  assign rescale_valid = rescale;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------

  assign conversion_write = result_valid & result_to_word & (result_index == 3'd7);
  assign write_request    = conversion_write | rescale;
  assign write_macro      = rescale ? rescale_macro : output_macro;
  assign write_addr       = rescale ? rescale_addr : output_addr;
  assign write_tag        = output_tag;

  assign busy = select_valid | multiply_valid | add_valid | round_valid | result_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_one_conversion: assert property (@(posedge clk) disable iff (rst !== 1'b0) snap |-> !select_valid || select_step == 3'd7);
  a_rescale_alone:  assert property (@(posedge clk) disable iff (rst !== 1'b0) rescale |-> !busy);

endmodule
