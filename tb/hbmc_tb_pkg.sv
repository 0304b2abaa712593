// ============================================================================
// hbmc_tb_pkg.sv
// Testbench state shared by the agents and checkers
// ============================================================================

`timescale 1ns/1ps

package hbmc_tb_pkg;

  import hbmc_pkg::*;
  import hbmc_ref_model_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and time base
  // --------------------------------------------------------------------------
  localparam longint TCK_PS = 625;

  real    period_ns = 1.176;
  longint period_ps = 1176;

  // Updated by the clock generator just before each rising edge of clk.
  longint edge_count;
  longint edge_ps;

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  int unsigned error_count;
  int unsigned error_limit = 20;

  function automatic void fail(string where, string message);
    error_count++;
    $display("ERROR %0.3f ns (cycle %0d) %s: %s", real'(edge_ps) / 1000.0, edge_count, where, message);
  endfunction

  // --------------------------------------------------------------------------
  // Resets as driven by the testbench
  // --------------------------------------------------------------------------
  // Outputs are judged only after the first reset has acted, because a
  // netlist starts from random state.
  bit armed;

  // --------------------------------------------------------------------------
  // Registers in force in the core domain
  // --------------------------------------------------------------------------
  cfg_t cfg_force  = CFG_DEFAULT;
  cfg_t cfg_staged = CFG_DEFAULT;

  // Commands are allowed from the start of a write that sets enable until a
  // few cycles after the write that clears it has completed.
  bit     enable_allowed;
  longint enable_off_cycle;

  // --------------------------------------------------------------------------
  // PHY settings
  // --------------------------------------------------------------------------
  int phy_rl = 24;

  // --------------------------------------------------------------------------
  // Utility functions
  // --------------------------------------------------------------------------
  function automatic longint now_cycle();
    return edge_count;
  endfunction

  function automatic longint now_ps();
    return edge_ps;
  endfunction

endpackage
