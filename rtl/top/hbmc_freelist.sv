// ============================================================================
// hbmc_freelist.sv
// Per-bank free pointer lists of one pseudo-channel
// ============================================================================

module hbmc_freelist (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           push_valid,
  input  logic [3:0]     push_bank,
  input  logic [16:0]    push_entry,

  input  logic           pop_valid,
  input  logic [3:0]     pop_bank,

  output logic [15:0]    head_valid,
  output logic [271:0]   head_entry,
  output logic [15:0]    full
);

  localparam int BANKS      = hbmc_pkg::NUM_BANKS;
  localparam int ENTRY_BITS = hbmc_pkg::ROW_BITS + hbmc_pkg::CELL_BITS;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  // Read and write positions carry a wrap bit, so equal positions mean that
  // the macro holds nothing for the bank.
  logic [4:0]            total_q [BANKS];
  logic [4:0]            read_position_q [BANKS];
  logic [4:0]            write_position_q [BANKS];
  logic [BANKS-1:0]      head_valid_q;
  logic [ENTRY_BITS-1:0] head_entry_q [BANKS];
  logic [BANKS-1:0]      stored;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stored[b] = (read_position_q[b] != write_position_q[b]);
    end
  end

  // --------------------------------------------------------------------------
  // Refill request
  // --------------------------------------------------------------------------
  // A refill is chosen from registered state and read one cycle later from
  // registered address pins, so the entry that it reads was written at least
  // two edges before. A recycle written at the same edge goes to a later
  // entry, at worst the other half of the same word, and the macro returns
  // that word's old contents.
  logic                  request_valid_q;
  logic [3:0]            request_bank_q;
  logic [6:0]            request_address_q;
  logic                  request_half_q;
  logic                  refill_valid_q;
  logic [3:0]            refill_bank_q;
  logic                  refill_half_q;
  logic [BANKS-1:0]      request_above_q;

  logic [BANKS-1:0]      busy;
  logic [BANKS-1:0]      refill_need;
  logic [BANKS-1:0]      refill_need_above;
  logic [3:0]            refill_bank;
  logic                  refill_start;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      busy[b]        = (request_valid_q && (request_bank_q == 4'(b)))
                    || (refill_valid_q && (refill_bank_q == 4'(b)));
      refill_need[b] = !head_valid_q[b] && stored[b] && !busy[b];
    end
  end

  // Round-robin over the banks, starting after the last one served
  assign refill_need_above = refill_need & request_above_q;
  assign refill_start      = |refill_need;

  always_comb begin
    refill_bank = 4'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (refill_need[b]) begin
        refill_bank = 4'(b);
      end
    end
    if (|refill_need_above) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (refill_need_above[b]) begin
          refill_bank = 4'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q   <= 1'b0;
      request_bank_q    <= 4'd0;
      request_address_q <= 7'd0;
      request_half_q    <= 1'b0;
      request_above_q   <= '1;
      refill_valid_q    <= 1'b0;
      refill_bank_q     <= 4'd0;
      refill_half_q     <= 1'b0;
    end else begin
      request_valid_q <= refill_start;
      if (refill_start) begin
        request_bank_q    <= refill_bank;
        request_address_q <= {refill_bank, read_position_q[refill_bank][3:1]};
        request_half_q    <= read_position_q[refill_bank][0];
        request_above_q   <= ~((BANKS'(2) << refill_bank) - BANKS'(1));
      end
      refill_valid_q <= request_valid_q;
      refill_bank_q  <= request_bank_q;
      refill_half_q  <= request_half_q;
    end
  end

  // --------------------------------------------------------------------------
  // Recycle steering
  // --------------------------------------------------------------------------
  // A recycle into a list that is empty and has no refill on the way becomes
  // the head at once.
  logic                  push_to_head;
  logic                  push_to_macro;

  assign push_to_head  = push_valid
                      && !head_valid_q[push_bank]
                      && !stored[push_bank]
                      && !busy[push_bank];
  assign push_to_macro = push_valid && !push_to_head;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  // Bits 63:49 and 31:17 of every word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]            write_address;
  logic                  write_half;
  logic [63:0]           write_word;
  logic [63:0]           write_mask;

  assign write_address = {push_bank, write_position_q[push_bank][3:1]};
  assign write_half    = write_position_q[push_bank][0];
  assign write_word    = {15'd0, push_entry, 15'd0, push_entry};
  assign write_mask    = write_half ? {15'd0, {ENTRY_BITS{1'b1}}, 32'd0}
                                    : {32'd0, 15'd0, {ENTRY_BITS{1'b1}}};

  hbmc_sram_128x64 u_sram (
    .clk     (clk),
    .rd_en   (request_valid_q),
    .rd_addr (request_address_q),
    .rd_data (read_word),
    .wr_en   (push_to_macro),
    .wr_addr (write_address),
    .wr_data (write_word),
    .wr_mask (write_mask)
  );

  logic [ENTRY_BITS-1:0] refill_entry;

  assign refill_entry = refill_half_q ? read_word[32 +: ENTRY_BITS]
                                      : read_word[0 +: ENTRY_BITS];

  // --------------------------------------------------------------------------
  // Per-bank lists
  // --------------------------------------------------------------------------
  // One list at most takes each kind of update in a cycle, so each update is
  // computed once for the selected bank.
  logic [4:0]            total_pushed;
  logic [4:0]            total_popped;
  logic [4:0]            write_position_next;
  logic [4:0]            read_position_next;

  assign total_pushed        = total_q[push_bank] + 5'd1;
  assign total_popped        = total_q[pop_bank] - 5'd1;
  assign write_position_next = write_position_q[push_bank] + 5'd1;
  assign read_position_next  = read_position_q[refill_bank] + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        total_q[b]          <= 5'd0;
        read_position_q[b]  <= 5'd0;
        write_position_q[b] <= 5'd0;
      end
      head_valid_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic pushed;
        logic popped;
        logic filled;

        pushed = push_valid && (push_bank == 4'(b));
        popped = pop_valid && (pop_bank == 4'(b));
        filled = refill_valid_q && (refill_bank_q == 4'(b));

        // Count
        if (pushed && !popped) begin
          total_q[b] <= total_pushed;
        end else if (popped && !pushed) begin
          total_q[b] <= total_popped;
        end

        // Macro positions
        if (push_to_macro && (push_bank == 4'(b))) begin
          write_position_q[b] <= write_position_next;
        end
        if (refill_start && (refill_bank == 4'(b))) begin
          read_position_q[b] <= read_position_next;
        end

        // Head
        if (popped) begin
          head_valid_q[b] <= 1'b0;
        end else if (filled || (pushed && push_to_head)) begin
          head_valid_q[b] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head pointers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (refill_valid_q && (refill_bank_q == 4'(b))) begin
        head_entry_q[b] <= refill_entry;
      end else if (push_to_head && (push_bank == 4'(b))) begin
        head_entry_q[b] <= push_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_entry[b*ENTRY_BITS +: ENTRY_BITS] = head_entry_q[b];
      full[b]                                = total_q[b][4];
    end
  end

  assign head_valid = head_valid_q;

endmodule
