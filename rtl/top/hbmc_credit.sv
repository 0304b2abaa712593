// ============================================================================
// hbmc_credit.sv
// Queue credits, read request queues and request channels
// ============================================================================

module hbmc_credit #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   wr_req_valid,
  input  logic [15:0]  wr_req_bank,
  input  logic [59:0]  wr_req_row,
  input  logic [7:0]   wr_req_cell,

  input  logic         rd_req_valid,
  input  logic [1:0]   rd_req_slice,
  input  logic [3:0]   rd_req_bank,
  input  logic [14:0]  rd_req_row,
  input  logic [1:0]   rd_req_cell,
  output logic         rd_req_ready,

  input  logic [3:0]   xb_bank_free,
  input  logic [15:0]  xb_bank_free_id,
  input  logic [3:0]   xb_wbuf_free,
  input  logic [3:0]   xb_rob_free,
  input  logic [63:0]  credit_wait,

  output logic [63:0]  bank_credit_ok,
  output logic [191:0] bank_occupancy,
  output logic [3:0]   wbuf_credit_ok,
  output logic [3:0]   wbuf_spare,

  output logic [3:0]   xb_req_valid,
  output logic [3:0]   xb_req_write,
  output logic [7:0]   xb_req_bg,
  output logic [7:0]   xb_req_bank,
  output logic [59:0]  xb_req_row,
  output logic [7:0]   xb_req_cell
);

  localparam int SLICES      = hbmc_pkg::NUM_SLICES;
  localparam int BANKS       = hbmc_pkg::NUM_BANKS;
  localparam int ROW_BITS    = hbmc_pkg::ROW_BITS;
  localparam int CELL_BITS   = hbmc_pkg::CELL_BITS;
  localparam int WBUF_SLOTS  = hbmc_pkg::WBUF_SLOTS;
  localparam int READ_CREDITS = hbmc_pkg::READ_CREDITS;
  localparam int READ_DEPTH  = hbmc_pkg::READ_QUEUE;
  localparam int READ_BITS   = 4 + ROW_BITS + CELL_BITS;

  // --------------------------------------------------------------------------
  // Read request queues
  // --------------------------------------------------------------------------
  logic [READ_BITS-1:0]  read_queue_q [SLICES][READ_DEPTH];
  logic [1:0]            read_head_q [SLICES];
  logic [1:0]            read_tail_q [SLICES];
  logic [2:0]            read_count_q [SLICES];
  logic [SLICES-1:0]     read_room;
  logic [SLICES-1:0]     read_push;
  logic [SLICES-1:0]     read_send;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_room[s] = (read_count_q[s] != 3'(READ_DEPTH));
      read_push[s] = rd_req_valid && read_room[s] && (rd_req_slice == 2'(s));
    end
  end

  assign rd_req_ready = read_room[rd_req_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        read_head_q[s]  <= 2'd0;
        read_tail_q[s]  <= 2'd0;
        read_count_q[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (read_push[s]) begin
          read_tail_q[s] <= read_tail_q[s] + 2'd1;
        end
        if (read_send[s]) begin
          read_head_q[s] <= read_head_q[s] + 2'd1;
        end
        if (read_push[s] && !read_send[s]) begin
          read_count_q[s] <= read_count_q[s] + 3'd1;
        end else if (read_send[s] && !read_push[s]) begin
          read_count_q[s] <= read_count_q[s] - 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (read_push[s]) begin
        read_queue_q[s][read_tail_q[s]] <= {rd_req_bank, rd_req_row, rd_req_cell};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request channel arbiters
  // --------------------------------------------------------------------------
  // A write from the allocator always wins its slice's channel. The allocator
  // checked the bank credit and the write-buffer credit from these counters
  // in the same cycle, and a read to the slice waits, so one request at most
  // takes a credit of any counter at each edge.
  logic [3:0]            read_bank [SLICES];
  logic [ROW_BITS-1:0]   read_row [SLICES];
  logic [CELL_BITS-1:0]  read_cell [SLICES];
  logic [SLICES-1:0]     read_ready;
  logic [BANKS-1:0]      bank_ok_q [SLICES];
  logic [BANKS-1:0]      bank_kept [SLICES];
  logic [SLICES-1:0]     rob_ok_q;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      {read_bank[s], read_row[s], read_cell[s]} = read_queue_q[s][read_head_q[s]];
      read_ready[s] = (read_count_q[s] != 3'd0)
                   && bank_ok_q[s][read_bank[s]]
                   && !bank_kept[s][read_bank[s]]
                   && rob_ok_q[s];
      read_send[s]  = read_ready[s] && !wr_req_valid[s];
    end
  end

  // --------------------------------------------------------------------------
  // Credits kept for a waiting write
  // --------------------------------------------------------------------------
  // The allocator sees a returned credit two cycles after the read queue
  // does, so a read for the same bank would take every credit first. A
  // credit that returns while a write waits on its bank is kept from reads
  // for three cycles. Once a write has taken a kept credit, the next one
  // goes to a read, so both keep a share of a contended bank.
  logic [1:0]            keep_count_q [SLICES][BANKS];
  logic [BANKS-1:0]      write_turn_q [SLICES];
  logic [BANKS-1:0]      keep_start [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        keep_start[s][b] = bank_ok_q[s][b]
                        && credit_wait[s*BANKS + b]
                        && !write_turn_q[s][b];
        bank_kept[s][b]  = keep_start[s][b] || (keep_count_q[s][b] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          keep_count_q[s][b] <= 2'd0;
        end
        write_turn_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          logic write_taken;

          write_taken = wr_req_valid[s] && (wr_req_bank[s*4 +: 4] == 4'(b));
          if (write_taken) begin
            keep_count_q[s][b] <= 2'd0;
          end else if (keep_start[s][b]) begin
            keep_count_q[s][b] <= 2'd2;
          end else if (keep_count_q[s][b] != 2'd0) begin
            keep_count_q[s][b] <= keep_count_q[s][b] - 2'd1;
          end

          if (write_taken && bank_kept[s][b]) begin
            write_turn_q[s][b] <= 1'b1;
          end else if (read_send[s] && (read_bank[s] == 4'(b))) begin
            write_turn_q[s][b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_req_valid <= '0;
      xb_req_write <= '0;
      xb_req_bg    <= '0;
      xb_req_bank  <= '0;
      xb_req_row   <= '0;
      xb_req_cell  <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        xb_req_valid[s] <= wr_req_valid[s] || read_send[s];
        if (wr_req_valid[s]) begin
          xb_req_write[s]                    <= 1'b1;
          xb_req_bg[s*2 +: 2]                <= wr_req_bank[s*4+2 +: 2];
          xb_req_bank[s*2 +: 2]              <= wr_req_bank[s*4 +: 2];
          xb_req_row[s*ROW_BITS +: ROW_BITS] <= wr_req_row[s*ROW_BITS +: ROW_BITS];
          xb_req_cell[s*2 +: 2]              <= wr_req_cell[s*2 +: 2];
        end else if (read_send[s]) begin
          xb_req_write[s]                    <= 1'b0;
          xb_req_bg[s*2 +: 2]                <= read_bank[s][3:2];
          xb_req_bank[s*2 +: 2]              <= read_bank[s][1:0];
          xb_req_row[s*ROW_BITS +: ROW_BITS] <= read_row[s];
          xb_req_cell[s*2 +: 2]              <= read_cell[s];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank queue credits
  // --------------------------------------------------------------------------
  logic [2:0]            occupancy_q [SLICES][BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          occupancy_q[s][b] <= 3'd0;
        end
        bank_ok_q[s] <= '1;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          logic       taken;
          logic       freed;
          logic [2:0] occupancy_next;

          taken = (wr_req_valid[s] && (wr_req_bank[s*4 +: 4] == 4'(b)))
               || (read_send[s] && (read_bank[s] == 4'(b)));
          freed = xb_bank_free[s] && (xb_bank_free_id[s*4 +: 4] == 4'(b));

          occupancy_next = occupancy_q[s][b];
          if (taken && !freed) begin
            occupancy_next = occupancy_q[s][b] + 3'd1;
          end else if (freed && !taken) begin
            occupancy_next = occupancy_q[s][b] - 3'd1;
          end

          occupancy_q[s][b] <= occupancy_next;
          bank_ok_q[s][b]   <= (occupancy_next < 3'(QUEUE_DEPTH));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write-buffer and reorder credits
  // --------------------------------------------------------------------------
  logic [4:0]            wbuf_free_q [SLICES];
  logic [6:0]            rob_free_q [SLICES];
  logic [SLICES-1:0]     wbuf_ok_q;
  logic [SLICES-1:0]     wbuf_spare_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        wbuf_free_q[s] <= 5'(WBUF_SLOTS);
        rob_free_q[s]  <= 7'(READ_CREDITS);
      end
      wbuf_ok_q    <= '1;
      wbuf_spare_q <= '1;
      rob_ok_q     <= '1;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        logic [4:0] wbuf_next;
        logic [6:0] rob_next;

        wbuf_next = wbuf_free_q[s];
        if (wr_req_valid[s] && !xb_wbuf_free[s]) begin
          wbuf_next = wbuf_free_q[s] - 5'd1;
        end else if (xb_wbuf_free[s] && !wr_req_valid[s]) begin
          wbuf_next = wbuf_free_q[s] + 5'd1;
        end

        rob_next = rob_free_q[s];
        if (read_send[s] && !xb_rob_free[s]) begin
          rob_next = rob_free_q[s] - 7'd1;
        end else if (xb_rob_free[s] && !read_send[s]) begin
          rob_next = rob_free_q[s] + 7'd1;
        end

        wbuf_free_q[s] <= wbuf_next;
        rob_free_q[s]  <= rob_next;
        wbuf_ok_q[s]    <= (wbuf_next != 5'd0);
        wbuf_spare_q[s] <= (wbuf_next > 5'd1);
        rob_ok_q[s]    <= (rob_next != 7'd0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credit_ok[s*BANKS + b]          = bank_ok_q[s][b];
        bank_occupancy[(s*BANKS + b)*3 +: 3] = occupancy_q[s][b];
      end
    end
  end

  assign wbuf_credit_ok = wbuf_ok_q;
  assign wbuf_spare     = wbuf_spare_q;

endmodule
