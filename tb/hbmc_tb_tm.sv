// ============================================================================
// hbmc_tb_tm.sv
// Traffic manager agents and scoreboard
// ============================================================================

`timescale 1ns/1ps

module hbmc_tb_tm (
  input  logic          clk,
  input  logic          rst_n,

  output logic          tm_wr0_valid,
  input  logic          tm_wr0_ready,
  output logic [255:0]  tm_wr0_data,
  output logic          tm_wr0_sop,
  input  logic          tm_wr0_ptr_valid,
  input  logic [31:0]   tm_wr0_ptr,
  output logic          tm_wr1_valid,
  input  logic          tm_wr1_ready,
  output logic [255:0]  tm_wr1_data,
  output logic          tm_wr1_sop,
  input  logic          tm_wr1_ptr_valid,
  input  logic [31:0]   tm_wr1_ptr,

  input  logic          tm_rd0_valid,
  output logic          tm_rd0_ready,
  input  logic [255:0]  tm_rd0_data,
  input  logic          tm_rd0_last,
  input  logic [22:0]   tm_rd0_ptr,
  input  logic          tm_rd1_valid,
  output logic          tm_rd1_ready,
  input  logic [255:0]  tm_rd1_data,
  input  logic          tm_rd1_last,
  input  logic [22:0]   tm_rd1_ptr,

  output logic          tm_rreq_valid,
  input  logic          tm_rreq_ready,
  output logic [31:0]   tm_rreq_ptr,
  output logic          tm_rcy_valid,
  input  logic          tm_rcy_ready,
  output logic [31:0]   tm_rcy_ptr,

  input  logic [3:0]    dfi_row_valid,
  input  logic [7:0]    dfi_row_cmd,
  input  logic [7:0]    dfi_row_bg,
  input  logic [7:0]    dfi_row_bank,
  input  logic [59:0]   dfi_row_addr,
  input  logic [3:0]    dfi_col_valid,
  input  logic [3:0]    dfi_col_write,
  input  logic [7:0]    dfi_col_bg,
  input  logic [7:0]    dfi_col_bank,
  input  logic [19:0]   dfi_col_addr,
  input  logic [1023:0] dfi_wrdata,
  input  logic [3:0]    dfi_rddata_valid,
  input  logic [127:0]  return_ptr,
  input  logic [11:0]   return_beat
);

  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;
  import hbmc_ref_model_pkg::*;

  hbmc_ref_model model = new();

  // --------------------------------------------------------------------------
  // Knobs set by the test sequences
  // --------------------------------------------------------------------------
  bit wr_on           [2];
  int wr_budget       [2] = '{-1, -1};
  int wr_gap_pct          = 10;
  int wr_gap_max          = 3;
  int packet_min          = 1;
  int packet_max          = 4;

  int rreq_mode;
  int rreq_gap_pct;
  int read_min_age;
  int read_budget         = -1;
  int reread_pct;

  // Pointers to request next, ahead of the read mode
  int unsigned read_next [$];

  // Pseudo-channels that random reads may pick
  bit [3:0] read_pc_mask = 4'hf;

  bit rcy_on              = 1;
  bit rcy_in_order;

  int ready_mode      [2];
  int ready_drop_pct  [2];
  int ready_burst_max     = 12;
  int ready_period    [2] = '{1, 1};

  // A port that holds back beats 1 to 7 of its cell
  bit wr_pause        [2];

  int stall_limit         = 5000;
  int mix_limit;

  // Only for traffic on one write port, where no other cell competes for
  // the next pseudo-channel.
  bit          rotation_check;
  int unsigned rotation_checks;

  // A read of a pointer that was never allocated returns undefined data in
  // request order. It probes tm_rreq in the first cycle after a core reset.
  localparam int unsigned PROBE_PTR = 32'h007f_ffc0;

  bit probe_after_reset;
  bit probe_pending;

  localparam int READ_OFF       = 0;
  localparam int READ_RANDOM    = 1;
  localparam int READ_IMMEDIATE = 2;
  localparam int READ_REFRESHED = 3;

  localparam int ORDER_SHUFFLED    = 0;
  localparam int ORDER_BANK_MAJOR  = 1;
  localparam int ORDER_INTERLEAVED = 2;

  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_CELL_GAP  = 3;
  localparam int READY_TOGGLE    = 4;

  // --------------------------------------------------------------------------
  // Pointers owned by the TM
  // --------------------------------------------------------------------------
  int unsigned universe       [$];
  int unsigned to_recycle     [$];
  int unsigned readable       [$];
  longint      alloc_cycle    [int unsigned];
  int          reading        [int unsigned];
  int unsigned just_allocated [$];
  int unsigned last_allocated;

  // --------------------------------------------------------------------------
  // Statistics and the throughput window
  // --------------------------------------------------------------------------
  bit          measuring;
  longint      window_start;
  longint      window_end;
  int unsigned window_cells [4];
  int unsigned cells_written;
  int unsigned cells_read;
  int unsigned latency_checked;
  int unsigned latency_void;
  int unsigned latency_on_port;
  int unsigned latency_behind_ready;
  int unsigned race_events [2];
  int unsigned cells_on_port [2];
  longint      last_progress;
  longint      last_refresh_cycle;
  int          last_refresh_bank = -1;

  // --------------------------------------------------------------------------
  // Port state
  // --------------------------------------------------------------------------
  logic         wr_valid  [2];
  logic [255:0] wr_data   [2];
  logic         wr_sop    [2];
  logic         wr_ready  [2];
  logic         ptr_valid [2];
  logic [31:0]  ptr_value [2];
  logic         rd_valid  [2];
  logic         rd_ready  [2];
  logic [255:0] rd_data   [2];
  logic         rd_last   [2];
  logic [22:0]  rd_ptr    [2];

  bit           cell_active [2];
  int unsigned  cell_tag    [2];
  int           cell_beat   [2];
  bit           cell_sop    [2];
  int           packet_left [2];
  int           gap_left    [2];
  int unsigned  next_tag = 1;
  int unsigned  cells_started;
  int unsigned  reads_chosen;

  int           ready_hold [2];
  int           cell_gap_left [2];
  int           ready_turn;
  int           turn_left;
  longint       ready_low_last [2];
  logic         prev_rd_valid [2];
  logic         prev_rd_ready [2];
  logic [255:0] prev_rd_data  [2];
  logic         prev_rd_last  [2];
  logic [22:0]  prev_rd_ptr   [2];

  logic [14:0]  open_row [4][16];
  bit           cell_sop_queue [2][$];
  bit [1:0]     last_pc [2];

  // --------------------------------------------------------------------------
  // Requests not yet started at the DRAM, for the refresh order
  // --------------------------------------------------------------------------
  typedef struct {
    int unsigned ptr;
    bit          write;
    longint      tick;
  } waiting_t;
  waiting_t     waiting    [4][16][$];
  longint       last_act   [4][16];
  bit [15:0]    refreshed  [4];
  bit [7:0]     col_seen   [4][16];
  int unsigned  refresh_order_checks;

  // --------------------------------------------------------------------------
  // Requests and row commands of each slice, for the scheduler rules
  // --------------------------------------------------------------------------
  typedef struct {
    int unsigned ptr;
    bit          write;
    int          port;
    longint      cell_index;
    longint      order;
    longint      arrive;
    longint      start;
  } request_t;

  typedef struct {
    longint tick;
    int     bank;
    int     write;
  } act_t;

  request_t     requests         [4][$];
  act_t         acts             [4][$];
  longint       act_ticks        [4][16][$];
  longint       close_ticks      [4][16][$];
  longint       refresh_ticks    [4][16][$];
  longint       cells_begun      [2];
  longint       ptrs_returned    [2];
  longint       beats_done       [2][longint];
  int           batch_write      [4];
  int           batch_cells      [4];
  longint       batch_last       [4];
  bit           enable_seen;
  longint       enable_change;
  int unsigned  batch_checks;
  int unsigned  priority_checks;
  bit           blocked_watch;

  // Reads of each slice in its read order, for the reorder slot reserve
  longint       read_orders      [4];
  longint       judged_reads     [4][$];
  longint       read_acts        [4][$];
  longint       delivered_ticks  [4][$];
  longint       acts_before      [4];
  longint       delivered_before [4];
  int unsigned  reserve_checks;

  localparam int READ_NEAR = 4;

  // Slot accounting from the ports
  localparam int ACT_DELAY  = 4;  // pick to ACT on the PHY port: stage, row, DFI stage and port registers
  localparam int RETURN_LAG = 2;  // last beat sent to the slot count: slot_return and slots_left registers
  localparam int SEND_DELAY = 5;  // last beat sent to its first TM handshake: xb_rd_, two strip stages, landing, port
  localparam int TOP_CELLS  = 2;  // 9 beats of a slice fit in the top (7 landing, skid, port): a last beat and a whole cell

  int unsigned  blocked_checks;
  longint       last_write_column [4];

  int           reset_edges;
  int           release_edges = 100;

  typedef struct {
    longint index;
    int     beat;
    longint arrive;
    int     port;
    bit     voided;
    bit     on_port;
    bit     behind_ready;
  } latency_t;
  latency_t latency_pending [$];

  assign tm_wr0_valid = wr_valid[0];
  assign tm_wr0_data  = wr_data[0];
  assign tm_wr0_sop   = wr_sop[0];
  assign tm_wr1_valid = wr_valid[1];
  assign tm_wr1_data  = wr_data[1];
  assign tm_wr1_sop   = wr_sop[1];
  assign tm_rd0_ready = rd_ready[0];
  assign tm_rd1_ready = rd_ready[1];

  assign wr_ready[0]  = tm_wr0_ready;
  assign wr_ready[1]  = tm_wr1_ready;
  assign ptr_valid[0] = tm_wr0_ptr_valid;
  assign ptr_valid[1] = tm_wr1_ptr_valid;
  assign ptr_value[0] = tm_wr0_ptr;
  assign ptr_value[1] = tm_wr1_ptr;
  assign rd_valid[0]  = tm_rd0_valid;
  assign rd_valid[1]  = tm_rd1_valid;
  assign rd_data[0]   = tm_rd0_data;
  assign rd_data[1]   = tm_rd1_data;
  assign rd_last[0]   = tm_rd0_last;
  assign rd_last[1]   = tm_rd1_last;
  assign rd_ptr[0]    = tm_rd0_ptr;
  assign rd_ptr[1]    = tm_rd1_ptr;

  initial begin
    for (int p = 0; p < 2; p++) begin
      wr_valid[p] = 1'b0;
      wr_data[p]  = '0;
      wr_sop[p]   = 1'b0;
      rd_ready[p] = 1'b0;
    end
    tm_rreq_valid = 1'b0;
    tm_rreq_ptr   = '0;
    tm_rcy_valid  = 1'b0;
    tm_rcy_ptr    = '0;
  end

  // --------------------------------------------------------------------------
  // Pointer sets
  // --------------------------------------------------------------------------
  function automatic int unsigned make_ptr(int bank6, int row, int cell_in_row);
    int unsigned ptr;
    ptr = 0;
    ptr[5:0]   = bank6[5:0];
    ptr[20:6]  = row[14:0];
    ptr[22:21] = cell_in_row[1:0];
    return ptr;
  endfunction

  function automatic void shuffle_universe();
    for (int i = universe.size() - 1; i > 0; i--) begin
      int j;
      int unsigned swap;
      j = $urandom_range(i, 0);
      swap        = universe[i];
      universe[i] = universe[j];
      universe[j] = swap;
    end
  endfunction

  // Random rows, per_bank pointers in each bank whose PC is in pc_mask.
  function automatic void pool_random(int per_bank, bit [3:0] pc_mask, int order);
    bit          used [int unsigned];
    int unsigned by_bank [64][$];
    universe.delete();
    for (int bank6 = 0; bank6 < 64; bank6++) begin
      if (pc_mask[bank6 % 4]) begin
        int made;
        made = 0;
        while (made < per_bank) begin
          int unsigned ptr;
          ptr = make_ptr(bank6, $urandom_range(32766, 0), $urandom_range(3, 0));
          if (!used.exists(ptr)) begin
            used[ptr] = 1;
            universe.push_back(ptr);
            by_bank[bank6].push_back(ptr);
            made++;
          end
        end
      end
    end
    if (order == ORDER_SHUFFLED) shuffle_universe();
    if (order == ORDER_INTERLEAVED) begin
      universe.delete();
      for (int i = 0; i < per_bank; i++) begin
        for (int bank6 = 0; bank6 < 64; bank6++) begin
          if (pc_mask[bank6 % 4]) universe.push_back(by_bank[bank6][i]);
        end
      end
    end
    restart_pool();
  endfunction

  function automatic void pool_counting(int count);
    universe.delete();
    for (int i = 0; i < count; i++) universe.push_back(i);
    restart_pool();
  endfunction

  // per_bank pointers in each bank of bank_mask, in random order
  function automatic void pool_banks(bit [63:0] bank_mask, int per_bank);
    universe.delete();
    for (int bank6 = 0; bank6 < 64; bank6++) begin
      if (bank_mask[bank6]) begin
        for (int i = 0; i < per_bank; i++) universe.push_back(make_ptr(bank6, 200 + 16 * i + bank6 % 16, i % 4));
      end
    end
    shuffle_universe();
    restart_pool();
  endfunction

  function automatic void pool_one_bank(int bank6, int count);
    universe.delete();
    for (int i = 0; i < count; i++) universe.push_back(make_ptr(bank6, 100 + i / 4, i % 4));
    restart_pool();
  endfunction

  function automatic void restart_pool();
    to_recycle = universe;
    readable.delete();
    alloc_cycle.delete();
    reading.delete();
    just_allocated.delete();
  endfunction

  // --------------------------------------------------------------------------
  // Queries for the test sequences
  // --------------------------------------------------------------------------
  function automatic bit writers_idle();
    return !cell_active[0] && !cell_active[1] && model.pending[0].size() == 0 &&
           model.pending[1].size() == 0;
  endfunction

  function automatic bit reads_idle();
    return model.oldest == model.next_request && !tm_rreq_valid;
  endfunction

  function automatic int listed_total();
    int total;
    total = 0;
    foreach (model.listed_per_bank[b]) total += model.listed_per_bank[b];
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Write port driver
  // --------------------------------------------------------------------------
  function automatic void drive_write(int p);
    if (cell_active[p] && wr_valid[p] && wr_ready[p]) begin
      if (cell_beat[p] == 0) begin
        model.write_start(p, cell_tag[p]);
        cell_sop_queue[p].push_back(cell_sop[p]);
        cells_begun[p]++;
      end
      cell_beat[p]++;
      last_progress = now_cycle();
      if (cell_beat[p] == 8) begin
        cell_active[p] = 0;
        beats_done[p][cells_begun[p] - 1] = now_cycle();
      end
      if ($urandom_range(99, 0) < wr_gap_pct) gap_left[p] = $urandom_range(wr_gap_max, 1);
    end
    else if (wr_valid[p] && !wr_ready[p]) begin
      return;
    end

    // An even mix: writes may lead the reads by at most mix_limit cells.
    if (!cell_active[p] && wr_on[p] && wr_budget[p] != 0 &&
        (mix_limit == 0 || cells_started - reads_chosen < mix_limit)) begin
      cells_started++;
      cell_active[p] = 1;
      cell_tag[p]    = next_tag;
      cell_beat[p]   = 0;
      next_tag++;
      if (wr_budget[p] > 0) wr_budget[p]--;
      if (packet_left[p] == 0) begin
        packet_left[p] = $urandom_range(packet_max, packet_min);
        cell_sop[p]    = 1;
      end
      else begin
        cell_sop[p] = 0;
      end
      packet_left[p]--;
    end

    if (cell_active[p] && gap_left[p] == 0 && !(wr_pause[p] && cell_beat[p] > 0)) begin
      wr_valid[p] <= 1'b1;
      wr_data[p]  <= beat_data(cell_tag[p], cell_beat[p]);
      wr_sop[p]   <= (cell_beat[p] == 0) ? cell_sop[p] : 1'($urandom_range(1, 0));
    end
    else begin
      if (gap_left[p] > 0) gap_left[p]--;
      wr_valid[p] <= 1'b0;
      wr_sop[p]   <= 1'($urandom_range(1, 0));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read request driver
  // --------------------------------------------------------------------------
  function automatic int pick_readable(longint tick);
    int low;
    int high;
    if (readable.size() == 0) return -1;
    if (rreq_mode == READ_IMMEDIATE && just_allocated.size() > 0) begin
      int unsigned ptr;
      ptr = just_allocated[$];
      foreach (readable[i]) if (readable[i] == ptr) return i;
    end
    if (rreq_mode == READ_REFRESHED && last_refresh_bank >= 0 && tick - last_refresh_cycle < 150) begin
      foreach (readable[i]) begin
        if (readable[i][5:0] == last_refresh_bank[5:0]) return i;
      end
    end

    // readable is in allocation order: pick among those old enough
    low  = 0;
    high = readable.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (tick - alloc_cycle[readable[middle]] >= read_min_age) low = middle + 1;
      else high = middle;
    end
    if (low == 0) return -1;
    if (read_pc_mask != 4'hf) begin
      int candidates [$];
      for (int i = 0; i < low; i++) if (read_pc_mask[readable[i][1:0]]) candidates.push_back(i);
      if (candidates.size() == 0) return -1;
      return candidates[$urandom_range(candidates.size() - 1, 0)];
    end
    return $urandom_range(low - 1, 0);
  endfunction

  function automatic void drive_request(longint tick);
    if (tm_rreq_valid && tm_rreq_ready) begin
      void'(model.request(tm_rreq_ptr));
      note_request(tm_rreq_ptr, 0, tick);
      last_progress = tick;
      tm_rreq_valid <= 1'b0;
    end
    else if (tm_rreq_valid) begin
      return;
    end

    if (probe_pending) begin
      probe_pending = 0;
      tm_rreq_valid <= 1'b1;
      tm_rreq_ptr   <= PROBE_PTR;
    end
    else if (read_next.size() > 0) begin
      int unsigned ptr;
      int          found [$];
      ptr   = read_next.pop_front();
      found = readable.find_first_index(x) with (x == ptr);
      if (found.size() > 0) readable.delete(found[0]);
      if (reading.exists(ptr)) reading[ptr]++;
      else reading[ptr] = 1;
      reads_chosen++;
      tm_rreq_valid <= 1'b1;
      tm_rreq_ptr   <= ptr;
    end
    else if (rreq_mode != READ_OFF && read_budget != 0 && $urandom_range(99, 0) >= rreq_gap_pct) begin
      int unsigned ptr;
      int          index;
      bit          chosen;
      chosen = 0;
      if (reread_pct > 0 && reading.num() > 0 && $urandom_range(99, 0) < reread_pct) begin
        void'(reading.first(ptr));
        chosen = 1;
      end
      else begin
        index = pick_readable(tick);
        if (index >= 0) begin
          ptr = readable[index];
          readable.delete(index);
          chosen = 1;
        end
      end
      if (chosen) begin
        if (reading.exists(ptr)) reading[ptr]++;
        else reading[ptr] = 1;
        if (read_budget > 0) read_budget--;
        reads_chosen++;
        tm_rreq_valid <= 1'b1;
        tm_rreq_ptr   <= ptr;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Recycle driver
  // --------------------------------------------------------------------------
  function automatic void drive_recycle(longint tick);
    if (tm_rcy_valid && tm_rcy_ready) begin
      model.error = "";
      if (!model.recycle(tm_rcy_ptr)) fail("tm_rcy", model.error);
      last_progress = tick;
      tm_rcy_valid <= 1'b0;
    end
    else if (tm_rcy_valid) begin
      return;
    end

    if (rcy_on && to_recycle.size() > 0) begin
      int index;
      index = rcy_in_order ? 0 : $urandom_range(to_recycle.size() - 1, 0);
      tm_rcy_valid <= 1'b1;
      tm_rcy_ptr   <= to_recycle[index];
      to_recycle.delete(index);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read port ready
  // --------------------------------------------------------------------------
  // Every pattern depends on time and on the port's own cells only, because
  // a TM may not make one port wait for a cell on the other.
  function automatic void turn_ready();
    if (ready_mode[0] != READY_ALTERNATE && ready_mode[1] != READY_ALTERNATE) return;
    if (turn_left > 0) begin
      turn_left--;
    end
    else begin
      ready_turn = 1 - ready_turn;
      turn_left  = $urandom_range(ready_burst_max, 1) - 1;
    end
  endfunction

  function automatic void drive_ready(int p, longint tick);
    bit ready;
    ready = 1;
    case (ready_mode[p])
      READY_ALTERNATE: ready = (ready_turn == p);
      READY_TOGGLE:    ready = ((tick / ready_period[p]) % 2) == 0;
      READY_CELL_GAP: begin
        if (cell_gap_left[p] > 0) begin
          cell_gap_left[p]--;
          ready = 0;
        end
      end
      default: ;
    endcase
    if (ready_mode[p] != READY_ALWAYS) begin
      if (ready_hold[p] > 0) begin
        ready_hold[p]--;
        ready = 0;
      end
      else if ($urandom_range(99, 0) < ready_drop_pct[p]) begin
        ready_hold[p] = $urandom_range(ready_burst_max, 1) - 1;
        ready = 0;
      end
    end
    rd_ready[p] <= ready;
  endfunction

  // --------------------------------------------------------------------------
  // Reset: the block loses every cell and every listed pointer
  // --------------------------------------------------------------------------
  function automatic void reset_traffic();
    model.reset();
    restart_pool();
    cells_started = 0;
    reads_chosen  = 0;
    latency_pending.delete();
    for (int p = 0; p < 2; p++) begin
      cell_active[p]   = 0;
      packet_left[p]   = 0;
      gap_left[p]      = 0;
      ready_hold[p]    = 0;
      cell_gap_left[p] = 0;
      prev_rd_valid[p] = 0;
      wr_valid[p]     <= 1'b0;
      rd_ready[p]     <= 1'b1;
    end
    tm_rreq_valid <= 1'b0;
    tm_rcy_valid  <= 1'b0;
    probe_pending  = probe_after_reset;
    for (int p = 0; p < 2; p++) cell_sop_queue[p].delete();
    for (int s = 0; s < 4; s++) begin
      refreshed[s] = '0;
      for (int b = 0; b < 16; b++) begin
        waiting[s][b].delete();
        last_act[s][b] = -1000;
        col_seen[s][b] = '0;
        refresh_ticks[s][b].delete();
        act_ticks[s][b].delete();
        close_ticks[s][b].delete();
      end
      requests[s].delete();
      acts[s].delete();
      judged_reads[s].delete();
      read_acts[s].delete();
      delivered_ticks[s].delete();
      read_orders[s]      = 0;
      acts_before[s]      = 0;
      delivered_before[s] = 0;
      batch_write[s]      = -1;
      batch_cells[s]      = 0;
      batch_last[s]       = -1000;
      last_write_column[s] = -1000;
    end
    for (int p = 0; p < 2; p++) begin
      cells_begun[p]   = 0;
      ptrs_returned[p] = 0;
      beats_done[p].delete();
    end
  endfunction

  // --------------------------------------------------------------------------
  // Every core tick: monitors first, then drivers
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    longint tick;
    tick = now_cycle();

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1) reset_traffic();
      ready_low_last = '{tick, tick};
      if (armed && reset_edges > 4 && (tm_wr0_ready || tm_wr1_ready || tm_rreq_ready || tm_rcy_ready)) begin
        fail("tm", $sformatf("ready high during core reset (wr0 %b wr1 %b rreq %b rcy %b)", tm_wr0_ready,
                             tm_wr1_ready, tm_rreq_ready, tm_rcy_ready));
      end
      last_progress = tick;
    end
    else if (armed) begin
      reset_edges = 0;
      release_edges++;
      if (release_edges <= 5 && (tm_wr0_ready || tm_wr1_ready || tm_rreq_ready || tm_rcy_ready)) begin
        fail("tm", $sformatf("ready high in cycle %0d after core reset (wr0 %b wr1 %b rreq %b rcy %b)",
                             release_edges, tm_wr0_ready, tm_wr1_ready, tm_rreq_ready, tm_rcy_ready));
      end
      for (int p = 0; p < 2; p++) if (rd_ready[p] !== 1'b1) ready_low_last[p] = tick;
      monitor_returns(tick);
      monitor_read_ports(tick);
      monitor_latency(tick);
      monitor_dfi(tick);
      monitor_allocations(tick);
      if (enable_allowed != enable_seen) enable_change = tick;
      enable_seen = enable_allowed;
      for (int p = 0; p < 2; p++) drive_write(p);
      drive_request(tick);
      drive_recycle(tick);
      turn_ready();
      for (int p = 0; p < 2; p++) drive_ready(p, tick);
      just_allocated.delete();
      if (!(writers_idle() && reads_idle() && !tm_rcy_valid)) begin
        if (tick - last_progress > stall_limit) begin
          fail("tm", $sformatf("no progress on any TM port for %0d cycles", stall_limit));
          last_progress = tick;
        end
      end
      else begin
        last_progress = tick;
      end
    end
  end

  // --------------------------------------------------------------------------
  // PHY read data: start of the read latency bound
  // --------------------------------------------------------------------------
  // The bound holds for a beat of the block's oldest undelivered cell while
  // its port's ready has been high for the last eight cycles and the PHY's
  // read latency is RL.
  function automatic void monitor_returns(longint tick);
    longint returned [4];
    for (int s = 0; s < 4; s++) begin
      returned[s] = -1;
      if (dfi_rddata_valid[s] === 1'b1) begin
        longint index;
        index = model.phy_return(return_ptr[s*32 +: 32], return_beat[s*3 +: 3]);
        returned[s] = index;
        if (index >= 0 && index == model.oldest) begin
          latency_t entry;
          int       port;
          int       other;
          port = model.port_of(index);
          other = s ^ 1;
          entry.index        = index;
          entry.beat         = return_beat[s*3 +: 3];
          entry.arrive       = tick;
          entry.port         = port;
          entry.voided       = ready_low_last[port] >= tick - 8 || phy_rl != int'(cfg_force.rl);
          entry.on_port      = (model.port_cell[port] >= 0 && model.port_cell[port] != index) ||
                               (rd_valid[port] === 1'b1 && rd_ptr[port][1:0] == 2'(other));
          entry.behind_ready = 0;
          foreach (model.channel_order[other][i]) begin
            if (model.reads[model.channel_order[other][i]].returned != '0) entry.behind_ready = 1;
          end
          latency_pending.push_back(entry);
        end
      end
    end

    // both pseudo-channels of a port return beats of their oldest cells
    for (int p = 0; p < 2; p++) begin
      longint first;
      longint second;
      first  = returned[2 * p];
      second = returned[2 * p + 1];
      if (first >= 0 && second >= 0 && model.channel_order[2 * p].size() > 0 &&
          model.channel_order[2 * p + 1].size() > 0 && model.channel_order[2 * p][0] == first &&
          model.channel_order[2 * p + 1][0] == second) begin
        race_events[p]++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read ports: binding, order, tag, data, last, stream rules
  // --------------------------------------------------------------------------
  function automatic void monitor_read_ports(longint tick);
    for (int p = 0; p < 2; p++) begin
      if (prev_rd_valid[p] === 1'b1 && prev_rd_ready[p] !== 1'b1) begin
        if (rd_valid[p] !== 1'b1 || rd_data[p] !== prev_rd_data[p] || rd_last[p] !== prev_rd_last[p] ||
            rd_ptr[p] !== prev_rd_ptr[p]) begin
          fail($sformatf("tm_rd%0d", p), "valid, data, last or ptr changed before ready");
        end
      end
      if (rd_valid[p] === 1'bx) fail($sformatf("tm_rd%0d", p), "valid is unknown");

      if (rd_valid[p] === 1'b1 && rd_ready[p] === 1'b1) begin
        bit     done;
        longint index;
        model.error = "";
        index = model.deliver(p, rd_ptr[p], rd_data[p], rd_last[p], tick, done);
        if (model.error != "") fail($sformatf("tm_rd%0d", p), model.error);
        last_progress = tick;
        if (done) begin
          int unsigned ptr;
          // The model drops a read four places behind its oldest undelivered
          // one, which can be this cell once the other pseudo-channels are ahead.
          ptr = model.reads.exists(index) ? model.reads[index].ptr : {9'd0, rd_ptr[p]};
          delivered_ticks[ptr[1:0]].push_back(tick);
          cells_read++;
          cells_on_port[p]++;
          if (ready_mode[p] == READY_CELL_GAP) cell_gap_left[p] = $urandom_range(ready_burst_max, 1);
          if (measuring) window_cells[ptr[1:0]]++;
          if (reading.exists(ptr)) begin
            reading[ptr]--;
            if (reading[ptr] == 0) begin
              reading.delete(ptr);
              model.release_pointer(ptr);
              to_recycle.push_back(ptr);
            end
          end
        end
      end
      prev_rd_valid[p] = rd_valid[p];
      prev_rd_ready[p] = rd_ready[p];
      prev_rd_data[p]  = rd_data[p];
      prev_rd_last[p]  = rd_last[p];
      prev_rd_ptr[p]   = rd_ptr[p];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read latency bound, PHY port to TM port
  // --------------------------------------------------------------------------
  function automatic void monitor_latency(longint tick);
    int i;
    i = 0;
    while (i < latency_pending.size()) begin
      latency_t entry;
      bit       remove;
      entry  = latency_pending[i];
      remove = 0;
      if (!model.reads.exists(entry.index)) begin
        remove = 1;
      end
      else if (model.reads[entry.index].beat_edge[entry.beat] >= 0) begin
        if (!entry.voided) begin
          latency_checked++;
          if (entry.on_port) latency_on_port++;
          if (entry.behind_ready) latency_behind_ready++;
        end
        else begin
          latency_void++;
        end
        remove = 1;
      end
      else begin
        if (rd_ready[entry.port] !== 1'b1) entry.voided = 1;
        if (entry.beat > 0 && tick == entry.arrive + 7 &&
            model.reads[entry.index].beat_edge[entry.beat - 1] < 0) begin
          entry.voided = 1;
        end
        if (tick >= entry.arrive + 8) begin
          if (!entry.voided) begin
            fail($sformatf("tm_rd%0d", entry.port),
                 $sformatf("read %0d beat %0d (pointer %08h) at the PHY in cycle %0d has not left by cycle %0d%s",
                           entry.index, entry.beat, model.reads[entry.index].ptr, entry.arrive,
                           entry.arrive + 8, entry.on_port ? ", a younger cell of the other pseudo-channel was on the port" : ""));
          end
          else begin
            latency_void++;
          end
          remove = 1;
        end
      end
      if (remove) latency_pending.delete(i);
      else begin
        latency_pending[i] = entry;
        i++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // PHY commands: written data and issued reads
  // --------------------------------------------------------------------------
  function automatic void monitor_dfi(longint tick);
    for (int s = 0; s < 4; s++) begin
      if (dfi_row_valid[s] === 1'b1) begin
        int bank;
        bank = {dfi_row_bg[s*2 +: 2], dfi_row_bank[s*2 +: 2]};
        if (dfi_row_cmd[s*2 +: 2] == ROW_ACT) begin
          open_row[s][bank] = dfi_row_addr[s*15 +: 15];
          last_act[s][bank] = tick;
          col_seen[s][bank] = '0;
          acts[s].push_back('{tick: tick, bank: bank, write: -1});
          act_ticks[s][bank].push_back(tick);
          if (act_ticks[s][bank].size() > 4) void'(act_ticks[s][bank].pop_front());
        end
        if (dfi_row_cmd[s*2 +: 2] == ROW_REFPB) begin
          refresh_ticks[s][bank].push_back(tick);
          if (refresh_ticks[s][bank].size() > 4) void'(refresh_ticks[s][bank].pop_front());
          check_refresh_order(s, bank, tick);
          last_refresh_bank  = {dfi_row_bank[s*2 +: 2], dfi_row_bg[s*2 +: 2], s[1:0]};
          last_refresh_cycle = tick;
        end
      end
      if (dfi_col_valid[s] === 1'b1) begin
        int          bank;
        int unsigned ptr;
        int          beat;
        bank = {dfi_col_bg[s*2 +: 2], dfi_col_bank[s*2 +: 2]};
        ptr  = {9'd0, dfi_col_addr[s*5+3 +: 2], open_row[s][bank], dfi_col_bank[s*2 +: 2],
                dfi_col_bg[s*2 +: 2], s[1:0]};
        beat = dfi_col_addr[s*5 +: 3];
        last_progress = tick;
        if (col_seen[s][bank] == '0) begin
          note_started(s, bank, ptr, dfi_col_write[s]);
          note_direction(s, bank, ptr, dfi_col_write[s], tick);
        end
        col_seen[s][bank][beat] = 1'b1;
        if (col_seen[s][bank] == 8'hff) begin
          close_ticks[s][bank].push_back(tick);
          if (close_ticks[s][bank].size() > 4) void'(close_ticks[s][bank].pop_front());
        end
        model.error = "";
        if (dfi_col_write[s]) begin
          bit complete;
          last_write_column[s] = tick;
          if (!model.phy_write(ptr, beat, dfi_wrdata[s*256 +: 256], complete)) fail($sformatf("dfi%0d", s), model.error);
          if (complete) begin
            cells_written++;
            if (measuring) window_cells[s]++;
          end
        end
        else begin
          if (!model.phy_read(ptr, beat)) fail($sformatf("dfi%0d", s), model.error);
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Refresh order within a round
  // --------------------------------------------------------------------------
  function automatic int slice_bank(int unsigned ptr);
    return {ptr[3:2], ptr[5:4]};
  endfunction

  function automatic void note_request(int unsigned ptr, bit write, longint tick, int port = 0);
    waiting_t entry;
    request_t request;
    entry.ptr   = ptr;
    entry.write = write;
    entry.tick  = tick;
    waiting[ptr[1:0]][slice_bank(ptr)].push_back(entry);
    request.ptr        = ptr;
    request.write      = write;
    request.port       = port;
    request.cell_index = write ? ptrs_returned[port] : 0;
    request.order      = write ? -1 : read_orders[ptr[1:0]];
    request.arrive     = tick;
    request.start      = -1;
    if (write) ptrs_returned[port]++;
    else read_orders[ptr[1:0]]++;
    requests[ptr[1:0]].push_back(request);
  endfunction

  // The first column of a cell shows which request its ACT took.
  function automatic void note_started(int s, int bank, int unsigned ptr, bit write);
    foreach (waiting[s][bank][i]) begin
      if (waiting[s][bank][i].ptr == ptr && waiting[s][bank][i].write == write) begin
        waiting[s][bank].delete(i);
        return;
      end
    end
  endfunction

  // A bank surely has a request queued when a write has waited 30 cycles with
  // no ACT to its bank since. A bank surely has none when every request to it
  // has started and its last ACT is 8 cycles old, which covers the planner's
  // pipeline.
  function automatic void check_refresh_order(int s, int bank, longint tick);
    bit queued;
    queued = 0;
    foreach (waiting[s][bank][i]) begin
      if (waiting[s][bank][i].write && waiting[s][bank][i].tick <= tick - 30 &&
          last_act[s][bank] < waiting[s][bank][i].tick) begin
        queued = 1;
      end
    end
    if (queued) begin
      refresh_order_checks++;
      for (int other = 0; other < 16; other++) begin
        if (other != bank && !refreshed[s][other] && waiting[s][other].size() == 0 &&
            last_act[s][other] <= tick - 8) begin
          fail($sformatf("dfi%0d", s), $sformatf("REFpb to bank %0d with a request queued while bank %0d, left in the round, has none",
                                                 bank, other));
          break;
        end
      end
    end
    refreshed[s][bank] = 1'b1;
    if (refreshed[s] == '1) refreshed[s] = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Batch rule
  // --------------------------------------------------------------------------
  // The first column of a cell tells the direction of its ACT and which
  // request it took, the oldest of that direction in its bank. ACTs are then
  // taken in order, and a write batch that gives way to reads is judged.
  function automatic void note_direction(int s, int bank, int unsigned ptr, bit write, longint tick);
    foreach (requests[s][i]) begin
      if (requests[s][i].start < 0 && requests[s][i].write == write && slice_bank(requests[s][i].ptr) == bank) begin
        if (requests[s][i].ptr != ptr) begin
          fail($sformatf("dfi%0d", s), $sformatf("%s of pointer %08h started ahead of the older %s of %08h in its bank",
                                                 write ? "write" : "read", ptr, write ? "write" : "read",
                                                 requests[s][i].ptr));
        end
        requests[s][i].start = last_act[s][bank];
        if (!write) begin
          read_acts[s].push_back(last_act[s][bank]);
          judged_reads[s].push_back(requests[s][i].order);
          if (blocked_watch) check_blocked_read(s, requests[s][i].order, last_act[s][bank]);
        end
        break;
      end
    end
    foreach (acts[s][i]) begin
      if (acts[s][i].bank == bank && acts[s][i].write < 0) begin
        acts[s][i].write = write;
        break;
      end
    end
    while (acts[s].size() > 0 && acts[s][0].write >= 0) begin
      act_t act;
      act = acts[s].pop_front();
      if (act.write == 1) check_write_priority(s, act.bank, act.tick);
      if (act.write == batch_write[s]) begin
        batch_cells[s]++;
        batch_last[s] = act.tick;
      end
      else begin
        if (batch_write[s] == 1) check_write_batch(s, act.tick);
        if (batch_write[s] == 0) check_read_batch(s, act.tick);
        batch_write[s] = act.write;
        batch_cells[s] = 1;
        batch_last[s]  = act.tick;
      end
    end
    judge_reads(s);
    while (requests[s].size() > 0 && requests[s][0].start >= 0 && requests[s][0].start < tick - 3000) begin
      void'(requests[s].pop_front());
    end
    while (read_acts[s].size() > 0 && read_acts[s][0] < tick - 3000) begin
      void'(read_acts[s].pop_front());
      acts_before[s]++;
    end
    while (delivered_ticks[s].size() > 0 && delivered_ticks[s][0] < tick - 3000) begin
      void'(delivered_ticks[s].pop_front());
      delivered_before[s]++;
    end
  endfunction

  // A read batch of fewer than BATCHRD cells may end only when no read is
  // waiting, or when the oldest read not yet activated waits on a write to
  // its own cell. A read surely waits under the same terms as a write, once
  // it has entered the slice, while at least two reorder slots are free and
  // it is within the read window.
  //
  // The free slots are judged a cycle before the switch, which is no earlier
  // than the pick of the last read. Every read activated before the first
  // write ACT counts as holding a slot, and a cell counts as returned only if
  // it left a TM port early enough for its slot to be back in the count by
  // then, so the free count used here is never above the true one.
  function automatic void check_read_batch(int s, longint write_tick);
    longint from;
    longint returned_by;
    longint oldest;
    longint in_flight;
    if (batch_cells[s] >= cfg_force.batch_rd || enable_change > batch_last[s] - 60 || !enable_allowed) return;
    from        = batch_last[s] - 30;
    returned_by = batch_last[s] - ACT_DELAY - 1 - RETURN_LAG + SEND_DELAY;
    if (oldest_read_blocked(s, from, write_tick)) return;
    oldest = -1;
    foreach (requests[s][i]) begin
      if (!requests[s][i].write && (requests[s][i].start < 0 || requests[s][i].start > from - 10) &&
          (oldest < 0 || requests[s][i].order < oldest)) oldest = requests[s][i].order;
    end
    in_flight = acts_before[s] - delivered_before[s];
    foreach (read_acts[s][i]) if (read_acts[s][i] <= write_tick) in_flight++;
    foreach (delivered_ticks[s][i]) if (delivered_ticks[s][i] <= returned_by) in_flight--;
    if (16 - in_flight < 2) return;
    batch_checks++;
    foreach (requests[s][i]) begin
      request_t read;
      bit       waits;
      int       bank;
      read = requests[s][i];
      bank = slice_bank(read.ptr);
      if (read.write || read.arrive > from || (read.start >= 0 && read.start <= write_tick)) continue;
      if (read.order - oldest >= 11 || !read_entered(s, read.order, from - 5)) continue;
      waits = 1;
      foreach (requests[s][j]) begin
        request_t other;
        other = requests[s][j];
        if (j == i || slice_bank(other.ptr) != bank || (other.start >= 0 && other.start <= from)) continue;
        if (!other.write && other.order < read.order) waits = 0;
        if (other.write && other.arrive <= from && other.ptr[9:6] == read.ptr[9:6] &&
            other.ptr[22:21] == read.ptr[22:21]) waits = 0;
      end
      foreach (refresh_ticks[s][bank][k]) begin
        if (refresh_ticks[s][bank][k] >= from - cfg_force.t_rfcpb - 20 && refresh_ticks[s][bank][k] <= write_tick + 5) waits = 0;
      end
      if (waits) begin
        fail($sformatf("dfi%0d", s), $sformatf("read batch ended after %0d cells at cycle %0d, BATCHRD %0d, while the read of %08h waited",
                                               batch_cells[s], write_tick, cfg_force.batch_rd, read.ptr));
        return;
      end
    end
  endfunction

  // A read batch ends when the oldest read not yet activated waits on a
  // write to its own cell. The write batch that follows keeps that write
  // waiting while it is eligible and its bank is not in refresh, so the
  // batch can end before it only after BATCHWR cells. The blocked read must
  // have been the oldest for 12 cycles, which covers the pipeline to the PHY
  // port. Write cells still in their slots hold the read batch open, and so
  // do those left by a full write batch, so a write column after that point
  // excuses the read.
  function automatic void check_blocked_read(int s, longint order, longint tick);
    longint from;
    longint oldest;
    from = tick - 12;
    if (!enable_allowed || last_write_column[s] >= from) return;
    oldest = read_base(s, from);
    if (oldest >= order) return;
    foreach (requests[s][i]) begin
      request_t read;
      int       bank;
      int       ahead;
      read = requests[s][i];
      if (read.write || read.order != oldest || read.arrive > from - 10) continue;
      if (read.start >= 0 && read.start <= tick) return;
      bank  = slice_bank(read.ptr);
      ahead = 0;
      foreach (requests[s][j]) begin
        if (slice_bank(requests[s][j].ptr) == bank && requests[s][j].arrive < read.arrive &&
            !(requests[s][j].start >= 0 && requests[s][j].start <= from)) ahead++;
      end
      if (ahead > 2 || seen_between(refresh_ticks[s][bank], from - cfg_force.t_rfcpb - 20, tick)) return;
      blocked_checks++;
      foreach (requests[s][j]) begin
        request_t write;
        write = requests[s][j];
        if (!write.write || slice_bank(write.ptr) != bank || write.arrive >= read.arrive) continue;
        if (write.start >= 0 && write.start <= tick) continue;
        if (write.ptr[9:6] != read.ptr[9:6] || write.ptr[22:21] != read.ptr[22:21]) continue;
        if (!beats_done[write.port].exists(write.cell_index) || beats_done[write.port][write.cell_index] > from - 30) continue;
        fail($sformatf("dfi%0d", s), $sformatf("read %0d of the slice activated at cycle %0d while read %0d (%08h), the oldest not yet activated, waited on the write to its cell",
                                               order, tick, oldest, read.ptr));
        return;
      end
      return;
    end
  endfunction

  // Any read that was the oldest not yet activated at some cycle of the
  // switch window counts, from the oldest unstarted read at its start to
  // the first unstarted read at its end. The queue matches a cell by the low
  // four row bits, so a write to a matching cell that arrived by the end of
  // the window and had not started is taken to block it.
  function automatic bit oldest_read_blocked(int s, longint from, longint to);
    longint low;
    longint high;
    low  = read_base(s, from - 10);
    high = read_base(s, to);
    foreach (requests[s][i]) begin
      request_t read;
      read = requests[s][i];
      if (read.write || read.order < low || read.order > high) continue;
      foreach (requests[s][j]) begin
        request_t write;
        write = requests[s][j];
        if (!write.write || slice_bank(write.ptr) != slice_bank(read.ptr) || write.arrive > to) continue;
        if (write.start >= 0 && write.start < from) continue;
        if (write.ptr[9:6] == read.ptr[9:6] && write.ptr[22:21] == read.ptr[22:21]) return 1;
      end
    end
    return 0;
  endfunction

  // Order of the oldest read of the slice whose ACT had not reached the PHY
  // port by the given cycle.
  function automatic longint read_base(int s, longint tick);
    longint base;
    base = read_orders[s];
    foreach (requests[s][i]) begin
      if (!requests[s][i].write && (requests[s][i].start < 0 || requests[s][i].start > tick) &&
          requests[s][i].order < base) base = requests[s][i].order;
    end
    return base;
  endfunction

  // A read may wait in the top for a bank credit, but reads enter the slice
  // in request order, so a read is surely in its bank queue once a younger
  // read of the slice has started.
  function automatic bit read_entered(int s, longint order, longint tick);
    foreach (requests[s][i]) begin
      if (!requests[s][i].write && requests[s][i].order > order && requests[s][i].start >= 0 &&
          requests[s][i].start <= tick) return 1;
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Write priority
  // --------------------------------------------------------------------------
  // A write that a read of the same cell waits behind is served ahead of
  // the writes of banks that have neither such a write nor an old queue.
  // Such a write surely waits for its ACT while its bank is free of ACT,
  // closing and refresh, and at most four cells are open.
  function automatic bit seen_between(longint ticks [$], longint low, longint high);
    foreach (ticks[i]) if (ticks[i] >= low && ticks[i] <= high) return 1;
    return 0;
  endfunction

  // A write batch may pass over a bank that holds one of the READ_NEAR
  // oldest reads not yet activated, and a write with a read of its cell
  // behind it is no exception. A read counts as near when fewer than
  // READ_NEAR older reads were surely still unactivated, which takes an ACT
  // up to 10 cycles to reach the PHY port.
  function automatic bit read_near(int s, int bank, longint from, longint tick);
    foreach (requests[s][i]) begin
      int older;
      if (requests[s][i].write || slice_bank(requests[s][i].ptr) != bank) continue;
      if (requests[s][i].start >= 0 && requests[s][i].start <= from) continue;
      older = 0;
      foreach (requests[s][j]) begin
        if (!requests[s][j].write && requests[s][j].order < requests[s][i].order &&
            (requests[s][j].start < 0 || requests[s][j].start > tick + 10)) older++;
      end
      if (older < READ_NEAR) return 1;
    end
    return 0;
  endfunction

  function automatic void check_write_priority(int s, int bank, longint tick);
    longint from;
    longint busy;
    longint previous;
    int     open_cells;
    if (enable_change > tick - 300 || !enable_allowed) return;
    from = tick - 40;

    // this bank holds no read, and its queue is younger than the age limit
    previous = (act_ticks[s][bank].size() > 1) ? act_ticks[s][bank][act_ticks[s][bank].size() - 2] : -1000;
    foreach (requests[s][i]) begin
      request_t entry;
      entry = requests[s][i];
      if (slice_bank(entry.ptr) != bank || (entry.start >= 0 && entry.start < tick)) continue;
      if (!entry.write) return;
      if (entry.arrive <= tick - 50 && previous < tick - 45) return;
    end
    open_cells = 0;
    for (int b = 0; b < 16; b++) begin
      if (act_ticks[s][b].size() > 0 && (close_ticks[s][b].size() == 0 || close_ticks[s][b][$] < act_ticks[s][b][$])) open_cells++;
    end
    if (open_cells > 4) return;

    busy = cfg_force.t_rc;
    if (cfg_force.t_ras + cfg_force.t_rp > busy) busy = cfg_force.t_ras + cfg_force.t_rp;
    for (int other = 0; other < 16; other++) begin
      if (other == bank) continue;
      if (act_ticks[s][other].size() > 0 && (close_ticks[s][other].size() == 0 ||
          close_ticks[s][other][$] < act_ticks[s][other][$])) continue;
      if (seen_between(act_ticks[s][other], tick - busy - 20, tick)) continue;
      if (seen_between(close_ticks[s][other], tick - cfg_force.wl - cfg_force.t_wr - cfg_force.t_rp - 30, tick)) continue;
      if (seen_between(refresh_ticks[s][other], tick - cfg_force.t_rfcpb - 20, tick)) continue;
      foreach (requests[s][i]) begin
        request_t write;
        bit       blocked;
        bit       head;
        write = requests[s][i];
        if (!write.write || slice_bank(write.ptr) != other || write.arrive > from || (write.start >= 0 && write.start <= tick)) continue;
        if (!beats_done[write.port].exists(write.cell_index) || beats_done[write.port][write.cell_index] > from) continue;
        head    = 1;
        blocked = 0;
        foreach (requests[s][j]) begin
          request_t entry;
          bit       same_cell;
          entry     = requests[s][j];
          same_cell = entry.ptr[9:6] == write.ptr[9:6] && entry.ptr[22:21] == write.ptr[22:21];
          if (j == i || slice_bank(entry.ptr) != other || (entry.start >= 0 && entry.start <= from)) continue;
          if (entry.write && entry.arrive < write.arrive) head = 0;
          if (!entry.write && same_cell && entry.arrive < write.arrive + 5) head = 0;
          if (!entry.write && same_cell && entry.arrive >= write.arrive + 5 && read_entered(s, entry.order, from - 5) &&
              !blocked) begin
            blocked = 1;
            foreach (requests[s][k]) begin
              if (!requests[s][k].write && slice_bank(requests[s][k].ptr) == other && requests[s][k].order < entry.order &&
                  !(requests[s][k].start >= 0 && requests[s][k].start <= from)) blocked = 0;
            end
          end
        end
        if (head && blocked && read_near(s, other, from, tick)) continue;
        priority_checks++;
        if (head && blocked) begin
          fail($sformatf("dfi%0d", s), $sformatf("write ACT to bank %0d at cycle %0d while the write of %08h, with a read of its cell behind it, waited",
                                                 bank, tick, write.ptr));
          return;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Reorder slot reserve and read window
  // --------------------------------------------------------------------------
  // A read ACT is judged once every older read of its slice has started and
  // every ACT up to it has shown its direction. ACTs reach the PHY port in
  // the order of their picks, so the reads activated before it are exactly
  // those that held or took a slot at its pick. A slot is back in the count
  // two cycles after its cell's last beat leaves the slice, and that beat
  // reaches a TM port five cycles later at the earliest, so every cell
  // delivered by the ACT was sent before the pick and some may still be in
  // the top. Adding the cells that the top can hold, TOP_CELLS, gives a free
  // count that is never below the true one.
  function automatic void judge_reads(int s);
    while (judged_reads[s].size() > 0) begin
      longint order;
      longint act;
      longint oldest;
      longint in_flight;
      bit     ready;
      order  = judged_reads[s][0];
      act    = -1;
      oldest = order;
      ready  = 1;
      foreach (requests[s][i]) begin
        if (requests[s][i].write) continue;
        if (requests[s][i].order == order) act = requests[s][i].start;
        if (requests[s][i].order < order && requests[s][i].start < 0) ready = 0;
      end
      if (!ready || (act >= 0 && acts[s].size() > 0 && acts[s][0].tick <= act)) return;
      void'(judged_reads[s].pop_front());
      if (act < 0) continue;
      foreach (requests[s][i]) begin
        if (!requests[s][i].write && requests[s][i].order < oldest && requests[s][i].start > act) begin
          oldest = requests[s][i].order;
        end
      end
      in_flight = acts_before[s] - delivered_before[s];
      foreach (read_acts[s][i]) if (read_acts[s][i] < act) in_flight++;
      foreach (delivered_ticks[s][i]) if (delivered_ticks[s][i] <= act) in_flight--;
      reserve_checks++;
      if (16 + TOP_CELLS - in_flight <= 1 && oldest != order) begin
        fail($sformatf("dfi%0d", s), $sformatf("read %0d of the slice activated at cycle %0d with at most one reorder slot free, while read %0d waited",
                                               order, act, oldest));
      end
      if (order - oldest > 12) begin
        fail($sformatf("dfi%0d", s), $sformatf("read %0d of the slice activated at cycle %0d, %0d places behind read %0d",
                                               order, act, order - oldest, oldest));
      end
    end
  endfunction

  // A write batch of fewer than BATCHWR cells may end only when no write is
  // waiting. A write surely waits from 30 cycles after its pointer
  // and its last beat until its ACT, while every older write of its bank
  // has started, no read of a matching cell may be ahead of it, and its
  // bank is not in refresh. The switch lies between the last write ACT and
  // the first read ACT, less the pipeline to the PHY port.
  function automatic void check_write_batch(int s, longint read_tick);
    longint from;
    if (batch_cells[s] >= cfg_force.batch_wr || enable_change > batch_last[s] - 60 || !enable_allowed) return;
    from = batch_last[s] - 30;
    batch_checks++;
    foreach (requests[s][i]) begin
      request_t write;
      bit       waits;
      int       bank;
      write = requests[s][i];
      bank  = slice_bank(write.ptr);
      if (!write.write || write.arrive > from || (write.start >= 0 && write.start <= read_tick)) continue;
      if (!beats_done[write.port].exists(write.cell_index) || beats_done[write.port][write.cell_index] > from) continue;
      waits = 1;
      foreach (requests[s][j]) begin
        request_t other;
        other = requests[s][j];
        if (j == i || slice_bank(other.ptr) != bank || (other.start >= 0 && other.start <= from)) continue;
        if (other.write && other.arrive < write.arrive) waits = 0;
        if (!other.write && other.arrive <= write.arrive + 20 && other.ptr[9:6] == write.ptr[9:6] &&
            other.ptr[22:21] == write.ptr[22:21]) waits = 0;
      end
      foreach (refresh_ticks[s][bank][k]) begin
        if (refresh_ticks[s][bank][k] >= from - cfg_force.t_rfcpb - 20 && refresh_ticks[s][bank][k] <= read_tick + 5) waits = 0;
      end
      if (waits) begin
        fail($sformatf("dfi%0d", s), $sformatf("write batch ended after %0d cells at cycle %0d, BATCHWR %0d, while the write of %08h waited",
                                               batch_cells[s], read_tick, cfg_force.batch_wr, write.ptr));
        return;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Allocated pointers
  // --------------------------------------------------------------------------
  function automatic void monitor_allocations(longint tick);
    for (int p = 0; p < 2; p++) begin
      if (ptr_valid[p] === 1'bx) fail($sformatf("tm_wr%0d", p), "ptr_valid is unknown");
      if (ptr_valid[p] === 1'b1) begin
        model.error = "";
        if (!model.allocate(p, ptr_value[p])) begin
          fail($sformatf("tm_wr%0d", p), model.error);
        end
        else begin
          bit sop;
          sop = (cell_sop_queue[p].size() > 0) ? cell_sop_queue[p].pop_front() : 1'b1;
          if (rotation_check && !sop) rotation_checks++;
          if (rotation_check && !sop && ptr_value[p][1:0] != last_pc[p] + 2'd1) begin
            fail($sformatf("tm_wr%0d", p), $sformatf("cell of a packet allocated to pc%0d after a cell on pc%0d",
                                                     ptr_value[p][1:0], last_pc[p]));
          end
          last_pc[p] = ptr_value[p][1:0];
          note_request(ptr_value[p], 1, tick, p);
          readable.push_back(ptr_value[p]);
          alloc_cycle[ptr_value[p]] = tick;
          just_allocated.push_back(ptr_value[p]);
          last_allocated = ptr_value[p];
        end
        last_progress = tick;
      end
    end
  endfunction

endmodule
