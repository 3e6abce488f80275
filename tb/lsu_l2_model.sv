// L2 model
package lsu_l2_pkg;
  import lsu_model_pkg::*;

  class read_request;
    logic [1:0] id;
    longint line;
    logic [511:0] data;
    longint due_cycle;
    logic [1:0] error_beats;
  endclass

  class invalidation;
    longint line;
    bit write;
    logic [63:0] value;
    longint accept_cycle;
  endclass

  class l2_model;
    lsu_model model;

    // Behaviour settings
    int request_ready_percent = 100;
    int refill_delay_min = 2;
    int refill_delay_max = 12;
    int ack_delay_min = 1;
    int ack_delay_max = 8;
    int beat_gap_percent = 0;
    int invalidation_gap_percent = 0;
    int invalidation_gap_cycles = 0;
    bit hold_refills;

    // State
    read_request reads[$];
    read_request active;
    int active_beat;
    logic [1:0] error_next[longint];
    invalidation waiting[$];
    invalidation presented;
    invalidation accepted[$];
    longint ack_due[$];
    int writes_owed;
    bit write_in_flight;
    bit stalled;
    logic stalled_write;
    logic [33:0] stalled_address;
    logic [1:0] stalled_id;
    logic [255:0] stalled_data;
    logic [31:0] stalled_mask;
    longint last_read_cycle = -1000;
    longint last_write_cycle = -1000;
    longint last_refill_cycle = -1000;
    longint last_invalidation_cycle = -1000;
    longint last_ack_cycle = -1000;
    longint lines_read[longint];
    int line_reads[longint];
    longint block_written[longint];
    longint block_presented[longint];

    // Figures
    int reads_seen;
    int writes_seen;
    int refills_sent;
    int error_lines;
    int invalidations_acknowledged;
    int worst_ack_latency;

    // Values driven in the next cycle
    bit request_ready;
    bit refill_valid;
    logic [1:0] refill_id;
    bit refill_beat;
    logic [255:0] refill_data;
    bit refill_error;
    bit invalidation_valid;
    logic [32:0] invalidation_address;
    bit write_ack;

    function new(lsu_model model_handle);
      model = model_handle;
    endfunction

    function int random_between(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low));
    endfunction

    function void inject_error(longint line, logic [1:0] beats);
      error_next[line] = beats;
    endfunction

    function void other_core_write(longint line);
      invalidation item;
      item = new();
      item.line = line;
      item.write = 1;
      item.value = {$urandom, $urandom};
      waiting.push_back(item);
    endfunction

    function void recall(longint line);
      invalidation item;
      item = new();
      item.line = line;
      item.write = 0;
      waiting.push_back(item);
    endfunction

    function bit invalidation_accepted(longint line);
      foreach (accepted[i])
        if (accepted[i].line == line)
          return 1;
      return 0;
    endfunction

    function bit busy();
      return reads.size() > 0 || waiting.size() > 0 || presented != null || accepted.size() > 0 ||
             ack_due.size() > 0 || write_in_flight;
    endfunction

    // The cluster resets the port with rst_n: reads are cancelled and owed acknowledges count as given
    function void reset();
      if (presented != null && presented.write)
        model.versions_superseded(presented.line);
      foreach (accepted[i])
        if (accepted[i].write)
          model.versions_superseded(accepted[i].line);
      presented = null;
      reads.delete();
      active = null;
      active_beat = 0;
      accepted.delete();
      ack_due.delete();
      writes_owed = 0;
      write_in_flight = 0;
      stalled = 0;
      drive_idle();
    endfunction

    function void drive_idle();
      request_ready = 0;
      refill_valid = 0;
      refill_id = 0;
      refill_beat = 0;
      refill_data = '0;
      refill_error = 0;
      invalidation_valid = 0;
      invalidation_address = '0;
      write_ack = 0;
    endfunction

    // One clock edge: take the transfers of the cycle that ends, then choose the next cycle's values
    function void step(bit req_valid, bit req_write, logic [33:0] req_address, logic [1:0] req_id,
                       logic [255:0] req_data, logic [31:0] req_mask, bit refill_ready, bit inv_ready,
                       bit inv_ack);
      read_request request;
      invalidation item;
      longint line;
      longint due;
      int latency;
      read_request ready_reads[$];

      // Check a stalled request is held
      if (stalled) begin
        if (!req_valid)
          report_error("l2_req_valid fell before the L2 took the request");
        else if (req_write != stalled_write || req_address != stalled_address ||
                 (!req_write && req_id != stalled_id) ||
                 (req_write && (req_mask != stalled_mask || (req_data & mask_bits(req_mask)) !=
                                (stalled_data & mask_bits(req_mask)))))
          report_error("L2 request changed while it waited for l2_req_ready");
      end
      if (req_valid && req_write && !stalled)
        block_presented[longint'(req_address)] = cycle;
      stalled = req_valid && !request_ready;
      stalled_write = req_write;
      stalled_address = req_address;
      stalled_id = req_id;
      stalled_data = req_data;
      stalled_mask = req_mask;

      // Take a request
      if (req_valid && request_ready) begin
        if (req_write) begin
          writes_seen++;
          last_write_cycle = cycle;
          block_written[longint'(req_address)] = cycle;
          model.write_landed(req_address, req_data, req_mask);
          due = cycle + random_between(ack_delay_min, ack_delay_max);
          if (ack_due.size() > 0 && due <= ack_due[$])
            due = ack_due[$] + 1;
          ack_due.push_back(due);
          writes_owed++;
        end
        else begin
          reads_seen++;
          last_read_cycle = cycle;
          line = longint'(req_address[33:1]);
          line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
          if (req_address[0])
            report_error($sformatf("line read of %h with address bit 5 set", req_address));
          foreach (reads[i]) begin
            if (reads[i].id == req_id)
              report_error($sformatf("line read with id %0d while that id is still outstanding", req_id));
            if (reads[i].line == line)
              report_error($sformatf("second read of line %h while one is outstanding", line));
          end
          if (!lines_read.exists(line))
            report_error($sformatf("line read of %h, which no load has asked for", line));
          request = new();
          request.id = req_id;
          request.line = line;
          request.data = model.memory_line(line);
          request.due_cycle = cycle + random_between(refill_delay_min, refill_delay_max);
          request.error_beats = 2'b00;
          if (error_next.exists(line)) begin
            request.error_beats = error_next[line];
            error_next.delete(line);
            if (request.error_beats[0])
              request.data[255:0] = {8{$urandom}};
            if (request.error_beats[1])
              request.data[511:256] = {8{$urandom}};
          end
          reads.push_back(request);
        end
      end

      // Take a refill beat
      if (refill_valid && refill_ready) begin
        if (active_beat == 0)
          active_beat = 1;
        else begin
          if (active.error_beats != 2'b00) begin
            model.refill_error_cycle[active.line] = cycle;
            error_lines++;
          end
          foreach (reads[i])
            if (reads[i] == active) begin
              reads.delete(i);
              break;
            end
          active = null;
          active_beat = 0;
          refills_sent++;
          last_refill_cycle = cycle;
        end
      end

      // Take an invalidation and its acknowledge
      if (invalidation_valid && inv_ready) begin
        presented.accept_cycle = cycle;
        accepted.push_back(presented);
        model.invalidation_accepted(presented.line);
        last_invalidation_cycle = cycle;
        presented = null;
      end
      if (inv_ack) begin
        if (accepted.size() == 0)
          report_error("l2_inv_ack with no invalidation waiting");
        else begin
          item = accepted.pop_front();
          latency = int'(cycle - item.accept_cycle);
          if (latency > worst_ack_latency)
            worst_ack_latency = latency;
          if (latency > 6)
            report_error($sformatf("invalidation of %h acknowledged after %0d cycles", item.line, latency));
          if (item.write) begin
            model.versions_superseded(item.line);
            write_in_flight = 0;
          end
          model.invalidation_acknowledged(item.line, item.accept_cycle);
          invalidations_acknowledged++;
          last_ack_cycle = cycle;
        end
      end
      if (accepted.size() > 0 && cycle - accepted[0].accept_cycle == 7)
        report_error($sformatf("invalidation of %h not acknowledged within 6 cycles", accepted[0].line));

      // Retire a write acknowledge driven in this cycle
      if (write_ack) begin
        void'(ack_due.pop_front());
        writes_owed--;
      end

      // Next request ready
      request_ready = int'($urandom_range(99)) < request_ready_percent;

      // Next refill beat
      if (!(refill_valid && !refill_ready)) begin
        refill_valid = 0;
        if (active != null) begin
          if (int'($urandom_range(99)) >= beat_gap_percent) begin
            refill_valid = 1;
            refill_beat = 1;
          end
        end
        else if (!hold_refills) begin
          foreach (reads[i])
            if (reads[i].due_cycle <= cycle)
              ready_reads.push_back(reads[i]);
          if (ready_reads.size() > 0) begin
            active = ready_reads[$urandom_range(ready_reads.size() - 1)];
            active_beat = 0;
            refill_valid = 1;
            refill_beat = 0;
          end
        end
        if (refill_valid) begin
          refill_id = active.id;
          refill_data = active.data[256 * refill_beat +: 256];
          refill_error = active.error_beats[refill_beat];
        end
      end

      // Next invalidation, with another core's writes one at a time
      if (!(invalidation_valid && !inv_ready)) begin
        invalidation_valid = 0;
        if (waiting.size() > 0 && !(waiting[0].write && write_in_flight) &&
            cycle - last_invalidation_cycle >= invalidation_gap_cycles &&
            int'($urandom_range(99)) >= invalidation_gap_percent) begin
          presented = waiting.pop_front();
          if (presented.write) begin
            model.other_core_write(presented.line, presented.value);
            write_in_flight = 1;
          end
          invalidation_valid = 1;
          invalidation_address = presented.line[32:0];
        end
      end

      // Next write acknowledge
      write_ack = ack_due.size() > 0 && ack_due[0] <= cycle + 1;
    endfunction

    function logic [255:0] mask_bits(logic [31:0] mask);
      logic [255:0] bits;
      for (int i = 0; i < 32; i++)
        bits[8 * i +: 8] = {8{mask[i]}};
      return bits;
    endfunction
  endclass

endpackage
