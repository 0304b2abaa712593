// ============================================================================
// hbmc_ref_model.sv
// Reference model of the block at its TM ports
// ============================================================================

`timescale 1ns/1ps

package hbmc_ref_model_pkg;

  // --------------------------------------------------------------------------
  // Cell contents
  // --------------------------------------------------------------------------
  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(int unsigned tag, int beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[w*32 +: 32] = mix32(tag * 32'h9e3779b1 + beat * 32'h85ebca6b + w * 32'hc2b2ae35 + 1);
    end
    return data;
  endfunction

  // --------------------------------------------------------------------------
  // One accepted read request
  // --------------------------------------------------------------------------
  typedef struct {
    int unsigned ptr;
    int unsigned tag;
    bit          undefined;
    int          delivered;
    longint      first_edge;
    longint      beat_edge[8];
    bit [7:0]    issued;
    bit [7:0]    returned;
  } read_cell_t;

  class hbmc_ref_model;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    int unsigned pending[2][$];
    int unsigned listed[int unsigned];
    int          listed_per_bank[64];
    int unsigned cell_tag[int unsigned];
    bit [7:0]    written[int unsigned];
    longint      requests_of[int unsigned][$];

    read_cell_t  reads[longint];
    longint      next_request;
    longint      oldest;
    longint      next_on_port[2];

    int unsigned count_alloc;
    int unsigned count_delivered;
    int unsigned count_recycle;
    int unsigned count_request;

    string       error;

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: every stored and in-flight cell is lost
    // ------------------------------------------------------------------------
    function void reset();
      pending[0].delete();
      pending[1].delete();
      listed.delete();
      cell_tag.delete();
      written.delete();
      requests_of.delete();
      reads.delete();
      foreach (listed_per_bank[b]) listed_per_bank[b] = 0;
      next_request    = 0;
      oldest          = 0;
      next_on_port[0] = 0;
      next_on_port[1] = 1;
      count_alloc     = 0;
      count_delivered = 0;
      count_recycle   = 0;
      count_request   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------
    function void write_start(int port, int unsigned tag);
      pending[port].push_back(tag);
    endfunction

    function bit allocate(int port, int unsigned ptr);
      int unsigned tag;
      if (ptr[31:23] != 0) begin
        error = $sformatf("pointer %08h has reserved bits set", ptr);
        return 0;
      end
      if (pending[port].size() == 0) begin
        error = $sformatf("pointer %08h returned with no cell waiting on the port", ptr);
        return 0;
      end
      if (!listed.exists(ptr) || listed[ptr] == 0) begin
        error = $sformatf("pointer %08h is not in a free list (never recycled, or given out twice)", ptr);
        return 0;
      end
      tag = pending[port].pop_front();
      listed[ptr]--;
      if (listed[ptr] == 0) listed.delete(ptr);
      listed_per_bank[ptr[5:0]]--;
      cell_tag[ptr] = tag;
      written[ptr]  = '0;
      count_alloc++;
      return 1;
    endfunction

    function bit recycle(int unsigned ptr);
      int held;
      if (cell_tag.exists(ptr)) begin
        error = $sformatf("testbench recycled allocated pointer %08h", ptr);
        return 0;
      end
      if (listed.exists(ptr)) listed[ptr]++;
      else listed[ptr] = 1;
      listed_per_bank[ptr[5:0]]++;
      count_recycle++;
      held = 0;
      foreach (listed_per_bank[b]) begin
        if (listed_per_bank[b] > 16) held += listed_per_bank[b] - 16;
      end
      if (held > 1) begin
        error = $sformatf("%0d recycled pointers beyond full free lists were accepted (one holding register)", held);
        return 0;
      end
      return 1;
    endfunction

    function void release_pointer(int unsigned ptr);
      cell_tag.delete(ptr);
      written.delete(ptr);
    endfunction

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------
    function longint request(int unsigned ptr);
      read_cell_t record;
      record.ptr        = ptr;
      record.undefined  = !cell_tag.exists(ptr);
      record.tag        = record.undefined ? 32'hffff_ffff : cell_tag[ptr];
      record.delivered  = 0;
      record.first_edge = -1;
      record.issued     = '0;
      record.returned   = '0;
      foreach (record.beat_edge[b]) record.beat_edge[b] = -1;
      reads[next_request] = record;
      requests_of[ptr].push_back(next_request);
      count_request++;
      next_request++;
      return next_request - 1;
    endfunction

    function int port_of(longint index);
      return int'(index % 2);
    endfunction

    function bit outstanding(int port);
      return next_on_port[port] < next_request;
    endfunction

    // A beat accepted on read port `port`: returns the request index, or -1.
    function longint deliver(int port, logic [255:0] data, logic last, longint tick, output bit done);
      longint       index;
      int           beat;
      logic [255:0] expected;
      done  = 0;
      index = next_on_port[port];
      if (index >= next_request) begin
        error = "beat with no read request outstanding for this port";
        return -1;
      end
      beat     = reads[index].delivered;
      expected = beat_data(reads[index].tag, beat);
      if (!reads[index].undefined && data !== expected) begin
        error = $sformatf("read %0d pointer %08h beat %0d: data %h, expected %h", index, reads[index].ptr,
                          beat, data[63:0], expected[63:0]);
      end
      if (last !== (beat == 7)) begin
        error = {error, (error != "") ? "; " : "",
                 $sformatf("read %0d beat %0d: last is %b", index, beat, last)};
      end
      reads[index].beat_edge[beat] = tick;
      if (beat == 0) reads[index].first_edge = tick;
      reads[index].delivered++;
      if (reads[index].delivered == 8) begin
        next_on_port[port] += 2;
        count_delivered++;
        done = 1;
        void'(requests_of[reads[index].ptr].pop_front());
        if (requests_of[reads[index].ptr].size() == 0) requests_of.delete(reads[index].ptr);
        while (oldest < next_request && reads[oldest].delivered == 8) begin
          if (reads.exists(oldest - 4)) reads.delete(oldest - 4);
          oldest++;
        end
      end
      return index;
    endfunction

    // Start rule: no beat of cell n before beat 0 of cell n-1 has left.
    function bit start_rule_ok(longint index, longint tick);
      if (index == 0) return 1;
      if (!reads.exists(index - 1)) return 1;
      return reads[index - 1].first_edge >= 0 && reads[index - 1].first_edge <= tick;
    endfunction

    // ------------------------------------------------------------------------
    // PHY side
    // ------------------------------------------------------------------------
    function bit phy_write(int unsigned ptr, int beat, logic [255:0] data, output bit complete);
      logic [255:0] expected;
      complete = 0;
      if (!cell_tag.exists(ptr)) begin
        error = $sformatf("WR to %s, which holds no allocated cell", ptr_name(ptr));
        return 0;
      end
      if (written[ptr][beat]) begin
        error = $sformatf("WR beat %0d of %s issued twice", beat, ptr_name(ptr));
        return 0;
      end
      written[ptr][beat] = 1'b1;
      complete = (written[ptr] == 8'hff);
      expected = beat_data(cell_tag[ptr], beat);
      if (data !== expected) begin
        error = $sformatf("WR beat %0d of %s: data %h, expected %h", beat, ptr_name(ptr), data[63:0],
                          expected[63:0]);
        return 0;
      end
      return 1;
    endfunction

    function bit phy_read(int unsigned ptr, int beat);
      if (requests_of.exists(ptr)) begin
        for (int i = 0; i < requests_of[ptr].size(); i++) begin
          longint index = requests_of[ptr][i];
          if (!reads[index].issued[beat]) begin
            reads[index].issued[beat] = 1'b1;
            if (!reads[index].undefined && (!written.exists(ptr) || written[ptr] != 8'hff)) begin
              error = $sformatf("RD beat %0d of %s issued before the cell's eight WR columns", beat,
                                ptr_name(ptr));
              return 0;
            end
            return 1;
          end
        end
      end
      error = $sformatf("RD beat %0d of %s with no read request waiting for it", beat, ptr_name(ptr));
      return 0;
    endfunction

    function longint phy_return(int unsigned ptr, int beat);
      if (requests_of.exists(ptr)) begin
        for (int i = 0; i < requests_of[ptr].size(); i++) begin
          longint index = requests_of[ptr][i];
          if (reads[index].issued[beat] && !reads[index].returned[beat]) begin
            reads[index].returned[beat] = 1'b1;
            return index;
          end
        end
      end
      return -1;
    endfunction

    function string ptr_name(int unsigned ptr);
      return $sformatf("%08h (bg %0d bank %0d row %0d cell %0d)", ptr, ptr[3:2], ptr[5:4], ptr[20:6],
                       ptr[22:21]);
    endfunction

  endclass

endpackage
