// ============================================================================
// hbmc_reorder_seen.sv
// Second cell's arrived beats where the drain reads them
// ============================================================================

// Bound into the reorder buffer and its mutant. The drain reads
// second_arrived only while the second cell has not finished, so the proof
// compares this view and leaves the register itself unmatched.
module hbmc_reorder_seen (
  input  logic       second_done,
  input  logic [7:0] second_arrived
);

  (* keep *) logic [7:0] seen_second_arrived;

  assign seen_second_arrived = second_done ? '0 : second_arrived;

endmodule

bind hbmc_reorder hbmc_reorder_seen u_seen (
  .second_done    (second_done),
  .second_arrived (second_arrived)
);

bind hbmc_reorder_mutant hbmc_reorder_seen u_seen (
  .second_done    (second_done),
  .second_arrived (second_arrived)
);
