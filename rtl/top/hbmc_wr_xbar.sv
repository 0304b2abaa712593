// ============================================================================
// hbmc_wr_xbar.sv
// Write ports to slices, cell by cell
// ============================================================================

module hbmc_wr_xbar
  import hbmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               tm_wr0_valid,
  input  logic                               tm_wr0_sop,
  input  logic [BEAT_BITS-1:0]               tm_wr0_data,
  output logic                               tm_wr0_ready,

  input  logic                               tm_wr1_valid,
  input  logic                               tm_wr1_sop,
  input  logic [BEAT_BITS-1:0]               tm_wr1_data,
  output logic                               tm_wr1_ready,

  output logic [1:0]                         head_valid,
  output logic [1:0]                         head_sop,
  input  logic [1:0]                         grant,
  input  logic [3:0]                         grant_slice,
  output logic [NUM_SLICES-1:0]              slice_busy,

  output logic [NUM_SLICES-1:0]              xb_wr_valid,
  output logic [NUM_SLICES*BEAT_BITS-1:0]    xb_wr_data
);

  localparam int PORTS = 2;

  // --------------------------------------------------------------------------
  // Port bundles
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]           in_valid;
  logic [PORTS-1:0]           in_sop;
  logic [BEAT_BITS-1:0]       in_data [PORTS];
  logic [PORTS-1:0]           in_ready;

  assign in_valid   = {tm_wr1_valid, tm_wr0_valid};
  assign in_sop     = {tm_wr1_sop, tm_wr0_sop};
  assign in_data[0] = tm_wr0_data;
  assign in_data[1] = tm_wr1_data;

  assign tm_wr0_ready = in_ready[0];
  assign tm_wr1_ready = in_ready[1];

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------
  // The kit's flip-flops have only an inverted output. Both pipeline stages
  // hold the complement, so the data path needs no inverter per bit.
  // read_select is a copy of read_index that drives only the 256-bit mux, so
  // that load stays off the control paths. The two must not be merged in
  // synthesis.
  logic [NUM_SLICES-1:0]      stage_a_target [PORTS];
  logic [BEAT_BITS-1:0]       stage_a_data   [PORTS];

  logic [NUM_SLICES-1:0]      busy_by_port   [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port

    // ------------------------------------------------------------------------
    // Holding buffer
    // ------------------------------------------------------------------------
    logic [1:0]                 entry_full;
    logic [1:0]                 entry_sop;
    logic [BEAT_BITS-1:0]       entry_data [2];
    logic                       write_index;
    logic                       read_index;
    logic                       read_select;
    logic                       ready_q;

    logic                       push;
    logic                       pop;
    logic [1:0]                 entry_full_next;

    // ------------------------------------------------------------------------
    // Cell state
    // ------------------------------------------------------------------------
    logic [2:0]                 beat;
    logic                       active;
    logic [NUM_SLICES-1:0]      active_slice;
    logic                       head_valid_q;

    logic                       start;
    logic                       last_pop;
    logic [2:0]                 beat_next;
    logic                       active_next;
    logic [NUM_SLICES-1:0]      grant_onehot;

    assign push  = in_valid[p] & ready_q;
    assign start = grant[p] & head_valid_q;
    assign pop   = entry_full[read_index] & (active | start);

    assign last_pop  = pop & (beat == 3'd7);
    assign beat_next = pop ? beat + 3'd1 : beat;

    always_comb begin
      grant_onehot = '0;
      grant_onehot[grant_slice[2*p +: 2]] = 1'b1;
    end

    always_comb begin
      active_next = active;
      if (start) begin
        active_next = 1'b1;
      end
      if (last_pop) begin
        active_next = 1'b0;
      end
    end

    always_comb begin
      entry_full_next = entry_full;
      if (pop) begin
        entry_full_next[read_index] = 1'b0;
      end
      if (push) begin
        entry_full_next[write_index] = 1'b1;
      end
    end

    // Buffer entries
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic                 entry_clk;
      logic [BEAT_BITS-1:0] data_q;
      logic                 sop_q;

      hbmc_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (push & (write_index == 1'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= in_data[p];
        sop_q  <= in_sop[p];
      end

      assign entry_data[e] = data_q;
      assign entry_sop[e]  = sop_q;
    end

    // Buffer control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_full   <= '0;
        write_index  <= 1'b0;
        read_index   <= 1'b0;
        read_select  <= 1'b0;
        ready_q      <= 1'b0;
        beat         <= '0;
        active       <= 1'b0;
        active_slice <= '0;
        head_valid_q <= 1'b0;
      end else begin
        entry_full   <= entry_full_next;
        write_index  <= write_index ^ push;
        read_index   <= read_index ^ pop;
        read_select  <= read_select ^ pop;
        ready_q      <= ~(&entry_full_next);
        beat         <= beat_next;
        active       <= active_next;
        if (start) begin
          active_slice <= grant_onehot;
        end
        head_valid_q <= entry_full_next[read_index ^ pop] & (beat_next == 3'd0) & ~active_next;
      end
    end

    assign in_ready[p]      = ready_q;
    assign head_valid[p]    = head_valid_q;
    assign head_sop[p]      = entry_sop[read_index];
    assign busy_by_port[p]  = active ? active_slice : '0;

    // ------------------------------------------------------------------------
    // Stage A, one register per port
    // ------------------------------------------------------------------------
    // The data register loads whenever the buffer has a head, so the late
    // grant reaches only the target flops.
    logic                 stage_a_clk;
    logic [BEAT_BITS-1:0] stage_a_n_q;

    hbmc_clock_gate u_stage_a_gate (
      .clk       (clk),
      .enable    (|entry_full),
      .scan_en   (scan_en),
      .gated_clk (stage_a_clk)
    );

    always_ff @(posedge stage_a_clk) begin
      stage_a_n_q <= ~entry_data[read_select];
    end

    assign stage_a_data[p] = ~stage_a_n_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_a_target[p] <= '0;
      end else if (pop) begin
        stage_a_target[p] <= start ? grant_onehot : active_slice;
      end else begin
        stage_a_target[p] <= '0;
      end
    end

  end

  assign slice_busy = busy_by_port[0] | busy_by_port[1];

  // --------------------------------------------------------------------------
  // Stage B, one register per slice
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic                 load;
    logic                 stage_b_clk;
    logic [BEAT_BITS-1:0] stage_b_n_q;

    assign load = stage_a_target[0][s] | stage_a_target[1][s];

    hbmc_clock_gate u_stage_b_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_b_clk)
    );

    always_ff @(posedge stage_b_clk) begin
      stage_b_n_q <= ~(stage_a_target[1][s] ? stage_a_data[1] : stage_a_data[0]);
    end

    assign xb_wr_data[s*BEAT_BITS +: BEAT_BITS] = ~stage_b_n_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xb_wr_valid[s] <= 1'b0;
      end else begin
        xb_wr_valid[s] <= load;
      end
    end
  end

endmodule
