// =============================================================================
// nbc_act_store.sv: chunk buffers, line buffer and activation muxes
// =============================================================================

module nbc_act_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         act_read,
  input  logic [2:0]   act_macro,
  input  logic [7:0]   act_addr,
  input  logic [11:0]  act_tag,
  input  logic [1:0]   broadcast_source,
  input  logic [5:0]   broadcast_index,
  output logic [255:0] act_word,
  output logic [7:0]   broadcast_byte,

  input  logic [159:0] window,
  input  logic [63:0]  hidden,

  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic         result_half,
  input  logic [31:0]  result_data,
  input  logic         result_to_vector,
  input  logic         result_to_word,
  input  logic         rescale_valid,
  input  logic [255:0] rescale_word,
  input  logic         write_request,
  input  logic [2:0]   write_macro,
  input  logic [7:0]   write_addr,
  input  logic [11:0]  write_tag,

  output logic         write_busy,
  output logic         line_write
);

  localparam int MACROS = 5;
  localparam int LINE   = 4;

  localparam logic [1:0] SOURCE_VECTOR = 2'd1;
  localparam logic [1:0] SOURCE_WINDOW = 2'd2;
  localparam logic [1:0] SOURCE_HIDDEN = 2'd3;

  logic [MACROS-1:0]  read_select;
  logic [MACROS-1:0]  write_select;
  logic [MACROS-1:0]  ram_ce;
  logic [7:0]         ram_addr [MACROS];
  logic [255:0]       ram_rdata [MACROS];
  logic [MACROS-1:0]  word_select;
  logic [255:0]       read_word;

  logic [1:0]         source;
  logic [5:0]         index;
  logic [7:0]         vector [64];
  logic [7:0]         window_byte;

  logic [7:0][31:0]   write_word;
  logic               write_pending;
  logic [2:0]         pending_macro;
  logic [7:0]         pending_addr;
  logic [11:0]        pending_tag;
  logic               write_execute;

  logic [11:0]        line_tag [64];
  logic [63:0]        line_tag_valid;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  // A pending write goes out in the first cycle its macro is not read. Only
  // the line buffer ever waits: the second half of sub-layer A's row stands
  // while B's depthwise reads the buffer and goes out during B's pointwise.

  for (genvar m = 0; m < MACROS; m++) begin : g_pins
    assign read_select[m]  = act_read & (act_macro == 3'(m));
    assign write_select[m] = write_pending & (pending_macro == 3'(m)) & ~read_select[m];
    assign ram_ce[m]       = read_select[m] | write_select[m];
    assign ram_addr[m]     = read_select[m] ? act_addr : pending_addr;
  end

  assign write_execute = |write_select;
  assign line_write    = write_select[LINE];

  nbc_sram_256x256 u_cbuf0_lo (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (write_select[0]),
    .addr  (ram_addr[0]),
    .wdata (write_word),
    .rdata (ram_rdata[0])
  );

  nbc_sram_256x256 u_cbuf0_hi (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (write_select[1]),
    .addr  (ram_addr[1]),
    .wdata (write_word),
    .rdata (ram_rdata[1])
  );

  nbc_sram_256x256 u_cbuf1_lo (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (write_select[2]),
    .addr  (ram_addr[2]),
    .wdata (write_word),
    .rdata (ram_rdata[2])
  );

  nbc_sram_256x256 u_cbuf1_hi (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (write_select[3]),
    .addr  (ram_addr[3]),
    .wdata (write_word),
    .rdata (ram_rdata[3])
  );

  nbc_sram_64x256 u_linebuf (
    .clk   (clk),
    .ce    (ram_ce[LINE]),
    .we    (write_select[LINE]),
    .addr  (ram_addr[LINE][5:0]),
    .wdata (write_word),
    .rdata (ram_rdata[LINE])
  );

  // ---------------------------------------------------------------------------
  // Activation word (AR)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      word_select <= '0;
    end else begin
      word_select <= read_select;
    end
  end

  // One AND-OR level between the macros and AR
  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_word = read_word | (ram_rdata[m] & {256{word_select[m]}});
    end
  end

  always_ff @(posedge clk) begin
    act_word <= read_word;
  end

  // ---------------------------------------------------------------------------
  // Broadcast byte
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    source <= broadcast_source;
    index  <= broadcast_index;
  end

  always_comb begin
    window_byte = '0;
    for (int k = 0; k < 20; k++) begin
      if (index == 6'(k)) begin
        window_byte = window[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    case (source)
      SOURCE_VECTOR: broadcast_byte <= vector[index];
      SOURCE_WINDOW: broadcast_byte <= window_byte;
      SOURCE_HIDDEN: broadcast_byte <= hidden[8*index[2:0] +: 8];
      default:       broadcast_byte <= '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Vector register
  // ---------------------------------------------------------------------------
  // Depthwise outputs of the current timestep, read back one byte a cycle as
  // the broadcast operand of the pointwise layer.

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (result_valid && result_to_vector && {result_half, result_index} == 4'(g)) begin
        for (int j = 0; j < 4; j++) begin
          vector[4*g + j] <= result_data[8*j +: 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write word and pending write
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rescale_valid) begin
      write_word <= rescale_word;
    end else begin
      for (int m = 0; m < 8; m++) begin
        if (result_valid && result_to_word && result_index == 3'(m)) begin
          write_word[m] <= result_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (write_request) begin
      write_pending <= 1'b1;
    end else if (write_execute) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      pending_macro <= write_macro;
      pending_addr  <= write_addr;
      pending_tag   <= write_tag;
    end
  end

  assign write_busy = write_pending;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Each line-buffer row carries the tag of the timestep written into it, and
  // every read must find the tag that the sequencer expects. The tags are
  // only for the check and have no other load.

  always_ff @(posedge clk) begin
    if (rst) begin
      line_tag_valid <= '0;
    end else if (write_select[LINE]) begin
      line_tag_valid[pending_addr[5:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_select[LINE]) begin
      line_tag[pending_addr[5:0]] <= pending_tag;
    end
  end

  a_line_row: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_select[LINE] |-> line_tag_valid[act_addr[5:0]] && line_tag[act_addr[5:0]] == act_tag);

  a_word_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (rescale_valid || (result_valid && result_to_word) || write_request) |-> !write_pending || write_execute);

  a_chunk_write_at_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_pending && pending_macro != 3'(LINE) |-> write_execute);

  for (genvar m = 0; m < MACROS; m++) begin : g_check
    a_read_or_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_select[m] && write_select[m]));
  end

endmodule
