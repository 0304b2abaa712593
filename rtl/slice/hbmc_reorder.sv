// ============================================================================
// hbmc_reorder.sv
// Read reorder buffer, cells drained one at a time in read order
// ============================================================================

module hbmc_reorder #(
  parameter int SLOTS      = 16,
  parameter int RING       = 64,
  parameter int LAND_DEPTH = hbmc_pkg::LAND_DEPTH,
  parameter int DUE_LEAD   = hbmc_pkg::DUE_LEAD
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc,
  output logic [5:0]   alloc_index,

  input  logic         activate,
  input  logic [5:0]   activate_index,
  input  logic [20:0]  activate_tag,
  output logic [3:0]   activate_slot,
  output logic         slot_return,

  input  logic         issue,
  input  logic [3:0]   issue_slot,
  input  logic [7:0]   rl,

  input  logic         beat_valid,
  input  logic [3:0]   beat_slot,
  input  logic [2:0]   beat_idx,
  input  logic [255:0] beat_data,

  input  logic         land_credit,

  output logic         xb_rd_valid,
  output logic [255:0] xb_rd_data,
  output logic         xb_rd_odd,
  output logic [20:0]  xb_rd_tag,
  output logic         xb_rd_due,
  output logic         xb_rd_complete,
  output logic         rob_free_pulse
);

  localparam int LANES = 4;
  localparam int BEATS = 8;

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
  // Pointer of each slot's cell
  // --------------------------------------------------------------------------
  // Each slot's pointer and issue stamp sit behind a clock gate of their
  // own, since a hold mux per bit made the slice miss its utilization.
  logic [20:0] slot_tag [SLOTS];
  logic [5:0]  issue_stamp [SLOTS];
  logic [5:0]  now;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        tag_clk;
    logic        stamp_clk;

    hbmc_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (activate && (activate_slot == 4'(slot))),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    hbmc_clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (issue && (issue_slot == 4'(slot))),
      .scan_en   (scan_en),
      .gated_clk (stamp_clk)
    );

    logic [20:0] tag_q;
    logic [5:0]  stamp_q;

    always_ff @(posedge tag_clk) begin
      tag_q <= activate_tag;
    end

    always_ff @(posedge stamp_clk) begin
      stamp_q <= now;
    end

    assign slot_tag[slot]    = tag_q;
    assign issue_stamp[slot] = stamp_q;
  end

  // --------------------------------------------------------------------------
  // Data due
  // --------------------------------------------------------------------------
  // Each slot stamps the cycle in which the RD of its beat 0 is issued. The
  // top reserves its read port for an older cell once that cell's data is
  // due, DUE_LEAD cycles before beat 0 reaches the PHY read-data port. The
  // issue is seen two cycles before the RD reaches the PHY port. A stamp of
  // six bits serves the PHY contract's RL of at most 40, since a cell has a
  // beat in the buffer, which makes it due alone, 42 cycles after its RD.
  logic [5:0]       due_after;
  logic [SLOTS-1:0] issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now       <= '0;
      due_after <= '0;
    end else begin
      now       <= now + 6'd1;
      due_after <= (rl + 8'd3 > 8'(DUE_LEAD)) ? 6'(rl + 8'd3 - 8'(DUE_LEAD)) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (issue && (issue_slot == 4'(slot))) begin
          issued[slot] <= 1'b1;
        end else if (slot_release[slot]) begin
          issued[slot] <= 1'b0;
        end
      end
    end
  end


  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------
  // Only the head cell sends, one beat a cycle while the top has a landing
  // entry for it. The next cell is tracked in its own registers so that the
  // macro read address stays a few gates from a flop.
  logic [BEATS-1:0] arrived [SLOTS];
  logic [5:0]       head_index;
  logic [5:0]       second_index;
  logic [5:0]       third_index;
  logic             head_active;
  logic             second_active;
  logic [BEATS-1:0] head_arrived;
  logic [BEATS-1:0] second_arrived;
  logic [3:0]       head_slot;
  logic [3:0]       second_slot;
  logic [2:0]       head_beat;
  logic [3:0]       credit;
  logic             credit_ok;
  logic             send;
  logic             head_last;
  logic [6:0]       read_addr;

  assign second_index = head_index + 6'd1;
  assign third_index  = head_index + 6'd2;

  assign credit_ok = (credit != '0) || land_credit;
  assign send      = head_active && head_arrived[head_beat] && credit_ok;
  assign head_last = send && (head_beat == 3'd7);
  assign read_addr = {head_slot, head_beat};

  always_comb begin
    slot_release = '0;
    if (head_last) begin
      slot_release[head_slot] = 1'b1;
    end
  end

  always_comb begin
    ring_clear = '0;
    if (head_last) begin
      ring_clear[head_index] = 1'b1;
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
  logic             head_found;
  logic             second_found;
  logic             third_found;

  assign head_found   = activate && (activate_index == head_index);
  assign second_found = activate && (activate_index == second_index);
  assign third_found  = activate && (activate_index == third_index);

  always_comb begin
    third_active  = ring_active[third_index];
    third_slot    = ring_slot[third_index];
    third_arrived = third_active ? arrived_next[third_slot] : '0;
    if (third_found) begin
      third_active = 1'b1;
      third_slot   = activate_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Cell state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index     <= '0;
      head_active    <= 1'b0;
      second_active  <= 1'b0;
      head_slot      <= '0;
      second_slot    <= '0;
      head_beat      <= '0;
      head_arrived   <= '0;
      second_arrived <= '0;
      rob_free_pulse <= 1'b0;
    end else begin

      // Head
      if (head_last) begin
        head_index   <= second_index;
        head_active  <= second_active || second_found;
        head_slot    <= second_found ? activate_slot : second_slot;
        head_beat    <= '0;
        head_arrived <= second_active ? (second_arrived | arrival[second_slot]) : '0;
      end else begin
        if (head_found) begin
          head_active <= 1'b1;
          head_slot   <= activate_slot;
        end
        if (send) begin
          head_beat <= head_beat + 3'd1;
        end
        if (head_active) begin
          head_arrived <= head_arrived | arrival[head_slot];
        end
      end

      // Second
      if (head_last) begin
        second_active  <= third_active;
        second_slot    <= third_slot;
        second_arrived <= third_arrived;
      end else begin
        if (second_found) begin
          second_active <= 1'b1;
          second_slot   <= activate_slot;
        end
        if (second_active) begin
          second_arrived <= second_arrived | arrival[second_slot];
        end
      end

      rob_free_pulse <= head_last;
    end
  end

  // --------------------------------------------------------------------------
  // Landing credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(LAND_DEPTH);
    end else begin
      credit <= credit + 4'(land_credit) - 4'(send);
    end
  end

  // --------------------------------------------------------------------------
  // Head status
  // --------------------------------------------------------------------------
  // The status of each cycle describes the head before that cycle's send and
  // follows the same two registers as the beat, so that the top sees it in
  // step with the beats.
  logic head_due;
  logic head_complete;
  logic        status_odd;
  logic [20:0] status_tag;
  logic        status_due;
  logic        status_complete;

  assign head_due      = head_active && ((head_arrived != '0)
                         || (issued[head_slot] && (6'(now - issue_stamp[head_slot]) >= due_after)));
  assign head_complete = head_active && (head_arrived == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_odd      <= 1'b0;
      status_due      <= 1'b0;
      status_complete <= 1'b0;
      xb_rd_odd       <= 1'b0;
      xb_rd_due       <= 1'b0;
      xb_rd_complete  <= 1'b0;
    end else begin
      status_odd      <= head_index[0];
      status_due      <= head_due;
      status_complete <= head_complete;
      xb_rd_odd       <= status_odd;
      xb_rd_due       <= status_due;
      xb_rd_complete  <= status_complete;
    end
  end

  // The pointer is meaningful only while the head is active
  always_ff @(posedge clk) begin
    status_tag <= slot_tag[head_slot];
    xb_rd_tag  <= status_tag;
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
      .wr_mask ({64{beat_valid}})
    );
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      xb_rd_valid <= 1'b0;
    end else begin
      read_valid  <= send;
      xb_rd_valid <= read_valid;
    end
  end

  // The macro output holds between reads, so this register loads every
  // cycle with no enable and has no reset.
  always_ff @(posedge clk) begin
    xb_rd_data <= sram_data;
  end

endmodule
