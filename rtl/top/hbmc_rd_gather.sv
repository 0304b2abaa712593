// ============================================================================
// hbmc_rd_gather.sv
// Read requests, landing buffers and read ports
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
  input  logic [NUM_SLICES*BEAT_BITS-1:0]    xb_rd_data,
  input  logic [NUM_SLICES-1:0]              xb_rd_odd,
  input  logic [NUM_SLICES*(TAG_BITS-2)-1:0] xb_rd_tag,
  input  logic [NUM_SLICES-1:0]              xb_rd_due,
  input  logic [NUM_SLICES-1:0]              xb_rd_complete,
  output logic [NUM_SLICES-1:0]              xb_rd_credit,

  output logic                               tm_rd0_valid,
  output logic [BEAT_BITS-1:0]               tm_rd0_data,
  output logic                               tm_rd0_last,
  output logic [TAG_BITS-1:0]                tm_rd0_ptr,
  input  logic                               tm_rd0_ready,

  output logic                               tm_rd1_valid,
  output logic [BEAT_BITS-1:0]               tm_rd1_data,
  output logic                               tm_rd1_last,
  output logic [TAG_BITS-1:0]                tm_rd1_ptr,
  input  logic                               tm_rd1_ready,

  output logic                               evt_rreq,
  output logic [1:0]                         evt_rd_cell
);

  localparam int PORTS      = 2;
  localparam int AGE_BITS   = 9;
  localparam int SLICE_TAG  = TAG_BITS - 2;
  localparam int AGE_DEPTH  = READ_CREDITS + READ_QUEUE;

  // ==========================================================================
  // Read request holding register
  // ==========================================================================
  logic                       request_full;
  logic                       request_ready_q;
  logic [TAG_BITS-1:0]        request_ptr;
  logic                       request_clk;
  logic                       request_push;
  logic                       request_accept;
  logic                       request_full_next;
  logic [AGE_BITS-1:0]        request_age;

  assign request_push      = tm_rreq_valid & request_ready_q;
  assign request_accept    = rd_req_valid & rd_req_ready;
  assign request_full_next = (request_full & ~request_accept) | request_push;

  hbmc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_ready_q),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_ptr <= tm_rreq_ptr[TAG_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_full    <= 1'b0;
      request_ready_q <= 1'b0;
      request_age     <= '0;
      evt_rreq        <= 1'b0;
    end else begin
      request_full    <= request_full_next;
      request_ready_q <= ~request_full_next;
      request_age     <= request_age + AGE_BITS'(request_accept);
      evt_rreq        <= request_push;
    end
  end

  assign tm_rreq_ready = request_ready_q;
  assign rd_req_valid  = request_full;
  assign rd_req_slice  = request_ptr[PTR_PC_LSB +: 2];
  assign rd_req_bank   = {request_ptr[PTR_BG_LSB +: 2], request_ptr[PTR_BANK_LSB +: 2]};
  assign rd_req_row    = request_ptr[PTR_ROW_LSB +: ROW_BITS];
  assign rd_req_cell   = request_ptr[PTR_CELL_LSB +: CELL_BITS];

  // ==========================================================================
  // Request ages of each slice
  // ==========================================================================
  // A slice returns its cells in the order of its requests, so a FIFO per
  // slice gives each cell its age. It holds every read of the slice that has
  // not started on its port: at most the read queue and the read credits.
  // The oldest entry is kept in registers so that the port choice reads
  // flops.
  logic [NUM_SLICES-1:0]      age_pop;
  logic [NUM_SLICES-1:0]      head_valid;
  logic [AGE_BITS-1:0]        head_age [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_age
    localparam int INDEX_BITS = $clog2(AGE_DEPTH);

    logic [AGE_BITS-1:0]      entry [AGE_DEPTH];
    logic [INDEX_BITS-1:0]    write_index;
    logic [INDEX_BITS-1:0]    read_index;
    logic [INDEX_BITS:0]      count;
    logic                     push;
    logic                     head_load;
    logic                     store;
    logic                     load;

    assign push      = request_accept & (rd_req_slice == 2'(s));
    assign head_load = ~head_valid[s] | age_pop[s];
    assign load      = head_load & (count != '0);
    assign store     = push & ~(head_load & (count == '0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
        write_index   <= '0;
        read_index    <= '0;
        count         <= '0;
      end else begin
        if (head_load) begin
          head_valid[s] <= (count != '0) | push;
        end
        if (store) begin
          write_index <= (write_index == INDEX_BITS'(AGE_DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        if (load) begin
          read_index <= (read_index == INDEX_BITS'(AGE_DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
        count <= count + (INDEX_BITS+1)'(store) - (INDEX_BITS+1)'(load);
      end
    end

    always_ff @(posedge clk) begin
      if (head_load) begin
        head_age[s] <= (count != '0) ? entry[read_index] : request_age;
      end
    end

    always_ff @(posedge clk) begin
      if (store) begin
        entry[write_index] <= request_age;
      end
    end
  end

  // ==========================================================================
  // Slice read pipeline, two stages
  // ==========================================================================
  // The head status moves with the beats, so the port choice sees it in step
  // with the landed beats. The kit's flip-flops have only an inverted
  // output, so stage 2 and the landing entries hold the complement.
  logic [NUM_SLICES-1:0]      stage_1_valid;
  logic [NUM_SLICES-1:0]      stage_2_valid;
  logic [NUM_SLICES-1:0]      stage_1_odd;
  logic [NUM_SLICES-1:0]      stage_2_odd;
  logic [NUM_SLICES-1:0]      stage_1_due;
  logic [NUM_SLICES-1:0]      stage_2_due;
  logic [NUM_SLICES-1:0]      stage_1_complete;
  logic [NUM_SLICES-1:0]      stage_2_complete;
  logic [SLICE_TAG-1:0]       stage_1_tag [NUM_SLICES];
  logic [SLICE_TAG-1:0]       stage_2_tag [NUM_SLICES];
  logic [BEAT_BITS-1:0]       stage_2_data_n [NUM_SLICES];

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

    assign stage_2_data_n[s] = stage_2_n_q;

    always_ff @(posedge clk) begin
      stage_1_tag[s] <= xb_rd_tag[s*SLICE_TAG +: SLICE_TAG];
      stage_2_tag[s] <= stage_1_tag[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1_valid    <= '0;
      stage_2_valid    <= '0;
      stage_1_odd      <= '0;
      stage_2_odd      <= '0;
      stage_1_due      <= '0;
      stage_2_due      <= '0;
      stage_1_complete <= '0;
      stage_2_complete <= '0;
    end else begin
      stage_1_valid    <= xb_rd_valid;
      stage_2_valid    <= stage_1_valid;
      stage_1_odd      <= xb_rd_odd;
      stage_2_odd      <= stage_1_odd;
      stage_1_due      <= xb_rd_due;
      stage_2_due      <= stage_1_due;
      stage_1_complete <= xb_rd_complete;
      stage_2_complete <= stage_1_complete;
    end
  end

  // ==========================================================================
  // Landing buffers
  // ==========================================================================
  // Each slice has LAND_DEPTH entries, one per landing credit, which covers
  // the credit's round trip at one beat a cycle. Entries are written and
  // read in order with a one-hot write and read position. The data select
  // (read_select) is a copy of the read position, so the 256-bit mux load
  // stays off the control paths. It must not be merged in synthesis. The
  // entries hold the true data and the port registers the complement again.
  logic [NUM_SLICES-1:0]      land_take;
  logic [NUM_SLICES-1:0]      land_any;
  logic [NUM_SLICES-1:0]      land_last;
  logic [BEAT_BITS-1:0]       land_head [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_land
    logic [LAND_DEPTH-1:0] write_position;
    logic [LAND_DEPTH-1:0] read_position;
    logic [LAND_DEPTH-1:0] read_select;
    logic [LAND_DEPTH-1:0] entry_valid;
    logic [LAND_DEPTH-1:0] entry_last;
    logic [BEAT_BITS-1:0]  entry [LAND_DEPTH];
    logic [BEAT_BITS-1:0]  head;
    logic [2:0]            write_beat;

    for (genvar e = 0; e < LAND_DEPTH; e++) begin : g_entry
      logic                 entry_clk;
      logic [BEAT_BITS-1:0] entry_q;

      hbmc_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (stage_2_valid[s] & write_position[e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic                 last_q;

      always_ff @(posedge entry_clk) begin
        entry_q <= ~stage_2_data_n[s];
        last_q  <= (write_beat == 3'd7);
      end

      assign entry[e]      = entry_q;
      assign entry_last[e] = last_q;
    end

    always_comb begin
      head = '0;
      for (int e = 0; e < LAND_DEPTH; e++) begin
        head = head | (entry[e] & {BEAT_BITS{read_select[e]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_position  <= LAND_DEPTH'(1);
        read_position   <= LAND_DEPTH'(1);
        read_select     <= LAND_DEPTH'(1);
        entry_valid     <= '0;
        write_beat      <= '0;
        xb_rd_credit[s] <= 1'b0;
      end else begin
        if (stage_2_valid[s]) begin
          write_position <= {write_position[LAND_DEPTH-2:0], write_position[LAND_DEPTH-1]};
          write_beat     <= write_beat + 3'd1;
        end
        if (land_take[s]) begin
          read_position <= {read_position[LAND_DEPTH-2:0], read_position[LAND_DEPTH-1]};
          read_select   <= {read_select[LAND_DEPTH-2:0], read_select[LAND_DEPTH-1]};
        end
        entry_valid <= (entry_valid & ~(read_position & {LAND_DEPTH{land_take[s]}}))
                       | (write_position & {LAND_DEPTH{stage_2_valid[s]}});
        xb_rd_credit[s] <= land_take[s];
      end
    end

    assign land_any[s]    = |(entry_valid & read_position);
    assign land_last[s]   = |(entry_last & read_position);
    assign land_head[s]   = head;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  // Port p serves slices 2p and 2p+1, one cell at a time. A free port takes
  // the older of the two slices' next cells once its beat 0 has landed. The
  // younger one may go first only when all its beats have arrived and the
  // older one's data is not yet due, so that it leaves the port before the
  // older one's beat 0 can land.
  //
  // The status bits and the pointer describe the slice's head cell. When
  // their parity is not that of the next cell, the slice has already sent
  // that cell whole. A cell starts only after the last beat of the cell
  // ahead has left its landing entry, and a slice cannot send a whole cell
  // ahead of its port with seven credits, so at the start the pointer is
  // always the starting cell's.
  logic [NUM_SLICES-1:0]      next_odd;
  logic [NUM_SLICES-1:0]      next_due;
  logic [NUM_SLICES-1:0]      next_complete;
  logic [PORTS-1:0]           port_ready;
  logic [PORTS-1:0]           out_valid;
  logic [PORTS-1:0]           out_last;
  logic [BEAT_BITS-1:0]       out_data [PORTS];
  logic [TAG_BITS-1:0]        out_tag [PORTS];

  assign port_ready = {tm_rd1_ready, tm_rd0_ready};

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      next_due[s]      = (stage_2_odd[s] != next_odd[s]) | stage_2_due[s];
      next_complete[s] = (stage_2_odd[s] != next_odd[s]) | stage_2_complete[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_odd <= '0;
    end else begin
      next_odd <= next_odd ^ age_pop;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int A = 2 * p;
    localparam int B = 2 * p + 1;

    logic                 cell_valid;
    logic                 cell_slice;
    logic [SLICE_TAG-1:0] cell_tag;
    logic                 a_older;
    logic                 older;
    logic                 older_ready;
    logic                 younger_ready;
    logic                 younger_ok;
    logic                 start;
    logic                 start_slice;
    logic                 take_slice;
    logic                 beat_there;
    logic                 push;
    logic                 push_last;
    logic [BEAT_BITS-1:0] push_data;
    logic [TAG_BITS-1:0]  push_tag;

    logic                 skid_valid;
    logic                 skid_select;
    logic                 skid_last;
    logic [TAG_BITS-1:0]  skid_tag;
    logic [BEAT_BITS-1:0] skid_n_q;
    logic [BEAT_BITS-1:0] out_n_q;
    logic                 out_last_q;
    logic [TAG_BITS-1:0]  out_tag_q;
    logic                 out_take;
    logic                 skid_clk;
    logic                 out_clk;

    // ------------------------------------------------------------------------
    // Next cell
    // ------------------------------------------------------------------------
    logic [AGE_BITS-1:0]  age_gap;

    // Ages are request numbers modulo 2^AGE_BITS, and no two outstanding
    // cells are half that range apart.
    assign age_gap = head_age[B] - head_age[A];
    assign a_older = head_valid[A] & (~head_valid[B] | ~age_gap[AGE_BITS-1]);
    assign older   = ~a_older;

    assign older_ready   = older ? (head_valid[B] & land_any[B]) : (head_valid[A] & land_any[A]);
    assign younger_ready = older ? (head_valid[A] & land_any[A]) : (head_valid[B] & land_any[B]);
    assign younger_ok    = older ? (next_complete[A] & ~(head_valid[B] & next_due[B]))
                                 : (next_complete[B] & ~(head_valid[A] & next_due[A]));

    assign start       = ~cell_valid & ~skid_valid & (older_ready | (younger_ready & younger_ok));
    assign start_slice = older_ready ? older : ~older;

    // ------------------------------------------------------------------------
    // Landing buffer read
    // ------------------------------------------------------------------------
    assign take_slice = cell_valid ? cell_slice : start_slice;
    assign beat_there = take_slice ? land_any[B] : land_any[A];
    assign push       = start | (cell_valid & beat_there & ~skid_valid);
    assign push_last  = push & (take_slice ? land_last[B] : land_last[A]);
    assign push_data  = take_slice ? land_head[B] : land_head[A];
    assign push_tag   = cell_valid ? {cell_tag, 1'(p), cell_slice}
                                   : {(start_slice ? stage_2_tag[B] : stage_2_tag[A]), 1'(p), start_slice};

    assign land_take[A] = push & ~take_slice;
    assign land_take[B] = push & take_slice;
    assign age_pop[A]   = start & ~start_slice;
    assign age_pop[B]   = start & start_slice;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cell_valid <= 1'b0;
      end else if (push) begin
        cell_valid <= ~push_last;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        cell_slice <= start_slice;
        cell_tag   <= start_slice ? stage_2_tag[B] : stage_2_tag[A];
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
      skid_n_q  <= ~push_data;
      skid_last <= push_last;
      skid_tag  <= push_tag;
    end

    always_ff @(posedge out_clk) begin
      out_n_q    <= skid_select ? skid_n_q : ~push_data;
      out_last_q <= skid_valid ? skid_last : push_last;
      out_tag_q  <= skid_valid ? skid_tag : push_tag;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[p]   <= 1'b0;
        skid_valid     <= 1'b0;
        skid_select    <= 1'b0;
        evt_rd_cell[p] <= 1'b0;
      end else begin
        if (out_take) begin
          out_valid[p] <= skid_valid | push;
          skid_valid   <= 1'b0;
          skid_select  <= 1'b0;
        end else if (push) begin
          skid_valid   <= 1'b1;
          skid_select  <= 1'b1;
        end
        evt_rd_cell[p] <= out_valid[p] & port_ready[p] & out_last[p];
      end
    end

    assign out_data[p] = ~out_n_q;
    assign out_last[p] = out_last_q;
    assign out_tag[p]  = out_tag_q;
  end

  assign tm_rd0_valid = out_valid[0];
  assign tm_rd0_data  = out_data[0];
  assign tm_rd0_last  = out_last[0];
  assign tm_rd0_ptr   = out_tag[0];
  assign tm_rd1_valid = out_valid[1];
  assign tm_rd1_data  = out_data[1];
  assign tm_rd1_last  = out_last[1];
  assign tm_rd1_ptr   = out_tag[1];

endmodule
