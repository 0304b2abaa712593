// ============================================================================
// hbmc_tb_phy.sv
// PHY and HBM3 pseudo-channel model
// ============================================================================

`timescale 1ns/1ps

module hbmc_tb_phy (
  input  logic         clk,
  input  logic [1:0]   channel,

  input  logic         dfi_row_valid,
  input  logic [1:0]   dfi_row_cmd,
  input  logic [1:0]   dfi_row_bg,
  input  logic [1:0]   dfi_row_bank,
  input  logic [14:0]  dfi_row_addr,
  input  logic         dfi_col_valid,
  input  logic         dfi_col_write,
  input  logic         dfi_col_ap,
  input  logic [1:0]   dfi_col_bg,
  input  logic [1:0]   dfi_col_bank,
  input  logic [4:0]   dfi_col_addr,
  input  logic         dfi_wrdata_en,
  input  logic [255:0] dfi_wrdata,
  output logic         dfi_rddata_valid,
  output logic [255:0] dfi_rddata,

  output logic [31:0]  return_ptr,
  output logic [2:0]   return_beat
);

  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;

  localparam int KIND_ACT   = 0;
  localparam int KIND_REFPB = 1;
  localparam int KIND_PREA  = 2;
  localparam int KIND_RD    = 4;
  localparam int KIND_WR    = 5;

  // --------------------------------------------------------------------------
  // Storage and open rows
  // --------------------------------------------------------------------------
  logic [255:0] memory [logic [23:0]];
  logic [14:0]  open_row [16];

  // --------------------------------------------------------------------------
  // Read return queue, in RD order
  // --------------------------------------------------------------------------
  longint       return_due   [$];
  logic [255:0] return_data  [$];
  logic [31:0]  return_ptrs  [$];
  logic [2:0]   return_beats [$];

  // --------------------------------------------------------------------------
  // Rate-change queue toward the DRAM clock
  // --------------------------------------------------------------------------
  longint event_tck  [$];
  int     event_kind [$];
  int     event_bank [$];
  bit     event_ap   [$];
  longint last_col_tck = -100;

  hbmc_tb_hbm3_check u_check (
    .channel (channel)
  );

  initial begin
    dfi_rddata_valid = 1'b0;
    dfi_rddata       = '0;
    return_ptr       = '0;
    return_beat      = '0;
  end

  function automatic void post(longint tck, int kind, int bank, bit ap);
    int at;
    at = event_tck.size();
    while (at > 0 && event_tck[at-1] > tck) at--;
    event_tck.insert(at, tck);
    event_kind.insert(at, kind);
    event_bank.insert(at, bank);
    event_ap.insert(at, ap);
  endfunction

  function automatic longint ceil_tck(longint t_ps);
    return (t_ps + TCK_PS - 1) / TCK_PS;
  endfunction

  always @(posedge clk) begin
    longint t_ps;
    longint tick;
    longint core_tck;
    t_ps     = now_ps();
    tick     = now_cycle();
    core_tck = ceil_tck(t_ps);

    if (armed) begin

      // row command
      if (dfi_row_valid) begin
        int bank;
        bank = {dfi_row_bg, dfi_row_bank};
        if (dfi_row_cmd == ROW_ACT) begin
          open_row[bank] = dfi_row_addr;
          post(core_tck, KIND_ACT, bank, 0);
        end
        else if (dfi_row_cmd == ROW_REFPB) begin
          post(core_tck, KIND_REFPB, bank, 0);
        end
        else if (dfi_row_cmd == ROW_PREA) begin
          post(core_tck, KIND_PREA, 0, 0);
        end
        else begin
          fail($sformatf("phy pc%0d", channel), $sformatf("row command code %0d", dfi_row_cmd));
        end
      end

      // column command
      if (dfi_wrdata_en !== (dfi_col_valid && dfi_col_write)) begin
        fail($sformatf("phy pc%0d", channel),
             $sformatf("dfi_wrdata_en %b with col_valid %b col_write %b", dfi_wrdata_en, dfi_col_valid,
                       dfi_col_write));
      end
      if (dfi_col_valid) begin
        int           bank;
        longint       col_tck;
        logic [23:0]  key;
        logic [31:0]  ptr;
        logic [255:0] data;
        bank    = {dfi_col_bg, dfi_col_bank};
        col_tck = core_tck;
        if (col_tck < last_col_tck + 2) col_tck = last_col_tck + 2;
        last_col_tck = col_tck;
        post(col_tck, dfi_col_write ? KIND_WR : KIND_RD, bank, dfi_col_ap);
        key = {dfi_col_bg, dfi_col_bank, open_row[bank], dfi_col_addr};
        ptr = {9'd0, dfi_col_addr[4:3], open_row[bank], dfi_col_bank, dfi_col_bg, channel};
        if (dfi_col_write) begin
          memory[key] = dfi_wrdata;
        end
        else begin
          return_due.push_back(tick + phy_rl);
          if (memory.exists(key)) data = memory[key];
          else data = {8{8'hbd, key}};
          return_data.push_back(data);
          return_ptrs.push_back(ptr);
          return_beats.push_back(dfi_col_addr[2:0]);
        end
      end

      // commands that no later arrival can precede
      while (event_tck.size() > 0 && event_tck[0] < ceil_tck(t_ps + period_ps)) begin
        u_check.command(event_tck[0], event_kind[0], event_bank[0], event_ap[0]);
        void'(event_tck.pop_front());
        void'(event_kind.pop_front());
        void'(event_bank.pop_front());
        void'(event_ap.pop_front());
      end
    end

    // read data for the next cycle
    if (return_due.size() > 0 && return_due[0] <= tick + 1) begin
      if (return_due[0] < tick + 1) begin
        fail($sformatf("phy pc%0d", channel), "read return slot missed");
      end
      dfi_rddata_valid <= 1'b1;
      dfi_rddata       <= return_data.pop_front();
      return_ptr       <= return_ptrs.pop_front();
      return_beat      <= return_beats.pop_front();
      void'(return_due.pop_front());
    end
    else begin
      dfi_rddata_valid <= 1'b0;
      dfi_rddata       <= {8{32'hdead_beef}};
    end
  end

endmodule
