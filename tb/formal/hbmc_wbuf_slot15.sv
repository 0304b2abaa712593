// ============================================================================
// hbmc_wbuf_slot15.sv
// Write buffer beside its slot-15 mask mutant, under the credit contract
// ============================================================================

// Both buffers get the same inputs, one reset cycle first. The inputs keep
// the slice's contract with the top: a cell is allocated only while a slot
// is free, since the top holds one credit for each of the sixteen slots,
// and only an allocated slot is freed. Which slots are allocated is tracked
// here from the first buffer's own outputs. The macros are the stand-ins
// that record each access, so equal read data means equal accesses.
//
// The buffers must then agree on every output from the second cycle after
// reset on: the allocated slot whenever a cell is allocated (the slice
// reads it only then), and the full flags, the read data and the free
// pulse always.
module hbmc_wbuf_slot15 (
  input  logic         clk,
  input  logic         alloc_in,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [3:0]   rd_slot,
  input  logic [2:0]   rd_beat,
  input  logic         free_in,
  input  logic [3:0]   free_slot
);

  logic         rst_n = 1'b0;
  logic         check = 1'b0;
  logic [15:0]  allocated;
  logic         alloc;
  logic         free_en;
  logic [3:0]   alloc_slot_a;
  logic [3:0]   alloc_slot_b;
  logic [15:0]  slot_full_a;
  logic [15:0]  slot_full_b;
  logic [255:0] rd_data_a;
  logic [255:0] rd_data_b;
  logic         free_pulse_a;
  logic         free_pulse_b;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
    check <= rst_n;
  end

  assign alloc   = alloc_in & ~&allocated;
  assign free_en = free_in & allocated[free_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      if (alloc) begin
        allocated[alloc_slot_a] <= 1'b1;
      end
      if (free_en) begin
        allocated[free_slot] <= 1'b0;
      end
    end
  end

  hbmc_wbuf u_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .alloc      (alloc),
    .alloc_slot (alloc_slot_a),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .slot_full  (slot_full_a),
    .rd_en      (rd_en),
    .rd_slot    (rd_slot),
    .rd_beat    (rd_beat),
    .rd_data    (rd_data_a),
    .free_en    (free_en),
    .free_slot  (free_slot),
    .free_pulse (free_pulse_a)
  );

  hbmc_wbuf_mutant u_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .alloc      (alloc),
    .alloc_slot (alloc_slot_b),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .slot_full  (slot_full_b),
    .rd_en      (rd_en),
    .rd_slot    (rd_slot),
    .rd_beat    (rd_beat),
    .rd_data    (rd_data_b),
    .free_en    (free_en),
    .free_slot  (free_slot),
    .free_pulse (free_pulse_b)
  );

  always_comb begin
    if (check) begin
      assert (!alloc || alloc_slot_a == alloc_slot_b);
      assert (slot_full_a == slot_full_b);
      assert (rd_data_a == rd_data_b);
      assert (free_pulse_a == free_pulse_b);
    end
  end

endmodule
