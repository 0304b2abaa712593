// ============================================================================
// hbmc_slice_tput_tb.sv
// Throughput of one slice with in-slice read order
// ============================================================================

`timescale 1ns/1ps

module hbmc_slice_tput_tb;

  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;
  import hbmc_ref_model_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      edge_ps = longint'((real'(edge_count) - 0.5) * period_ns * 1000.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slice ports
  // --------------------------------------------------------------------------
  logic         xb_req_valid;
  logic         xb_req_write;
  logic [1:0]   xb_req_bg;
  logic [1:0]   xb_req_bank;
  logic [14:0]  xb_req_row;
  logic [1:0]   xb_req_cell;
  logic         xb_wr_valid;
  logic [255:0] xb_wr_data;
  logic         xb_rd_credit;
  logic [164:0] xb_cfg;
  logic         xb_bank_free;
  logic [3:0]   xb_bank_free_id;
  logic         xb_wbuf_free;
  logic         xb_rob_free;
  logic         xb_rd_valid;
  logic [255:0] xb_rd_data;
  logic         xb_rd_odd;
  logic         xb_rd_due;
  logic         xb_rd_complete;
  logic [1:0]   scan_out;

  logic         dfi_row_valid;
  logic [1:0]   dfi_row_cmd;
  logic [1:0]   dfi_row_bg;
  logic [1:0]   dfi_row_bank;
  logic [14:0]  dfi_row_addr;
  logic         dfi_col_valid;
  logic         dfi_col_write;
  logic         dfi_col_ap;
  logic [1:0]   dfi_col_bg;
  logic [1:0]   dfi_col_bank;
  logic [4:0]   dfi_col_addr;
  logic         dfi_wrdata_en;
  logic [255:0] dfi_wrdata;
  logic         dfi_rddata_valid;
  logic [255:0] dfi_rddata;
  logic [31:0]  return_ptr;
  logic [2:0]   return_beat;

  // --------------------------------------------------------------------------
  // Design and PHY
  // --------------------------------------------------------------------------
  hbmc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .xb_req_valid     (xb_req_valid),
    .xb_req_write     (xb_req_write),
    .xb_req_bg        (xb_req_bg),
    .xb_req_bank      (xb_req_bank),
    .xb_req_row       (xb_req_row),
    .xb_req_cell      (xb_req_cell),
    .xb_wr_valid      (xb_wr_valid),
    .xb_wr_data       (xb_wr_data),
    .xb_rd_credit     (xb_rd_credit),
    .xb_cfg           (xb_cfg),
    .xb_bank_free     (xb_bank_free),
    .xb_bank_free_id  (xb_bank_free_id),
    .xb_wbuf_free     (xb_wbuf_free),
    .xb_rob_free      (xb_rob_free),
    .xb_rd_valid      (xb_rd_valid),
    .xb_rd_data       (xb_rd_data),
    .xb_rd_odd        (xb_rd_odd),
    .xb_rd_due        (xb_rd_due),
    .xb_rd_complete   (xb_rd_complete),
    .dfi_row_valid    (dfi_row_valid),
    .dfi_row_cmd      (dfi_row_cmd),
    .dfi_row_bg       (dfi_row_bg),
    .dfi_row_bank     (dfi_row_bank),
    .dfi_row_addr     (dfi_row_addr),
    .dfi_col_valid    (dfi_col_valid),
    .dfi_col_write    (dfi_col_write),
    .dfi_col_ap       (dfi_col_ap),
    .dfi_col_bg       (dfi_col_bg),
    .dfi_col_bank     (dfi_col_bank),
    .dfi_col_addr     (dfi_col_addr),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata)
  );

  hbmc_tb_phy u_phy (
    .clk              (clk),
    .channel          (2'd0),
    .dfi_row_valid    (dfi_row_valid),
    .dfi_row_cmd      (dfi_row_cmd),
    .dfi_row_bg       (dfi_row_bg),
    .dfi_row_bank     (dfi_row_bank),
    .dfi_row_addr     (dfi_row_addr),
    .dfi_col_valid    (dfi_col_valid),
    .dfi_col_write    (dfi_col_write),
    .dfi_col_ap       (dfi_col_ap),
    .dfi_col_bg       (dfi_col_bg),
    .dfi_col_bank     (dfi_col_bank),
    .dfi_col_addr     (dfi_col_addr),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .return_ptr       (return_ptr),
    .return_beat      (return_beat)
  );

  // --------------------------------------------------------------------------
  // Workload settings
  // --------------------------------------------------------------------------
  // These are the top bench's workload values for one pseudo-channel. The
  // mix limit is its 256 cells across four channels, divided by four.
  // Unlike the top bench, both write ports and the read request port carry
  // this channel's cells only, so no other slice takes a write port or holds
  // the request port with a full queue. That is the best case that the
  // change of read delivery can reach.
  localparam int POINTERS_PER_BANK = 32;
  localparam int READ_MIN_AGE      = 64;
  localparam int MIX_LIMIT         = 64;
  localparam int WRITE_GAP_PCT     = 2;
  localparam int WRITE_GAP_MAX     = 3;
  localparam int READ_QUEUE_DEPTH  = 4;
  localparam int PORTS             = 2;

  // A recycle of another channel holds the shared port for 0 to 7 cycles
  // while its list is full. The top bench's port was held for 3.5 cycles
  // per pointer on average, and one pointer in four is of this channel.
  localparam int OTHER_HOLD_MAX    = 7;
  localparam int OWN_SHARE         = 4;

  int     warm_cycles   = 4000;
  int     window_cycles = 30000;
  int     drain_limit   = 20000;
  int     seed          = 1;
  longint corrupt_beat  = -1;

  // --------------------------------------------------------------------------
  // Pointers held by the traffic manager
  // --------------------------------------------------------------------------
  int unsigned universe    [$];
  int unsigned to_recycle  [$];
  int unsigned readable    [$];
  longint      alloc_cycle [int unsigned];
  int unsigned last_serial [int unsigned];
  int unsigned next_serial = 1;
  int          cells_started;
  int          reads_chosen;
  bit          writes_on;

  // --------------------------------------------------------------------------
  // Top state modelled for this slice
  // --------------------------------------------------------------------------
  // Free lists. A head is refilled four cycles after its pop, the shortest
  // refill of the list's macro, since banks rarely compete for its port.
  int unsigned list_entry [16][$];
  longint      head_ready [16];

  // Credits
  int          occupancy [16];
  bit [15:0]   bank_ok;
  int          wbuf_credits;
  bit          wbuf_ok;
  int          rob_credits;
  bit          rob_ok;

  // Read request holding register and per-slice read queue
  bit          rreq_offer;
  int unsigned rreq_offer_ptr;
  bit          rreq_full;
  int unsigned rreq_ptr;
  bit          rreq_ready;
  int unsigned read_queue [$];

  // Recycle holding register
  bit          rcy_valid;
  bit          rcy_own;
  int unsigned rcy_ptr;
  int          rcy_hold;
  bit          rcy_ready;

  // Allocator pipeline
  bit          best_valid_q;
  bit [15:0]   best_mask_q;
  int          best_level_q;
  bit          cand_valid_q;
  int          cand_bank_q;
  bit          cand_wait_q;
  bit [15:0]   order_above_q = '1;
  bit          granted_q;
  bit          granted_before_q;

  // Write ports and crossbar stage
  typedef struct {
    bit          loading;
    longint      ready_at;
    bit          streaming;
    int          beat;
    int          gap;
    int unsigned ptr;
    int unsigned serial;
  } port_t;

  port_t        port [PORTS];
  int           first_port;
  bit           stage_valid;
  logic [255:0] stage_data;

  // Reads in the slice, in request order
  typedef struct {
    int unsigned ptr;
    int unsigned serial;
    longint      index;
    int          beats;
  } read_t;

  read_t        reads_open [$];
  longint       reads_sent;
  longint       reads_done;

  // Read beats on their way to the read port
  typedef struct {
    bit           valid;
    read_t        read;
    int           beat;
    logic [255:0] data;
  } land_beat_t;

  land_beat_t   strip_1;
  land_beat_t   strip_2;
  land_beat_t   landing [$];
  int           land_credits;
  bit [1:0]     credit_pipe;

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  bit          measuring;
  longint      window_start;
  longint      window_end;
  int          window_writes;
  int          window_reads;
  longint      beats_seen;
  longint      outstanding_sum;
  longint      recycle_steered;
  longint      allocations;

  localparam int WAIT_BLOCKED = 0;
  localparam int WAIT_BATCH   = 1;
  localparam int WAIT_REFRESH = 2;
  localparam int WAIT_OPEN    = 3;
  localparam int WAIT_CLOSING = 4;
  localparam int WAIT_PICK    = 5;
  localparam int WAIT_NONE    = 6;
  localparam int WAIT_KINDS   = 7;

  longint      wait_cycles [WAIT_KINDS];
  longint      reads_activated;

  localparam int STALL_READ_BANK  = 0;
  localparam int STALL_READ_ROB   = 1;
  localparam int STALL_READ_WRITE = 2;
  localparam int STALL_RREQ_ROOM  = 3;
  localparam int STALL_WBUF       = 4;
  localparam int STALL_NO_BANK    = 5;
  localparam int STALL_KINDS      = 6;

  longint      stall_cycles [STALL_KINDS];

  // --------------------------------------------------------------------------
  // Pointer helpers
  // --------------------------------------------------------------------------
  function automatic int bank_of(int unsigned ptr);
    return int'({ptr[3:2], ptr[5:4]});
  endfunction

  // Random rows and cells, POINTERS_PER_BANK in each bank of channel 0
  function automatic void make_universe();
    bit used [int unsigned];
    for (int b = 0; b < 16; b++) begin
      int made;
      made = 0;
      while (made < POINTERS_PER_BANK) begin
        int unsigned ptr;
        ptr        = 0;
        ptr[3:2]   = 2'(b >> 2);
        ptr[5:4]   = 2'(b);
        ptr[20:6]  = 15'($urandom_range(32766, 0));
        ptr[22:21] = 2'($urandom_range(3, 0));
        if (!used.exists(ptr)) begin
          used[ptr] = 1;
          universe.push_back(ptr);
          made++;
        end
      end
    end
    for (int i = universe.size() - 1; i > 0; i--) begin
      int          j;
      int unsigned swap;
      j           = $urandom_range(i, 0);
      swap        = universe[i];
      universe[i] = universe[j];
      universe[j] = swap;
    end
    to_recycle = universe;
  endfunction

  function automatic bit head_valid(int b, longint tick);
    return list_entry[b].size() > 0 && tick >= head_ready[b];
  endfunction

  function automatic bit list_full(int b);
    return list_entry[b].size() >= LIST_DEPTH;
  endfunction

  // --------------------------------------------------------------------------
  // Read choice: any readable pointer at least READ_MIN_AGE cycles old
  // --------------------------------------------------------------------------
  function automatic int pick_readable(longint tick);
    int low;
    int high;
    low  = 0;
    high = readable.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (tick - alloc_cycle[readable[middle]] >= longint'(READ_MIN_AGE)) low = middle + 1;
      else high = middle;
    end
    if (low == 0) return -1;
    return $urandom_range(low - 1, 0);
  endfunction

  // --------------------------------------------------------------------------
  // Top side of the slice, one edge
  // --------------------------------------------------------------------------
  // Every decision reads the state of the cycle that ends at this edge and
  // the slice's registered outputs, then the state moves on, as in the top.
  task automatic top_edge(longint tick);
    bit        grant;
    int        grant_port;
    int        grant_bank;
    bit        read_send;
    int unsigned read_head;
    bit        queue_room;
    bit        rreq_accept;
    bit        rreq_push;
    bit        rcy_blocked;
    bit        rcy_push;
    bit        rcy_accept;
    bit        busy;
    bit        open;
    bit        head_any;
    bit [15:0] eligible;
    bit [15:0] waiting;
    bit [15:0] level_mask;
    int        level_best;
    bit [15:0] ordered;
    bit [15:0] ordered_above;
    int        pick;
    int        freed_bank;

    // Allocator search on this cycle's lists and credits
    for (int b = 0; b < 16; b++) begin
      eligible[b] = bank_ok[b] && head_valid(b, tick);
      waiting[b]  = rcy_valid && rcy_own && (bank_of(rcy_ptr) == b) && list_full(b);
    end
    level_mask = eligible & waiting;
    level_best = 0;
    if (level_mask == '0) begin
      for (int level = QUEUE_DEPTH; level >= 1; level--) begin
        bit [15:0] hits;
        for (int b = 0; b < 16; b++) hits[b] = eligible[b] && !waiting[b] && occupancy[b] == level - 1;
        if (hits != '0) begin
          level_mask = hits;
          level_best = level;
        end
      end
    end
    ordered = '0;
    for (int k = 0; k < 16; k++) ordered[k] = best_mask_q[{k[1:0], k[3:2]}];
    ordered_above = ordered & order_above_q;
    pick = 0;
    for (int k = 15; k >= 0; k--) if (ordered[k]) pick = k;
    if (ordered_above != '0) for (int k = 15; k >= 0; k--) if (ordered_above[k]) pick = k;

    // Write heads and the slice's write input
    busy     = 0;
    head_any = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (port[p].streaming) busy = 1;
      if (port[p].loading && tick >= port[p].ready_at) head_any = 1;
    end

    // Cell allocation
    open = cand_valid_q && bank_ok[cand_bank_q] && wbuf_ok && !busy && !granted_q && !granted_before_q && head_any;
    grant      = open && writes_on;
    grant_bank = cand_bank_q;
    grant_port = -1;
    if (grant) begin
      for (int k = 0; k < PORTS; k++) begin
        int p;
        p = (first_port + k) % PORTS;
        if (grant_port < 0 && port[p].loading && tick >= port[p].ready_at) grant_port = p;
      end
      first_port = (grant_port + 1) % PORTS;
    end
    if (measuring && head_any && !busy && writes_on) begin
      if (!wbuf_ok) stall_cycles[STALL_WBUF]++;
      else if (!cand_valid_q || !bank_ok[cand_bank_q]) stall_cycles[STALL_NO_BANK]++;
    end

    // Read channel, where a write wins
    read_head = (read_queue.size() > 0) ? read_queue[0] : 0;
    read_send = (read_queue.size() > 0) && bank_ok[bank_of(read_head)] && rob_ok && !grant;
    if (measuring && read_queue.size() > 0 && !read_send) begin
      if (!bank_ok[bank_of(read_head)]) stall_cycles[STALL_READ_BANK]++;
      else if (!rob_ok) stall_cycles[STALL_READ_ROB]++;
      else stall_cycles[STALL_READ_WRITE]++;
    end

    // Request to the slice
    xb_req_valid <= grant || read_send;
    if (grant) begin
      int unsigned ptr;
      if (!head_valid(grant_bank, tick)) fail("tb", $sformatf("bank %0d allocated without a head pointer", grant_bank));
      ptr = list_entry[grant_bank].pop_front();
      head_ready[grant_bank] = tick + 4;
      xb_req_write <= 1'b1;
      xb_req_bg    <= ptr[3:2];
      xb_req_bank  <= ptr[5:4];
      xb_req_row   <= ptr[20:6];
      xb_req_cell  <= ptr[22:21];
      last_serial[ptr] = next_serial;
      alloc_cycle[ptr] = tick + 1;
      readable.push_back(ptr);
      port[grant_port].loading   = 0;
      port[grant_port].streaming = 1;
      port[grant_port].beat      = 0;
      port[grant_port].gap       = 0;
      port[grant_port].ptr       = ptr;
      port[grant_port].serial    = next_serial;
      next_serial++;
      allocations++;
      if (cand_wait_q) recycle_steered++;
    end
    else if (read_send) begin
      read_t entry;
      void'(read_queue.pop_front());
      xb_req_write <= 1'b0;
      xb_req_bg    <= read_head[3:2];
      xb_req_bank  <= read_head[5:4];
      xb_req_row   <= read_head[20:6];
      xb_req_cell  <= read_head[22:21];
      entry.ptr    = read_head;
      entry.serial = last_serial[read_head];
      entry.index  = reads_sent;
      entry.beats  = 0;
      reads_open.push_back(entry);
      reads_sent++;
    end

    // Bank, write-buffer and reorder credits
    freed_bank = xb_bank_free ? int'(xb_bank_free_id) : -1;
    for (int b = 0; b < 16; b++) begin
      bit taken;
      taken = (grant && grant_bank == b) || (read_send && bank_of(read_head) == b);
      occupancy[b] += int'(taken) - int'(freed_bank == b);
      bank_ok[b] = occupancy[b] < QUEUE_DEPTH;
    end
    wbuf_credits += int'(xb_wbuf_free) - int'(grant);
    wbuf_ok       = wbuf_credits != 0;
    rob_credits  += int'(xb_rob_free) - int'(read_send);
    rob_ok        = rob_credits != 0;

    // Allocator stages move on
    if (grant) order_above_q = ~((16'd2 << {grant_bank[1:0], grant_bank[3:2]}) - 16'd1);
    cand_valid_q     = best_valid_q;
    cand_bank_q      = int'({pick[1:0], pick[3:2]});
    cand_wait_q      = best_level_q == 0;
    best_valid_q     = level_mask != '0;
    best_mask_q      = level_mask;
    best_level_q     = level_best;
    granted_before_q = granted_q;
    granted_q        = grant;

    // Write beats through the crossbar's two stages
    xb_wr_valid <= stage_valid;
    xb_wr_data  <= stage_data;
    stage_valid = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (port[p].streaming && port[p].gap > 0) begin
        port[p].gap--;
      end
      else if (port[p].streaming) begin
        stage_valid = 1;
        stage_data  = beat_data(port[p].serial, port[p].beat);
        port[p].beat++;
        if ($urandom_range(99, 0) < WRITE_GAP_PCT) port[p].gap = $urandom_range(WRITE_GAP_MAX, 1);
        if (port[p].beat == BEATS) port[p].streaming = 0;
      end
    end

    // A port takes its next cell once the mix allows it. Its beat 0 needs
    // two cycles to reach the crossbar's holding register.
    for (int p = 0; p < PORTS; p++) begin
      if (!port[p].loading && !port[p].streaming && writes_on && cells_started - reads_chosen < MIX_LIMIT) begin
        cells_started++;
        port[p].loading  = 1;
        port[p].ready_at = tick + 2;
      end
    end

    // Read requests: holding register, then the slice's read queue
    queue_room  = read_queue.size() < READ_QUEUE_DEPTH;
    rreq_accept = rreq_full && queue_room;
    rreq_push   = rreq_offer && rreq_ready;
    if (measuring && rreq_full && !queue_room) stall_cycles[STALL_RREQ_ROOM]++;
    if (rreq_accept) read_queue.push_back(rreq_ptr);
    if (rreq_push) begin
      rreq_ptr   = rreq_offer_ptr;
      rreq_offer = 0;
    end
    rreq_full  = (rreq_full && !rreq_accept) || rreq_push;
    rreq_ready = !rreq_full;
    if (!rreq_offer) begin
      int index;
      index = pick_readable(tick);
      if (index >= 0) begin
        rreq_offer     = 1;
        rreq_offer_ptr = readable[index];
        readable.delete(index);
        reads_chosen++;
      end
    end

    // Recycle holding register
    rcy_blocked = rcy_valid && (rcy_own ? list_full(bank_of(rcy_ptr)) : rcy_hold > 0);
    rcy_push    = rcy_valid && !rcy_blocked;
    rcy_accept  = rcy_ready;
    if (rcy_valid && !rcy_own && rcy_hold > 0) rcy_hold--;
    if (rcy_push && rcy_own) begin
      int b;
      b = bank_of(rcy_ptr);
      if (list_entry[b].size() == 0) head_ready[b] = tick + 1;
      list_entry[b].push_back(rcy_ptr);
    end
    if (rcy_accept) begin
      if (to_recycle.size() > 0 && $urandom_range(OWN_SHARE - 1, 0) == 0) begin
        int index;
        index   = $urandom_range(to_recycle.size() - 1, 0);
        rcy_own = 1;
        rcy_ptr = to_recycle[index];
        to_recycle.delete(index);
      end
      else begin
        rcy_own  = 0;
        rcy_hold = $urandom_range(OTHER_HOLD_MAX, 0);
      end
    end
    rcy_valid = rcy_accept || (rcy_valid && rcy_blocked);
    rcy_ready = !rcy_valid;
  endtask

  // --------------------------------------------------------------------------
  // Read data at the read port
  // --------------------------------------------------------------------------
  task automatic check_read_beat(land_beat_t landed);
    logic [255:0] data;
    logic [255:0] expected;
    data = landed.data;
    if (beats_seen == corrupt_beat) data[0] = ~data[0];
    beats_seen++;
    expected = beat_data(landed.read.serial, landed.beat);
    if (data !== expected) begin
      fail("xb_rd", $sformatf("read %0d (pointer %08h) beat %0d: data of write %0d expected", landed.read.index,
                              landed.read.ptr, landed.beat, landed.read.serial));
    end
    if (landed.beat == BEATS - 1) begin
      reads_done++;
      to_recycle.push_back(landed.read.ptr);
      if (measuring) window_reads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Read beats, landing buffer and read port, one edge
  // --------------------------------------------------------------------------
  // The beats reach the landing buffer through the top's two strip stages,
  // and the read port is always ready, so it takes one landed beat a cycle.
  // Each beat taken returns its landing credit, registered once.
  task automatic read_edge();
    bit take;

    // Read port
    take = landing.size() > 0;
    if (take) check_read_beat(landing.pop_front());
    xb_rd_credit <= take;

    // Landing buffer
    if (strip_2.valid) begin
      if (landing.size() >= LAND_DEPTH) begin
        fail("xb_rd", $sformatf("landing buffer overflow: read %0d beat %0d lands on %0d full entries",
                                strip_2.read.index, strip_2.beat, LAND_DEPTH));
      end
      landing.push_back(strip_2);
    end
    strip_2 = strip_1;

    // A credit pulse is counted two cycles late, because the slice takes it
    // into an input flop and sends its beats from an output flop.
    land_credits += int'(credit_pipe[1]);
    credit_pipe   = {credit_pipe[0], xb_rd_credit === 1'b1};

    // Beat from the slice, in its read order
    strip_1.valid = 0;
    if (xb_rd_valid === 1'b1) begin
      read_t head;
      if (land_credits == 0) fail("xb_rd", "beat sent without a landing credit");
      else land_credits--;
      if (reads_open.size() == 0) begin
        fail("xb_rd", "beat with no read outstanding");
        return;
      end
      head = reads_open[0];
      if (xb_rd_odd !== head.index[0]) begin
        fail("xb_rd", $sformatf("read %0d beat %0d: xb_rd_odd %b, read order parity %0d expected", head.index,
                                head.beats, xb_rd_odd, head.index[0]));
      end
      strip_1.valid = 1;
      strip_1.read  = head;
      strip_1.beat  = head.beats;
      strip_1.data  = xb_rd_data;
      head.beats++;
      if (head.beats == BEATS) void'(reads_open.pop_front());
      else reads_open[0] = head;
    end
  endtask

  // --------------------------------------------------------------------------
  // Oldest read not yet activated
  // --------------------------------------------------------------------------
  // The bank holding read_base is found from the queue heads. Its wait is
  // put down to the first reason that applies.
  function automatic int oldest_read_wait();
    int bank;
    bank = -1;
    for (int b = 0; b < 16; b++) begin
      if ((dut.read_valid[b] || dut.read_blocked[b]) && dut.read_tag[6*b +: 6] == dut.u_sched.read_base) bank = b;
    end
    if (bank < 0) return WAIT_NONE;
    if (dut.read_blocked[bank]) return WAIT_BLOCKED;
    if (dut.u_sched.write_batch) return WAIT_BATCH;
    if (dut.u_sched.bank_refreshing[bank]) return WAIT_REFRESH;
    if (dut.u_sched.bank_open[bank]) return WAIT_OPEN;
    if (!dut.u_sched.bank_free[bank]) return WAIT_CLOSING;
    return WAIT_PICK;
  endfunction

  // --------------------------------------------------------------------------
  // Every edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    longint tick;
    tick = now_cycle();
    if (rst_n) begin
      if (measuring) begin
        wait_cycles[oldest_read_wait()]++;
        if (dut.read_activate) reads_activated++;
        outstanding_sum += reads_sent - reads_done;
        if (dfi_col_valid && dfi_col_write && dfi_col_ap) window_writes++;
      end
      read_edge();
      top_edge(tick);
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    hbmc_pkg::cfg_t cfg;
    real            per_cell;
    longint         start;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
    void'($urandom(seed));

    // Default registers, enabled from reset rather than by a register write
    cfg        = CFG_DEFAULT;
    cfg.enable = 1'b1;
    cfg_force  = cfg;
    xb_cfg     = cfg;

    xb_req_valid = 1'b0;
    xb_req_write = 1'b0;
    xb_req_bg    = '0;
    xb_req_bank  = '0;
    xb_req_row   = '0;
    xb_req_cell  = '0;
    xb_wr_valid  = 1'b0;
    xb_wr_data   = '0;
    xb_rd_credit = 1'b0;

    for (int b = 0; b < 16; b++) begin
      bank_ok[b]    = 1'b1;
      head_ready[b] = 0;
    end
    wbuf_credits = WBUF_SLOTS;
    wbuf_ok      = 1'b1;
    rob_credits  = READ_CREDITS;
    rob_ok       = 1'b1;
    land_credits = LAND_DEPTH;
    rreq_ready   = 1'b1;
    rcy_ready    = 1'b1;
    make_universe();

    // Reset
    repeat (10) @(posedge clk);
    armed = 1;
    repeat (10) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Warm-up and window
    writes_on = 1;
    repeat (warm_cycles) @(posedge clk);
    @(negedge clk);
    window_start = now_cycle();
    measuring    = 1;
    repeat (window_cycles) @(posedge clk);
    @(negedge clk);
    measuring  = 0;
    window_end = now_cycle();

    // Every written pointer is read before the end
    writes_on = 0;
    start     = now_cycle();
    while (readable.size() > 0 || rreq_offer || rreq_full || read_queue.size() > 0 || reads_done < reads_sent) begin
      repeat (16) @(posedge clk);
      if (now_cycle() - start > longint'(drain_limit)) begin
        fail("tb", $sformatf("drain incomplete after %0d cycles: %0d unread, %0d reads open", drain_limit,
                             readable.size(), reads_sent - reads_done));
        break;
      end
    end

    // Report
    per_cell = real'(window_end - window_start) / real'(window_writes + window_reads);
    $display("window %0d cycles, %0d writes at the PHY, %0d reads delivered, %0d allocations (%0d to a held recycle's bank)",
             window_end - window_start, window_writes, window_reads, allocations, recycle_steered);
    $display("reads outstanding in the slice, mean %0.1f", real'(outstanding_sum) / real'(window_end - window_start));
    $display("oldest read not yet activated, cycles per read activated (%0d reads):", reads_activated);
    $display("  write batch                                %6.1f", real'(wait_cycles[WAIT_BATCH]) / reads_activated);
    $display("  same-cell write still in the write buffer  %6.1f", real'(wait_cycles[WAIT_BLOCKED]) / reads_activated);
    $display("  another cell open in its bank              %6.1f", real'(wait_cycles[WAIT_OPEN]) / reads_activated);
    $display("  its bank closing after a cell              %6.1f", real'(wait_cycles[WAIT_CLOSING]) / reads_activated);
    $display("  its bank in refresh                        %6.1f", real'(wait_cycles[WAIT_REFRESH]) / reads_activated);
    $display("  eligible, not picked                       %6.1f", real'(wait_cycles[WAIT_PICK]) / reads_activated);
    $display("  no read waiting (cycles in window)         %6d", wait_cycles[WAIT_NONE]);
    $display("credit stalls (cycles in window):");
    $display("  read held by its bank credit               %6d", stall_cycles[STALL_READ_BANK]);
    $display("  read held by the reorder credits           %6d", stall_cycles[STALL_READ_ROB]);
    $display("  read held by a write on the channel        %6d", stall_cycles[STALL_READ_WRITE]);
    $display("  read request port held by a full queue     %6d", stall_cycles[STALL_RREQ_ROOM]);
    $display("  write held by the write-buffer credits     %6d", stall_cycles[STALL_WBUF]);
    $display("  write held with no eligible bank           %6d", stall_cycles[STALL_NO_BANK]);
    if (window_writes + window_reads == 0) fail("tb", "no cell completed in the window");
    else $display("FIGURE lone_slice_cycles_per_cell %0.2f", per_cell);
    $display("seed %0d: %0d beats checked, %0d errors", seed, beats_seen, error_count);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (now_cycle() > longint'(warm_cycles) + longint'(window_cycles) + longint'(drain_limit) + 1000) begin
      $fatal(1, "watchdog at cycle %0d", now_cycle());
    end
    if (error_count >= error_limit) begin
      $fatal(1, "stopping after %0d errors", error_count);
    end
  end

endmodule
