// ============================================================================
// hbmc_alloc.sv
// Cell striping allocator and recycle holding register
// ============================================================================

module hbmc_alloc #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1:0]    head_valid,
  input  logic [1:0]    head_sop,
  input  logic [3:0]    slice_busy,
  output logic [1:0]    grant,
  output logic [3:0]    grant_slice,

  output logic          tm_wr0_ptr_valid,
  output logic [31:0]   tm_wr0_ptr,
  output logic          tm_wr1_ptr_valid,
  output logic [31:0]   tm_wr1_ptr,

  input  logic          tm_rcy_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   tm_rcy_ptr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          tm_rcy_ready,

  input  logic [63:0]   bank_credit_ok,
  input  logic [191:0]  bank_occupancy,
  input  logic [3:0]    wbuf_credit_ok,
  input  logic [3:0]    wbuf_spare,

  output logic [63:0]   credit_wait,

  output logic [3:0]    wr_req_valid,
  output logic [15:0]   wr_req_bank,
  output logic [59:0]   wr_req_row,
  output logic [7:0]    wr_req_cell,

  output logic [1:0]    evt_wr_alloc,
  output logic          evt_rcy,

  output logic [3:0]    list_push_valid,
  output logic [3:0]    list_push_bank,
  output logic [16:0]   list_push_entry,
  output logic [3:0]    list_pop_valid,
  output logic [15:0]   list_pop_bank,
  input  logic [63:0]   list_head_valid,
  input  logic [1087:0] list_head_entry,
  input  logic [63:0]   list_full
);

  localparam int SLICES     = hbmc_pkg::NUM_SLICES;
  localparam int BANKS      = hbmc_pkg::NUM_BANKS;
  localparam int ROW_BITS   = hbmc_pkg::ROW_BITS;
  localparam int ENTRY_BITS = hbmc_pkg::ROW_BITS + hbmc_pkg::CELL_BITS;
  localparam int ROW_LSB    = hbmc_pkg::PTR_ROW_LSB;
  localparam int PTR_USED   = ROW_LSB + ENTRY_BITS;
  localparam int LEVELS     = QUEUE_DEPTH + 1;

  // --------------------------------------------------------------------------
  // Recycle holding register
  // --------------------------------------------------------------------------
  logic                 rcy_valid_q;
  logic                 rcy_ready_q;
  logic [PTR_USED-1:0]  rcy_ptr_q;
  logic [63:0]          rcy_bank_q;
  logic                 rcy_accept;
  logic                 rcy_blocked;
  logic                 rcy_push;
  logic                 rcy_valid_next;

  assign rcy_accept     = tm_rcy_valid && rcy_ready_q;
  assign rcy_blocked    = |(rcy_bank_q & list_full);
  assign rcy_push       = rcy_valid_q && !rcy_blocked;
  assign rcy_valid_next = rcy_accept || (rcy_valid_q && rcy_blocked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcy_valid_q <= 1'b0;
      rcy_ready_q <= 1'b0;
      rcy_ptr_q   <= '0;
      rcy_bank_q  <= '0;
      evt_rcy     <= 1'b0;
    end else begin
      rcy_valid_q <= rcy_valid_next;
      rcy_ready_q <= !rcy_valid_next;
      evt_rcy     <= rcy_accept;
      if (rcy_accept) begin
        rcy_ptr_q  <= tm_rcy_ptr[PTR_USED-1:0];
        rcy_bank_q <= 64'd1 << {tm_rcy_ptr[1:0], tm_rcy_ptr[3:2], tm_rcy_ptr[5:4]};
      end
    end
  end

  assign tm_rcy_ready    = rcy_ready_q;
  assign list_push_bank  = {rcy_ptr_q[3:2], rcy_ptr_q[5:4]};
  assign list_push_entry = rcy_ptr_q[PTR_USED-1:ROW_LSB];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      list_push_valid[s] = rcy_push && (rcy_ptr_q[1:0] == 2'(s));
    end
  end

  // --------------------------------------------------------------------------
  // Candidate search, two cycles ahead
  // --------------------------------------------------------------------------
  // Each slice offers one bank: a bank whose full list holds the recycle
  // register first, then the lowest queue occupancy. The first stage finds
  // the banks at the best level, the second picks one round-robin in an
  // order that alternates bank groups.
  logic [63:0]          eligible;
  logic [63:0]          recycle_wait;
  logic [SLICES-1:0]    best_valid_q;
  logic [BANKS-1:0]     best_mask_q [SLICES];
  logic [2:0]           best_level_q [SLICES];

  always_comb begin
    for (int g = 0; g < 64; g++) begin
      eligible[g]     = bank_credit_ok[g] && list_head_valid[g];
      recycle_wait[g] = rcy_valid_q && rcy_bank_q[g] && list_full[g];
    end
  end

  logic [SLICES-1:0]    level_valid;
  logic [BANKS-1:0]     level_mask [SLICES];
  logic [2:0]           level_best [SLICES];
  logic [SLICES-1:0]    recycle_slice;

  // While the recycle register waits on a full list of a slice, the slice's
  // other banks are offered only while its write buffer has two free slots.
  // Its other banks would otherwise fill the buffer, and the waiting bank's
  // credits would return only while the slice can take no cell.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      recycle_slice[s] = |recycle_wait[s*BANKS +: BANKS];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      level_mask[s] = '0;
      level_best[s] = 3'd0;
      for (int l = LEVELS - 1; l >= 0; l--) begin
        logic [BANKS-1:0] hits;

        for (int b = 0; b < BANKS; b++) begin
          if (l == 0) begin
            hits[b] = eligible[s*BANKS + b] && recycle_wait[s*BANKS + b];
          end else begin
            hits[b] = eligible[s*BANKS + b]
                   && !recycle_wait[s*BANKS + b]
                   && (!recycle_slice[s] || wbuf_spare[s])
                   && (bank_occupancy[(s*BANKS + b)*3 +: 3] == 3'(l - 1));
          end
        end
        if (|hits) begin
          level_mask[s] = hits;
          level_best[s] = 3'(l);
        end
      end
      level_valid[s] = |level_mask[s];
    end
  end

  // Banks whose returning credit a write waits for: the recycle register's
  // bank, and, while a cell waits on a write port, every bank with pointers
  // in a slice that offers none.
  logic [63:0]          credit_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_wait_q <= '0;
    end else begin
      for (int g = 0; g < 64; g++) begin
        credit_wait_q[g] <= list_head_valid[g]
                         && !bank_credit_ok[g]
                         && (recycle_wait[g] || ((|head_valid) && !level_valid[g / BANKS]));
      end
    end
  end

  assign credit_wait = credit_wait_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= '0;
      for (int s = 0; s < SLICES; s++) begin
        best_mask_q[s]  <= '0;
        best_level_q[s] <= 3'd0;
      end
    end else begin
      best_valid_q <= level_valid;
      for (int s = 0; s < SLICES; s++) begin
        best_mask_q[s]  <= level_mask[s];
        best_level_q[s] <= level_best[s];
      end
    end
  end

  // Round-robin pick
  logic [SLICES-1:0]    cand_valid_q;
  logic [3:0]           cand_bank_q [SLICES];
  logic [2:0]           cand_level_q [SLICES];
  logic [SLICES-1:0]    cand_wait_q;
  logic [BANKS-1:0]     order_above_q [SLICES];
  logic [3:0]           pick_order [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [BANKS-1:0] ordered;
      logic [BANKS-1:0] ordered_above;

      for (int k = 0; k < BANKS; k++) begin
        ordered[k] = best_mask_q[s][{k[1:0], k[3:2]}];
      end
      ordered_above = ordered & order_above_q[s];
      pick_order[s] = 4'd0;
      for (int k = BANKS - 1; k >= 0; k--) begin
        if (ordered[k]) begin
          pick_order[s] = 4'(k);
        end
      end
      if (|ordered_above) begin
        for (int k = BANKS - 1; k >= 0; k--) begin
          if (ordered_above[k]) begin
            pick_order[s] = 4'(k);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= '0;
      cand_wait_q  <= '0;
      for (int s = 0; s < SLICES; s++) begin
        cand_bank_q[s]  <= 4'd0;
        cand_level_q[s] <= 3'd0;
      end
    end else begin
      cand_valid_q <= best_valid_q;
      for (int s = 0; s < SLICES; s++) begin
        cand_bank_q[s]  <= {pick_order[s][1:0], pick_order[s][3:2]};
        cand_level_q[s] <= best_level_q[s];
        cand_wait_q[s]  <= (best_level_q[s] == 3'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slices open this cycle
  // --------------------------------------------------------------------------
  // A slice allocated in either of the two previous cycles is closed, because
  // its candidate was found before that allocation popped the head. The bank
  // credit is checked again because a read or a write may have taken the
  // last one since the search.
  logic [SLICES-1:0]    granted_q;
  logic [SLICES-1:0]    granted_before_q;
  logic [SLICES-1:0]    open;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      open[s] = cand_valid_q[s]
             && bank_credit_ok[s*BANKS + int'(cand_bank_q[s])]
             && wbuf_credit_ok[s]
             && !slice_busy[s]
             && !granted_q[s]
             && !granted_before_q[s];
    end
  end

  // --------------------------------------------------------------------------
  // Ranking per port
  // --------------------------------------------------------------------------
  // Within a packet the pseudo-channel after the previous cell's is preferred
  // over occupancy, and a waiting recycle over both. Equal keys are common, so
  // the slice that wins a tie rotates every cycle. A fixed order sent about
  // 10% fewer cells to slice 3, and the slowest slice sets the throughput.
  logic [1:0]           last_pc_q [2];
  logic [1:0]           tie_first_q;
  logic [4:0]           rank_key [2][SLICES];
  logic [SLICES-1:0]    better [2][SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_first_q <= 2'd0;
    end else begin
      tie_first_q <= tie_first_q + 2'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        logic rotate;

        rotate         = !head_sop[p] && ((last_pc_q[p] + 2'd1) == 2'(s));
        rank_key[p][s] = {!cand_wait_q[s], !rotate, cand_level_q[s]};
      end
      for (int i = 0; i < SLICES; i++) begin
        for (int j = 0; j < SLICES; j++) begin
          logic tie_win;

          tie_win = ((2'(i) - tie_first_q) < (2'(j) - tie_first_q));
          if (i != j) begin
            better[p][i][j] = (rank_key[p][i] < rank_key[p][j])
                           || ((rank_key[p][i] == rank_key[p][j]) && tie_win);
          end else begin
            better[p][i][j] = 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Choice for both ports
  // --------------------------------------------------------------------------
  logic                 first_port_q;
  logic [SLICES-1:0]    choice_first;
  logic [SLICES-1:0]    choice_second;
  logic [SLICES-1:0]    choice [2];
  logic [SLICES-1:0]    better_first [SLICES];
  logic [SLICES-1:0]    better_second [SLICES];
  logic                 head_first;
  logic                 head_second;

  always_comb begin
    head_first  = first_port_q ? head_valid[1] : head_valid[0];
    head_second = first_port_q ? head_valid[0] : head_valid[1];
    for (int i = 0; i < SLICES; i++) begin
      better_first[i]  = first_port_q ? better[1][i] : better[0][i];
      better_second[i] = first_port_q ? better[0][i] : better[1][i];
    end

    for (int i = 0; i < SLICES; i++) begin
      logic wins;

      wins = head_first && open[i];
      for (int j = 0; j < SLICES; j++) begin
        if (j != i) begin
          wins = wins && (!open[j] || better_first[i][j]);
        end
      end
      choice_first[i] = wins;
    end

    for (int i = 0; i < SLICES; i++) begin
      logic wins;

      wins = head_second && open[i] && !choice_first[i];
      for (int j = 0; j < SLICES; j++) begin
        if (j != i) begin
          wins = wins && (!open[j] || choice_first[j] || better_second[i][j]);
        end
      end
      choice_second[i] = wins;
    end

    choice[0] = first_port_q ? choice_second : choice_first;
    choice[1] = first_port_q ? choice_first : choice_second;
  end

  // --------------------------------------------------------------------------
  // Grants and write requests
  // --------------------------------------------------------------------------
  logic [1:0]            chosen_slice [2];
  logic [ENTRY_BITS-1:0] cand_entry [SLICES];
  logic [PTR_USED-1:0]   cand_ptr [SLICES];
  logic [PTR_USED-1:0]   chosen_ptr [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      chosen_slice[p] = 2'd0;
      chosen_ptr[p]   = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (choice[p][s]) begin
          chosen_slice[p] = 2'(s);
        end
      end
      grant[p]              = |choice[p];
      grant_slice[p*2 +: 2] = chosen_slice[p];
    end

    for (int s = 0; s < SLICES; s++) begin
      cand_entry[s] = list_head_entry[(s*BANKS + int'(cand_bank_q[s]))*ENTRY_BITS +: ENTRY_BITS];
      cand_ptr[s]   = {cand_entry[s], cand_bank_q[s][1:0], cand_bank_q[s][3:2], 2'(s)};

      wr_req_valid[s]                    = choice[0][s] || choice[1][s];
      wr_req_bank[s*4 +: 4]              = cand_bank_q[s];
      wr_req_row[s*ROW_BITS +: ROW_BITS] = cand_entry[s][ROW_BITS-1:0];
      wr_req_cell[s*2 +: 2]              = cand_entry[s][ENTRY_BITS-1:ROW_BITS];

      for (int p = 0; p < 2; p++) begin
        if (choice[p][s]) begin
          chosen_ptr[p] = chosen_ptr[p] | cand_ptr[s];
        end
      end
    end
  end

  assign list_pop_valid = wr_req_valid;
  assign list_pop_bank  = wr_req_bank;

  // --------------------------------------------------------------------------
  // Allocation state
  // --------------------------------------------------------------------------
  logic [1:0]           ptr_valid_q;
  logic [PTR_USED-1:0]  ptr_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q        <= '0;
      granted_before_q <= '0;
      first_port_q     <= 1'b0;
      ptr_valid_q      <= '0;
      for (int p = 0; p < 2; p++) begin
        last_pc_q[p] <= 2'd0;
        ptr_q[p]     <= '0;
      end
      for (int s = 0; s < SLICES; s++) begin
        order_above_q[s] <= '1;
      end
    end else begin
      granted_q        <= wr_req_valid;
      granted_before_q <= granted_q;
      ptr_valid_q      <= grant;
      if (&head_valid) begin
        first_port_q <= !first_port_q;
      end
      for (int p = 0; p < 2; p++) begin
        if (grant[p]) begin
          last_pc_q[p] <= chosen_slice[p];
          ptr_q[p]     <= chosen_ptr[p];
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (wr_req_valid[s]) begin
          order_above_q[s] <= ~((BANKS'(2) << {cand_bank_q[s][1:0], cand_bank_q[s][3:2]}) - BANKS'(1));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign tm_wr0_ptr_valid = ptr_valid_q[0];
  assign tm_wr0_ptr       = {{(32-PTR_USED){1'b0}}, ptr_q[0]};
  assign tm_wr1_ptr_valid = ptr_valid_q[1];
  assign tm_wr1_ptr       = {{(32-PTR_USED){1'b0}}, ptr_q[1]};
  assign evt_wr_alloc     = ptr_valid_q;

endmodule
