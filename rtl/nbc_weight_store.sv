// =============================================================================
// nbc_weight_store.sv: weight banks, parameter bank and window port
// =============================================================================

module nbc_weight_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         weight_read,
  input  logic [9:0]   weight_addr,
  input  logic         param_read,
  input  logic [7:0]   param_addr,
  output logic [255:0] weight_word,
  output logic         weight_word_valid,
  output logic [255:0] param_word,

  input  logic         win_valid,
  input  logic         win_write,
  input  logic [2:0]   win_bank,
  input  logic [7:0]   win_row,
  input  logic [2:0]   win_word,
  input  logic [31:0]  win_wdata,
  output logic         win_done,
  output logic [31:0]  win_rdata,
  output logic         window_busy
);

  localparam int BANKS = 5;
  localparam int PBANK = 4;

  logic [BANKS-1:0]   engine_ce;
  logic [BANKS-1:0]   ram_ce;
  logic [BANKS-1:0]   ram_we;
  logic [7:0]         ram_addr [BANKS];
  logic [255:0]       ram_rdata [BANKS];

  logic [7:0][31:0]   staging;
  logic [BANKS-1:0]   window_ce;
  logic               window_we;
  logic [7:0]         window_row;
  logic [2:0]         window_word;
  logic               window_read;
  logic               window_capture;
  logic [BANKS-1:0]   window_target;
  logic [BANKS-1:0]   window_bank;
  logic [255:0]       window_rdata;

  logic               read_issued;
  logic [1:0]         read_bank;
  logic               word_pair;
  logic [255:0]       word_low;
  logic [255:0]       word_high;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  // The engine and the window never meet: the window is served only while the
  // engine is stopped, and the sequencer takes no chunk while it is busy.

  for (genvar b = 0; b < 4; b++) begin : g_engine_ce
    assign engine_ce[b] = weight_read & (weight_addr[9:8] == 2'(b));
  end
  assign engine_ce[PBANK] = param_read;

  for (genvar b = 0; b < BANKS; b++) begin : g_pins
    assign ram_ce[b]   = engine_ce[b] | window_ce[b];
    assign ram_we[b]   = window_ce[b] & window_we;
    assign ram_addr[b] = (b == PBANK) ? (window_ce[b] ? window_row : param_addr)
                                      : (window_ce[b] ? window_row : weight_addr[7:0]);
  end

  nbc_sram_256x256 u_wbank0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (staging),
    .rdata (ram_rdata[0])
  );

  nbc_sram_256x256 u_wbank1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (staging),
    .rdata (ram_rdata[1])
  );

  nbc_sram_256x256 u_wbank2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (staging),
    .rdata (ram_rdata[2])
  );

  nbc_sram_256x256 u_wbank3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (staging),
    .rdata (ram_rdata[3])
  );

  nbc_sram_256x256 u_pbank (
    .clk   (clk),
    .ce    (ram_ce[PBANK]),
    .we    (ram_we[PBANK]),
    .addr  (ram_addr[PBANK]),
    .wdata (staging),
    .rdata (ram_rdata[PBANK])
  );

  // ---------------------------------------------------------------------------
  // Weight word: WR at the channel mouths, second level toward the lanes
  // ---------------------------------------------------------------------------
  // Banks 0 and 1 face each other across one pin channel and banks 2 and 3
  // across the other. Each channel keeps its own WR register.

  // Valid beside WR, followed to P by the depth check in the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued       <= 1'b0;
      weight_word_valid <= 1'b0;
    end else begin
      read_issued       <= weight_read;
      weight_word_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= weight_addr[9:8];
    word_pair <= read_bank[1];
    word_low  <= read_bank[0] ? ram_rdata[1] : ram_rdata[0];
    word_high <= read_bank[0] ? ram_rdata[3] : ram_rdata[2];
  end

  assign weight_word = word_pair ? word_high : word_low;

  // Parameter words are taken straight from the macro in the cycle after a read
  assign param_word = ram_rdata[PBANK];

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Words 0 to 6 fill the staging register. Word 7 completes it and the whole
  // register goes to the bank in the next cycle, which is also when the
  // access is reported done. A read returns one 32-bit slot of the row.

  for (genvar b = 0; b < BANKS; b++) begin : g_target
    assign window_target[b] = (win_bank == 3'(b));
  end

  // Kept through resets. A write met by the core reset is not performed.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      if (!rst && win_valid && win_write && win_word == 3'(w)) begin
        staging[w] <= win_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_ce      <= '0;
      window_we      <= 1'b0;
      window_read    <= 1'b0;
      window_capture <= 1'b0;
      win_done       <= 1'b0;
    end else begin
      window_ce      <= '0;
      window_we      <= 1'b0;
      window_read    <= 1'b0;
      window_capture <= window_read;
      win_done       <= 1'b0;
      if (win_valid & win_write) begin
        window_we <= 1'b1;
        win_done  <= 1'b1;
        if (win_word == 3'd7) begin
          window_ce <= window_target;
        end
      end else if (win_valid) begin
        window_ce   <= window_target;
        window_read <= 1'b1;
      end
      if (window_capture) begin
        win_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      window_bank <= window_target;
      window_row  <= win_row;
      window_word <= win_word;
    end
  end

  // Read data of an unmapped bank is 0
  always_comb begin
    window_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (window_bank[b]) begin
        window_rdata = window_rdata | ram_rdata[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_rdata <= '0;
    end else if (window_capture) begin
      win_rdata <= window_rdata[32*window_word +: 32];
    end else if (win_valid) begin
      win_rdata <= '0;
    end
  end

  assign window_busy = win_valid | (|window_ce) | window_read | window_capture;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(engine_ce[b] && window_ce[b]));
  end

  a_used_words: assert property (@(posedge clk) disable iff (rst !== 1'b0) weight_read |-> weight_addr < 10'd1022);

endmodule
