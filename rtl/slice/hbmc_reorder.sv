// ============================================================================
// hbmc_reorder.sv
// Read reorder buffer with in-order cell drain
// ============================================================================

module hbmc_reorder #(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc,
  output logic [3:0]   alloc_slot,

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
  // Slot allocation
  // --------------------------------------------------------------------------
  // Slots are handed out in request order. Because SLOTS is even, the low bit
  // of a slot is also the parity of its cell in this slice's read order,
  // which names its gather slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
    end else if (alloc) begin
      alloc_slot <= alloc_slot + 4'd1;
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
  logic [BEATS-1:0] head_arrived;
  logic [BEATS-1:0] second_arrived;
  logic [3:0]       head_slot;
  logic [3:0]       second_slot;
  logic [3:0]       third_slot;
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

  assign head_ready   = head_arrived[head_beat] && credit[head_slot[0]];
  assign second_ready = second_arrived[second_beat] && credit[second_slot[0]] && !second_done;

  assign send         = head_ready || second_ready;
  assign send_second  = second_ready && !head_ready;
  assign head_last    = head_ready && (head_beat == 3'd7);
  assign second_last  = send_second && (second_beat == 3'd7);
  assign read_addr    = head_ready ? {head_slot, head_beat} : {second_slot, second_beat};
  assign third_slot   = second_slot + 4'd1;

  // --------------------------------------------------------------------------
  // Cell state
  // --------------------------------------------------------------------------
  // A second cell that finishes first stays in place until the head
  // finishes, then both leave together and its slot is returned one cycle
  // after the head's (free_pending). Returning it earlier would let the top
  // send a request that is given the head's slot, since slots go in order.
  logic free_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot      <= '0;
      second_slot    <= 4'd1;
      head_beat      <= '0;
      second_beat    <= '0;
      second_done    <= 1'b0;
      free_pending   <= 1'b0;
      rob_free_pulse <= 1'b0;
    end else begin
      if (head_last) begin
        if (second_done) begin
          head_slot   <= third_slot;
          second_slot <= third_slot + 4'd1;
          head_beat   <= '0;
        end else begin
          head_slot   <= second_slot;
          second_slot <= third_slot;
          head_beat   <= second_beat;
        end
        second_beat <= '0;
        second_done <= 1'b0;
      end else if (head_ready) begin
        head_beat <= head_beat + 3'd1;
      end else if (send_second) begin
        second_beat <= second_beat + 3'd1;
        second_done <= second_last;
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
      credit_taken[head_slot[0]] = 1'b1;
    end
    if (second_last) begin
      credit_taken[second_slot[0]] = 1'b1;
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
  // Arrived beats
  // --------------------------------------------------------------------------
  // A bit is set when its beat is written to the macro and cleared with the
  // rest of its cell when the cell's last beat is read. The head and second
  // copies follow the same rule and reload from the array as cells advance.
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
        arrived[slot] <= arrived_next[slot];
      end
      if (head_last) begin
        arrived[head_slot] <= '0;
      end
      if (second_last) begin
        arrived[second_slot] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_arrived   <= '0;
      second_arrived <= '0;
    end else begin
      if (head_last) begin
        if (second_done) begin
          head_arrived   <= arrived_next[third_slot];
          second_arrived <= arrived_next[third_slot + 4'd1];
        end else begin
          head_arrived   <= second_arrived | arrival[second_slot];
          second_arrived <= arrived_next[third_slot];
        end
      end else begin
        head_arrived <= head_arrived | arrival[head_slot];
        if (second_last) begin
          second_arrived <= '0;
        end else begin
          second_arrived <= second_arrived | arrival[second_slot];
        end
      end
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
      read_gather_slot <= head_ready ? head_slot[0] : second_slot[0];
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
