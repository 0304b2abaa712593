// ============================================================================
// hbmc_axi_regs.sv
// AXI4-Lite register file and timing shadow
// ============================================================================

module hbmc_axi_regs
  import hbmc_pkg::*;
(
  input  logic                  aclk,
  input  logic                  arst_n,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,

  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  input  logic [1:0]            evt_wr_alloc,
  input  logic                  evt_rcy,
  input  logic                  evt_rreq,
  input  logic [1:0]            evt_rd_cell,

  output logic [CFG_BITS-1:0]   cfg
);

  localparam int TIMING_REGS   = 20;
  localparam int TIMING_BITS   = CFG_BITS - 1;
  localparam int REFI_INDEX    = TIMING_REGS - 1;
  localparam int WORD_BITS     = 10;

  localparam logic [WORD_BITS-1:0] WORD_CTRL     = WORD_BITS'(REG_CTRL >> 2);
  localparam logic [WORD_BITS-1:0] WORD_STATUS   = WORD_BITS'(REG_STATUS >> 2);
  localparam logic [WORD_BITS-1:0] WORD_TIMING   = WORD_BITS'(REG_TRCD >> 2);
  localparam logic [WORD_BITS-1:0] WORD_CNT_WR   = WORD_BITS'(REG_CNT_WR >> 2);
  localparam logic [WORD_BITS-1:0] WORD_CNT_RD   = WORD_BITS'(REG_CNT_RD >> 2);
  localparam logic [WORD_BITS-1:0] WORD_CNT_RCY  = WORD_BITS'(REG_CNT_RCY >> 2);
  localparam logic [WORD_BITS-1:0] WORD_CNT_RREQ = WORD_BITS'(REG_CNT_RREQ >> 2);

  localparam logic [TIMING_BITS-1:0] TIMING_DEFAULT = CFG_DEFAULT[TIMING_BITS-1:0];

  // ==========================================================================
  // Write channels (aclk)
  // ==========================================================================
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_CTRL,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t               write_state;
  logic                       address_full;
  logic                       data_full;
  logic                       awready_q;
  logic                       wready_q;
  logic [WORD_BITS-1:0]       write_word;
  logic [11:0]                write_data;
  logic [1:0]                 write_strobe;
  logic                       bvalid_q;
  logic [1:0]                 bresp_q;

  logic                       ctrl_request;
  logic                       ctrl_ack;

  logic                       write_go;
  logic                       write_done;
  logic                       address_full_next;
  logic                       data_full_next;
  logic                       write_is_ctrl;
  logic                       write_is_timing;
  logic                       write_is_read_only;
  logic [WORD_BITS-1:0]       write_timing_index;
  logic                       write_timing;
  logic                       address_clk;
  logic                       data_clk;

  assign write_go   = address_full & data_full & (write_state == WRITE_IDLE);
  assign write_done = bvalid_q & axi_bready;

  assign address_full_next = (address_full & ~write_done) | (axi_awvalid & awready_q);
  assign data_full_next    = (data_full & ~write_done) | (axi_wvalid & wready_q);

  // Address decode
  assign write_timing_index = write_word - WORD_TIMING;
  assign write_is_ctrl      = (write_word == WORD_CTRL);
  assign write_is_timing    = (write_timing_index < WORD_BITS'(TIMING_REGS));
  assign write_is_read_only = (write_word == WORD_STATUS)
                            | (write_word == WORD_CNT_WR)
                            | (write_word == WORD_CNT_RD)
                            | (write_word == WORD_CNT_RCY)
                            | (write_word == WORD_CNT_RREQ);
  assign write_timing       = write_go & write_is_timing;

  // Holding registers
  hbmc_clock_gate u_address_gate (
    .clk       (aclk),
    .enable    (awready_q),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  hbmc_clock_gate u_data_gate (
    .clk       (aclk),
    .enable    (wready_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge address_clk) begin
    write_word <= axi_awaddr[11:2];
  end

  always_ff @(posedge data_clk) begin
    write_data   <= axi_wdata[11:0];
    write_strobe <= axi_wstrb[1:0];
  end

  // Channel control
  // A CTRL write holds its response until the core has taken it, so a write
  // that lands while the core is in reset takes effect after the reset.
  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      write_state  <= WRITE_IDLE;
      address_full <= 1'b0;
      data_full    <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
      bvalid_q     <= 1'b0;
      bresp_q      <= RESP_OKAY;
      ctrl_request <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full    <= data_full_next;
      awready_q    <= rst_n & ~address_full_next;
      wready_q     <= rst_n & ~data_full_next;

      case (write_state)
        WRITE_IDLE: begin
          if (write_go) begin
            if (write_is_ctrl) begin
              ctrl_request <= 1'b1;
              write_state  <= WRITE_CTRL;
            end else begin
              bvalid_q    <= 1'b1;
              bresp_q     <= (write_is_timing | write_is_read_only) ? RESP_OKAY : RESP_SLVERR;
              write_state <= WRITE_RESPONSE;
            end
          end
        end

        WRITE_CTRL: begin
          if (ctrl_ack) begin
            ctrl_request <= 1'b0;
            bvalid_q     <= 1'b1;
            bresp_q      <= RESP_OKAY;
            write_state  <= WRITE_RESPONSE;
          end
        end

        default: begin
          if (write_done) begin
            bvalid_q    <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready  = wready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;

  // ==========================================================================
  // Staged timing registers (aclk)
  // ==========================================================================
  logic [TIMING_BITS-1:0]     staged;

  for (genvar i = 0; i < TIMING_REGS; i++) begin : g_staged
    logic       low_clk;
    logic       selected;
    logic [7:0] low_q;

    assign selected = write_timing & (write_timing_index == WORD_BITS'(i));

    hbmc_clock_gate u_low_gate (
      .clk       (aclk),
      .enable    (~arst_n | (selected & write_strobe[0])),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= arst_n ? write_data[7:0] : TIMING_DEFAULT[8*i +: 8];
    end

    assign staged[8*i +: 8] = low_q;

    // Upper four bits of the refresh interval
    if (i == REFI_INDEX) begin : g_high
      logic       high_clk;
      logic [3:0] high_q;

      hbmc_clock_gate u_high_gate (
        .clk       (aclk),
        .enable    (~arst_n | (selected & write_strobe[1])),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
      );

      always_ff @(posedge high_clk) begin
        high_q <= arst_n ? write_data[11:8] : TIMING_DEFAULT[8*i+8 +: 4];
      end

      assign staged[8*i+8 +: 4] = high_q;
    end
  end

  // ==========================================================================
  // Core domain: enable, shadow and counters (clk)
  // ==========================================================================
  // The request is an aclk level seen for two clk cycles or more. The
  // acknowledge stays high until the request falls, so the write is taken
  // exactly once, even across a core reset.
  logic                       ctrl_action;
  logic                       ctrl_write;
  logic                       enable_q;
  logic                       apply;
  logic [TIMING_BITS-1:0]     shadow;
  logic                       shadow_clk;

  assign ctrl_action = ctrl_request & ~ctrl_ack & rst_n;
  assign ctrl_write  = ctrl_action & write_strobe[0];
  assign apply       = ctrl_write & write_data[1] & ~enable_q;

  always_ff @(posedge clk) begin
    ctrl_ack <= ctrl_request & (ctrl_ack | ctrl_action);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else if (ctrl_write) begin
      enable_q <= write_data[0];
    end
  end

  // Shadow, loaded through the whole core reset and on apply
  hbmc_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (~rst_n | apply),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= staged;
  end

  assign cfg = {enable_q, shadow};

  // Event counters
  // The events are registered, as counts of 0 to 2, before they are added.
  logic [1:0]                 wr_alloc_q;
  logic                       rcy_q;
  logic                       rreq_q;
  logic [1:0]                 rd_cell_q;
  logic [31:0]                count_wr;
  logic [31:0]                count_rd;
  logic [31:0]                count_rcy;
  logic [31:0]                count_rreq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_alloc_q <= '0;
      rcy_q      <= 1'b0;
      rreq_q     <= 1'b0;
      rd_cell_q  <= '0;
      count_wr   <= '0;
      count_rd   <= '0;
      count_rcy  <= '0;
      count_rreq <= '0;
    end else begin
      wr_alloc_q <= 2'(evt_wr_alloc[0]) + 2'(evt_wr_alloc[1]);
      rcy_q      <= evt_rcy;
      rreq_q     <= evt_rreq;
      rd_cell_q  <= 2'(evt_rd_cell[0]) + 2'(evt_rd_cell[1]);
      count_wr   <= count_wr + 32'(wr_alloc_q);
      count_rd   <= count_rd + 32'(rd_cell_q);
      count_rcy  <= count_rcy + 32'(rcy_q);
      count_rreq <= count_rreq + 32'(rreq_q);
    end
  end

  // ==========================================================================
  // Read channels (aclk)
  // ==========================================================================
  logic                       read_full;
  logic                       arready_q;
  logic [WORD_BITS-1:0]       read_word;
  logic                       rvalid_q;
  logic [31:0]                rdata_q;
  logic [1:0]                 rresp_q;

  logic                       read_full_next;
  logic                       rvalid_next;
  logic [WORD_BITS-1:0]       read_timing_index;
  logic [31:0]                read_value;
  logic                       read_mapped;
  logic                       read_address_clk;

  assign read_timing_index = read_word - WORD_TIMING;

  assign read_full_next = axi_arvalid & arready_q;
  assign rvalid_next    = (rvalid_q & ~axi_rready) | read_full;

  hbmc_clock_gate u_read_address_gate (
    .clk       (aclk),
    .enable    (arready_q),
    .scan_en   (scan_en),
    .gated_clk (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_word <= axi_araddr[11:2];
  end

  // Read data select
  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_CTRL:     read_value[0]   = enable_q;
      WORD_STATUS:   read_value[1:0] = {enable_q, ~rst_n};
      WORD_CNT_WR:   read_value      = count_wr;
      WORD_CNT_RD:   read_value      = count_rd;
      WORD_CNT_RCY:  read_value      = count_rcy;
      WORD_CNT_RREQ: read_value      = count_rreq;
      default:       read_mapped     = 1'b0;
    endcase
    for (int i = 0; i < TIMING_REGS - 1; i++) begin
      if (read_timing_index == WORD_BITS'(i)) begin
        read_value[7:0] = shadow[8*i +: 8];
        read_mapped     = 1'b1;
      end
    end
    if (read_timing_index == WORD_BITS'(REFI_INDEX)) begin
      read_value[11:0] = shadow[8*REFI_INDEX +: 12];
      read_mapped      = 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!arst_n) begin
      read_full <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rresp_q   <= RESP_OKAY;
    end else begin
      read_full <= read_full_next;
      arready_q <= rst_n & ~read_full_next & ~rvalid_next;
      rvalid_q  <= rvalid_next;
      if (read_full) begin
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_full) begin
      rdata_q <= read_value;
    end
  end

  assign axi_arready = arready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

endmodule
