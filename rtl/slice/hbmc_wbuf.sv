// ============================================================================
// hbmc_wbuf.sv
// Write-coalescing buffer of sixteen cells
// ============================================================================

module hbmc_wbuf #(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc,
  output logic [3:0]   alloc_slot,

  input  logic         wr_valid,
  input  logic [255:0] wr_data,

  output logic [15:0]  slot_full,

  input  logic         rd_en,
  input  logic [3:0]   rd_slot,
  input  logic [2:0]   rd_beat,
  output logic [255:0] rd_data,

  input  logic         free_en,
  input  logic [3:0]   free_slot,
  output logic         free_pulse
);

  localparam int LANES = 4;

  // No wide register here needs a clock gate
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------
  // alloc_slot is the lowest free slot, encoded a cycle ahead from the next
  // free mask so that the macro write address sees a flop.
  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] free_mask_next;
  logic [3:0]       lowest_free;

  always_comb begin
    free_mask_next = free_mask;
    if (alloc) begin
      free_mask_next[alloc_slot] = 1'b0;
    end
    if (free_en) begin
      free_mask_next[free_slot] = 1'b1;
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (free_mask_next[slot]) begin
        lowest_free = 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask  <= '1;
      alloc_slot <= '0;
    end else begin
      free_mask  <= free_mask_next;
      alloc_slot <= lowest_free;
    end
  end

  // --------------------------------------------------------------------------
  // Fill order
  // --------------------------------------------------------------------------
  // Beats arrive in request order. The slot being filled is held in
  // fill_slot, later requests wait in the order queue. A request and its
  // first beat can arrive in the same cycle, so alloc_slot is used directly
  // while nothing is being filled.
  logic             fill_valid;
  logic [3:0]       fill_slot;
  logic [2:0]       fill_beat;
  logic [3:0]       write_slot;
  logic             beat_write;
  logic             cell_done;

  logic [3:0]       order_slot [SLOTS];
  logic [3:0]       order_head;
  logic [3:0]       order_tail;
  logic [4:0]       order_count;
  logic             order_push;
  logic             order_pop;

  assign write_slot = fill_valid ? fill_slot : alloc_slot;
  assign beat_write = wr_valid && (fill_valid || alloc);
  assign cell_done  = beat_write && (fill_beat == 3'd7);

  assign order_pop  = fill_valid && cell_done && (order_count != '0);
  assign order_push = alloc && fill_valid && !(cell_done && (order_count == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_slot  <= '0;
      fill_beat  <= '0;
    end else begin
      if (beat_write) begin
        fill_beat <= fill_beat + 3'd1;
      end

      if (!fill_valid) begin
        fill_valid <= alloc;
        fill_slot  <= alloc_slot;
      end else if (cell_done) begin
        if (order_count != '0) begin
          fill_slot <= order_slot[order_head];
        end else begin
          fill_valid <= alloc;
          fill_slot  <= alloc_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 4'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 4'd1;
      end
      order_count <= order_count + 5'(order_push) - 5'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_slot[order_tail] <= alloc_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full  <= '0;
      free_pulse <= 1'b0;
    end else begin
      if (cell_done) begin
        slot_full[write_slot] <= 1'b1;
      end
      if (free_en) begin
        slot_full[free_slot] <= 1'b0;
      end
      free_pulse <= free_en;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // Lane n holds bits 64n+63 to 64n of every beat, at address slot*8+beat.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hbmc_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr ({rd_slot, rd_beat}),
      .rd_data (rd_data[64*lane +: 64]),
      .wr_en   (beat_write),
      .wr_addr ({write_slot, fill_beat}),
      .wr_data (wr_data[64*lane +: 64]),
      .wr_mask ({64{1'b1}})
    );
  end

endmodule
