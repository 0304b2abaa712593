// ============================================================================
// hbmc_scan_shift.sv
// Scan shift driver and checker for every chain
// ============================================================================

`timescale 1ns / 1ps

module hbmc_scan_shift #(
  parameter string LEVEL  = "hbmc_slice",
  parameter int    CHAINS = 2,
  parameter int    EXTRA  = 64
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam time HALF_PERIOD = 5ns;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  int failures;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  // Lengths and polarities are traced from the netlist and passed as
  // +length_N and +invert_N, so a wrong chain shows as a mismatch here.
  initial begin
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    cycles  = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int polarity;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("FAIL  scan/%s/chain_%0d  no length given", LEVEL, chain);
        $error("chain %0d has no length", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), polarity)) begin
        polarity = 0;
      end
      invert[chain] = polarity[0];
      checked[chain] = 0;
      errors[chain] = 0;
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // After the rising edge that ends cycle c, a chain of n flops shows the
    // bit that went in at cycle c + 1 - n.
    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(1'($urandom_range(1, 0)));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - length[chain];
        if (source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      string status;
      status = (errors[chain] == 0 && checked[chain] >= EXTRA) ? "PASS" : "FAIL";
      $display("%s  scan/%s/chain_%0d  %0d of %0d bits wrong  %0d flops, scan_out after %0d cycles",
               status, LEVEL, chain, errors[chain], checked[chain], length[chain], length[chain]);
      if (status == "FAIL") begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d chains of %s failed", failures, LEVEL);
    end
    $finish;
  end

endmodule
