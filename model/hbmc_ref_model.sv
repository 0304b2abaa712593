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
    longint      channel_order[4][$];
    longint      port_cell[2];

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
      foreach (channel_order[pc]) channel_order[pc].delete();
      next_request    = 0;
      oldest          = 0;
      port_cell[0]    = -1;
      port_cell[1]    = -1;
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
      record.issued     = '0;
      record.returned   = '0;
      foreach (record.beat_edge[b]) record.beat_edge[b] = -1;
      reads[next_request] = record;
      requests_of[ptr].push_back(next_request);
      channel_order[ptr[1:0]].push_back(next_request);
      count_request++;
      next_request++;
      return next_request - 1;
    endfunction

    // Pseudo-channels 0 and 1 leave on tm_rd0_, 2 and 3 on tm_rd1_.
    function int port_of(longint index);
      return int'(reads[index].ptr[1]);
    endfunction

    function string read_name(longint index);
      return $sformatf("read %0d (pointer %08h, pc%0d)", index, reads[index].ptr, reads[index].ptr[1:0]);
    endfunction

    // A beat accepted on read port `port` with tag `tag`: returns the request
    // index that the beat is charged to, or -1.
    function longint deliver(int port, logic [22:0] tag, logic [255:0] data, logic last, longint tick,
                             output bit done);
      longint       index;
      int           beat;
      logic [255:0] expected;
      done  = 0;
      index = port_cell[port];

      // beat 0: the head of one of the port's two pseudo-channels
      if (index < 0) begin
        int pc;
        pc = int'(tag[1:0]);
        if ($isunknown(tag)) begin
          error = $sformatf("tag %06h is unknown on beat 0", tag);
          pc    = 2 * port;
        end
        else if (tag[1] != port[0]) begin
          error = $sformatf("cell of pc%0d (tag %06h) left on the port of pc%0d and pc%0d", pc, tag, 2 * port,
                            2 * port + 1);
        end
        else if (channel_order[pc].size() == 0) begin
          error = $sformatf("tag %06h with no read of pc%0d outstanding", tag, pc);
        end
        else if (reads[channel_order[pc][0]].ptr[22:0] != tag) begin
          longint later [$];
          later = channel_order[pc].find_first with (reads[item].ptr[22:0] == tag);
          if (later.size() > 0) begin
            error = $sformatf("%s left ahead of the older %s", read_name(later[0]), read_name(channel_order[pc][0]));
          end
          else begin
            error = $sformatf("tag %06h matches no outstanding read of pc%0d, whose oldest is %s", tag, pc,
                              read_name(channel_order[pc][0]));
          end
        end
        if (tag[1] != port[0] || $isunknown(tag)) pc = 2 * port;
        if (channel_order[pc].size() == 0) pc = pc ^ 1;
        if (channel_order[pc].size() == 0) begin
          error = {error, (error != "") ? "; " : "", "beat with no read request outstanding for this port"};
          return -1;
        end
        index = channel_order[pc][0];
        port_cell[port] = index;
      end
      else if (tag !== reads[index].ptr[22:0]) begin
        error = $sformatf("beat %0d of %s carries tag %06h, another cell between the beats of this one",
                          reads[index].delivered, read_name(index), tag);
      end

      beat     = reads[index].delivered;
      expected = beat_data(reads[index].tag, beat);
      if (!reads[index].undefined && data !== expected) begin
        error = {error, (error != "") ? "; " : "",
                 $sformatf("read %0d pointer %08h beat %0d: data %h, expected %h", index, reads[index].ptr,
                           beat, data[63:0], expected[63:0])};
      end
      if (last !== (beat == 7)) begin
        error = {error, (error != "") ? "; " : "",
                 $sformatf("read %0d beat %0d: last is %b", index, beat, last)};
      end
      reads[index].beat_edge[beat] = tick;
      reads[index].delivered++;
      if (reads[index].delivered == 8) begin
        int pc;
        pc = int'(reads[index].ptr[1:0]);
        port_cell[port] = -1;
        foreach (channel_order[pc][i]) begin
          if (channel_order[pc][i] == index) begin
            channel_order[pc].delete(i);
            break;
          end
        end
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
