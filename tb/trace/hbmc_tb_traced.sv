// ============================================================================
// hbmc_tb_traced.sv
// Block bench with a trace of slots, batches and ports
// ============================================================================

module hbmc_tb_trace_slice #(
  parameter int ID = 0
) (
  input logic        clk,
  input logic        on,
  input logic        rst_n,
  input logic        activate,
  input logic [3:0]  activate_slot,
  input logic        beat_valid,
  input logic [3:0]  beat_slot,
  input logic        head_active,
  input logic [3:0]  head_slot,
  input logic [15:0] slot_release,
  input logic        col_valid,
  input logic        col_write,
  input logic        write_batch,
  input logic        batch_switch,
  input logic        own_waiting,
  input logic        at_limit,
  input logic        drain_urgent,
  input longint      window
);

  longint now;
  longint act_at     [16];
  longint first_at   [16];
  longint last_at    [16];
  int     arrivals   [16];
  longint head_since [16];
  real    sum_wait, sum_beats, sum_after, sum_head;
  int     released;
  int     col_busy, switches, run_cells, last_dir, col_count;
  int     cells_dir [2];
  int     batches   [2];
  int     ends      [2][3];
  int     idle_run;
  bit     run_after_switch;
  int     idle_class [4];

  initial begin
    now = 0; released = 0; col_busy = 0; switches = 0; run_cells = 0; last_dir = 0; col_count = 0;
    sum_wait = 0; sum_beats = 0; sum_after = 0; sum_head = 0;
    cells_dir = '{0, 0}; batches = '{0, 0}; ends = '{'{0, 0, 0}, '{0, 0, 0}};
    idle_run = 0; run_after_switch = 0; idle_class = '{0, 0, 0, 0};
  end

  always @(posedge clk) begin
    now++;
    if (rst_n === 1'b1) begin
      if (activate) begin
        act_at[activate_slot]     = now;
        arrivals[activate_slot]   = 0;
        head_since[activate_slot] = -1;
      end
      if (beat_valid) begin
        if (arrivals[beat_slot] == 0) first_at[beat_slot] = now;
        arrivals[beat_slot]++;
        if (arrivals[beat_slot] == 8) last_at[beat_slot] = now;
      end
      if (head_active && head_since[head_slot] < 0) head_since[head_slot] = now;
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_release[slot] && on) begin
          longint hs;
          hs = (head_since[slot] > last_at[slot]) ? head_since[slot] : last_at[slot];
          sum_wait  += real'(first_at[slot] - act_at[slot]);
          sum_beats += real'(last_at[slot] - first_at[slot]);
          sum_after += real'(now - last_at[slot]);
          sum_head  += real'(now - hs);
          released++;
        end
      end
      if (on && batch_switch) begin
        if (!own_waiting) ends[write_batch][0]++;
        else if (at_limit) ends[write_batch][1]++;
        else ends[write_batch][2]++;
      end
      // Idle column cycles, classed when the next column comes: a turnaround
      // after writes (tWTR) or reads (tRTW), the old direction finishing
      // after a batch switch, or a gap inside a batch.
      if (on && !col_valid) begin
        if (idle_run == 0) run_after_switch = (int'(write_batch) != last_dir);
        idle_run++;
      end
      if (on && col_valid && idle_run > 0) begin
        if (int'(col_write) != last_dir) idle_class[last_dir == 1 ? 0 : 1] += idle_run;
        else if (run_after_switch) idle_class[2] += idle_run;
        else idle_class[3] += idle_run;
        idle_run = 0;
      end
      if (on && col_valid) begin
        int dir;
        dir = int'(col_write);
        col_busy++;
        if (dir != last_dir) begin
          if (run_cells > 0) begin
            batches[last_dir]++;
            cells_dir[last_dir] += run_cells;
          end
          switches++;
          run_cells = 0;
          last_dir  = dir;
          col_count = 0;
        end
        col_count++;
        if (col_count == 8) begin
          run_cells++;
          col_count = 0;
        end
      end
    end
  end

  final begin
    $display("TRACE slice %0d: %0d slots, hold %.1f = ACT to first beat %.1f + beats %.1f + after last beat %.1f (as drain head %.1f)",
             ID, released, (sum_wait + sum_beats + sum_after) / released, sum_wait / released, sum_beats / released,
             sum_after / released, sum_head / released);
    $display("TRACE slice %0d: column bus busy %.1f%%, %0d switches, read batches %0d of %.2f cells, write batches %0d of %.2f cells",
             ID, 100.0 * col_busy / window, switches, batches[0], real'(cells_dir[0]) / batches[0], batches[1],
             real'(cells_dir[1]) / batches[1]);
    $display("TRACE slice %0d: read batch ends: none left %0d, limit %0d, rule %0d; write batch ends: none left %0d, limit %0d, rule %0d",
             ID, ends[0][0], ends[0][1], ends[0][2], ends[1][0], ends[1][1], ends[1][2]);
    $display("TRACE slice %0d: idle column cycles: after writes %0d, after reads %0d, old direction finishing %0d, inside a batch %0d",
             ID, idle_class[0], idle_class[1], idle_class[2], idle_class[3]);
  end

endmodule

module hbmc_tb_traced;

  hbmc_tb u_tb ();

  logic   on;
  longint window;
  int     port_busy [2];

  assign on     = u_tb.u_tm.measuring;
  assign window = u_tb.u_tm.window_end - u_tb.u_tm.window_start;

  initial port_busy = '{0, 0};

  always @(posedge u_tb.clk) begin
    if (on && u_tb.tm_rd0_valid && u_tb.tm_rd0_ready) port_busy[0]++;
    if (on && u_tb.tm_rd1_valid && u_tb.tm_rd1_ready) port_busy[1]++;
  end

  final begin
    $display("TRACE ports: busy %.1f%% and %.1f%%", 100.0 * port_busy[0] / window, 100.0 * port_busy[1] / window);
  end

`define TRACE_SLICE(N) \
  hbmc_tb_trace_slice #(.ID(N)) u_slice``N ( \
    .clk           (u_tb.clk), \
    .on            (on), \
    .rst_n         (u_tb.dut.u_slice``N.rst_n_q), \
    .activate      (u_tb.dut.u_slice``N.u_reorder.activate), \
    .activate_slot (u_tb.dut.u_slice``N.u_reorder.activate_slot), \
    .beat_valid    (u_tb.dut.u_slice``N.u_reorder.beat_valid), \
    .beat_slot     (u_tb.dut.u_slice``N.u_reorder.beat_slot), \
    .head_active   (u_tb.dut.u_slice``N.u_reorder.head_active), \
    .head_slot     (u_tb.dut.u_slice``N.u_reorder.head_slot), \
    .slot_release  (u_tb.dut.u_slice``N.u_reorder.slot_release), \
    .col_valid     (u_tb.dut.u_slice``N.dfi_col_valid), \
    .col_write     (u_tb.dut.u_slice``N.dfi_col_write), \
    .write_batch   (u_tb.dut.u_slice``N.u_sched.write_batch), \
    .batch_switch  (u_tb.dut.u_slice``N.u_sched.batch_switch), \
    .own_waiting   (u_tb.dut.u_slice``N.u_sched.own_waiting), \
    .at_limit      (u_tb.dut.u_slice``N.u_sched.batch_started >= u_tb.dut.u_slice``N.u_sched.batch_limit), \
    .drain_urgent  (u_tb.dut.u_slice``N.u_sched.drain_urgent), \
    .window        (window));

  `TRACE_SLICE(0)
  `TRACE_SLICE(1)
  `TRACE_SLICE(2)
  `TRACE_SLICE(3)

endmodule
