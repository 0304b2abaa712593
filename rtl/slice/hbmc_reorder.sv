// ============================================================================
// hbmc_reorder.sv
// Read reorder buffer with in-order cell drain
// ============================================================================

module hbmc_reorder #(
  parameter int SLOTS = 16,
  parameter int RING  = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc,
  output logic [5:0]   alloc_index,

  input  logic         activate,
  input  logic [5:0]   activate_index,
  output logic [3:0]   activate_slot,
  output logic         slot_return,
  output logic [5:0]   drain_index,

  input  logic         beat_valid,
  input  logic [3:0]   beat_slot,
  input  logic [2:0]   beat_idx,
  input  logic [255:0] beat_data,

  input  logic [1:0]   rd_free,

  output logic         xb_rd_valid,
  output logic         xb_rd_slot,
  output logic [255:0] xb_rd_data,
  output logic         rob_free_pulse
);

  localparam int LANES = 4;
  localparam int BEATS = 8;

  // No wide register here needs a clock gate
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // --------------------------------------------------------------------------
  // Read order
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_index <= '0;
    end else if (alloc) begin
      alloc_index <= alloc_index + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Physical slots
  // --------------------------------------------------------------------------
  // A slot is taken when its read is activated and returned when the cell's
  // last beat has been sent. The scheduler only activates a read while a
  // slot is free, so the free mask is never empty here.
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_release;

  always_comb begin
    activate_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        activate_slot = 4'(slot);
      end
    end
  end

  always_comb begin
    slot_taken = '0;
    if (activate) begin
      slot_taken[activate_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free   <= '1;
      slot_return <= 1'b0;
    end else begin
      slot_free   <= (slot_free & ~slot_taken) | slot_release;
      slot_return <= (slot_release != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Ring of reads in request order
  // --------------------------------------------------------------------------
  logic [RING-1:0] ring_active;
  logic [3:0]      ring_slot [RING];
  logic [RING-1:0] ring_set;
  logic [RING-1:0] ring_clear;

  // The index is only known while activate is high
  always_comb begin
    ring_set = '0;
    if (activate) begin
      ring_set[activate_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_active <= '0;
    end else begin
      ring_active <= (ring_active & ~ring_clear) | ring_set;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      ring_slot[activate_index] <= activate_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------
  // Only the two oldest cells (head and second) may send. Each sends its
  // beats in order while it holds the credit of its gather slot, and the
  // head wins when both are ready. Their arrived bits are kept in separate
  // registers so that the macro read address is a few gates from a flop.
  logic [BEATS-1:0] arrived [SLOTS];
  logic [5:0]       head_index;
  logic [5:0]       second_index;
  logic [5:0]       third_index;
  logic [5:0]       fourth_index;
  logic             head_active;
  logic             second_active;
  logic [BEATS-1:0] head_arrived;
  logic [BEATS-1:0] second_arrived;
  logic [3:0]       head_slot;
  logic [3:0]       second_slot;
  logic [2:0]       head_beat;
  logic [2:0]       second_beat;
  logic             second_done;
  logic [1:0]       credit;
  logic             head_ready;
  logic             second_ready;
  logic             send_second;
  logic             head_last;
  logic             second_last;
  logic             send;
  logic [6:0]       read_addr;

  assign drain_index  = head_index;
  assign second_index = head_index + 6'd1;
  assign third_index  = head_index + 6'd2;
  assign fourth_index = head_index + 6'd3;

  assign head_ready   = head_active && head_arrived[head_beat] && credit[head_index[0]];
  assign second_ready = second_active && second_arrived[second_beat] && credit[second_index[0]]
                        && !second_done;

  assign send         = head_ready || second_ready;
  assign send_second  = second_ready && !head_ready;
  assign head_last    = head_ready && (head_beat == 3'd7);
  assign second_last  = send_second && (second_beat == 3'd7);
  assign read_addr    = head_ready ? {head_slot, head_beat} : {second_slot, second_beat};

  always_comb begin
    slot_release = '0;
    if (head_last) begin
      slot_release[head_slot] = 1'b1;
    end
    if (second_last) begin
      slot_release[second_slot] = 1'b1;
    end
  end

  always_comb begin
    ring_clear = '0;
    if (head_last) begin
      ring_clear[head_index] = 1'b1;
      if (second_done) begin
        ring_clear[second_index] = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Arrived beats
  // --------------------------------------------------------------------------
  // A bit is set when its beat is written to the macro and cleared with the
  // rest of its cell when the cell's last beat is read.
  logic [BEATS-1:0] arrival [SLOTS];
  logic [BEATS-1:0] arrived_next [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrival[slot] = '0;
      if (beat_valid && (beat_slot == 4'(slot))) begin
        arrival[slot][beat_idx] = 1'b1;
      end
      arrived_next[slot] = arrived[slot] | arrival[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        arrived[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        arrived[slot] <= arrived_next[slot] & ~{BEATS{slot_release[slot]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries entering the drain
  // --------------------------------------------------------------------------
  // An entry activated in this cycle is taken from the activation itself.
  // An entry not yet activated has a stale slot number, so its arrived bits
  // are forced to zero.
  logic             third_active;
  logic [3:0]       third_slot;
  logic [BEATS-1:0] third_arrived;
  logic             fourth_active;
  logic [3:0]       fourth_slot;
  logic [BEATS-1:0] fourth_arrived;
  logic             head_found;
  logic             second_found;
  logic             third_found;
  logic             fourth_found;

  assign head_found   = activate && (activate_index == head_index);
  assign second_found = activate && (activate_index == second_index);
  assign third_found  = activate && (activate_index == third_index);
  assign fourth_found = activate && (activate_index == fourth_index);

  always_comb begin
    third_active   = ring_active[third_index];
    third_slot     = ring_slot[third_index];
    third_arrived  = third_active ? arrived_next[third_slot] : '0;
    fourth_active  = ring_active[fourth_index];
    fourth_slot    = ring_slot[fourth_index];
    fourth_arrived = fourth_active ? arrived_next[fourth_slot] : '0;
    if (third_found) begin
      third_active = 1'b1;
      third_slot   = activate_slot;
    end
    if (fourth_found) begin
      fourth_active = 1'b1;
      fourth_slot   = activate_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Cell state
  // --------------------------------------------------------------------------
  // A second cell that finishes first stays in place until the head
  // finishes, then both leave together. Its credit pulse waits one cycle
  // behind the head's (free_pending), because the top may reuse a ring
  // index as soon as it is credited and the head still holds its own.
  logic free_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index     <= '0;
      head_active    <= 1'b0;
      second_active  <= 1'b0;
      head_slot      <= '0;
      second_slot    <= '0;
      head_beat      <= '0;
      second_beat    <= '0;
      second_done    <= 1'b0;
      head_arrived   <= '0;
      second_arrived <= '0;
      free_pending   <= 1'b0;
      rob_free_pulse <= 1'b0;
    end else begin

      // Head
      if (head_last) begin
        if (second_done) begin
          head_index   <= third_index;
          head_active  <= third_active;
          head_slot    <= third_slot;
          head_beat    <= '0;
          head_arrived <= third_arrived;
        end else begin
          head_index   <= second_index;
          head_active  <= second_active || second_found;
          head_slot    <= second_found ? activate_slot : second_slot;
          head_beat    <= second_beat;
          head_arrived <= second_active ? (second_arrived | arrival[second_slot]) : '0;
        end
      end else begin
        if (head_found) begin
          head_active <= 1'b1;
          head_slot   <= activate_slot;
        end
        if (head_ready) begin
          head_beat <= head_beat + 3'd1;
        end
        if (head_active) begin
          head_arrived <= head_arrived | arrival[head_slot];
        end
      end

      // Second
      if (head_last) begin
        second_beat <= '0;
        second_done <= 1'b0;
        if (second_done) begin
          second_active  <= fourth_active;
          second_slot    <= fourth_slot;
          second_arrived <= fourth_arrived;
        end else begin
          second_active  <= third_active;
          second_slot    <= third_slot;
          second_arrived <= third_arrived;
        end
      end else begin
        if (second_found) begin
          second_active <= 1'b1;
          second_slot   <= activate_slot;
        end
        if (send_second) begin
          second_beat <= second_beat + 3'd1;
          second_done <= second_last;
        end
        if (second_last) begin
          second_arrived <= '0;
        end else if (second_active) begin
          second_arrived <= second_arrived | arrival[second_slot];
        end
      end

      free_pending   <= head_last && second_done;
      rob_free_pulse <= head_last || free_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Gather slot credits
  // --------------------------------------------------------------------------
  logic [1:0] credit_taken;

  always_comb begin
    credit_taken = '0;
    if (head_last) begin
      credit_taken[head_index[0]] = 1'b1;
    end
    if (second_last) begin
      credit_taken[second_index[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'b11;
    end else begin
      credit <= (credit & ~credit_taken) | rd_free;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // A beat written at one edge is read at the next at the earliest, since
  // its arrived bit is only seen after the write.
  logic [255:0] sram_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hbmc_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (send),
      .rd_addr (read_addr),
      .rd_data (sram_data[64*lane +: 64]),
      .wr_en   (beat_valid),
      .wr_addr ({beat_slot, beat_idx}),
      .wr_data (beat_data[64*lane +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic read_valid;
  logic read_gather_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid       <= 1'b0;
      read_gather_slot <= 1'b0;
      xb_rd_valid      <= 1'b0;
      xb_rd_slot       <= 1'b0;
    end else begin
      read_valid       <= send;
      read_gather_slot <= head_ready ? head_index[0] : second_index[0];
      xb_rd_valid      <= read_valid;
      xb_rd_slot       <= read_gather_slot;
    end
  end

  // The macro output holds between reads, so this register loads every
  // cycle with no enable and has no reset.
  always_ff @(posedge clk) begin
    xb_rd_data <= sram_data;
  end

endmodule
