// ============================================================================
// hbmc_bank_queue.sv
// Per-bank request queues in flip-flops
// ============================================================================

module hbmc_bank_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic         push_write,
  input  logic [3:0]   push_bank,
  input  logic [14:0]  push_row,
  input  logic [1:0]   push_cell,
  input  logic [5:0]   push_tag,

  input  logic         pop_valid,
  input  logic         pop_write,
  input  logic [3:0]   pop_bank,
  output logic [14:0]  pop_row,
  output logic [1:0]   pop_cell,
  output logic [5:0]   pop_tag,

  output logic [15:0]  queued,
  output logic [15:0]  read_valid,
  output logic [95:0]  read_tag,
  output logic [15:0]  read_blocked,
  output logic [15:0]  write_valid,
  output logic [63:0]  write_slot,

  output logic         bank_free,
  output logic [3:0]   bank_free_id
);

  localparam int BANKS          = hbmc_pkg::NUM_BANKS;
  localparam int COUNT_BITS     = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS     = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int MATCH_ROW_BITS = 4;

  typedef struct packed {
    logic        write;
    logic [14:0] row;
    logic [1:0]  row_cell;
    logic [5:0]  tag;
  } entry_t;

  entry_t                push_entry;
  entry_t                entry      [BANKS][QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] count      [BANKS];
  logic [INDEX_BITS-1:0] read_index [BANKS];
  logic [INDEX_BITS-1:0] write_index[BANKS];

  assign push_entry = '{write: push_write, row: push_row, row_cell: push_cell, tag: push_tag};

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  // Entries are kept in arrival order from entry 0. The scheduler takes the
  // oldest read or the oldest write of a bank, so a pop can leave from any
  // place; the entries behind it move up one and a push lands behind the
  // last remaining entry.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                  push_here;
    logic                  pop_here;
    logic [INDEX_BITS-1:0] pop_index;
    logic [COUNT_BITS-1:0] tail;
    logic [QUEUE_DEPTH-1:0] used;
    logic [QUEUE_DEPTH-1:0] conflict;
    logic                  read_found;
    logic                  write_found;

    assign push_here = push_valid && (push_bank == 4'(bank));
    assign pop_here  = pop_valid && (pop_bank == 4'(bank));
    assign pop_index = pop_write ? write_index[bank] : read_index[bank];
    assign tail      = pop_here ? count[bank] - 1'b1 : count[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[bank] <= '0;
      end else begin
        count[bank] <= count[bank] + COUNT_BITS'(push_here) - COUNT_BITS'(pop_here);
      end
    end

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
      entry_t following;
      logic   moves;

      if (index == QUEUE_DEPTH - 1) begin : g_last
        assign following = entry[bank][index];
        assign moves     = pop_here;
      end else begin : g_inner
        assign following = entry[bank][index + 1];
        assign moves     = pop_here && (pop_index <= INDEX_BITS'(index));
      end

      always_ff @(posedge clk) begin
        if (push_here && (tail == COUNT_BITS'(index))) begin
          entry[bank][index] <= push_entry;
        end else if (moves) begin
          entry[bank][index] <= following;
        end
      end
    end

    // Same-cell order
    // An entry may not pass an older entry of the other direction to the
    // same row and cell, so a read never returns stale data and a write
    // never overtakes an earlier read of its cell. Only the low row bits are
    // compared to save area; a false match just keeps arrival order.
    always_comb begin
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        used[index]     = (count[bank] > COUNT_BITS'(index));
        conflict[index] = 1'b0;
        for (int older = 0; older < index; older++) begin
          if ((entry[bank][older].write != entry[bank][index].write)
              && (entry[bank][older].row[MATCH_ROW_BITS-1:0] == entry[bank][index].row[MATCH_ROW_BITS-1:0])
              && (entry[bank][older].row_cell == entry[bank][index].row_cell)) begin
            conflict[index] = 1'b1;
          end
        end
      end
    end

    // Oldest read and oldest write
    always_comb begin
      read_found        = 1'b0;
      write_found       = 1'b0;
      read_index[bank]  = '0;
      write_index[bank] = '0;
      for (int index = QUEUE_DEPTH - 1; index >= 0; index--) begin
        if (used[index] && !entry[bank][index].write) begin
          read_found       = 1'b1;
          read_index[bank] = INDEX_BITS'(index);
        end
        if (used[index] && entry[bank][index].write) begin
          write_found       = 1'b1;
          write_index[bank] = INDEX_BITS'(index);
        end
      end
    end

    assign queued[bank]             = (count[bank] != '0);
    assign read_valid[bank]         = read_found && !conflict[read_index[bank]];
    assign read_blocked[bank]       = read_found && conflict[read_index[bank]];
    assign read_tag[6*bank +: 6]    = entry[bank][read_index[bank]].tag;
    assign write_valid[bank]        = write_found && !conflict[write_index[bank]];
    assign write_slot[4*bank +: 4]  = entry[bank][write_index[bank]].tag[3:0];
  end

  // --------------------------------------------------------------------------
  // Popped entry
  // --------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] popped;

  assign popped   = pop_write ? write_index[pop_bank] : read_index[pop_bank];
  assign pop_row  = entry[pop_bank][popped].row;
  assign pop_cell = entry[pop_bank][popped].row_cell;
  assign pop_tag  = entry[pop_bank][popped].tag;

  // --------------------------------------------------------------------------
  // Queue credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free    <= 1'b0;
      bank_free_id <= '0;
    end else begin
      bank_free    <= pop_valid;
      bank_free_id <= pop_bank;
    end
  end

endmodule
