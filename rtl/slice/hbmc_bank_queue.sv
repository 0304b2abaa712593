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
  input  logic [3:0]   pop_bank,
  output logic [14:0]  pop_row,
  output logic [1:0]   pop_cell,
  output logic [5:0]   pop_tag,

  output logic [15:0]  head_valid,
  output logic [15:0]  head_write,
  output logic [95:0]  head_tag,
  output logic [15:0]  read_behind,

  output logic         bank_free,
  output logic [3:0]   bank_free_id
);

  localparam int BANKS      = hbmc_pkg::NUM_BANKS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic        write;
    logic [14:0] row;
    logic [1:0]  row_cell;
    logic [5:0]  tag;
  } entry_t;

  entry_t                push_entry;
  entry_t                entry [BANKS][QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] count [BANKS];

  assign push_entry = '{write: push_write, row: push_row, row_cell: push_cell, tag: push_tag};

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  // Entry 0 is the head, so the scheduler reads it straight from flops. A pop
  // shifts the queue down and a push lands behind the last entry.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                  push_here;
    logic                  pop_here;
    logic [COUNT_BITS-1:0] tail;

    assign push_here = push_valid && (push_bank == 4'(bank));
    assign pop_here  = pop_valid && (pop_bank == 4'(bank));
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

      if (index == QUEUE_DEPTH - 1) begin : g_last
        assign following = entry[bank][index];
      end else begin : g_inner
        assign following = entry[bank][index + 1];
      end

      always_ff @(posedge clk) begin
        if (push_here && (tail == COUNT_BITS'(index))) begin
          entry[bank][index] <= push_entry;
        end else if (pop_here) begin
          entry[bank][index] <= following;
        end
      end
    end

    // A read waiting behind a write holds up the in-order drain
    always_comb begin
      read_behind[bank] = 1'b0;
      for (int index = 1; index < QUEUE_DEPTH; index++) begin
        if ((count[bank] > COUNT_BITS'(index)) && !entry[bank][index].write) begin
          read_behind[bank] = 1'b1;
        end
      end
    end

    assign head_valid[bank]       = (count[bank] != '0);
    assign head_write[bank]       = entry[bank][0].write;
    assign head_tag[6*bank +: 6]  = entry[bank][0].tag;
  end

  // --------------------------------------------------------------------------
  // Popped entry
  // --------------------------------------------------------------------------
  assign pop_row  = entry[pop_bank][0].row;
  assign pop_cell = entry[pop_bank][0].row_cell;
  assign pop_tag  = entry[pop_bank][0].tag;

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
