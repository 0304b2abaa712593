// ============================================================================
// hbmc_pkg.sv
// Shared types, sizes and register defaults
// ============================================================================

package hbmc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int NUM_SLICES   = 4;
  localparam int NUM_BANKS    = 16;
  localparam int BEATS        = 8;
  localparam int BEAT_BITS    = 256;
  localparam int ROW_BITS     = 15;
  localparam int CELL_BITS    = 2;
  localparam int PTR_BITS     = 32;
  localparam int WBUF_SLOTS   = 16;
  localparam int ROB_SLOTS    = 16;
  localparam int READ_CREDITS = 32;
  localparam int READ_QUEUE   = 4;
  localparam int LAND_DEPTH   = 7;
  localparam int DUE_LEAD     = 6;
  localparam int LIST_DEPTH   = 16;
  localparam int QUEUE_DEPTH  = 4;
  localparam int SCAN_TOP     = 12;
  localparam int SCAN_SLICE   = 2;

  // --------------------------------------------------------------------------
  // Pointer fields
  // --------------------------------------------------------------------------
  localparam int PTR_PC_LSB   = 0;
  localparam int PTR_BG_LSB   = 2;
  localparam int PTR_BANK_LSB = 4;
  localparam int PTR_ROW_LSB  = 6;
  localparam int PTR_CELL_LSB = 21;
  localparam int TAG_BITS     = 23;

  // --------------------------------------------------------------------------
  // Row commands
  // --------------------------------------------------------------------------
  localparam logic [1:0] ROW_ACT   = 2'd0;
  localparam logic [1:0] ROW_REFPB = 2'd1;
  localparam logic [1:0] ROW_PREA  = 2'd2;

  // --------------------------------------------------------------------------
  // Timing shadow, as seen by the slices
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        enable;
    logic [11:0] t_refi;
    logic [7:0]  batch_rd;
    logic [7:0]  batch_wr;
    logic [7:0]  col_win;
    logic [7:0]  rl;
    logic [7:0]  wl;
    logic [7:0]  t_rrefd;
    logic [7:0]  t_rtp;
    logic [7:0]  t_rfcpb;
    logic [7:0]  t_ccd_l;
    logic [7:0]  t_ccd_s;
    logic [7:0]  t_faw;
    logic [7:0]  t_rrd;
    logic [7:0]  t_rtw;
    logic [7:0]  t_wtr;
    logic [7:0]  t_wr;
    logic [7:0]  t_rc;
    logic [7:0]  t_ras;
    logic [7:0]  t_rp;
    logic [7:0]  t_rcd;
  } cfg_t;

  localparam int CFG_BITS = $bits(cfg_t);

  // --------------------------------------------------------------------------
  // Register defaults (core cycles of 1.176 ns)
  // --------------------------------------------------------------------------
  localparam logic [7:0]  DEF_T_RCD    = 8'd13;
  localparam logic [7:0]  DEF_T_RP     = 8'd13;
  localparam logic [7:0]  DEF_T_RAS    = 8'd28;
  localparam logic [7:0]  DEF_T_RC     = 8'd41;
  localparam logic [7:0]  DEF_T_WR     = 8'd16;
  localparam logic [7:0]  DEF_T_WTR    = 8'd29;
  localparam logic [7:0]  DEF_T_RTW    = 8'd6;
  localparam logic [7:0]  DEF_T_RRD    = 8'd2;
  localparam logic [7:0]  DEF_T_FAW    = 8'd26;
  localparam logic [7:0]  DEF_T_CCD_S  = 8'd1;
  localparam logic [7:0]  DEF_T_CCD_L  = 8'd4;
  localparam logic [7:0]  DEF_T_RFCPB  = 8'd137;
  localparam logic [7:0]  DEF_T_RTP    = 8'd5;
  localparam logic [7:0]  DEF_T_RREFD  = 8'd7;
  localparam logic [7:0]  DEF_WL       = 8'd5;
  localparam logic [7:0]  DEF_RL       = 8'd24;
  localparam logic [7:0]  DEF_COL_WIN  = 8'd15;
  localparam logic [7:0]  DEF_BATCH_WR = 8'd16;
  localparam logic [7:0]  DEF_BATCH_RD = 8'd32;
  localparam logic [11:0] DEF_T_REFI   = 12'd207;

  localparam cfg_t CFG_DEFAULT = '{
    enable:   1'b0,
    t_refi:   DEF_T_REFI,
    batch_rd: DEF_BATCH_RD,
    batch_wr: DEF_BATCH_WR,
    col_win:  DEF_COL_WIN,
    rl:       DEF_RL,
    wl:       DEF_WL,
    t_rrefd:  DEF_T_RREFD,
    t_rtp:    DEF_T_RTP,
    t_rfcpb:  DEF_T_RFCPB,
    t_ccd_l:  DEF_T_CCD_L,
    t_ccd_s:  DEF_T_CCD_S,
    t_faw:    DEF_T_FAW,
    t_rrd:    DEF_T_RRD,
    t_rtw:    DEF_T_RTW,
    t_wtr:    DEF_T_WTR,
    t_wr:     DEF_T_WR,
    t_rc:     DEF_T_RC,
    t_ras:    DEF_T_RAS,
    t_rp:     DEF_T_RP,
    t_rcd:    DEF_T_RCD
  };

  // --------------------------------------------------------------------------
  // Register map (byte addresses)
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_CTRL     = 12'h000;
  localparam logic [11:0] REG_STATUS   = 12'h004;
  localparam logic [11:0] REG_TRCD     = 12'h010;
  localparam logic [11:0] REG_TRP      = 12'h014;
  localparam logic [11:0] REG_TRAS     = 12'h018;
  localparam logic [11:0] REG_TRC      = 12'h01C;
  localparam logic [11:0] REG_TWR      = 12'h020;
  localparam logic [11:0] REG_TWTR     = 12'h024;
  localparam logic [11:0] REG_TRTW     = 12'h028;
  localparam logic [11:0] REG_TRRD     = 12'h02C;
  localparam logic [11:0] REG_TFAW     = 12'h030;
  localparam logic [11:0] REG_TCCDS    = 12'h034;
  localparam logic [11:0] REG_TCCDL    = 12'h038;
  localparam logic [11:0] REG_TRFCPB   = 12'h03C;
  localparam logic [11:0] REG_TRTP     = 12'h040;
  localparam logic [11:0] REG_TRREFD   = 12'h044;
  localparam logic [11:0] REG_WL       = 12'h048;
  localparam logic [11:0] REG_RL       = 12'h04C;
  localparam logic [11:0] REG_COLWIN   = 12'h050;
  localparam logic [11:0] REG_BATCHWR  = 12'h054;
  localparam logic [11:0] REG_BATCHRD  = 12'h058;
  localparam logic [11:0] REG_TREFI    = 12'h05C;
  localparam logic [11:0] REG_CNT_WR   = 12'h080;
  localparam logic [11:0] REG_CNT_RD   = 12'h084;
  localparam logic [11:0] REG_CNT_RCY  = 12'h088;
  localparam logic [11:0] REG_CNT_RREQ = 12'h08C;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
