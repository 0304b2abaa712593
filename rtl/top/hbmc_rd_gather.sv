// ============================================================================
// hbmc_rd_gather.sv
// Read requests, cell order and read port gather
// ============================================================================

module hbmc_rd_gather
  import hbmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               tm_rreq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PTR_BITS-1:0]                tm_rreq_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               tm_rreq_ready,

  output logic                               rd_req_valid,
  output logic [1:0]                         rd_req_slice,
  output logic [3:0]                         rd_req_bank,
  output logic [ROW_BITS-1:0]                rd_req_row,
  output logic [CELL_BITS-1:0]               rd_req_cell,
  input  logic                               rd_req_ready,

  input  logic [NUM_SLICES-1:0]              xb_rd_valid,
  input  logic [NUM_SLICES-1:0]              xb_rd_slot,
  input  logic [NUM_SLICES*BEAT_BITS-1:0]    xb_rd_data,
  output logic [2*NUM_SLICES-1:0]            xb_rd_free,

  output logic                               tm_rd0_valid,
  output logic [BEAT_BITS-1:0]               tm_rd0_data,
  output logic                               tm_rd0_last,
  input  logic                               tm_rd0_ready,

  output logic                               tm_rd1_valid,
  output logic [BEAT_BITS-1:0]               tm_rd1_data,
  output logic                               tm_rd1_last,
  input  logic                               tm_rd1_ready,

  output logic                               evt_rreq,
  output logic [1:0]                         evt_rd_cell
);

  localparam int PORTS       = 2;
  localparam int SLOTS       = 2 * NUM_SLICES;
  localparam int ORDER_DEPTH = 128;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);
  localparam int HELD_BITS   = PTR_CELL_LSB + CELL_BITS;

  // ==========================================================================
  // Read request holding register
  // ==========================================================================
  logic                       request_full;
  logic                       request_ready_q;
  logic [HELD_BITS-1:0]       request_ptr;
  logic [1:0]                 request_slice;
  logic                       request_clk;
  logic                       request_push;
  logic                       request_accept;
  logic                       request_full_next;
  logic                       order_room;

  assign request_push      = tm_rreq_valid & request_ready_q;
  assign request_accept    = rd_req_valid & rd_req_ready;
  assign request_full_next = (request_full & ~request_accept) | request_push;

  hbmc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_ready_q),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  // request_slice is a copy of the slice field that feeds only the order
  // FIFO, so the request port keeps a light load. It must not be merged in
  // synthesis.
  always_ff @(posedge request_clk) begin
    request_ptr   <= tm_rreq_ptr[HELD_BITS-1:0];
    request_slice <= tm_rreq_ptr[PTR_PC_LSB +: 2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_full    <= 1'b0;
      request_ready_q <= 1'b0;
      evt_rreq        <= 1'b0;
    end else begin
      request_full    <= request_full_next;
      request_ready_q <= ~request_full_next;
      evt_rreq        <= request_accept;
    end
  end

  assign tm_rreq_ready = request_ready_q;
  assign rd_req_valid  = request_full & order_room;
  assign rd_req_slice  = request_ptr[PTR_PC_LSB +: 2];
  assign rd_req_bank   = {request_ptr[PTR_BG_LSB +: 2], request_ptr[PTR_BANK_LSB +: 2]};
  assign rd_req_row    = request_ptr[PTR_ROW_LSB +: ROW_BITS];
  assign rd_req_cell   = request_ptr[PTR_CELL_LSB +: CELL_BITS];

  // ==========================================================================
  // Order FIFO
  // ==========================================================================
  // The room flag is registered from the count one cycle old, so it keeps
  // two entries in hand.
  logic [1:0]                 order_slice [ORDER_DEPTH];
  logic [ORDER_BITS:0]        order_write_index;
  logic [ORDER_BITS:0]        order_read_index;
  logic [ORDER_BITS:0]        order_used;
  logic                       order_any;
  logic                       order_pop;
  logic [1:0]                 order_head;

  assign order_head = order_slice[order_read_index[ORDER_BITS-1:0]];
  assign order_used = order_write_index - order_read_index;
  assign order_any  = (order_write_index != order_read_index);

  always_ff @(posedge clk) begin
    if (request_accept) begin
      order_slice[order_write_index[ORDER_BITS-1:0]] <= request_slice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_index <= '0;
      order_read_index  <= '0;
      order_room        <= 1'b0;
    end else begin
      if (request_accept) begin
        order_write_index <= order_write_index + 1'b1;
      end
      if (order_pop) begin
        order_read_index <= order_read_index + 1'b1;
      end
      order_room <= (order_used < (ORDER_BITS+1)'(ORDER_DEPTH - 2));
    end
  end

  // ==========================================================================
  // Slice read pipeline, two stages
  // ==========================================================================
  // The kit's flip-flops have only an inverted output. Stage 2 and the port
  // registers hold the complement, so the slot and port data need no
  // inverter per bit.
  logic [NUM_SLICES-1:0]      stage_1_valid;
  logic [NUM_SLICES-1:0]      stage_1_slot;
  logic [NUM_SLICES-1:0]      stage_2_valid;
  logic [NUM_SLICES-1:0]      stage_2_slot;
  logic [BEAT_BITS-1:0]       stage_2_data [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_stage
    logic                 stage_1_clk;
    logic                 stage_2_clk;
    logic [BEAT_BITS-1:0] stage_1_q;
    logic [BEAT_BITS-1:0] stage_2_n_q;

    hbmc_clock_gate u_stage_1_gate (
      .clk       (clk),
      .enable    (xb_rd_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_1_clk)
    );

    hbmc_clock_gate u_stage_2_gate (
      .clk       (clk),
      .enable    (stage_1_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_2_clk)
    );

    always_ff @(posedge stage_1_clk) begin
      stage_1_q <= xb_rd_data[s*BEAT_BITS +: BEAT_BITS];
    end

    always_ff @(posedge stage_2_clk) begin
      stage_2_n_q <= ~stage_1_q;
    end

    assign stage_2_data[s] = ~stage_2_n_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_valid <= '0;
      stage_2_valid <= '0;
    end else begin
      stage_1_valid <= xb_rd_valid;
      stage_2_valid <= stage_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_1_slot <= xb_rd_slot;
    stage_2_slot <= stage_1_slot;
  end

  // ==========================================================================
  // Gather slots
  // ==========================================================================
  // Slot 2s+t holds cell parity t of slice s. Beats are written and read in
  // order, so each slot keeps a one-hot write and read position and a valid
  // bit per beat. The data selects (read_select, cell_select) are copies of
  // the control positions, so the 256-bit mux loads stay off the control
  // paths. They must not be merged in synthesis.
  logic [SLOTS-1:0]           slot_read;
  logic [SLOTS-1:0]           slot_available;
  logic [SLOTS-1:0]           slot_first;
  logic [SLOTS-1:0]           slot_last;
  logic [BEAT_BITS-1:0]       slot_head [SLOTS];

  for (genvar t = 0; t < SLOTS; t++) begin : g_slot
    logic                 slot_write;
    logic [BEATS-1:0]     write_position;
    logic [BEATS-1:0]     read_position;
    logic [BEATS-1:0]     read_select;
    logic [BEATS-1:0]     beat_valid;
    logic [BEATS-1:0]     beat_valid_next;
    logic [BEAT_BITS-1:0] beat_data [BEATS];
    logic [BEAT_BITS-1:0] head;

    assign slot_write = stage_2_valid[t/2] & (stage_2_slot[t/2] == 1'(t));

    // Beat registers
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat_q;

      hbmc_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (slot_write & write_position[b]),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= stage_2_data[t/2];
      end

      assign beat_data[b] = beat_q;
    end

    // Head beat
    always_comb begin
      head = '0;
      for (int b = 0; b < BEATS; b++) begin
        head = head | (beat_data[b] & {BEAT_BITS{read_select[b]}});
      end
    end

    always_comb begin
      beat_valid_next = beat_valid;
      if (slot_read[t]) begin
        beat_valid_next = beat_valid_next & ~read_position;
      end
      if (slot_write) begin
        beat_valid_next = beat_valid_next | write_position;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_position <= BEATS'(1);
        read_position  <= BEATS'(1);
        read_select    <= BEATS'(1);
        beat_valid     <= '0;
        xb_rd_free[t]  <= 1'b0;
      end else begin
        if (slot_write) begin
          write_position <= {write_position[BEATS-2:0], write_position[BEATS-1]};
        end
        if (slot_read[t]) begin
          read_position <= {read_position[BEATS-2:0], read_position[BEATS-1]};
          read_select   <= {read_select[BEATS-2:0], read_select[BEATS-1]};
        end
        beat_valid    <= beat_valid_next;
        xb_rd_free[t] <= slot_read[t] & read_position[BEATS-1];
      end
    end

    assign slot_available[t] = |(beat_valid & read_position);
    assign slot_first[t]     = read_position[0];
    assign slot_last[t]      = read_position[BEATS-1];
    assign slot_head[t]      = head;
  end

  // ==========================================================================
  // Cell order across the ports
  // ==========================================================================
  // Each port prefetches its next cell from the FIFO, and the ports move on
  // to their next cells strictly in turn. The two current cells are then
  // always consecutive and never share a slot.
  //
  // A port takes the first beat of its cell only after the TM has accepted
  // the first beat of the cell before it. The output buffer holds two beats,
  // so a port on cell n has already sent the first beat of cell n-2, and the
  // parity of accepted first beats (sent_turn) is enough to decide.
  logic [NUM_SLICES-1:0]      slice_parity;
  logic                       prefetch_turn;
  logic                       advance_turn;
  logic                       sent_turn;

  logic [PORTS-1:0]           cell_valid;
  logic [SLOTS-1:0]           cell_slot [PORTS];
  logic [SLOTS-1:0]           cell_select [PORTS];
  logic [PORTS-1:0]           next_valid;
  logic [SLOTS-1:0]           next_slot [PORTS];
  logic [PORTS-1:0]           prefetch;
  logic [PORTS-1:0]           advance;
  logic [PORTS-1:0]           push;
  logic [PORTS-1:0]           push_last;
  logic [PORTS-1:0]           sent_first;
  logic [SLOTS-1:0]           head_slot;

  logic [BEAT_BITS-1:0]       read_data [PORTS];

  logic [PORTS-1:0]           out_valid;
  logic [PORTS-1:0]           out_last;
  logic [PORTS-1:0]           out_first;
  logic [BEAT_BITS-1:0]       out_data [PORTS];
  logic [PORTS-1:0]           port_ready;

  assign port_ready = {tm_rd1_ready, tm_rd0_ready};

  always_comb begin
    head_slot = '0;
    head_slot[{order_head, slice_parity[order_head]}] = 1'b1;
  end

  assign order_pop = |prefetch;

  always_comb begin
    slot_read = '0;
    for (int p = 0; p < PORTS; p++) begin
      slot_read = slot_read | (cell_slot[p] & {SLOTS{push[p]}});
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                 cell_available;
    logic                 cell_first;
    logic                 cell_last;
    logic                 start_allowed;
    logic [BEAT_BITS-1:0] read_bus;

    logic                 skid_valid;
    logic                 skid_select;
    logic                 skid_last;
    logic                 skid_first;
    logic [BEAT_BITS-1:0] skid_n_q;
    logic [BEAT_BITS-1:0] out_n_q;
    logic                 out_last_q;
    logic                 out_first_q;
    logic                 out_take;
    logic                 skid_clk;
    logic                 out_clk;

    // ------------------------------------------------------------------------
    // Slot read
    // ------------------------------------------------------------------------
    assign cell_available = |(cell_slot[p] & slot_available);
    assign cell_first     = |(cell_slot[p] & slot_first);
    assign cell_last      = |(cell_slot[p] & slot_last);
    assign start_allowed  = (sent_turn == 1'(p));

    assign push[p]      = cell_valid[p] & cell_available & ~skid_valid & (~cell_first | start_allowed);
    assign push_last[p] = push[p] & cell_last;

    always_comb begin
      read_bus = '0;
      for (int t = 0; t < SLOTS; t++) begin
        read_bus = read_bus | (slot_head[t] & {BEAT_BITS{cell_select[p][t]}});
      end
    end

    assign read_data[p] = read_bus;

    // ------------------------------------------------------------------------
    // Current and next cell
    // ------------------------------------------------------------------------
    assign prefetch[p] = ~next_valid[p] & (prefetch_turn == 1'(p)) & order_any;
    assign advance[p]  = next_valid[p] & (advance_turn == 1'(p)) & (~cell_valid[p] | push_last[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid[p] <= 1'b0;
      end else if (prefetch[p]) begin
        next_valid[p] <= 1'b1;
      end else if (advance[p]) begin
        next_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (prefetch[p]) begin
        next_slot[p] <= head_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cell_valid[p] <= 1'b0;
      end else if (advance[p]) begin
        cell_valid[p] <= 1'b1;
      end else if (push_last[p]) begin
        cell_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cell_slot[p]   <= '0;
        cell_select[p] <= '0;
      end else if (advance[p]) begin
        cell_slot[p]   <= next_slot[p];
        cell_select[p] <= next_slot[p];
      end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------
    // The TM ready only enables the port register and picks the skid entry,
    // because it arrives late in the cycle. skid_select is a copy of
    // skid_valid for the 256-bit mux and must not be merged in synthesis.
    assign out_take = ~out_valid[p] | port_ready[p];

    hbmc_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (~skid_valid),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    hbmc_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_take),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_n_q   <= ~read_data[p];
      skid_last  <= cell_last;
      skid_first <= cell_first;
    end

    always_ff @(posedge out_clk) begin
      out_n_q     <= skid_select ? skid_n_q : ~read_data[p];
      out_last_q  <= skid_valid ? skid_last : cell_last;
      out_first_q <= skid_valid ? skid_first : cell_first;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[p]   <= 1'b0;
        skid_valid     <= 1'b0;
        skid_select    <= 1'b0;
        evt_rd_cell[p] <= 1'b0;
      end else begin
        if (out_take) begin
          out_valid[p] <= skid_valid | push[p];
          skid_valid   <= 1'b0;
          skid_select  <= 1'b0;
        end else if (push[p]) begin
          skid_valid   <= 1'b1;
          skid_select  <= 1'b1;
        end
        evt_rd_cell[p] <= out_valid[p] & port_ready[p] & out_last[p];
      end
    end

    assign out_data[p]   = ~out_n_q;
    assign out_last[p]   = out_last_q;
    assign out_first[p]  = out_first_q;
    assign sent_first[p] = out_valid[p] & port_ready[p] & out_first[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_parity  <= '0;
      prefetch_turn <= 1'b0;
      advance_turn  <= 1'b0;
      sent_turn     <= 1'b0;
    end else begin
      if (order_pop) begin
        slice_parity[order_head] <= ~slice_parity[order_head];
      end
      prefetch_turn <= prefetch_turn ^ order_pop;
      advance_turn  <= advance_turn ^ (|advance);
      sent_turn     <= sent_turn ^ (|sent_first);
    end
  end

  assign tm_rd0_valid = out_valid[0];
  assign tm_rd0_data  = out_data[0];
  assign tm_rd0_last  = out_last[0];
  assign tm_rd1_valid = out_valid[1];
  assign tm_rd1_data  = out_data[1];
  assign tm_rd1_last  = out_last[1];

endmodule
