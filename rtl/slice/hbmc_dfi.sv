// ============================================================================
// hbmc_dfi.sv
// PHY port registers and read return queue
// ============================================================================

module hbmc_dfi (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         row_valid,
  input  logic [1:0]   row_cmd,
  input  logic [1:0]   row_bg,
  input  logic [1:0]   row_bank,
  input  logic [14:0]  row_addr,

  input  logic         col_valid,
  input  logic         col_write,
  input  logic         col_ap,
  input  logic [1:0]   col_bg,
  input  logic [1:0]   col_bank,
  input  logic [4:0]   col_addr,
  input  logic [3:0]   col_slot,

  input  logic [255:0] wbuf_rd_data,

  output logic         dfi_row_valid,
  output logic [1:0]   dfi_row_cmd,
  output logic [1:0]   dfi_row_bg,
  output logic [1:0]   dfi_row_bank,
  output logic [14:0]  dfi_row_addr,
  output logic         dfi_col_valid,
  output logic         dfi_col_write,
  output logic         dfi_col_ap,
  output logic [1:0]   dfi_col_bg,
  output logic [1:0]   dfi_col_bank,
  output logic [4:0]   dfi_col_addr,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  input  logic         dfi_rddata_valid,
  input  logic [255:0] dfi_rddata,

  output logic         beat_valid,
  output logic [3:0]   beat_slot,
  output logic [2:0]   beat_idx,
  output logic [255:0] beat_data,

  output logic         rd_outstanding
);

  // An RD waits here for at most 42 cycles (40 of PHY latency, the input
  // register and the match), so at one column per cycle 64 entries leave
  // room for lag in the PHY's command queue.
  localparam int RETURN_DEPTH = 64;

  // --------------------------------------------------------------------------
  // Command delay stage
  // --------------------------------------------------------------------------
  // Write data leaves the buffer macro a cycle after its WR, so every command
  // waits one cycle here to stay aligned with it.
  logic        stage_row_valid;
  logic [1:0]  stage_row_cmd;
  logic [1:0]  stage_row_bg;
  logic [1:0]  stage_row_bank;
  logic [14:0] stage_row_addr;
  logic        stage_col_valid;
  logic        stage_col_write;
  logic        stage_col_ap;
  logic [1:0]  stage_col_bg;
  logic [1:0]  stage_col_bank;
  logic [4:0]  stage_col_addr;
  logic [3:0]  stage_col_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_row_valid <= 1'b0;
      stage_row_cmd   <= '0;
      stage_row_bg    <= '0;
      stage_row_bank  <= '0;
      stage_row_addr  <= '0;
      stage_col_valid <= 1'b0;
      stage_col_write <= 1'b0;
      stage_col_ap    <= 1'b0;
      stage_col_bg    <= '0;
      stage_col_bank  <= '0;
      stage_col_addr  <= '0;
      stage_col_slot  <= '0;
    end else begin
      stage_row_valid <= row_valid;
      stage_row_cmd   <= row_cmd;
      stage_row_bg    <= row_bg;
      stage_row_bank  <= row_bank;
      stage_row_addr  <= row_addr;
      stage_col_valid <= col_valid;
      stage_col_write <= col_write;
      stage_col_ap    <= col_ap;
      stage_col_bg    <= col_bg;
      stage_col_bank  <= col_bank;
      stage_col_addr  <= col_addr;
      stage_col_slot  <= col_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_row_valid <= 1'b0;
      dfi_row_cmd   <= '0;
      dfi_row_bg    <= '0;
      dfi_row_bank  <= '0;
      dfi_row_addr  <= '0;
      dfi_col_valid <= 1'b0;
      dfi_col_write <= 1'b0;
      dfi_col_ap    <= 1'b0;
      dfi_col_bg    <= '0;
      dfi_col_bank  <= '0;
      dfi_col_addr  <= '0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_row_valid <= stage_row_valid;
      dfi_row_cmd   <= stage_row_cmd;
      dfi_row_bg    <= stage_row_bg;
      dfi_row_bank  <= stage_row_bank;
      dfi_row_addr  <= stage_row_addr;
      dfi_col_valid <= stage_col_valid;
      dfi_col_write <= stage_col_write;
      dfi_col_ap    <= stage_col_ap;
      dfi_col_bg    <= stage_col_bg;
      dfi_col_bank  <= stage_col_bank;
      dfi_col_addr  <= stage_col_addr;
      dfi_wrdata_en <= stage_col_valid && stage_col_write;
    end
  end

  // Data registers load every cycle and have no reset. dfi_wrdata follows
  // the buffer macro output, which holds between reads.
  logic        rddata_valid;

  always_ff @(posedge clk) begin
    dfi_wrdata <= wbuf_rd_data;
    beat_data  <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rddata_valid <= 1'b0;
    end else begin
      rddata_valid <= dfi_rddata_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read return queue
  // --------------------------------------------------------------------------
  // One {slot, beat} entry per RD, pushed as the RD leaves for the PHY. The
  // oldest entry is kept in registers (head) so that the reorder macro write
  // address comes straight from flops.
  logic                 head_valid;
  logic [6:0]           return_entry [RETURN_DEPTH];
  logic [5:0]           return_write;
  logic [5:0]           return_read;
  logic [6:0]           return_count;
  logic                 push;
  logic [6:0]           push_entry;
  logic                 head_load;
  logic                 store;
  logic                 load;

  assign push       = stage_col_valid && !stage_col_write;
  assign push_entry = {stage_col_slot, stage_col_addr[2:0]};
  // Read data that finds the queue empty belongs to reads issued before a
  // reset and is dropped.
  assign beat_valid = rddata_valid && head_valid;
  assign head_load  = !head_valid || beat_valid;
  assign load       = head_load && (return_count != '0);
  assign store      = push && !(head_load && (return_count == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      beat_slot    <= '0;
      beat_idx     <= '0;
      return_write <= '0;
      return_read  <= '0;
      return_count <= '0;
    end else begin
      if (head_load) begin
        if (return_count != '0) begin
          head_valid            <= 1'b1;
          {beat_slot, beat_idx} <= return_entry[return_read];
        end else begin
          head_valid            <= push;
          {beat_slot, beat_idx} <= push_entry;
        end
      end

      if (store) begin
        return_write <= return_write + 6'd1;
      end
      if (load) begin
        return_read <= return_read + 6'd1;
      end
      return_count <= return_count + 7'(store) - 7'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      return_entry[return_write] <= push_entry;
    end
  end

  assign rd_outstanding = head_valid;

endmodule
