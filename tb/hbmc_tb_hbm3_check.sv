// ============================================================================
// hbmc_tb_hbm3_check.sv
// HBM3 command rules on the DRAM timeline
// ============================================================================

`timescale 1ns/1ps

module hbmc_tb_hbm3_check (
  input logic [1:0] channel
);

  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;

  // --------------------------------------------------------------------------
  // DRAM figures in ps
  // --------------------------------------------------------------------------
  // tRRD, tRREFD and tRTP have no figure of their own. Each takes the smallest
  // whole tCK that one cycle less than its default would miss at the DRAM, so
  // the check is never stricter than the figure the default was derived from.
  localparam longint T_CCD_S  = 1250;
  localparam longint T_CCD_L  = 2500;
  localparam longint T_RCD    = 15000;
  localparam longint T_RP     = 15000;
  localparam longint T_RAS    = 32000;
  localparam longint T_RC     = 47000;
  localparam longint T_WR     = 18000;
  localparam longint T_WTR    = 32000;
  localparam longint T_RTW    = 5000;
  localparam longint T_FAW    = 30000;
  localparam longint T_RFCPB  = 160000;
  localparam longint T_RREFD  = 7500;
  localparam longint T_RRD    = 1250;
  localparam longint T_RTP    = 5000;
  localparam longint T_BURST  = 1250;

  localparam int KIND_ACT   = 0;
  localparam int KIND_REFPB = 1;
  localparam int KIND_PREA  = 2;
  localparam int KIND_RD    = 4;
  localparam int KIND_WR    = 5;

  // --------------------------------------------------------------------------
  // Bank and channel state
  // --------------------------------------------------------------------------
  bit     initialized;
  bit     open_bank   [16];
  longint act_ps      [16];
  longint pre_ps      [16];
  longint ref_ps      [16];
  longint last_rd_ps  [16];
  longint last_wr_ps  [16];
  longint col_bg_ps   [4];
  longint col_any_ps;
  longint rd_any_ps;
  longint wr_any_ps;

  longint row_hist_ps   [$];
  int     row_hist_bank [$];
  int     row_hist_kind [$];

  int unsigned write_to_read;
  int unsigned read_to_write;

  localparam longint NEVER = -1000000000;

  initial begin
    for (int b = 0; b < 16; b++) begin
      open_bank[b]  = 0;
      act_ps[b]     = NEVER;
      pre_ps[b]     = NEVER;
      ref_ps[b]     = NEVER;
      last_rd_ps[b] = NEVER;
      last_wr_ps[b] = NEVER;
    end
    for (int g = 0; g < 4; g++) col_bg_ps[g] = NEVER;
    col_any_ps = NEVER;
    rd_any_ps  = NEVER;
    wr_any_ps  = NEVER;
  end

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ACT:   return "ACT";
      KIND_REFPB: return "REFpb";
      KIND_PREA:  return "PREA";
      KIND_RD:    return "RD";
      default:    return "WR";
    endcase
  endfunction

  function automatic void violation(longint t_ps, int kind, int bank, string rule, longint seen_ps,
                                    longint need_ps);
    fail($sformatf("dram pc%0d", channel),
         $sformatf("%s bg %0d bank %0d at tCK %0d (%0.3f ns): %s is %0.3f ns, needs %0.3f ns",
                   kind_name(kind), bank / 4, bank % 4, t_ps / TCK_PS, real'(t_ps) / 1000.0, rule,
                   real'(seen_ps) / 1000.0, real'(need_ps) / 1000.0));
  endfunction

  function automatic void need(longint t_ps, int kind, int bank, string rule, longint from_ps,
                               longint span_ps);
    if (from_ps != NEVER && t_ps - from_ps < span_ps) begin
      violation(t_ps, kind, bank, rule, t_ps - from_ps, span_ps);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Row commands against other banks
  // --------------------------------------------------------------------------
  function automatic void row_spacing(longint t_ps, int kind, int bank);
    foreach (row_hist_ps[i]) begin
      if (row_hist_bank[i] != bank) begin
        need(t_ps, kind, bank, $sformatf("%s to bank %0d -> this (tRRD)", kind_name(row_hist_kind[i]),
             row_hist_bank[i]), row_hist_ps[i], T_RRD);
        if (row_hist_kind[i] != kind) begin
          need(t_ps, kind, bank, $sformatf("%s to bank %0d -> this (tRREFD)", kind_name(row_hist_kind[i]),
               row_hist_bank[i]), row_hist_ps[i], T_RREFD);
        end
      end
    end
    if (row_hist_ps.size() == 4) begin
      need(t_ps, kind, bank, "fifth ACT/REFpb in the window (tFAW)", row_hist_ps[0], T_FAW);
      void'(row_hist_ps.pop_front());
      void'(row_hist_bank.pop_front());
      void'(row_hist_kind.pop_front());
    end
    row_hist_ps.push_back(t_ps);
    row_hist_bank.push_back(bank);
    row_hist_kind.push_back(kind);
  endfunction

  // --------------------------------------------------------------------------
  // One command at its DRAM time
  // --------------------------------------------------------------------------
  function automatic void command(longint tck, int kind, int bank, bit ap);
    longint t_ps;
    int     bg;
    t_ps = tck * TCK_PS;
    bg   = bank / 4;

    if (!initialized && kind != KIND_PREA) begin
      fail($sformatf("dram pc%0d", channel), $sformatf("%s before the first PREA", kind_name(kind)));
    end

    case (kind)
      KIND_PREA: begin
        for (int b = 0; b < 16; b++) begin
          need(t_ps, kind, b, "REFpb -> PREA (tRFCpb)", ref_ps[b], T_RFCPB);
          if (open_bank[b]) begin
            need(t_ps, kind, b, "ACT -> PREA (tRAS)", act_ps[b], T_RAS);
            need(t_ps, kind, b, "RD -> PREA (tRTP)", last_rd_ps[b], T_RTP);
            need(t_ps, kind, b, "WR -> PREA (WL + burst + tWR)", last_wr_ps[b],
                 phy_wl_ps() + T_BURST + T_WR);
            open_bank[b] = 0;
            pre_ps[b]    = t_ps;
          end
          else if (!initialized) begin
            pre_ps[b] = t_ps;
          end
        end
        initialized = 1;
      end

      KIND_ACT: begin
        if (open_bank[bank]) begin
          fail($sformatf("dram pc%0d", channel),
               $sformatf("ACT to open bank bg %0d bank %0d at tCK %0d", bg, bank % 4, tck));
        end
        need(t_ps, kind, bank, "precharge -> ACT (tRP)", pre_ps[bank], T_RP);
        need(t_ps, kind, bank, "ACT -> ACT same bank (tRC)", act_ps[bank], T_RC);
        need(t_ps, kind, bank, "REFpb -> ACT same bank (tRFCpb)", ref_ps[bank], T_RFCPB);
        row_spacing(t_ps, kind, bank);
        open_bank[bank]  = 1;
        act_ps[bank]     = t_ps;
        last_rd_ps[bank] = NEVER;
        last_wr_ps[bank] = NEVER;
      end

      KIND_REFPB: begin
        if (open_bank[bank]) begin
          fail($sformatf("dram pc%0d", channel),
               $sformatf("REFpb to open bank bg %0d bank %0d at tCK %0d", bg, bank % 4, tck));
        end
        need(t_ps, kind, bank, "precharge -> REFpb (tRP)", pre_ps[bank], T_RP);
        need(t_ps, kind, bank, "REFpb -> REFpb same bank (tRFCpb)", ref_ps[bank], T_RFCPB);
        row_spacing(t_ps, kind, bank);
        ref_ps[bank] = t_ps;
      end

      default: begin
        if (!open_bank[bank]) begin
          fail($sformatf("dram pc%0d", channel),
               $sformatf("%s to closed bank bg %0d bank %0d at tCK %0d", kind_name(kind), bg, bank % 4, tck));
        end
        need(t_ps, kind, bank, "ACT -> column (tRCD)", act_ps[bank], T_RCD);
        need(t_ps, kind, bank, "column -> column same bank group (tCCD_L)", col_bg_ps[bg], T_CCD_L);
        need(t_ps, kind, bank, "column -> column (tCCD_S)", col_any_ps, T_CCD_S);
        if (kind == KIND_RD) begin
          need(t_ps, kind, bank, "WR -> RD (tWTR)", wr_any_ps, T_WTR);
          if (wr_any_ps > rd_any_ps) write_to_read++;
          rd_any_ps        = t_ps;
          last_rd_ps[bank] = t_ps;
        end
        else begin
          need(t_ps, kind, bank, "RD -> WR (tRTW)", rd_any_ps, T_RTW);
          if (rd_any_ps > wr_any_ps) read_to_write++;
          wr_any_ps        = t_ps;
          last_wr_ps[bank] = t_ps;
        end
        col_bg_ps[bg] = t_ps;
        col_any_ps    = t_ps;
        if (ap) begin
          longint precharge_ps;
          precharge_ps = act_ps[bank] + T_RAS;
          if (kind == KIND_RD && t_ps + T_RTP > precharge_ps) precharge_ps = t_ps + T_RTP;
          if (kind == KIND_WR && t_ps + phy_wl_ps() + T_BURST + T_WR > precharge_ps) begin
            precharge_ps = t_ps + phy_wl_ps() + T_BURST + T_WR;
          end
          open_bank[bank] = 0;
          pre_ps[bank]    = precharge_ps;
        end
      end
    endcase
  endfunction

  function automatic longint phy_wl_ps();
    return longint'(cfg_force.wl) * TCK_PS;
  endfunction

endmodule
