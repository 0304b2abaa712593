// ============================================================================
// hbmc_refresh.sv
// Per-bank refresh planner
// ============================================================================

module hbmc_refresh (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [11:0]  t_refi,

  input  logic [15:0]  bank_idle,
  input  logic [15:0]  bank_queued,

  input  logic         ref_issue,
  input  logic [3:0]   ref_issue_bank,

  output logic         ref_due,
  output logic         ref_urgent,
  output logic [3:0]   ref_bank
);

  localparam int BANKS       = hbmc_pkg::NUM_BANKS;
  localparam int OWED_MAX    = 7;
  localparam int OWED_URGENT = 4;

  // --------------------------------------------------------------------------
  // Step timer
  // --------------------------------------------------------------------------
  logic [11:0] interval;
  logic        step;

  assign step = (interval >= t_refi - 12'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (step) begin
      interval <= '0;
    end else begin
      interval <= interval + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Steps owed
  // --------------------------------------------------------------------------
  // The count saturates only while the scheduler is disabled. With it
  // enabled, four owed steps stop all ACTs and the owed bank is refreshed
  // well within one interval.
  logic [2:0] owed;
  logic [2:0] owed_next;

  always_comb begin
    owed_next = owed;
    if (step && (owed_next != 3'(OWED_MAX))) begin
      owed_next = owed_next + 3'd1;
    end
    if (ref_issue && (owed_next != 3'd0)) begin
      owed_next = owed_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= '0;
      ref_due    <= 1'b0;
      ref_urgent <= 1'b0;
    end else begin
      owed       <= owed_next;
      ref_due    <= (owed_next != 3'd0);
      ref_urgent <= (owed_next >= 3'(OWED_URGENT));
    end
  end

  // --------------------------------------------------------------------------
  // Round of sixteen
  // --------------------------------------------------------------------------
  logic [BANKS-1:0] done;
  logic [BANKS-1:0] done_next;

  always_comb begin
    done_next = done;
    if (ref_issue) begin
      done_next[ref_issue_bank] = 1'b1;
    end
    if (done_next == '1) begin
      done_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= done_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank choice
  // --------------------------------------------------------------------------
  // Banks left in the round are taken in this order: idle with no request
  // queued, no request queued, idle, any.
  logic [BANKS-1:0] left;
  logic [BANKS-1:0] quiet_idle;
  logic [BANKS-1:0] quiet;
  logic [BANKS-1:0] idle;
  logic [BANKS-1:0] choice;
  logic [3:0]       choice_index;

  assign left       = ~done_next;
  assign quiet_idle = left & ~bank_queued & bank_idle;
  assign quiet      = left & ~bank_queued;
  assign idle       = left & bank_idle;

  always_comb begin
    if (quiet_idle != '0) begin
      choice = quiet_idle;
    end else if (quiet != '0) begin
      choice = quiet;
    end else if (idle != '0) begin
      choice = idle;
    end else begin
      choice = left;
    end
  end

  always_comb begin
    choice_index = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (choice[b]) begin
        choice_index = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_bank <= '0;
    end else begin
      ref_bank <= choice_index;
    end
  end

endmodule
