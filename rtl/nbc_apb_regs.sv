// =============================================================================
// nbc_apb_regs.sv: APB registers and memory window crossing
// =============================================================================

module nbc_apb_regs #(
  parameter logic [31:0] ID_VALUE = 32'h4E42_1500
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        enable,
  output logic        win_valid,
  output logic        win_write,
  output logic [2:0]  win_bank,
  output logic [7:0]  win_row,
  output logic [2:0]  win_word,
  output logic [31:0] win_wdata,
  input  logic        win_done,
  input  logic [31:0] win_rdata,
  input  logic        engine_stopped
);

  localparam logic [13:0] CTRL_WORD   = 14'h3000;
  localparam logic [13:0] STATUS_WORD = 14'h3001;
  localparam logic [13:0] ID_WORD     = 14'h3002;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  // APB side
  logic        window_hit;
  logic        ctrl_hit;
  logic        unused_address;
  logic        status_hit;
  logic        id_hit;
  logic        open_transfer;
  logic        access_phase;
  logic        register_answer;
  logic        register_error;
  logic [31:0] register_rdata;
  logic        window_start;
  logic        window_refuse;
  logic        window_finish;
  logic        window_abort;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        ctrl_write;
  logic        ctrl_clk;
  logic        ctrl_enable;
  logic        request;
  logic        request_made;
  logic        hold_write;
  logic [2:0]  hold_bank;
  logic [7:0]  hold_row;
  logic [2:0]  hold_word;
  logic [31:0] hold_wdata;
  logic        reset_seen;
  logic        reset_request_seen;
  logic        ack_seen;
  logic        flag_seen;
  logic        stopped_seen;

  // Core side
  core_state_t core_state;
  logic        request_core;
  logic        reset_seen_core;
  logic        take;
  logic        abandoned;
  logic        ack;
  logic        core_reset_flag;
  logic        reset_request;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        stopped;

  // ---------------------------------------------------------------------------
  // APB decode
  // ---------------------------------------------------------------------------

  assign unused_address = ^apb_paddr[1:0];

  assign window_hit    = (apb_paddr[15:13] <= 3'd4);
  assign ctrl_hit      = (apb_paddr[15:2] == CTRL_WORD);
  assign status_hit    = (apb_paddr[15:2] == STATUS_WORD);
  assign id_hit        = (apb_paddr[15:2] == ID_WORD);
  assign open_transfer = apb_psel & ~(apb_penable & apb_pready);

  // Registers and unmapped addresses answer at once
  assign register_answer = open_transfer & ~window_hit;
  assign register_error  = ~ctrl_hit & ~(status_hit & ~apb_pwrite) & ~(id_hit & ~apb_pwrite);

  always_comb begin
    register_rdata = '0;
    if (ctrl_hit & ~apb_pwrite) begin
      register_rdata[0] = ctrl_enable;
    end else if (status_hit & ~apb_pwrite) begin
      register_rdata[0] = stopped_seen;
      register_rdata[1] = flag_seen;
    end else if (id_hit & ~apb_pwrite) begin
      register_rdata = ID_VALUE;
    end
  end

  // Window accesses wait for the core, or fail while the core reset flag is up.
  // They are answered only in the access phase: a master reset a cycle or two
  // before this side must not find the answer in its next transfer.
  assign access_phase  = open_transfer & apb_penable;
  assign window_start  = open_transfer & window_hit & ~request & ~request_made
                       & ~flag_seen & ~reset_seen & ~ack_seen;
  assign window_refuse = access_phase & window_hit & ~request & (flag_seen | request_made);
  assign window_finish = access_phase & request & request_made & ack_seen;
  assign window_abort  = access_phase & request & request_made & ~ack_seen & flag_seen;

  always_comb begin
    answer       = 1'b1;
    answer_error = 1'b0;
    answer_rdata = '0;
    if (register_answer) begin
      answer_error = register_error;
      answer_rdata = register_rdata;
    end else if (window_finish) begin
      answer_error = response_error;
      answer_rdata = (hold_write | response_error) ? 32'd0 : response_rdata;
    end else if (window_refuse | window_abort) begin
      answer_error = 1'b1;
    end else begin
      answer = 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= answer;
      apb_pslverr <= answer & answer_error;
      apb_prdata  <= answer ? answer_rdata : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Control register
  // ---------------------------------------------------------------------------

  assign ctrl_write = register_answer & ctrl_hit & apb_pwrite;

  nbc_clock_gate u_ctrl_gate (
    .clk         (pclk),
    .enable      (ctrl_write | prst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (prst) begin
      ctrl_enable <= 1'b0;
    end else begin
      ctrl_enable <= apb_pwdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Window request, APB side
  // ---------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
    end else if (window_start) begin
      request <= 1'b1;
    end else if (window_finish | window_abort | ~request_made) begin
      request <= 1'b0;
    end
  end

  // Marks the open transfer as requested, and ends with the transfer rather
  // than with an APB reset. A request whose transfer went away is dropped, and
  // a transfer that outlasts an APB reset ends with PSLVERR, not a second
  // request.
  always_ff @(posedge pclk) begin
    if (window_start & ~prst) begin
      request_made <= 1'b1;
    end else if (~apb_psel | ~apb_penable | apb_pready) begin
      request_made <= 1'b0;
    end
  end

  // Held for the core while the request is up. No reset: an APB reset must not
  // change what the core may still be capturing.
  always_ff @(posedge pclk) begin
    if (window_start) begin
      hold_write <= apb_pwrite;
      hold_bank  <= apb_paddr[15:13];
      hold_row   <= apb_paddr[12:5];
      hold_word  <= apb_paddr[4:2];
      hold_wdata <= apb_pwdata;
    end
  end

  // The core's reset request is answered while its flag is seen and no
  // request is up. The answer is low while the core's request is low, so
  // each core reset gets an answer of its own.
  always_ff @(posedge pclk) begin
    if (prst) begin
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= reset_request_seen & flag_seen & ~request;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  nbc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  nbc_sync u_reset_seen_sync (
    .clk (clk),
    .d   (reset_seen),
    .q   (reset_seen_core)
  );

  nbc_sync u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable)
  );

  nbc_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  nbc_sync u_flag_sync (
    .clk (pclk),
    .d   (core_reset_flag),
    .q   (flag_seen)
  );

  nbc_sync u_reset_request_sync (
    .clk (pclk),
    .d   (reset_request),
    .q   (reset_request_seen)
  );

  nbc_sync u_stopped_sync (
    .clk (pclk),
    .d   (stopped),
    .q   (stopped_seen)
  );

  // ---------------------------------------------------------------------------
  // Window request, core side
  // ---------------------------------------------------------------------------

  assign take = (core_state == CORE_IDLE) & request_core & ~core_reset_flag;

  // A request that drops before its access ends was ended by an APB reset;
  // the access still completes, but is not acknowledged.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      ack        <= 1'b0;
      win_valid  <= 1'b0;
      abandoned  <= 1'b0;
    end else begin
      win_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (take & engine_stopped) begin
            win_valid  <= 1'b1;
            core_state <= CORE_ACCESS;
          end else if (take) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACCESS: begin
          if (~request_core) begin
            abandoned <= 1'b1;
          end
          if (win_done & (abandoned | ~request_core)) begin
            core_state <= CORE_IDLE;
          end else if (win_done) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (~request_core) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Reset handshake: the request rises only once the answer to an earlier
  // reset is seen low, so an answer left high from before this reset never
  // clears the flag
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_request   <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      if (~reset_seen_core) begin
        reset_request <= 1'b1;
      end
      if (reset_request & reset_seen_core & ~request_core) begin
        core_reset_flag <= 1'b0;
      end
    end
  end

  // Captured only on a synchronized request level
  always_ff @(posedge clk) begin
    if (take) begin
      win_write <= hold_write;
      win_bank  <= hold_bank;
      win_row   <= hold_row;
      win_word  <= hold_word;
      win_wdata <= hold_wdata;
    end
  end

  // Held for the APB side while ack is up. No reset: a core reset can drop ack
  // just as the APB side captures the response.
  always_ff @(posedge clk) begin
    if (take) begin
      response_error <= ~engine_stopped;
    end
    if ((core_state == CORE_ACCESS) & win_done) begin
      response_rdata <= win_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped <= 1'b0;
    end else begin
      stopped <= engine_stopped;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_hold_stable:    assert property (@(posedge pclk) disable iff (prst !== 1'b0)
                                     request && $past(request)
                                     |-> $stable({hold_write, hold_bank, hold_row, hold_word, hold_wdata}));
  a_done_in_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                     win_done |-> core_state == CORE_ACCESS);

endmodule
