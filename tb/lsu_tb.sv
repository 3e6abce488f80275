// LSU testbench
`timescale 1ns/1ps

module lsu_tb;
  import lsu_model_pkg::*;
  import lsu_l2_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Core interface
  logic core_ld0_req_valid = 1'b0;
  wire core_ld0_req_ready;
  logic [38:0] core_ld0_req_addr = '0;
  logic [1:0] core_ld0_req_size = '0;
  logic [3:0] core_ld0_req_id = '0;
  wire core_ld0_resp_valid;
  wire [3:0] core_ld0_resp_id;
  wire [63:0] core_ld0_resp_data;
  wire core_ld0_resp_error;
  logic core_ld1_req_valid = 1'b0;
  wire core_ld1_req_ready;
  logic [38:0] core_ld1_req_addr = '0;
  logic [1:0] core_ld1_req_size = '0;
  logic [3:0] core_ld1_req_id = '0;
  wire core_ld1_resp_valid;
  wire [3:0] core_ld1_resp_id;
  wire [63:0] core_ld1_resp_data;
  wire core_ld1_resp_error;
  wire core_st_req_valid;
  wire core_st_req_ready;
  logic [35:0] core_st_req_addr = '0;
  logic [63:0] core_st_req_data = '0;
  logic [7:0] core_st_req_mask = '0;
  wire core_st_empty;
  wire [1:0] core_ld_commit;
  logic core_ld_flush = 1'b0;
  wire core_ld_replay_valid;
  wire core_ld_replay_slot;

  // L2 interface
  wire l2_req_valid;
  logic l2_req_ready = 1'b0;
  wire l2_req_write;
  wire [33:0] l2_req_addr;
  wire [1:0] l2_req_id;
  wire [255:0] l2_req_data;
  wire [31:0] l2_req_mask;
  logic l2_refill_valid = 1'b0;
  wire l2_refill_ready;
  logic [1:0] l2_refill_id = '0;
  logic l2_refill_beat = 1'b0;
  logic [255:0] l2_refill_data = '0;
  logic l2_refill_error = 1'b0;
  logic l2_inv_valid = 1'b0;
  wire l2_inv_ready;
  logic [32:0] l2_inv_addr = '0;
  wire l2_inv_ack;
  logic l2_write_ack = 1'b0;

  // APB, sensor and scan
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire sensor_alarm;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // A core may hold a store back while the port is not ready, so that no load presented beside it is parked
  logic store_request_valid = 1'b0;
  bit store_waits_for_ready = 0;

  assign core_st_req_valid = store_request_valid && (!store_waits_for_ready || core_st_req_ready);

  lsu dut (.*);

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SENSOR_CTRL = 12'h004;
  localparam logic [11:0] REG_SENSOR_STATUS = 12'h008;
  localparam logic [11:0] REG_ALARM_CLEAR = 12'h00c;
  localparam logic [11:0] REG_TAG_INJECT = 12'h010;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4c53_5501;

  // Run settings
  string test_name = "basic";
  int seed = 1;
  real clk_period = 1.25;
  real pclk_period = 10.037;
  real watchdog_ns = 200000.0;

  lsu_model model;
  l2_model l2;

  // Core program
  typedef enum int {OP_LOAD, OP_STORE, OP_FENCE, OP_BARRIER, OP_PAUSE} op_kind_t;
  typedef struct {
    op_kind_t kind;
    logic [38:0] address;
    logic [1:0] size;
    int pipe;
    logic [63:0] data;
    logic [7:0] mask;
    bit exact;
    bit measure;
    int count;
  } op_t;

  op_t core_program[$];
  op_t load_op[2];
  logic [3:0] load_id[2];
  bit load_held[2];
  op_t store_op;
  bit store_held = 0;
  op_t store_stream[$];
  longint fence_start = -1;
  int pause_left = 0;
  logic [3:0] free_ids[$];
  logic [1:0] commit_avail = 2'd0;
  bit flush_request = 0;
  bit requeue_on_flush = 1;
  bit present_during_reset = 0;

  // Core driver settings
  int commit_percent = 100;
  int flush_percent = 0;
  int bubble_percent = 0;
  int other_core_percent = 0;
  int recall_percent = 0;
  int refill_error_percent = 0;
  logic [25:0] other_core_tags[$];
  logic [6:0] other_core_sets[$];

  // Reset and activity tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 0;
  longint last_load_accept = -1000;
  longint last_store_event = -1000;
  longint last_flush = -1000;
  longint last_store_accept = -1000;
  longint last_write_ack = -1000;
  longint last_scan = -1000;
  int ready_low_seen_store = 0;
  int ready_low_seen_load = 0;
  int inv_ready_low_seen = 0;
  int flushes = 0;
  longint block_stored[longint];
  int loads_behind_store = 0;
  int stores_accepted = 0;
  int loads_accepted = 0;
  int replays = 0;
  bit checks_paused = 0;

  // Workload window
  bit measuring = 0;
  longint window_start = 0;
  longint window_end = 0;
  int window_hits = 0;
  int window_stores = 0;

  // Register model
  logic [31:0] reg_ctrl = '0;
  int refill_errors_expected = 0;
  int error_lines_at_clear = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;

  // Sensor model
  longint sensor_settle_until = 0;
  bit alarm_known[4];
  bit alarm_expected[4];
  bit alarm_previous = 0;
  longint alarm_rise_edge = -1;
  int alarm_latency_worst = 0;
  int alarm_rises = 0;
  bit alarm_seen = 0;
  bit scan_previous = 0;

  // APB transfers
  class apb_transfer;
    bit write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit error;
    bit done;
    bit aborted;
    int waits;
    int complete_edge;
  endclass

  apb_transfer apb_queue[$];
  apb_transfer apb_current;
  int apb_phase = 0;
  bit apb_strict = 0;
  int apb_transfers = 0;
  int pclk_edges = 0;

  // Reporting
  function automatic void phase(string name);
    $display("PHASE %s at cycle %0d (%0d errors so far)", name, cycle, error_count);
  endfunction

  // Clocks
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    half = clk_period / 2.0;
    forever #(half) clk = ~clk;
  end

  initial begin
    real half;
    real offset;
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    offset = 0.37 + 0.611 * (phase_seed % 13);
    half = pclk_period / 2.0;
    #(offset);
    forever #(half) pclk = ~pclk;
  end

  // Watchdog
  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit))
      limit = watchdog_ns;
    #(limit);
    report_error($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
    finish_run();
  end

  // Core clock edge

  function automatic logic [1:0] commit_value(logic [1:0] avail, bit flush, bit replay_valid, bit replay_slot);
    if (flush)
      return 2'd0;
    if (replay_valid)
      return (replay_slot == 1'b0 || avail == 2'd0) ? 2'd0 : 2'd1;
    return avail;
  endfunction

  assign core_ld_commit = commit_value(commit_avail, core_ld_flush, core_ld_replay_valid, core_ld_replay_slot);

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      core_edge_in_reset();
    else
      core_edge_running();
    sensor_edge();
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  function automatic void free_id(logic [3:0] id);
    foreach (free_ids[i])
      if (free_ids[i] == id) begin
        report_error($sformatf("testbench freed id %h twice", id));
        return;
      end
    free_ids.push_back(id);
  endfunction

  function automatic void reset_ids();
    int order[16];
    int pick;
    int swap;
    free_ids.delete();
    foreach (order[i])
      order[i] = i;
    for (int i = 15; i > 0; i--) begin
      pick = int'($urandom_range(i));
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    foreach (order[i])
      free_ids.push_back(4'(order[i]));
  endfunction

  function automatic op_t load_from_entry(load_entry entry);
    op_t op;
    op.kind = OP_LOAD;
    op.address = entry.address;
    op.size = entry.size;
    op.pipe = -1;
    op.exact = 0;
    op.measure = entry.measure;
    op.data = '0;
    op.mask = '0;
    op.count = 0;
    return op;
  endfunction

  // Core reset: accepted loads and undrained stores are lost, presented ones are offered again
  function automatic void core_edge_in_reset();
    core_high_edges = 0;
    core_low_edges++;
    sensor_settle_until = cycle + 300;
    if (core_low_edges == 1) begin
      if (store_held)
        core_program.push_front(store_op);
      for (int p = 1; p >= 0; p--)
        if (load_held[p])
          core_program.push_front(load_op[p]);
      load_held[0] = 0;
      load_held[1] = 0;
      store_held = 0;
      fence_start = -1;
      model.core_reset();
      l2.reset();
      reset_ids();
      core_reset_seen = 1;
    end
    if (core_low_edges >= 5 && !checks_paused) begin
      if (core_ld0_req_ready || core_ld1_req_ready || core_st_req_ready || l2_refill_ready || l2_inv_ready)
        report_error($sformatf("a ready is high while rst_n is in effect (load %0d%0d store %0d refill %0d invalidation %0d)",
                               core_ld0_req_ready, core_ld1_req_ready, core_st_req_ready, l2_refill_ready,
                               l2_inv_ready));
      if (core_ld0_resp_valid || core_ld1_resp_valid || l2_req_valid || l2_inv_ack || core_ld_replay_valid)
        report_error($sformatf("a valid is high while rst_n is in effect (responses %0d%0d request %0d acknowledge %0d replay %0d)",
                               core_ld0_resp_valid, core_ld1_resp_valid, l2_req_valid, l2_inv_ack,
                               core_ld_replay_valid));
      if (sensor_alarm)
        report_error("sensor_alarm is high while rst_n is in effect");
    end
    // Offer requests during the reset when asked, so that they meet the first cycle after it
    if (present_during_reset && core_low_edges >= 2)
      present_program();
    commit_avail <= 2'd0;
    core_ld_flush <= 1'b0;
    drive_requests();
    l2.drive_idle();
    drive_l2();
  endfunction

  function automatic void take_response(int pipe, logic [3:0] id, logic [63:0] data, bit error);
    load_entry entry;
    entry = model.load_responded(pipe, id, data, error);
    if (entry != null) begin
      free_id(entry.id);
      if (measuring && entry.measure)
        window_hits++;
    end
  endfunction

  function automatic void core_edge_running();
    logic [1:0] commit_now;
    load_entry discarded[$];
    load_entry entry;
    bit store_waiting;
    core_low_edges = 0;
    core_high_edges++;
    if (!core_reset_seen || checks_paused) begin
      drive_core_idle();
      return;
    end
    model.stores_before_edge = model.store_sequence;

    // Check ready rules
    if (core_ld0_req_ready != core_ld1_req_ready)
      report_error("core_ld0_req_ready and core_ld1_req_ready differ");
    if (core_high_edges <= 130 &&
        (core_ld0_req_ready || core_ld1_req_ready || core_st_req_ready || l2_refill_ready || l2_inv_ready))
      report_error($sformatf("a ready is high %0d cycles after rst_n rose, inside the tag clear (load %0d store %0d refill %0d invalidation %0d)",
                             core_high_edges, core_ld0_req_ready, core_st_req_ready, l2_refill_ready, l2_inv_ready));
    if (core_high_edges == 133 && !(core_ld0_req_ready && core_st_req_ready && l2_refill_ready && l2_inv_ready))
      report_error($sformatf("a ready is still low 133 cycles after rst_n rose (load %0d store %0d refill %0d invalidation %0d)",
                             core_ld0_req_ready, core_st_req_ready, l2_refill_ready, l2_inv_ready));
    if (core_ld0_req_ready && model.queue.size() > LQ_DEPTH - 2)
      report_error($sformatf("load ready with %0d of %0d queue entries taken", model.queue.size(), LQ_DEPTH));
    if (!core_ld0_req_ready && core_high_edges > 200)
      ready_low_seen_load++;
    if (!core_st_req_ready && core_high_edges > 200)
      ready_low_seen_store++;
    if (!l2_inv_ready && core_high_edges > 200)
      inv_ready_low_seen++;
    if (core_high_edges > 140 && !l2_refill_ready)
      report_error("l2_refill_ready is low after the tag clear");

    // Check the replay notice and store-empty flag
    model.check_notice(core_ld_replay_valid, core_ld_replay_slot);
    if (core_high_edges > 2 && core_st_empty != (model.pending_bytes == 0 && l2.writes_owed == 0))
      report_error($sformatf("core_st_empty is %0d with %0d stored bytes undrained and %0d writes unacknowledged (last store %0d, write %0d, acknowledge %0d)",
                             core_st_empty, model.pending_bytes, l2.writes_owed, last_store_accept, l2.last_write_cycle,
                             last_write_ack));

    // Take the store
    if (core_st_req_valid && core_st_req_ready) begin
      model.store_accepted(core_st_req_addr, core_st_req_data, core_st_req_mask);
      block_stored[longint'(core_st_req_addr[35:2])] = cycle;
      last_store_accept = cycle;
      store_held = 0;
      stores_accepted++;
      last_store_event = cycle;
      if (measuring)
        window_stores++;
    end

    // Take the loads, pipe 0 first
    store_waiting = core_st_req_valid && !core_st_req_ready;
    for (int p = 0; p < 2; p++)
      if ((p == 0 ? core_ld0_req_valid : core_ld1_req_valid) && (p == 0 ? core_ld0_req_ready : core_ld1_req_ready)) begin
        entry = model.load_accepted(p, load_id[p], load_op[p].address, load_op[p].size, store_waiting,
                                    load_op[p].exact);
        entry.measure = load_op[p].measure;
        if (l2.invalidation_accepted(line_of(load_op[p].address)))
          entry.may_flag = 1;
        l2.lines_read[line_of(load_op[p].address)] = cycle;
        load_held[p] = 0;
        loads_accepted++;
        if (store_waiting)
          loads_behind_store++;
        last_load_accept = cycle;
      end

    // Take the responses
    if (core_ld0_resp_valid)
      take_response(0, core_ld0_resp_id, core_ld0_resp_data, core_ld0_resp_error);
    if (core_ld1_resp_valid)
      take_response(1, core_ld1_resp_id, core_ld1_resp_data, core_ld1_resp_error);

    // Apply this cycle's commit or flush
    commit_now = commit_value(commit_avail, core_ld_flush, core_ld_replay_valid, core_ld_replay_slot);
    if (core_ld_flush) begin
      model.flush(discarded);
      for (int i = discarded.size() - 1; i >= 0; i--) begin
        if (requeue_on_flush)
          core_program.push_front(load_from_entry(discarded[i]));
        if (!discarded[i].responded)
          free_id(discarded[i].id);
      end
      flushes++;
      last_flush = cycle;
    end
    else if (commit_now != 2'd0)
      model.commit(int'(commit_now));

    // L2 side
    check_idle_outputs();
    other_core_activity();
    l2.step(l2_req_valid, l2_req_write, l2_req_addr, l2_req_id, l2_req_data, l2_req_mask, l2_refill_ready,
            l2_inv_ready, l2_inv_ack);
    if (l2_write_ack) begin
      last_store_event = cycle;
      last_write_ack = cycle;
    end
    drive_l2();
    drive_core(commit_now);
  endfunction

  // Ports that must hold a value while nothing is in flight
  function automatic void check_idle_outputs();
    if (core_high_edges <= 200)
      return;
    if (model.queue.size() == 0 && cycle - last_load_accept > 8 && cycle - last_flush > 8 && !core_ld0_req_ready)
      report_error("load ready is low with the load queue empty");
    if (model.pending_bytes == 0 && cycle - last_store_event > 64 && !core_st_req_ready)
      report_error("store ready is low with every store drained");
    if (l2.accepted.size() == 0 && cycle - l2.last_invalidation_cycle > 2 && cycle - l2.last_ack_cycle > 2 &&
        !l2_inv_ready)
      report_error("l2_inv_ready is low with no invalidation in the block");
    if (l2_req_valid && model.pending_bytes == 0 && model.unresponded() == 0 && cycle - last_load_accept > 40 &&
        cycle - last_flush > 40 && cycle - l2.last_read_cycle > 40)
      report_error($sformatf("l2_req_valid is high with no load or store to serve (write %0d address %h id %0d)",
                             l2_req_write, l2_req_addr, l2_req_id));
  endfunction

  function automatic void drive_l2();
    l2_req_ready <= l2.request_ready;
    l2_refill_valid <= l2.refill_valid;
    l2_refill_id <= l2.refill_id;
    l2_refill_beat <= l2.refill_beat;
    l2_refill_data <= l2.refill_data;
    l2_refill_error <= l2.refill_error;
    l2_inv_valid <= l2.invalidation_valid;
    l2_inv_addr <= l2.invalidation_address;
    l2_write_ack <= l2.write_ack;
  endfunction

  function automatic void drive_core_idle();
    commit_avail <= 2'd0;
    core_ld_flush <= 1'b0;
    core_ld0_req_valid <= 1'b0;
    core_ld1_req_valid <= 1'b0;
    store_request_valid <= 1'b0;
    l2.drive_idle();
    drive_l2();
  endfunction

  // Another core's writes and the directory's recalls
  function automatic void other_core_activity();
    longint line;
    if (other_core_tags.size() == 0 || l2.waiting.size() > 1)
      return;
    line = longint'({other_core_tags[$urandom_range(other_core_tags.size() - 1)],
                     other_core_sets[$urandom_range(other_core_sets.size() - 1)]});
    if (int'($urandom_range(999)) < other_core_percent)
      l2.other_core_write(line);
    else if (int'($urandom_range(999)) < recall_percent)
      l2.recall(line);
    else if (int'($urandom_range(999)) < refill_error_percent)
      l2.inject_error(line, 2'($urandom_range(1, 3)));
  endfunction

  // Choose the next cycle's core inputs
  function automatic void drive_core(logic [1:0] commit_now);
    bit flush_next;
    int named;
    flush_next = 0;
    if (!core_ld_flush) begin
      named = int'(core_ld_replay_slot) - int'(commit_now);
      if (core_ld_replay_valid && named == 0) begin
        flush_next = 1;
        replays++;
      end
      else if (model.queue.size() > 0 && (flush_request || int'($urandom_range(999)) < flush_percent))
        flush_next = 1;
    end
    if (flush_next) begin
      flush_request = 0;
      for (int p = 1; p >= 0; p--)
        if (load_held[p]) begin
          core_program.push_front(load_op[p]);
          free_id(load_id[p]);
          load_held[p] = 0;
        end
    end
    else
      present_program();
    present_store_stream();
    if (!flush_next && int'($urandom_range(99)) < commit_percent)
      commit_avail <= 2'(model.responded_at_head());
    else
      commit_avail <= 2'd0;
    core_ld_flush <= flush_next;
    drive_requests();
  endfunction

  function automatic void drive_requests();
    core_ld0_req_valid <= load_held[0];
    core_ld0_req_addr <= load_op[0].address;
    core_ld0_req_size <= load_op[0].size;
    core_ld0_req_id <= load_id[0];
    core_ld1_req_valid <= load_held[1];
    core_ld1_req_addr <= load_op[1].address;
    core_ld1_req_size <= load_op[1].size;
    core_ld1_req_id <= load_id[1];
    store_request_valid <= store_held;
    core_st_req_addr <= store_op.address[38:3];
    core_st_req_data <= store_op.data;
    core_st_req_mask <= store_op.mask;
  endfunction

  function automatic op_t stamped_store(op_t op);
    longint byte_address;
    for (int b = 0; b < 8; b++)
      if (op.mask[b]) begin
        byte_address = (longint'(op.address[38:3]) << 3) | b;
        op.data[8 * b +: 8] = model.unique_byte(byte_address, op.data[8 * b +: 8]);
      end
    return op;
  endfunction

  // Stores of the separate stream go out whenever the port is free, beside any loads
  function automatic void present_store_stream();
    if (store_held || store_stream.size() == 0)
      return;
    store_op = stamped_store(store_stream.pop_front());
    store_held = 1;
  endfunction

  // Present the program in order: a store goes with the loads that follow it, never after them
  function automatic void present_program();
    int taken;
    int first_pipe;
    int pipe;
    op_t op;
    if (load_held[0] || load_held[1])
      return;
    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (bubble_percent > 0 && int'($urandom_range(99)) < bubble_percent)
      return;
    taken = 0;
    first_pipe = -1;
    while (core_program.size() > 0) begin
      op = core_program[0];
      if (op.kind == OP_STORE) begin
        if (taken > 0 || store_held)
          break;
        store_op = stamped_store(op);
        store_held = 1;
        void'(core_program.pop_front());
      end
      else if (op.kind == OP_LOAD) begin
        if (taken == 2 || free_ids.size() == 0)
          break;
        if (taken == 0) begin
          if (op.pipe >= 0)
            pipe = op.pipe;
          else if (core_program.size() > 1 && core_program[1].kind == OP_LOAD && core_program[1].pipe != 0)
            pipe = 0;
          else
            pipe = int'($urandom_range(1));
        end
        else begin
          if (first_pipe == 1 || op.pipe == 0)
            break;
          pipe = 1;
        end
        load_op[pipe] = op;
        load_id[pipe] = free_ids.pop_front();
        load_held[pipe] = 1;
        first_pipe = (taken == 0) ? pipe : first_pipe;
        taken++;
        void'(core_program.pop_front());
      end
      else if (op.kind == OP_FENCE) begin
        if (taken > 0 || store_held)
          break;
        if (fence_start < 0)
          fence_start = cycle;
        if (core_st_empty && cycle > fence_start) begin
          fence_start = -1;
          void'(core_program.pop_front());
          continue;
        end
        if (cycle - fence_start > 4000) begin
          report_error("fence: core_st_empty did not rise within 4000 cycles");
          fence_start = -1;
          void'(core_program.pop_front());
        end
        break;
      end
      else if (op.kind == OP_BARRIER) begin
        if (taken > 0 || store_held || model.queue.size() > 0)
          break;
        void'(core_program.pop_front());
      end
      else begin
        pause_left = op.count;
        void'(core_program.pop_front());
        break;
      end
    end
  endfunction

  // Sensor and alarm

  function automatic bit sensor_settled();
    return rst_n && presetn && !scan_en && cycle > sensor_settle_until && cycle - last_scan > 400;
  endfunction

  // Compare sensor_alarm with the alarm the sensor registered three edges earlier
  function automatic void sensor_edge();
    bit expected;
    bit known;
    if (scan_en)
      last_scan = cycle;
    if (scan_en && scan_previous && sensor_alarm)
      report_error("sensor_alarm is high while scan_en is 1");
    scan_previous = scan_en;
    known = sensor_settled();
    expected = reg_ctrl[0] && (sensor_stimulus_pkg::droop_code > reg_ctrl[15:8]);
    if (alarm_known[3] && known && !checks_paused && sensor_alarm != alarm_expected[3])
      report_error($sformatf("sensor_alarm is %0d, expected %0d from the alarm the sensor raised 3 cycles before",
                             sensor_alarm, alarm_expected[3]));
    if (known && alarm_known[3] && sensor_alarm && !alarm_previous && alarm_rise_edge >= 0) begin
      if (int'(cycle - 1 - alarm_rise_edge) > alarm_latency_worst)
        alarm_latency_worst = int'(cycle - 1 - alarm_rise_edge);
      alarm_rises++;
    end
    alarm_previous = sensor_alarm;
    if (known && expected && alarm_known[0] && !alarm_expected[0])
      alarm_rise_edge = cycle;
    if (known && expected)
      alarm_seen = 1;
    for (int i = 3; i > 0; i--) begin
      alarm_known[i] = alarm_known[i - 1];
      alarm_expected[i] = alarm_expected[i - 1];
    end
    alarm_known[0] = known;
    alarm_expected[0] = expected;
  endfunction


  // APB master

  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn) begin
      apb_high_edges = 0;
      apb_low_edges++;
      sensor_settle_until = cycle + 200;
      if (apb_low_edges >= 5 && apb_pready)
        report_error("apb_pready is high while presetn is in effect");
      if (apb_low_edges == 1) begin
        reg_ctrl = '0;
        refill_errors_expected = 0;
        error_lines_at_clear = l2.error_lines;
      end
      if (apb_current != null) begin
        apb_current.aborted = 1;
        apb_current.done = 1;
        apb_current = null;
      end
      apb_phase = 0;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
    else begin
      apb_low_edges = 0;
      apb_high_edges++;
      if (apb_phase == 2) begin
        if (apb_pready) begin
          apb_current.read_data = apb_prdata;
          apb_current.error = apb_pslverr;
          apb_current.complete_edge = pclk_edges;
          apb_complete(apb_current);
          apb_current.done = 1;
          apb_current = null;
          apb_phase = 0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
        else begin
          apb_current.waits++;
          if (apb_high_edges > 4)
            report_error($sformatf("APB access to %h took a wait state in normal operation", apb_current.address));
          if (apb_current.waits > 64) begin
            report_error($sformatf("APB access to %h got no apb_pready in 64 cycles", apb_current.address));
            apb_current.aborted = 1;
            apb_current.done = 1;
            apb_current = null;
            apb_phase = 0;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
          end
        end
      end
      else if (apb_phase == 1) begin
        apb_phase = 2;
        apb_penable <= 1'b1;
      end
      if (apb_phase == 0 && apb_queue.size() > 0) begin
        apb_current = apb_queue.pop_front();
        apb_phase = 1;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_current.write;
        apb_paddr <= apb_current.address;
        apb_pwdata <= apb_current.write_data;
      end
    end
  end

  function automatic bit register_mapped(logic [11:0] address);
    return address == REG_ID || address == REG_SENSOR_CTRL || address == REG_SENSOR_STATUS ||
           address == REG_ALARM_CLEAR || address == REG_TAG_INJECT || address == REG_ERROR_COUNT ||
           address == REG_STATUS;
  endfunction

  function automatic bit register_read_only(logic [11:0] address);
    return address == REG_ID || address == REG_SENSOR_STATUS || address == REG_STATUS;
  endfunction

  // Follow the register model and check the error response of every transfer
  function automatic void apb_complete(apb_transfer transfer);
    bit expect_error;
    apb_transfers++;
    expect_error = !register_mapped(transfer.address) || (transfer.write && register_read_only(transfer.address));
    if (transfer.error != expect_error)
      report_error($sformatf("APB %s of %h: apb_pslverr %0d, expected %0d", transfer.write ? "write" : "read",
                             transfer.address, transfer.error, expect_error));
    if (transfer.error && !transfer.write && transfer.read_data != '0)
      report_error($sformatf("APB read of %h with an error returned %h, expected 0", transfer.address,
                             transfer.read_data));
    if (!transfer.write && !expect_error) begin
      if (transfer.address == REG_ALARM_CLEAR && transfer.read_data != '0)
        report_error($sformatf("ALARM_CLEAR read %h, expected 0", transfer.read_data));
      if (transfer.address == REG_ID && transfer.read_data != ID_VALUE)
        report_error($sformatf("ID read %h", transfer.read_data));
      if (transfer.address == REG_SENSOR_CTRL && transfer.read_data != reg_ctrl)
        report_error($sformatf("SENSOR_CTRL read %h, expected %h", transfer.read_data, reg_ctrl));
    end
    if (transfer.write && !expect_error) begin
      if (transfer.address == REG_SENSOR_CTRL) begin
        reg_ctrl = transfer.write_data & 32'h0000_ff01;
        sensor_settle_until = cycle + 120;
      end
      if (transfer.address == REG_ALARM_CLEAR || transfer.address == REG_TAG_INJECT)
        sensor_settle_until = sensor_settle_until > cycle + 8 ? sensor_settle_until : cycle + 8;
      if (transfer.address == REG_ERROR_COUNT) begin
        refill_errors_expected = 0;
        error_lines_at_clear = l2.error_lines;
      end
    end
  endfunction

  // Run one transfer, and offer it again if presetn abandons it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    apb_transfer transfer;
    for (int attempt = 0; attempt < 4; attempt++) begin
      transfer = new();
      transfer.write = write;
      transfer.address = address;
      transfer.write_data = data;
      apb_queue.push_back(transfer);
      while (!transfer.done)
        @(negedge pclk);
      if (!transfer.aborted)
        break;
    end
    read_data = transfer.read_data;
    error = transfer.error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, '0, data, error);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      report_error($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, expected,
                             mask));
  endtask

  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void push_load(logic [38:0] address, logic [1:0] size, int pipe = -1, bit exact = 0,
                                    bit measure = 0);
    op_t op;
    op.kind = OP_LOAD;
    op.address = address;
    op.size = size;
    op.pipe = pipe;
    op.exact = exact;
    op.measure = measure;
    op.data = '0;
    op.mask = '0;
    op.count = 0;
    core_program.push_back(op);
  endfunction

  function automatic void push_store(logic [38:0] address, logic [63:0] data, logic [7:0] mask);
    core_program.push_back(store_of(address, data, mask));
  endfunction

  function automatic op_t store_of(logic [38:0] address, logic [63:0] data, logic [7:0] mask);
    op_t op;
    op.kind = OP_STORE;
    op.address = {address[38:3], 3'b000};
    op.size = 2'd3;
    op.pipe = -1;
    op.exact = 0;
    op.measure = 0;
    op.data = data;
    op.mask = mask;
    op.count = 0;
    return op;
  endfunction

  function automatic void push_control(op_kind_t kind, int count = 0);
    op_t op;
    op.kind = kind;
    op.address = '0;
    op.size = '0;
    op.pipe = -1;
    op.exact = 0;
    op.measure = 0;
    op.data = '0;
    op.mask = '0;
    op.count = count;
    core_program.push_back(op);
  endfunction

  function automatic bit core_quiet();
    return core_program.size() == 0 && !load_held[0] && !load_held[1] && !store_held && model.queue.size() == 0;
  endfunction

  // Wait until every program step has run and the L2 side is quiet
  task automatic wait_idle(int limit = 20000);
    longint start;
    push_control(OP_FENCE);
    push_control(OP_BARRIER);
    start = cycle;
    while (!(core_quiet() && !l2.busy() && model.pending_bytes == 0 && l2.writes_owed == 0)) begin
      if (cycle - start > limit) begin
        report_error($sformatf("no progress: %0d steps left, %0d loads uncommitted (%0d unanswered), %0d reads and %0d bytes outstanding after %0d cycles",
                               core_program.size(), model.queue.size(), model.unresponded(), l2.reads.size(),
                               model.pending_bytes, limit));
        dump_state();
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  function automatic void dump_state();
    foreach (model.queue[i])
      if (i < 8)
        $display("  queue %0d: id %h pipe %0d address %h size %0d accepted %0d %s", i, model.queue[i].id,
                 model.queue[i].pipe, model.queue[i].address, model.queue[i].size, model.queue[i].accept_cycle,
                 model.queue[i].responded ? "responded" : "waiting");
    $display("  readies: load %0d store %0d refill %0d invalidation %0d, st_empty %0d, request valid %0d",
             core_ld0_req_ready, core_st_req_ready, l2_refill_ready, l2_inv_ready, core_st_empty, l2_req_valid);
  endfunction

  task automatic wait_program(int limit = 20000);
    longint start;
    start = cycle;
    while (core_program.size() > 0 || load_held[0] || load_held[1] || store_held) begin
      if (cycle - start > limit) begin
        report_error($sformatf("no progress: %0d program steps left after %0d cycles", core_program.size(), limit));
        dump_state();
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  function automatic logic [38:0] make_address(logic [25:0] tag, logic [6:0] set, int dword, int offset);
    return {tag, set, 3'(dword), 3'(offset)};
  endfunction

  function automatic logic [1:0] random_size();
    return 2'($urandom_range(3));
  endfunction

  function automatic int random_offset(logic [1:0] size);
    return int'($urandom_range(7)) & ~((1 << size) - 1);
  endfunction

  // Pools of lines: own lines have bit 38 clear, shared lines give one doubleword to the other core
  logic [25:0] own_tags[8];
  logic [25:0] shared_tags[4];
  logic [6:0] hot_sets[4] = '{7'd16, 7'd17, 7'd18, 7'd19};
  logic [6:0] busy_sets[2] = '{7'd40, 7'd41};
  logic [6:0] shared_sets[4] = '{7'd48, 7'd49, 7'd50, 7'd51};

  function automatic void make_pools();
    foreach (own_tags[i])
      own_tags[i] = {1'b0, 25'($urandom)};
    foreach (shared_tags[i])
      shared_tags[i] = {1'b1, 25'($urandom)};
  endfunction

  function automatic logic [38:0] random_own_address(int tag_count, logic [1:0] size, bit busy);
    logic [6:0] set;
    set = busy ? busy_sets[$urandom_range(1)] : hot_sets[$urandom_range(3)];
    return make_address(own_tags[$urandom_range(tag_count - 1)], set, int'($urandom_range(7)),
                        random_offset(size));
  endfunction

  function automatic logic [38:0] random_shared_address(logic [1:0] size, bit shared_dword);
    logic [6:0] set;
    int dword;
    set = shared_sets[$urandom_range(3)];
    dword = shared_dword ? int'(set[2:0]) : ((int'(set[2:0]) + 1 + int'($urandom_range(6))) % 8);
    return make_address(shared_tags[$urandom_range(3)], set, dword, random_offset(size));
  endfunction

  function automatic logic [7:0] random_mask();
    case ($urandom_range(5))
      0: return 8'hff;
      1: return 8'h0f << (4 * $urandom_range(1));
      2: return 8'h01 << $urandom_range(7);
      3: return 8'h03 << (2 * $urandom_range(3));
      default: return 8'($urandom_range(1, 255));
    endcase
  endfunction

  // Random mix over the pools
  function automatic void random_traffic(int count, int store_percent, int shared_percent, int tag_count,
                                         int busy_percent);
    logic [1:0] size;
    logic [38:0] address;
    bit busy;
    for (int i = 0; i < count; i++) begin
      size = random_size();
      busy = int'($urandom_range(99)) < busy_percent;
      if (int'($urandom_range(99)) < store_percent) begin
        address = int'($urandom_range(99)) < shared_percent ? random_shared_address(2'd3, 0)
                                                          : random_own_address(tag_count, 2'd3, busy);
        push_store(address, {$urandom, $urandom}, random_mask());
      end
      else if (int'($urandom_range(99)) < shared_percent)
        push_load(random_shared_address(size, int'($urandom_range(1)) == 1), size);
      else
        push_load(random_own_address(tag_count, size, busy), size);
      if (int'($urandom_range(199)) == 0)
        push_control(OP_FENCE);
      if (int'($urandom_range(299)) == 0)
        push_control(OP_PAUSE, int'($urandom_range(1, 30)));
    end
  endfunction

  // Hold rst_n, presetn or both low for length_ns, from now
  task automatic drop_resets(bit core, bit apb, real length_ns = 40.0);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(length_ns);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // Drop the resets inside the current clk cycle, away from its edges
  task automatic reset_now(bit core, bit apb, real length_ns = 40.0);
    #(clk_period * 0.1 * $urandom_range(1, 3));
    drop_resets(core, apb, length_ns);
  endtask

  // Reset pulses in the next clk cycle, placed away from the clock edges
  task automatic pulse_resets(bit core, bit apb, real length_ns);
    @(negedge clk);
    reset_now(core, apb, length_ns);
  endtask

  task automatic wait_core_ready(int limit = 400);
    longint start;
    start = cycle;
    while (!(rst_n && core_high_edges > 2 && core_ld0_req_ready && core_st_req_ready)) begin
      if (cycle - start > limit) begin
        report_error($sformatf("load and store readies did not rise within %0d cycles of the reset", limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic set_droop(logic [7:0] droop, logic [9:0] temperature);
    @(negedge clk);
    sensor_stimulus_pkg::droop_code = droop;
    sensor_stimulus_pkg::temperature = temperature;
  endtask

`ifdef LSU_TB_HANDSHAKE_PROBES
  // Handshake words
  // These probes reach into the design, so they are built only when LSU_TB_HANDSHAKE_PROBES is defined. The
  // sign-off bench rules keep the bench out of dut, and the netlists do not keep these names.
  class handshake_watch;
    string name;
    bit request_before;
    bit open;
    bit launched;
    logic [63:0] word;
    int launches;
    int captures;

    function new(string channel);
      name = channel;
    endfunction

    // A rising request launches the held word, which must stay until the acknowledge has crossed back
    function void source_edge(bit request, bit acknowledge_synced, logic [63:0] held);
      if (request && !request_before) begin
        word = held;
        open = 1;
        launched = 1;
        launches++;
      end
      else if (open && held !== word) begin
        report_error($sformatf("%s handshake: launched word %h changed to %h before its acknowledge", name, word,
                               held));
        open = 0;
      end
      if (acknowledge_synced)
        open = 0;
      request_before = request;
    endfunction

    function void destination_edge(bit valid, logic [63:0] data);
      if (!valid || !launched)
        return;
      captures++;
      if (data !== word)
        report_error($sformatf("%s handshake: captured %h, launched %h", name, data, word));
    endfunction
  endclass

  handshake_watch status_watch = new("status");
  handshake_watch config_watch = new("configuration");

  // Sample each source just after its rising edge, because a capture can follow a launch by two clk cycles, before
  // the next falling edge of pclk
  always @(posedge clk) begin
    #0.05;
    status_watch.source_edge(dut.u_apb.u_status_channel.request, dut.u_apb.u_status_channel.acknowledge_synced,
                             64'(dut.u_apb.u_status_channel.held_data));
  end

  always @(posedge pclk) begin
    #0.05;
    config_watch.source_edge(dut.u_apb.u_config_channel.request, dut.u_apb.u_config_channel.acknowledge_synced,
                             64'(dut.u_apb.u_config_channel.held_data));
  end

  always @(negedge clk)
    config_watch.destination_edge(dut.u_apb.u_config_channel.destination_valid,
                                  64'(dut.u_apb.u_config_channel.destination_data));

  always @(negedge pclk)
    status_watch.destination_edge(dut.u_apb.u_status_channel.destination_valid,
                                  64'(dut.u_apb.u_status_channel.destination_data));
`endif

  task automatic finish_run();
    string verdict;
    verdict = error_count == 0 ? "BENCH PASS" : "BENCH FAIL";
    $display("SUMMARY test=%s seed=%0d cycles=%0d loads=%0d stores=%0d flushes=%0d replays=%0d reads=%0d writes=%0d invalidations=%0d refill_errors=%0d shared_committed=%0d older_versions=%0d apb=%0d errors=%0d",
             test_name, seed, cycle, loads_accepted, stores_accepted, flushes, replays, l2.reads_seen, l2.writes_seen,
             l2.invalidations_acknowledged, l2.error_lines, model.shared_committed, model.older_versions,
             apb_transfers, error_count);
`ifdef LSU_TB_HANDSHAKE_PROBES
    $display("HANDSHAKE status launched %0d captured %0d configuration launched %0d captured %0d",
             status_watch.launches, status_watch.captures, config_watch.launches, config_watch.captures);
`else
    $display("HANDSHAKE probes not built, so launched words were not checked");
`endif
    $display("%s", verdict);
    $finish;
  endtask

  // Tests

  task automatic start_up(real length_ns);
    drop_resets(1, 1, length_ns);
    wait_core_ready();
    wait_cycles(20);
    apb_strict = 1;
  endtask

  function automatic logic [38:0] hot_address(int tag, int set, int dword, int offset = 0);
    return make_address(own_tags[tag], hot_sets[set], dword, offset);
  endfunction

  function automatic longint fresh_line(int index);
    return longint'({own_tags[7] ^ 26'(index * 977), 7'(100 + index % 24)});
  endfunction

  function automatic logic [38:0] line_address(longint line, int dword, int offset = 0);
    return {line[32:0], 3'(dword), 3'(offset)};
  endfunction

  task automatic wait_read_of(longint line, int limit = 400);
    longint start;
    start = cycle;
    while (!(l2.lines_read.exists(line) && l2.last_read_cycle >= start && read_outstanding(line))) begin
      if (cycle - start > limit) begin
        report_error($sformatf("no read of line %h within %0d cycles", line, limit));
        dump_state();
        return;
      end
      @(negedge clk);
    end
  endtask

  function automatic bit read_outstanding(longint line);
    foreach (l2.reads[i])
      if (l2.reads[i].line == line)
        return 1;
    return 0;
  endfunction

  task automatic wait_other_core(int limit = 400);
    longint start;
    start = cycle;
    while (l2.waiting.size() > 0 || l2.write_in_flight) begin
      if (cycle - start > limit) begin
        report_error("another core's write was not acknowledged");
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_invalidations(int limit = 400);
    longint start;
    start = cycle;
    while (l2.waiting.size() > 0 || l2.presented != null || l2.accepted.size() > 0) begin
      if (cycle - start > limit) begin
        report_error("invalidations were not acknowledged");
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_responded(int count, int limit = 400);
    longint start;
    start = cycle;
    while (model.queue.size() - model.unresponded() < count) begin
      if (cycle - start > limit) begin
        report_error($sformatf("fewer than %0d loads responded within %0d cycles", count, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Warm the hot lines, then check that hits without wait take exactly four cycles
  task automatic exact_hits(int tags);
    for (int t = 0; t < tags; t++)
      for (int s = 0; s < 4; s++)
        for (int d = 0; d < 8; d += 2) begin
          push_load(hot_address(t, s, d), 2'd3, 0, 1);
          push_load(hot_address(t, s, d + 1), 2'd3, 1, 1);
        end
    wait_idle();
  endtask

  // Recall four tags, from the first named, in each hot set and wait for the acknowledges
  task automatic recall_hot_sets(int first_tag);
    for (int t = first_tag; t < first_tag + 4; t++)
      for (int s = 0; s < 4; s++)
        l2.recall(longint'({own_tags[t], hot_sets[s]}));
    wait_invalidations(1000);
  endtask

  // Empty the hot sets of other lines, bring the hot lines in, then expect every load of them to hit in four cycles
  task automatic probe_hits();
    recall_hot_sets(4);
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 4; s++)
        push_load(hot_address(t, s, t + s), 2'd3);
    wait_idle();
    exact_hits(4);

    // Invalidate absent lines of the same sets, which must leave the hot lines in place
    recall_hot_sets(4);
    exact_hits(4);
  endtask

  // Without TAG_INJECT no lookup may find a parity error, and every refill error is counted
  task automatic check_error_count();
    wait_cycles(160);
    refill_errors_expected = l2.error_lines - error_lines_at_clear;
    apb_expect(REG_ERROR_COUNT, (refill_errors_expected > 255 ? 255 : refill_errors_expected) << 8, 32'h0000_ffff,
               "ERROR_COUNT with no parity error injected");
  endtask

  task automatic test_basic();
    logic [1:0] size;
    phase("start-up from both resets at their minimum length");
    start_up(40.0);
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    wait_cycles(160);
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after start-up");

    phase("cold misses on both pipes");
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < 4; s++)
        for (int d = 0; d < 8; d++) begin
          size = random_size();
          push_load(hot_address(t, s, d, random_offset(size)), size);
        end
    wait_idle();

    phase("hits without wait respond in cycle 4");
    exact_hits(2);
    for (int i = 0; i < 16; i++) begin
      size = random_size();
      push_load(hot_address(i % 2, i % 4, i % 8, random_offset(size)), size, -1, 1);
      push_control(OP_PAUSE, 5);
    end
    wait_idle();

    phase("stores, forwarding and read-merge-write drains");
    random_traffic(500, 40, 0, 2, 0);
    wait_idle();
    exact_hits(2);

    phase("both pipes on one bank");
    for (int i = 0; i < 64; i++) begin
      push_load(hot_address(i % 2, i % 4, i % 8), 2'd3, 0);
      push_load(hot_address((i + 1) % 2, (i + 1) % 4, (i + 4) % 8), 2'd3, 1);
    end
    for (int i = 0; i < 32; i++) begin
      push_load(hot_address(0, 1, i % 8), 2'd3, 0);
      push_load(hot_address(1, 1, i % 8), 2'd3, 1);
    end
    wait_idle();

    phase("evictions in two busy sets");
    random_traffic(2000, 25, 0, 8, 100);
    wait_idle();

    phase("load queue full");
    commit_percent = 8;
    random_traffic(400, 10, 0, 4, 50);
    wait_idle();
    commit_percent = 100;
    if (ready_low_seen_load == 0)
      report_error("the load queue never filled: load ready did not fall");
    probe_hits();
    check_error_count();
  endtask

  task automatic test_hazards();
    logic [38:0] address;
    logic [33:0] block;
    longint first_store;
    longint written;
    phase("start-up");
    start_up(60.0);
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 4; s++)
        push_load(hot_address(t, s, 0), 2'd3);
    wait_idle();

    phase("loads behind a store in S0, S1 and the buffer");
    for (int gap = 0; gap < 5; gap++)
      for (int i = 0; i < 8; i++) begin
        address = hot_address(i % 4, (i + gap) % 4, i);
        push_store(address, {$urandom, $urandom}, random_mask());
        if (gap > 0)
          push_control(OP_PAUSE, gap - 1);
        push_load(address, 2'd3);
        push_load({address[38:3], 3'(4 * (i % 2))}, 2'd2);
      end
    wait_idle();

    phase("store port stalled with loads accepted behind it");
    for (int t = 0; t < 4; t++)
      push_load(make_address(own_tags[t], busy_sets[0], 0, 0), 2'd3);
    wait_idle();
    l2.request_ready_percent = 0;
    for (int i = 0; i < 18; i++) begin
      push_store(hot_address(i % 4, (i / 4) % 4, ((i / 16) + (i % 2)) * 4), {$urandom, $urandom}, 8'hff);
      push_load(make_address(own_tags[i % 4], busy_sets[0], i % 8, 0), 2'd3);
    end
    address = hot_address(1, 2, 6);
    push_store(address, {$urandom, $urandom}, 8'h3c);
    push_load(address, 2'd3, 0);
    push_load(address, 2'd2, 1);
    wait_cycles(120);
    if (ready_low_seen_store == 0)
      report_error("store ready did not fall with the buffer full");
    if (loads_behind_store == 0)
      report_error("no load was accepted behind the stalled store");
    l2.request_ready_percent = 100;
    wait_idle();

    phase("a load matching two entries");
    l2.request_ready_percent = 0;
    address = hot_address(2, 1, 1);
    push_store(address, {$urandom, $urandom}, 8'h0f);
    push_store(hot_address(3, 1, 1), {$urandom, $urandom}, 8'hff);
    push_store({address[38:5], 2'd2, 3'd0}, {$urandom, $urandom}, 8'hf0);
    push_store(address, {$urandom, $urandom}, 8'hf0);
    push_load(address, 2'd3);
    push_load({address[38:5], 2'd2, 3'd0}, 2'd3);
    wait_cycles(60);
    l2.request_ready_percent = 100;
    wait_idle();

    phase("a load matching a draining entry");
    l2.request_ready_percent = 0;
    address = hot_address(0, 3, 2);
    push_store(address, {$urandom, $urandom}, 8'h81);
    push_store(hot_address(1, 3, 5), {$urandom, $urandom}, 8'hff);
    push_control(OP_PAUSE, 10);
    push_load(address, 2'd3);
    push_load(address, 2'd0);
    push_store(address, {$urandom, $urandom}, 8'h18);
    push_load(address, 2'd3);
    wait_cycles(60);
    l2.request_ready_percent = 100;
    wait_idle();
    l2.request_ready_percent = 60;
    random_traffic(600, 45, 0, 4, 0);
    wait_idle();
    l2.request_ready_percent = 100;

    phase("a load that misses behind a buffer entry of its line");
    l2.request_ready_percent = 30;
    for (int i = 0; i < 6; i++) begin
      address = line_address(fresh_line(i), i, 0);
      push_store(address, {$urandom, $urandom}, 8'h0f << (i % 5));
      push_load(address, 2'd3);
      push_load({address[38:6], 3'(i + 1), 3'd0}, 2'd2);
    end
    wait_idle();
    l2.request_ready_percent = 100;

    phase("partial doublewords drained by read-merge-write");
    for (int i = 0; i < 64; i++)
      push_store(hot_address(i % 4, (i / 4) % 4, i % 8), {$urandom, $urandom}, 8'h01 << (i % 8));
    wait_idle();
    exact_hits(4);

    phase("full entries drain at once");
    for (int b = 0; b < 20; b++) begin
      for (int d = 0; d < 4; d++)
        push_store(hot_address(b % 4, (b / 4) % 4, (b % 2) * 4 + d), {$urandom, $urandom}, 8'hff);
      push_control(OP_PAUSE, 14);
    end
    wait_idle();
    for (int b = 0; b < 20; b++) begin
      address = hot_address(b % 4, (b / 4) % 4, (b % 2) * 4);
      block = address[38:5];
      written = l2.block_written[longint'(block)] - block_stored[longint'(block)];
      if (written < 1 || written > 12)
        report_error($sformatf("a full entry of block %h was written %0d cycles after its last store", block, written));
    end

    phase("an idle entry drains after 16 cycles");
    address = hot_address(2, 2, 3);
    block = address[38:5];
    push_store(address, {$urandom, $urandom}, 8'h10);
    wait_program();
    first_store = cycle;
    written = -1;
    while (cycle - first_store < 200 && written < 0) begin
      if (l2.block_written.exists(longint'(block)) && l2.block_written[longint'(block)] >= first_store)
        written = l2.block_written[longint'(block)];
      @(negedge clk);
    end
    $display("  idle entry written %0d cycles after its store", written - first_store);
    if (written < 0 || written - first_store < 16 || written - first_store > 16 + 24)
      report_error($sformatf("an idle entry was written %0d cycles after its store", written - first_store));
    wait_idle();

    phase("a merging entry drains 64 cycles after its first store");
    address = hot_address(3, 0, 6);
    block = address[38:5];
    push_store(address, {$urandom, $urandom}, 8'h02);
    wait_program();
    first_store = cycle;
    written = -1;
    while (cycle - first_store < 300 && written < 0) begin
      if ((cycle - first_store) % 10 == 0 && cycle - first_store < 150)
        push_store(address, {$urandom, $urandom}, 8'h02);
      if (l2.block_written.exists(longint'(block)) && l2.block_written[longint'(block)] >= first_store)
        written = l2.block_written[longint'(block)];
      @(negedge clk);
    end
    $display("  merging entry written %0d cycles after its first store", written - first_store);
    if (written < 0 || written - first_store < 64 || written - first_store > 64 + 24)
      report_error($sformatf("a merging entry was written %0d cycles after its first store", written - first_store));
    wait_idle();

    phase("fences wait for write acknowledges");
    l2.ack_delay_min = 30;
    l2.ack_delay_max = 60;
    for (int i = 0; i < 6; i++) begin
      push_store(hot_address(i % 4, 1, i), {$urandom, $urandom}, random_mask());
      push_control(OP_FENCE);
      push_load(hot_address(i % 4, 1, i), 2'd3);
    end
    wait_idle();
    l2.ack_delay_min = 1;
    l2.ack_delay_max = 8;

    phase("a partial drain against loads holding its bank");
    commit_percent = 10;
    address = hot_address(0, 0, 0);
    push_store(address, {$urandom, $urandom}, 8'h04);
    push_store(hot_address(0, 0, 4), {$urandom, $urandom}, 8'h01);
    for (int i = 0; i < 150; i++) begin
      push_load(hot_address(1 + i % 3, 0, 0), 2'd3, 0);
      push_load(hot_address(1 + (i + 1) % 3, 1, 4), 2'd3, 1);
      if (i % 10 == 0)
        push_load(address, 2'd3);
    end
    wait_idle();
    commit_percent = 100;

    phase("drains against loads held on two banks");
    for (int i = 0; i < 200; i++) begin
      if (i % 2 == 0)
        push_store(hot_address(3, 2, (i / 2) % 8), {$urandom, $urandom}, (i % 6 == 0) ? 8'h33 : 8'hff);
      push_load(hot_address(i % 3, i % 4, 0), 2'd3, 0);
      push_load(hot_address((i + 1) % 3, (i + 2) % 4, 1), 2'd3, 1);
    end
    wait_idle();

    // Twelve lines in turn overflow the recent-lookup table, so every pipe 0 load reads its tags
    phase("store lookups while pipe 0 reads its tags in every cycle");
    for (int i = 0; i < 12; i++)
      push_load(make_address(own_tags[i % 4], 7'(60 + i), 0, 0), 2'd3);
    wait_idle();
    first_store = cycle;
    for (int i = 0; i < 240; i++) begin
      if (i < 96 && i % 2 == 0)
        push_store(make_address(own_tags[6], 7'(24 + i / 8), (i / 2) % 4, 0), {$urandom, $urandom}, 8'hff);
      push_load(make_address(own_tags[i % 4], 7'(60 + i % 12), i % 8, 0), 2'd3, 0);
    end
    wait_program();
    for (int b = 0; b < 12; b++) begin
      address = make_address(own_tags[6], 7'(24 + b), 0, 0);
      block = address[38:5];
      if (!l2.block_written.exists(longint'(block)) || l2.block_written[longint'(block)] < first_store)
        report_error($sformatf("block %h was not drained while pipe 0 loaded in every cycle", block));
    end
    wait_idle();
    exact_hits(4);
    check_error_count();
  endtask

  task automatic test_coherence();
    longint line;
    longint shared_line;
    int replays_before;
    int rounds;
    logic [38:0] address;
    phase("start-up");
    start_up(40.0);
    shared_line = longint'({shared_tags[0], shared_sets[0]});
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 4; s++)
        push_load(make_address(shared_tags[t], shared_sets[s], 0, 0), 2'd3);
    for (int t = 0; t < 2; t++)
      for (int s = 0; s < 4; s++)
        push_load(hot_address(t, s, 0), 2'd3);
    wait_idle();

    phase("invalidations of absent and present lines, back to back");
    for (int i = 0; i < 12; i++)
      l2.recall(i % 2 == 0 ? fresh_line(i) : longint'({shared_tags[i % 4], shared_sets[i % 4]}));
    wait_cycles(80);
    if (inv_ready_low_seen == 0)
      report_error("l2_inv_ready never fell with invalidations back to back");
    wait_idle();

    phase("replay of a load that returned while an older one missed");
    replays_before = replays;
    l2.hold_refills = 1;
    push_load(line_address(fresh_line(1), 3), 2'd3);
    address = make_address(shared_tags[0], shared_sets[0], int'(shared_sets[0][2:0]), 0);
    push_load(address, 2'd3);
    push_load(address, 2'd2);
    wait_responded(2);
    l2.other_core_write(shared_line);
    wait_other_core();
    wait_cycles(8);
    l2.hold_refills = 0;
    wait_idle();
    if (replays == replays_before)
      report_error("no replay after an invalidation behind an outstanding older load");

    phase("replay notice after back-to-back commits");
    replays_before = replays;
    l2.hold_refills = 1;
    for (int i = 0; i < 4; i++)
      push_load(line_address(fresh_line(2 + i), i), 2'd3);
    push_load(hot_address(0, 1, 2), 2'd3);
    push_load(address, 2'd3);
    push_load(hot_address(1, 2, 2), 2'd3);
    wait_responded(3);
    l2.other_core_write(shared_line);
    wait_other_core();
    wait_cycles(8);
    l2.hold_refills = 0;
    wait_idle();
    if (replays == replays_before)
      report_error("no replay after back-to-back commits");

    phase("a refill that left before a drain write installs nothing");
    line = fresh_line(7);
    requeue_on_flush = 0;
    l2.hold_refills = 1;
    push_load(line_address(line, 2), 2'd3);
    wait_read_of(line);
    flush_request = 1;
    wait_cycles(4);
    push_store(line_address(line, 2), {$urandom, $urandom}, 8'hff);
    push_store(line_address(line, 5), {$urandom, $urandom}, 8'h0f);
    push_control(OP_FENCE);
    wait_program();
    l2.hold_refills = 0;
    requeue_on_flush = 1;
    wait_idle();
    push_load(line_address(line, 2), 2'd3);
    push_load(line_address(line, 5), 2'd2);
    wait_idle();

    // The first store's entry drains and retires while the read is out, which closes the miss register. The load
    // then completes from the refilled way, which predates that write, so it may not take the second store alone.
    phase("a load of a closed refill beside a younger entry of its doubleword");
    for (int round = 0; round < 4; round++) begin
      line = fresh_line(120 + round);
      l2.hold_refills = 1;
      push_load(line_address(line, round), 2'd3);
      wait_read_of(line);
      push_store(line_address(line, round), {$urandom, $urandom}, 8'h0f);
      wait_program();
      wait_cycles(30);
      push_store(line_address(line, round), {$urandom, $urandom}, 8'hf0);
      wait_program();
      wait_cycles(2 + round);
      l2.hold_refills = 0;
      wait_idle();
    end

    phase("an invalidation that meets a miss closes it");
    line = longint'({shared_tags[1], 7'd53});
    for (int round = 0; round < 6; round++) begin
      l2.recall(line);
      wait_invalidations();
      l2.hold_refills = 1;
      push_load(line_address(line, 5), 2'd3);
      wait_read_of(line);
      l2.other_core_write(line);
      wait_other_core();
      push_load(line_address(line, 5), 2'd3);
      push_load(line_address(line, 5), 2'd1);
      wait_cycles(round * 3);
      l2.hold_refills = 0;
      wait_idle();
    end

    phase("loads in flight while their line is installed");
    for (int round = 0; round < 8; round++) begin
      line = longint'({shared_tags[round % 4] ^ 26'(round * 131), 7'(56 + round % 4)});
      l2.refill_delay_min = 2 + round;
      l2.refill_delay_max = 2 + round;
      for (int i = 0; i < 24; i++)
        push_load(line_address(line, (i + round) % 8, 0), 2'd3, i % 2);
      wait_idle();
      if (l2.line_reads[line] != 1)
        report_error($sformatf("loads of one missing line sent %0d line reads", l2.line_reads[line]));
      push_store(line_address(line, (round + 1) % 8, 0), {$urandom, $urandom}, 8'hff);
      push_control(OP_FENCE);
      for (int i = 0; i < 8; i++)
        push_load(line_address(line, (round + 1 + i % 2) % 8, 0), 2'd3, i % 2);
      wait_idle();
      l2.other_core_write(line);
      wait_other_core();
      for (int i = 0; i < 8; i++)
        push_load(line_address(line, int'(line[2:0]), 0), 2'd3, i % 2);
      wait_idle();
    end
    l2.refill_delay_min = 2;
    l2.refill_delay_max = 12;

    // Sweep the load's arrival over the install cycle, with no other load holding the miss register
    phase("a load that reads its set in the cycle of its line's install");
    requeue_on_flush = 0;
    l2.refill_delay_min = 2;
    l2.refill_delay_max = 2;
    for (int pipe = 0; pipe < 2; pipe++)
      for (int offset = 0; offset < 6; offset++) begin
        line = fresh_line(60 + 6 * pipe + offset);
        l2.hold_refills = 1;
        push_load(line_address(line, 1), 2'd3, 1 - pipe);
        wait_read_of(line);
        flush_request = 1;
        wait_cycles(8);
        l2.hold_refills = 0;
        push_control(OP_PAUSE, offset);
        push_load(line_address(line, 6), 2'd3, pipe);
        wait_idle();
        if (l2.line_reads[line] != 1)
          report_error($sformatf("pipe %0d load %0d cycles after the refill: line %h was read %0d times", pipe,
                                 offset, line, l2.line_reads[line]));
      end
    requeue_on_flush = 1;
    l2.refill_delay_max = 12;

    // A committed load leaves its queue entry, so a later invalidation of its line must not flag it
    phase("invalidations of lines whose loads have committed");
    for (int round = 0; round < 2 * LQ_DEPTH; round++) begin
      line = fresh_line(80 + round);
      push_load(line_address(line, round % 8), 2'd3);
      wait_idle();
      l2.recall(line);
      wait_invalidations();
      wait_cycles(3);
    end

    phase("random traffic with another core writing");
    commit_percent = 40;
    flush_percent = 4;
    other_core_percent = 30;
    recall_percent = 20;
    other_core_tags = '{shared_tags[0], shared_tags[1], shared_tags[2], shared_tags[3]};
    other_core_sets = '{shared_sets[0], shared_sets[1], shared_sets[2], shared_sets[3]};
    l2.refill_delay_max = 30;
    l2.request_ready_percent = 75;
    random_traffic(3000, 20, 60, 4, 30);
    wait_program(40000);
    other_core_percent = 0;
    recall_percent = 0;
    wait_idle(40000);
    commit_percent = 100;
    flush_percent = 0;
    if (replays == 0)
      report_error("no replay in random traffic");
    probe_hits();
    check_error_count();

    // Sweep the invalidation's acceptance over the last refill beat. An install between its tag read and its tag
    // write would stay valid after l2_inv_ack, and the loads that follow would hit the bytes from before the write.
    phase("an invalidation accepted around the last refill beat of its line");
    l2.refill_delay_min = 2;
    l2.refill_delay_max = 2;
    l2.request_ready_percent = 100;
    rounds = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -3; offset <= 2; offset++) begin
        line = longint'({shared_tags[2] ^ 26'(977 * (6 * pass + offset + 4)), 7'(64 + 6 * pass + offset + 3)});
        address = line_address(line, int'(line[2:0]));

        // Hold the refill of a load on pipe 0 or 1
        l2.hold_refills = 1;
        push_load(address, 2'd3, pass);
        wait_read_of(line);
        wait_cycles(4);

        // Release beat 0 at step 3, so beat 1 is taken at step 5 and the invalidation at step 5 + offset
        for (int step = 0; step < 7; step++) begin
          if (step == 3)
            l2.hold_refills = 0;
          if (step == 4 + offset)
            l2.other_core_write(line);
          wait_cycles(1);
        end
        wait_invalidations();
        if (l2.last_invalidation_cycle - l2.last_refill_cycle != offset)
          report_error($sformatf("invalidation of %h taken %0d cycles from refill beat 1, meant %0d", line,
                                 l2.last_invalidation_cycle - l2.last_refill_cycle, offset));
        else
          rounds++;

        // Load the line on both pipes after the acknowledge
        push_load(address, 2'd3, 0);
        push_load(address, 2'd2, 1);
        wait_idle();
        if (l2.line_reads[line] != 2)
          report_error($sformatf("invalidation %0d cycles from refill beat 1: line %h read %0d times, expected 2",
                                 offset, line, l2.line_reads[line]));
      end
    $display("  %0d of 12 rounds took the invalidation at its offset", rounds);
    if (rounds == 0)
      report_error("no round of the invalidation sweep around refill beat 1 ran");
  endtask

  task automatic test_errors();
    longint line;
    longint neighbour;
    int errors_before;
    int reads_before;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    phase("start-up");
    start_up(40.0);

    phase("refill errors on beat 0, beat 1 and both");
    for (int pattern = 1; pattern <= 3; pattern++) begin
      line = fresh_line(pattern);
      l2.inject_error(line, 2'(pattern));
      errors_before = model.error_responses;
      push_load(line_address(line, 0), 2'd3, 0);
      push_load(line_address(line, 5), 2'd3, 1);
      push_load(line_address(line, 3, 2), 2'd1);
      wait_idle();
      if (model.error_responses != errors_before + 3)
        report_error($sformatf("%0d of 3 loads saw the refill error", model.error_responses - errors_before));
      refill_errors_expected++;
      push_load(line_address(line, 0), 2'd3);
      push_load(line_address(line, 7), 2'd3);
      wait_idle();
    end

    phase("a refill error after its victim was cleared");
    for (int t = 0; t < 4; t++)
      for (int d = 0; d < 8; d++)
        push_load(make_address(own_tags[t], busy_sets[0], d, 0), 2'd3);
    wait_idle();
    line = longint'({own_tags[4], busy_sets[0]});
    l2.inject_error(line, 2'b10);
    push_load(line_address(line, 1), 2'd3);
    wait_idle();
    refill_errors_expected++;
    for (int t = 0; t < 5; t++)
      for (int d = 0; d < 8; d++)
        push_load(make_address(own_tags[t], busy_sets[0], d, 0), 2'd3);
    wait_idle();
    wait_cycles(160);
    apb_expect(REG_ERROR_COUNT, refill_errors_expected << 8, 32'h0000_ff00, "refill error count");

    phase("tag parity errors injected into each copy");
    for (int copy = 0; copy < 2; copy++) begin
      line = fresh_line(10 + copy);
      neighbour = fresh_line(34 + copy);
      push_load(line_address(neighbour, 0), 2'd3, copy);
      wait_idle();
      apb_write(REG_TAG_INJECT, 32'(1 << copy));
      apb_expect(REG_TAG_INJECT, 32'(1 << copy), 32'h3, "TAG_INJECT armed");
      wait_cycles(160);
      push_load(line_address(line, 0), 2'd3, copy);
      wait_idle();
      wait_cycles(160);
      apb_expect(REG_TAG_INJECT, 32'h0, 32'h3, "TAG_INJECT after use");

      // Free the lower way without reading the bad copy, so that the line is read again into another way.
      // The invalidation reads pipe 0's copy while pipe 0 is idle, and pipe 1's while pipe 0 reads its tags.
      if (copy == 0)
        for (int i = 0; i < 80; i++)
          push_load(hot_address(i % 4, (i / 4) % 4, i % 8), 2'd3, 0);
      wait_cycles(20);
      l2.recall(neighbour);
      wait_invalidations();
      wait_idle();

      // Pipe 0 finds the error with a load of the line itself, after the loads above have pushed the line out of
      // the lookup table. Pipe 1 finds it with a load of another line of the set while the table still holds the
      // line as present, so the table must drop it.
      if (copy == 1) begin
        push_load(line_address(fresh_line(58 + copy), 3), 2'd3, copy);
        wait_idle();
      end

      // Hold the new read, so that loads on either pipe must wait for it once the way is cleared in both copies
      reads_before = l2.reads_seen;
      l2.hold_refills = 1;
      push_load(line_address(line, 4), 2'd3, copy);
      wait_read_of(line);
      push_load(line_address(line, 2), 2'd3, 1 - copy);
      push_load(line_address(line, 6), 2'd3, copy);
      wait_cycles(40);
      if (model.unresponded() != 3)
        report_error($sformatf("copy %0d: %0d of 3 loads of a line whose tag failed parity responded before it was read again",
                               copy, 3 - model.unresponded()));
      l2.hold_refills = 0;
      wait_idle();
      if (l2.reads_seen != reads_before + 1)
        report_error($sformatf("copy %0d: the line with bad parity was read %0d times, not once", copy,
                               l2.reads_seen - reads_before));
      push_load(line_address(line, 6), 2'd3, copy);
      push_load(line_address(line, 1), 2'd3, 1 - copy);
      wait_idle();
      wait_cycles(160);
      apb_read(REG_ERROR_COUNT, data);
      if (data[7:0] == 8'd0 || data[7:0] > 8'd4 * 8'(copy + 1))
        report_error($sformatf("tag parity error count %0d after %0d injections", data[7:0], copy + 1));
    end

    // Sweep a load that finds a bad tag across an invalidation's tag write, so that the parity clear must wait.
    // As above, the way below the bad one is freed first, and the held read shows whether pipe 1 still hits.
    phase("a parity clear behind an invalidation's tag write");
    for (int step = -2; step < 4; step++) begin
      line = fresh_line(42 + step);
      neighbour = fresh_line(66 + step);
      push_load(line_address(neighbour, 0), 2'd3, 0);
      wait_idle();
      apb_write(REG_TAG_INJECT, 32'h1);
      wait_cycles(160);
      push_load(line_address(line, 0), 2'd3, 0);
      wait_idle();
      wait_cycles(160);
      for (int i = 0; i < 80; i++)
        push_load(hot_address(i % 4, (i / 4) % 4, i % 8), 2'd3, 0);
      wait_cycles(20);
      l2.recall(neighbour);
      wait_invalidations();
      wait_idle();
      reads_before = l2.line_reads[line];
      l2.hold_refills = 1;
      if (step < 0) begin
        l2.recall(longint'({own_tags[step + 2], hot_sets[2]}));
        wait_cycles(-step);
        push_load(line_address(line, 5), 2'd3, 0);
      end
      else begin
        push_load(line_address(line, 5), 2'd3, 0);
        wait_cycles(step);
        l2.recall(longint'({own_tags[step], hot_sets[3]}));
      end
      wait_read_of(line);
      push_load(line_address(line, 2), 2'd3, 1);
      wait_cycles(40);
      if (model.unresponded() != 2)
        report_error($sformatf("step %0d: pipe 1 hit a way whose tag failed parity in pipe 0's copy", step));
      l2.hold_refills = 0;
      wait_idle();
      if (l2.line_reads[line] != reads_before + 1)
        report_error($sformatf("step %0d: the line with bad parity was read %0d times, not once", step,
                               l2.line_reads[line] - reads_before));
    end

    // Line A has a bad tag in pipe 0's copy and line B in pipe 1's. A store to B takes pipe 1's tag slot while a
    // pipe 0 load of A is in stage A, so both lookups find their errors in one cycle. Every bad way must be cleared,
    // or B stays valid in pipe 0's copy without the store's bytes.
    phase("parity errors found by a load and a store lookup in one cycle");
    for (int step = 0; step < 8; step++) begin
      line = fresh_line(140 + step);
      neighbour = fresh_line(150 + step);
      for (int copy = 0; copy < 2; copy++) begin
        apb_write(REG_TAG_INJECT, 32'(1 << copy));
        wait_cycles(160);
        push_load(line_address(copy == 0 ? line : neighbour, 0), 2'd3, copy);
        wait_idle();
        wait_cycles(160);
      end
      for (int i = 0; i < 16; i++)
        push_load(hot_address(i % 4, i / 4, i % 8), 2'd3, 1);
      wait_idle();
      push_store(line_address(neighbour, 0), {$urandom, $urandom}, 8'hff);
      push_store(line_address(fresh_line(170 + step), 0), {$urandom, $urandom}, 8'hff);
      push_control(OP_PAUSE, step);
      push_load(line_address(line, 3), 2'd3, 0);
      wait_idle();
      push_load(line_address(neighbour, 0), 2'd3, 0);
      push_load(line_address(neighbour, 0), 2'd3, 1);
      wait_idle();
    end

    phase("the refill error count stops at 255");
    apb_write(REG_ERROR_COUNT, 32'h0);
    wait_cycles(160);
    refill_errors_expected = 0;
    for (int batch = 0; batch < 65; batch++) begin
      for (int i = 0; i < 4; i++) begin
        line = fresh_line(200 + 4 * batch + i);
        l2.inject_error(line, 2'(1 + (batch + i) % 3));
        push_load(line_address(line, i), 2'd3);
      end
      wait_idle();
    end
    wait_cycles(160);
    apb_expect(REG_ERROR_COUNT, 32'h0000_ff00, 32'h0000_ff00, "refill error count after 260 errors");

    phase("APB registers and error responses");
    apb_expect(REG_ID, ID_VALUE, '1, "ID");
    apb_access(1, REG_ID, 32'h1234_5678, unused, error);
    apb_access(1, REG_STATUS, 32'h3, unused, error);
    apb_access(1, REG_SENSOR_STATUS, 32'hffff_ffff, unused, error);
    apb_access(0, 12'h01c, '0, unused, error);
    apb_access(0, 12'h100, '0, unused, error);
    apb_access(0, 12'hffc, '0, unused, error);
    apb_access(1, 12'h020, 32'hffff_ffff, unused, error);
    apb_access(1, 12'h800, 32'h1, unused, error);
    apb_write(REG_SENSOR_CTRL, 32'hffff_ffff);
    apb_expect(REG_SENSOR_CTRL, 32'h0000_ff01, '1, "SENSOR_CTRL masked");
    apb_write(REG_SENSOR_CTRL, 32'h0000_5a00);
    apb_expect(REG_SENSOR_CTRL, 32'h0000_5a00, '1, "SENSOR_CTRL");
    apb_expect(REG_ID, ID_VALUE, '1, "ID after writes");
    apb_write(REG_ERROR_COUNT, 32'h0);
    wait_cycles(160);
    apb_expect(REG_ERROR_COUNT, 32'h0, 32'h0000_ffff, "ERROR_COUNT cleared");
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS");
    apb_write(REG_SENSOR_CTRL, 32'h0);
  endtask

  task automatic test_sensor();
    logic [7:0] threshold;
    phase("start-up");
    start_up(40.0);

    phase("alarm latency");
    threshold = 8'd100;
    set_droop(8'd10, 10'd300);
    apb_write(REG_SENSOR_CTRL, {16'h0, threshold, 8'h01});
    wait_cycles(150);
    for (int k = 0; k < 10; k++) begin
      set_droop(threshold + 8'(1 + 7 * k), 10'(k * 50));
      wait_cycles(6 + k);
      set_droop(threshold - 8'(k), 10'(k * 50 + 7));
      wait_cycles(9);
    end
    set_droop(threshold, 10'd1);
    wait_cycles(20);
    if (alarm_rises < 10)
      report_error($sformatf("only %0d alarm rises seen at the port", alarm_rises));
    if (alarm_latency_worst != 3)
      report_error($sformatf("alarm latency %0d cycles, expected 3", alarm_latency_worst));

    phase("snapshot and sticky alarm");
    set_droop(8'h33, 10'h2a5);
    wait_cycles(200);
    apb_expect(REG_SENSOR_STATUS, {1'b1, 5'b0, 10'h2a5, 8'h00, 8'h33}, '1, "snapshot after an alarm");
    apb_write(REG_ALARM_CLEAR, 32'h1);
    wait_cycles(200);
    apb_expect(REG_SENSOR_STATUS, {1'b0, 5'b0, 10'h2a5, 8'h00, 8'h33}, '1, "snapshot after the clear");
    set_droop(8'd0, 10'h0);
    wait_cycles(10);
    apb_write(REG_SENSOR_CTRL, {16'h0, 8'd20, 8'h00});
    wait_cycles(150);
    set_droop(8'd200, 10'h155);
    wait_cycles(200);
    apb_expect(REG_SENSOR_STATUS, 32'h0, '1, "snapshot of a disabled sensor");
    apb_write(REG_SENSOR_CTRL, {16'h0, 8'd20, 8'h01});
    wait_cycles(200);
    apb_expect(REG_SENSOR_STATUS, {1'b1, 5'b0, 10'h155, 8'h00, 8'd200}, '1, "snapshot of an alarm");
    apb_write(REG_ALARM_CLEAR, 32'h0);
    wait_cycles(100);
    apb_expect(REG_SENSOR_STATUS, {1'b1, 5'b0, 10'h155, 8'h00, 8'd200}, '1, "clear with bit 0 low");

    phase("rst_n alone reloads the configuration from APB");
    set_droop(8'd50, 10'd0);
    apb_write(REG_SENSOR_CTRL, {16'h0, 8'd120, 8'h01});
    wait_cycles(100);
    pulse_resets(1, 0, 40.0);
    wait_core_ready();
    wait_cycles(150);
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after rst_n");
    apb_expect(REG_SENSOR_CTRL, {16'h0, 8'd120, 8'h01}, '1, "SENSOR_CTRL kept through rst_n");
    set_droop(8'd130, 10'd0);
    wait_cycles(40);
    set_droop(8'd110, 10'd0);
    wait_cycles(40);
    push_load(hot_address(0, 0, 0), 2'd3);
    push_store(hot_address(0, 0, 1), {$urandom, $urandom}, 8'hff);
    wait_idle();

    phase("presetn alone returns the configuration to reset values");
    set_droop(8'd250, 10'd3);
    wait_cycles(40);
    pulse_resets(0, 1, 40.0);
    wait_cycles(300);
    apb_expect(REG_SENSOR_CTRL, 32'h0, '1, "SENSOR_CTRL after presetn");
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after presetn");
    wait_cycles(100);

    phase("scan_en holds the alarm low");
    apb_write(REG_SENSOR_CTRL, {16'h0, 8'd20, 8'h01});
    wait_cycles(150);
    @(negedge clk);
    checks_paused = 1;
    scan_en = 1'b1;
    wait_cycles(30);
    scan_en = 1'b0;
    pulse_resets(1, 1, 40.0);
    checks_paused = 0;
    wait_core_ready();
    wait_cycles(200);
    apb_expect(REG_SENSOR_CTRL, 32'h0, '1, "SENSOR_CTRL after scan and reset");
    apb_write(REG_SENSOR_CTRL, {16'h0, 8'd20, 8'h01});
    wait_cycles(150);
    set_droop(8'd5, 10'd0);
    wait_cycles(40);
    if (!alarm_seen)
      report_error("the alarm was never expected");
    push_load(hot_address(1, 1, 1), 2'd3);
    wait_idle();
    probe_hits();
    check_error_count();
  endtask

  task automatic sweep_step(int kind, int offset);
    logic [31:0] value;
    value = {16'h0, 8'($urandom_range(40, 200)), 8'h01};
    set_droop(8'($urandom), 10'($urandom));
    apb_write(REG_SENSOR_CTRL, value);
    wait_cycles(offset);
    pulse_resets(kind != 1, kind != 0, 40.0);
    if (kind != 1)
      wait_core_ready();
    wait_cycles(160);
    apb_expect(REG_SENSOR_CTRL, kind == 0 ? value : 32'h0, '1, "SENSOR_CTRL after a reset during its transfer");
    apb_expect(REG_STATUS, 32'h3, 32'h3, "STATUS after a reset during a transfer");
    push_load(hot_address(offset % 4, 2, offset % 8), 2'd3);
    push_store(hot_address(offset % 4, 3, offset % 8), {$urandom, $urandom}, 8'hff);
    wait_idle();
  endtask

  task automatic test_resets();
    phase("start-up from a random state, both resets at minimum length");
    start_up(40.0);
    other_core_tags = '{shared_tags[0], shared_tags[1]};
    other_core_sets = '{shared_sets[0], shared_sets[1]};

    phase("rst_n alone in mid-traffic");
    l2.request_ready_percent = 80;
    commit_percent = 60;
    other_core_percent = 20;
    random_traffic(400, 30, 30, 4, 30);
    wait_cycles(150);
    pulse_resets(1, 0, 40.0);
    wait_program(20000);
    other_core_percent = 0;
    wait_idle();

    phase("presetn alone in mid-traffic");
    apb_write(REG_SENSOR_CTRL, 32'h0000_8001);
    random_traffic(300, 30, 30, 4, 30);
    fork
      begin
        for (int i = 0; i < 6; i++)
          apb_expect(REG_ID, ID_VALUE, '1, "ID in traffic");
      end
      begin
        wait_cycles(30);
        pulse_resets(0, 1, 40.0);
      end
    join
    wait_idle();
    apb_expect(REG_SENSOR_CTRL, 32'h0, '1, "SENSOR_CTRL after presetn in traffic");

    phase("both resets in mid-traffic");
    random_traffic(300, 30, 30, 4, 30);
    wait_cycles(100);
    pulse_resets(1, 1, 60.0);
    wait_idle();
    l2.request_ready_percent = 100;
    commit_percent = 100;

    phase("transfers offered in the first cycle after each reset");
    present_during_reset = 1;
    fork
      pulse_resets(1, 0, 40.0);
      begin
        wait_cycles(4);
        for (int i = 0; i < 8; i++) begin
          push_store(hot_address(i % 4, 0, i), {$urandom, $urandom}, 8'hff);
          push_load(hot_address(i % 4, 1, i), 2'd3);
        end
        l2.recall(fresh_line(3));
      end
    join
    wait_idle();
    present_during_reset = 0;
    fork
      pulse_resets(0, 1, 40.0);
      begin
        @(negedge pclk);
        apb_expect(REG_ID, ID_VALUE, '1, "ID in the first cycle after presetn");
      end
    join
    wait_cycles(40);

    phase("minimum-length resets across a clock-domain transfer");
    for (int kind = 0; kind < 3; kind++) begin
      $display("PHASE sweep of %s at cycle %0d", kind == 0 ? "rst_n" : kind == 1 ? "presetn" : "both", cycle);
      for (int offset = 0; offset < 28; offset++)
        sweep_step(kind, offset);
    end
    status_after_resets();
    probe_hits();
    check_error_count();
  endtask

  function automatic void random_settings();
    commit_percent = int'($urandom_range(30, 100));
    flush_percent = int'($urandom_range(0, 12));
    bubble_percent = int'($urandom_range(0, 30));
    other_core_percent = int'($urandom_range(5, 40));
    recall_percent = int'($urandom_range(0, 30));
    refill_error_percent = int'($urandom_range(1, 6));
    l2.request_ready_percent = int'($urandom_range(50, 100));
    l2.refill_delay_min = int'($urandom_range(1, 4));
    l2.refill_delay_max = int'($urandom_range(5, 40));
    l2.ack_delay_max = int'($urandom_range(1, 30));
    l2.beat_gap_percent = int'($urandom_range(0, 30));
    l2.invalidation_gap_percent = int'($urandom_range(0, 50));
    $display("PHASE settings: commit %0d%% flush %0d/1000 bubbles %0d%% writes %0d/1000 recalls %0d/1000 errors %0d/1000 L2 ready %0d%%",
             commit_percent, flush_percent, bubble_percent, other_core_percent, recall_percent,
             refill_error_percent, l2.request_ready_percent);
  endfunction

  task automatic test_random();
    phase("start-up");
    start_up(40.0 + 5.0 * (seed % 4));
    other_core_tags = '{shared_tags[0], shared_tags[1], shared_tags[2], shared_tags[3]};
    other_core_sets = '{shared_sets[0], shared_sets[1], shared_sets[2], shared_sets[3]};

    for (int round = 0; round < 4; round++) begin
      phase($sformatf("random traffic, round %0d", round));
      random_settings();
      random_traffic(2500, 10 + 10 * round, 20 + 15 * round, 4 + round, 20 + 15 * round);
      while (core_program.size() > 0) begin
        if (int'($urandom_range(3)) == 0)
          apb_write(REG_TAG_INJECT, 32'($urandom_range(1, 3)));
        else
          apb_expect(REG_ID, ID_VALUE, '1, "ID during traffic");
        wait_cycles(int'($urandom_range(50, 300)));
      end
    end
    other_core_percent = 0;
    recall_percent = 0;
    refill_error_percent = 0;
    wait_idle(40000);
    l2.error_next.delete();
    wait_cycles(160);
    apb_expect(REG_ERROR_COUNT, (l2.error_lines > 255 ? 255 : l2.error_lines) << 8, 32'h0000_ff00,
               "refill error count");

    // Use up armed tag injections on fresh lines before probing for clean hits
    quiet_settings();
    for (int i = 0; i < 2; i++) begin
      push_load(line_address(fresh_line(20 + i), 0), 2'd3);
      wait_idle();
    end
    wait_cycles(160);
    apb_expect(REG_TAG_INJECT, 32'h0, 32'h3, "TAG_INJECT after two installs");

    // Recall the hot lines as well. A refill during the rounds may have installed one while an injection was
    // armed, and its bad tag copy stays until the way is cleared, so a load on that pipe would miss.
    recall_hot_sets(0);
    probe_hits();
  endtask

  function automatic void quiet_settings();
    commit_percent = 100;
    flush_percent = 0;
    bubble_percent = 0;
    other_core_percent = 0;
    recall_percent = 0;
    refill_error_percent = 0;
    l2.request_ready_percent = 100;
    l2.refill_delay_min = 2;
    l2.refill_delay_max = 12;
    l2.ack_delay_min = 1;
    l2.ack_delay_max = 8;
    l2.beat_gap_percent = 0;
    l2.invalidation_gap_percent = 0;
  endfunction

  task automatic test_workload();
    logic [38:0] a_address;
    logic [38:0] b_address;
    logic [38:0] c_address;
    logic [63:0] sum;
    longint recall_line;
    int passes;
    int hits_rate;
    int stores_rate;
    phase("start-up");
    start_up(40.0);
    apb_write(REG_SENSOR_CTRL, {16'h0, 8'd200, 8'h01});
    set_droop(8'd20, 10'd400);

    phase("warm-up");
    for (int i = 0; i < 8; i++) begin
      push_load(make_address(own_tags[0], 7'(80 + i), 0, 0), 2'd3);
      push_load(make_address(own_tags[1], 7'(88 + i), 0, 0), 2'd3);
      push_load(make_address(own_tags[2], 7'(96 + i), 0, 0), 2'd3);
    end
    wait_idle();
    l2.ack_delay_min = 2;
    l2.ack_delay_max = 6;

    phase("sustained array traffic");
    passes = 44;
    for (int pass = 0; pass < passes; pass++)
      for (int i = 0; i < 64; i++) begin
        a_address = make_address(own_tags[0], 7'(80 + i / 8), i % 8, 0);
        b_address = make_address(own_tags[1], 7'(88 + ((i + 2) % 64) / 8), (i + 2) % 8, 0);
        c_address = make_address(own_tags[2], 7'(96 + i / 8), i % 8, 0);
        sum = model.own_dword(dword_key(a_address)) + model.own_dword(dword_key(b_address)) + 64'(pass);
        push_store(c_address, sum, 8'hff);
        push_load(a_address, 2'd3, 0, 0, 1);
        push_load(b_address, 2'd3, 1, 0, 1);
      end
    wait_cycles(300);
    measuring = 1;
    window_start = cycle;
    recall_line = longint'({own_tags[5], 7'd120});
    for (int step = 0; step < 20; step++) begin
      l2.recall(recall_line + step);
      if (step == 5)
        set_droop(8'd230, 10'd410);
      if (step == 8)
        set_droop(8'd20, 10'd400);
      wait_cycles(100);
    end
    measuring = 0;
    window_end = cycle;
    wait_idle();
    check_error_count();
    if (alarm_rises == 0)
      report_error("no alarm rise was seen in the workload");
    hits_rate = window_hits * 1000 / int'(window_end - window_start);
    stores_rate = window_stores * 1000 / int'(window_end - window_start);
    $display("FIGURE load_hits_per_kcycle %0d", hits_rate);
    $display("FIGURE stores_per_kcycle %0d", stores_rate);
    $display("FIGURE load_hit_latency_cycles %0d", model.worst_latency);
    $display("FIGURE inv_ack_latency_cycles %0d", l2.worst_ack_latency);
    $display("FIGURE alarm_latency_cycles %0d", alarm_latency_worst);

    // Hold the workload to the specification's rates and latencies
    if (hits_rate < 2000 || stores_rate < 1000)
      report_error($sformatf("workload rates %0d load hits and %0d stores per 1000 cycles, below 2000 and 1000",
                             hits_rate, stores_rate));
    if (model.worst_latency != 4)
      report_error($sformatf("workload load hits took up to %0d cycles, not 4", model.worst_latency));
    if (l2.worst_ack_latency > 6 || alarm_latency_worst != 3)
      report_error($sformatf("workload acknowledge latency %0d and alarm latency %0d", l2.worst_ack_latency,
                             alarm_latency_worst));
  endtask

  // A store lookup finds a bad tag in pipe 1's copy while an invalidation reads pipe 0's, so the invalidation's tag
  // write lands in the cycle after the compare and holds the parity clear back one cycle. By then the entry's write
  // has been taken by the L2, so only its unknown line keeps it from retiring: the lookup must be read again after
  // the clear and report a miss, and no load may take the line from the good copy without the store's bytes.
  task automatic test_parity_retire();
    longint line;
    longint block_line;
    longint recalled;
    int stores_before;
    phase("start-up");
    start_up(40.0);
    for (int i = 0; i < 16; i++)
      push_load(hot_address(i % 4, i / 4, i % 8), 2'd3, i / 8);
    wait_idle();

    phase("a store lookup's parity clear held behind an invalidation while its entry retires");
    for (int step = 0; step < 10; step++) begin
      line = fresh_line(80 + step);
      block_line = fresh_line(88 + step);
      recalled = longint'({own_tags[step % 4], hot_sets[step / 4]});
      apb_write(REG_TAG_INJECT, 32'h2);
      wait_cycles(160);
      push_load(line_address(line, 0), 2'd3, 1);
      wait_idle();
      wait_cycles(160);
      apb_expect(REG_TAG_INJECT, 32'h0, 32'h3, "TAG_INJECT after use");
      // Bring the recalled line back and push the bad line out of the lookup table with tag reads on both pipes
      push_load(line_address(recalled, 0), 2'd3, 0);
      wait_idle();
      for (int i = 0; i < 16; i++) begin
        push_load(hot_address(i % 4, (i / 4) % 2, i % 8), 2'd3, 0);
        push_load(hot_address(i % 4, 2 + (i / 4) % 2, i % 8), 2'd3, 1);
      end
      wait_idle();

      // The store to the bad line and a younger store, so that its entry drains at once, with tag reads on both
      // pipes that keep its lookup from a slot for four cycles. The recall's offset is swept so that in one step the
      // invalidation reads pipe 0's copy in the first free cycle, and the lookup takes pipe 1's.
      stores_before = stores_accepted;
      push_store(line_address(line, 1), {$urandom, $urandom}, 8'hff);
      push_store(line_address(block_line, 0), {$urandom, $urandom}, 8'hff);
      for (int i = 0; i < 5; i++) begin
        push_load(hot_address(i % 4, (i / 4) % 2, (2 * i + step) % 8), 2'd3, 0);
        push_load(hot_address(i % 4, 2 + (i / 4) % 2, (2 * i + step + 1) % 8), 2'd3, 1);
      end
      push_control(OP_PAUSE, 1);
      for (int i = 0; i < 4; i++)
        push_load(line_address(line, 1, 2 * (i % 4)), 2'd1, 0);
      while (stores_accepted == stores_before)
        @(negedge clk);
      wait_cycles(step);
      l2.recall(recalled);
      wait_invalidations();
      wait_idle();

      // Both copies must now miss, and the refill must carry the store's bytes
      push_load(line_address(line, 1), 2'd3, 0);
      push_load(line_address(line, 1), 2'd3, 1);
      wait_idle();
    end
  endtask

  // Invalidation stream
  bit stream_running = 0;
  bit stream_same_set = 0;
  logic [6:0] stream_set = '0;
  longint stream_start = 0;
  longint stream_first_accept = -1;

  // Lines with both top address bits set are never loaded here, so the block cannot hold them
  function automatic longint absent_line();
    return longint'({2'b11, 24'($urandom), stream_same_set ? stream_set : 7'($urandom)});
  endfunction

  task automatic feed_invalidations();
    while (stream_running) begin
      if (stream_first_accept < 0 && l2.last_invalidation_cycle >= stream_start)
        stream_first_accept = l2.last_invalidation_cycle;
      if (l2.waiting.size() == 0)
        l2.recall(absent_line());
      @(negedge clk);
    end
  endtask

  // A miss refilled while the L2 keeps the invalidation unit busy must still install and respond
  task automatic test_inv_stream();
    longint line;
    load_entry entry;
    int loads_before;
    int reads_before;
    int acknowledged_before;
    int acknowledged_waiting;
    int latency;
    int variant;
    longint read_cycle;
    longint refill_cycle;
    phase("start-up");
    start_up(40.0);
    l2.refill_delay_min = 4;
    l2.refill_delay_max = 4;
    variant = 0;
    for (int same_set = 0; same_set < 2; same_set++)
      for (int gap = 0; gap < 3; gap++)
        for (int pipe = 0; pipe < 2; pipe++) begin
          phase($sformatf("a refill beside invalidations of absent lines in %s, %0d idle cycles apart, pipe %0d",
                          same_set == 1 ? string'("its own set") : string'("random sets"), gap, pipe));
          line = longint'({own_tags[6] ^ 26'(613 * variant), 7'($urandom)});
          variant++;
          l2.invalidation_gap_cycles = gap;
          l2.worst_ack_latency = 0;
          loads_before = loads_accepted;
          reads_before = l2.reads_seen;
          acknowledged_before = l2.invalidations_acknowledged;
          read_cycle = -1;
          refill_cycle = -1;

          // Present the load and the first invalidation in one cycle
          stream_same_set = same_set;
          stream_set = line[6:0];
          stream_start = cycle + 1;
          stream_first_accept = -1;
          stream_running = 1;
          push_load(line_address(line, int'($urandom_range(7))), 2'd3, pipe);
          fork
            feed_invalidations();
          join_none
          while (loads_accepted == loads_before) begin
            if (cycle - stream_start > 100) begin
              report_error("the load was not accepted within 100 cycles");
              stream_running = 0;
              return;
            end
            @(negedge clk);
          end
          entry = model.queue[model.queue.size() - 1];

          // Follow the read and refill while the stream goes on
          while (!entry.responded && cycle - entry.accept_cycle < 1500) begin
            if (read_cycle < 0 && l2.reads_seen > reads_before)
              read_cycle = l2.last_read_cycle;
            if (refill_cycle < 0 && read_cycle >= 0 && l2.last_refill_cycle > read_cycle)
              refill_cycle = l2.last_refill_cycle;
            @(negedge clk);
          end
          acknowledged_waiting = l2.invalidations_acknowledged - acknowledged_before;
          latency = entry.responded ? int'(entry.response_cycle - entry.accept_cycle) : -1;
          while (cycle - entry.accept_cycle < 100)
            @(negedge clk);
          stream_running = 0;
          wait_invalidations();
          wait_idle();

          // Judge the variant
          if (latency >= 0)
            $display("  load of %h: line read +%0d, beat 1 +%0d, response +%0d cycles, %0d invalidations acknowledged meanwhile, %0d in all, worst acknowledge %0d cycles",
                     entry.address, read_cycle - entry.accept_cycle, refill_cycle - entry.accept_cycle, latency,
                     acknowledged_waiting, l2.invalidations_acknowledged - acknowledged_before,
                     l2.worst_ack_latency);
          else
            $display("  load of %h: line read +%0d, beat 1 +%0d, no response while the stream ran for 1500 cycles (%0d invalidations acknowledged), response +%0d once it stopped",
                     entry.address, read_cycle - entry.accept_cycle, refill_cycle - entry.accept_cycle,
                     acknowledged_waiting, entry.response_cycle - entry.accept_cycle);
          if (stream_first_accept != entry.accept_cycle)
            report_error($sformatf("the first invalidation was accepted in cycle %0d, not with the load in cycle %0d",
                                   stream_first_accept, entry.accept_cycle));
          if (acknowledged_waiting == 0)
            report_error("no invalidation was acknowledged while the load waited for its line");
          if (read_cycle < 0 || refill_cycle - read_cycle != 6)
            report_error($sformatf("the line read and its last beat were taken in cycles %0d and %0d, not 6 cycles apart",
                                   read_cycle, refill_cycle));
          if (latency < 0)
            report_error("a load beside back-to-back invalidations had no response in 1500 cycles, over 64");
          else if (latency > 64)
            report_error($sformatf("a load beside back-to-back invalidations took %0d cycles, over 64", latency));
        end
    l2.invalidation_gap_cycles = 0;
    l2.refill_delay_min = 2;
    l2.refill_delay_max = 12;
  endtask

  // Resets shortly after a core event
  realtime pclk_rise_time = 0.0;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  function automatic string reset_name(int kind);
    if (kind == 0)
      return "rst_n";
    if (kind == 1)
      return "presetn";
    return "both";
  endfunction

  int reset_event_steps = 0;

  // A refill error or an alarm, a reset gap cycles later, then the register that records the event. Only rst_n
  // alone keeps it, and below 8 cycles either outcome passes.
  task automatic reset_event_step(bit alarm, int kind, int gap, int shift);
    longint line;
    longint start;
    longint event_cycle;
    longint fall_cycle;
    real pclk_offset;
    logic [31:0] data;
    int seen;
    int expected;
    string cause;
    string target;
    reset_event_steps++;
    cause = "refill error";
    target = "ERROR_COUNT[15:8]";
    if (alarm) begin
      cause = "alarm";
      target = "SENSOR_STATUS[31]";
    end

    // Clear the register under test
    if (alarm) begin
      apb_write(REG_SENSOR_CTRL, {16'h0, 8'd100, 8'h01});
      wait_cycles(150);
      apb_write(REG_ALARM_CLEAR, 32'h1);
      apb_expect(REG_SENSOR_STATUS, 32'h0, 32'h8000_0000, "sticky alarm before the step");
    end
    else begin
      apb_write(REG_ERROR_COUNT, 32'h0);
      apb_expect(REG_ERROR_COUNT, 32'h0, 32'h0000_ffff, "ERROR_COUNT before the step");
    end

    // Raise the event at a chosen distance from a pclk edge
    @(posedge pclk);
    wait_cycles(shift);
    if (alarm) begin
      set_droop(8'd180, 10'd300);
      wait_cycles(3);
      set_droop(8'd20, 10'd300);
      event_cycle = cycle + 1;
    end
    else begin
      line = fresh_line(1000 + reset_event_steps);
      l2.inject_error(line, 2'b11);
      push_load(line_address(line, 2), 2'd3);
      start = cycle;
      while (!(l2_refill_valid && l2_refill_ready && l2_refill_beat)) begin
        if (cycle - start > 200) begin
          report_error("the refill with an error did not arrive");
          return;
        end
        @(negedge clk);
      end
      event_cycle = cycle + 1;
    end

    // Reset gap cycles later
    wait_cycles(gap);
    fall_cycle = cycle + 1;
    pclk_offset = $realtime - pclk_rise_time;
    reset_now(kind != 1, kind != 0);
    if (kind != 1)
      wait_core_ready();
    repeat (24)
      @(posedge pclk);

    // Read the event back
    if (alarm) begin
      apb_read(REG_SENSOR_STATUS, data);
      seen = int'(data[31]);
    end
    else begin
      apb_read(REG_ERROR_COUNT, data);
      seen = int'(data[15:8]);
      if (data[7:0] != 8'd0)
        report_error($sformatf("ERROR_COUNT[7:0] read %0d with no parity error injected", data[7:0]));
    end
    expected = kind == 0 ? 1 : 0;
    $display("  %s %0d cycles after the %s: event in cycle %0d, fall in cycle %0d, %0.2f ns after a pclk edge, read %0d",
             reset_name(kind), fall_cycle - event_cycle, cause, event_cycle, fall_cycle, pclk_offset, seen);
    if (seen != expected && (kind != 0 || gap >= 8))
      report_error($sformatf("%s %0d cycles after the %s: %s read %0d, expected %0d", reset_name(kind), gap, cause,
                             target, seen, expected));
  endtask

  task automatic test_reset_events();
    int shifts[3] = '{0, 3, 6};
    phase("start-up");
    start_up(40.0);
    l2.refill_delay_min = 3;
    l2.refill_delay_max = 3;
    set_droop(8'd20, 10'd300);

    for (int alarm = 0; alarm < 2; alarm++)
      for (int kind = 0; kind < 3; kind++) begin
        phase($sformatf("%s after %s", reset_name(kind), alarm == 1 ? string'("an alarm") : string'("a refill error")));
        foreach (shifts[s])
          for (int gap = 0; gap <= 64; gap += 4)
            reset_event_step(alarm, kind, gap, shifts[s]);
      end
    l2.refill_delay_min = 2;
    l2.refill_delay_max = 12;
    push_load(hot_address(0, 0, 0), 2'd3);
    push_store(hot_address(0, 0, 1), {$urandom, $urandom}, 8'hff);
    wait_idle();
  endtask

  // STATUS after each reset
  function automatic bit readies_high();
    return core_ld0_req_ready && core_ld1_req_ready && core_st_req_ready && l2_refill_ready && l2_inv_ready;
  endfunction

  function automatic apb_transfer queue_status_read();
    apb_transfer transfer;
    transfer = new();
    transfer.write = 0;
    transfer.address = REG_STATUS;
    transfer.write_data = '0;
    apb_queue.push_back(transfer);
    return transfer;
  endfunction

  // Read STATUS back to back, with the next read queued behind the one in progress, until it reads 3. After rst_n
  // it may still read 3 from before the reset until the next status transfer, so it must read another value first.
  task automatic poll_status(bit cleared_first, output int done_edge);
    apb_transfer current;
    apb_transfer next;
    bit cleared;
    int start;
    cleared = !cleared_first;
    done_edge = -1;
    start = pclk_edges;
    current = queue_status_read();
    forever begin
      next = queue_status_read();
      while (!current.done)
        @(negedge pclk);
      if (!current.aborted && current.read_data[1:0] != 2'b11)
        cleared = 1;
      if (!current.aborted && current.read_data[1:0] == 2'b11 && cleared) begin
        done_edge = current.complete_edge;
        break;
      end
      if (pclk_edges - start > 200) begin
        report_error($sformatf("STATUS %s within 200 pclk cycles of the reset (last read %h)",
                               cleared ? "did not read 3" : "read 3 throughout, so the reset never cleared it",
                               current.read_data));
        break;
      end
      current = next;
    end
    while (!next.done)
      @(negedge pclk);
  endtask

  // Count pclk edges up to the clk edge at which the core and L2 readies rise
  task automatic wait_readies_rise(output int rise_edges);
    longint start;
    start = cycle;
    while (!readies_high()) begin
      if (cycle - start > 400) begin
        report_error("the core and L2 readies did not rise within 400 cycles of rst_n");
        rise_edges = pclk_edges;
        return;
      end
      @(negedge clk);
    end
    rise_edges = pclk_edges - (pclk_rise_time > $realtime - clk_period / 2.0 ? 1 : 0);
  endtask

  // Sweep the reset's fall over eight phases of pclk and take the worst delay until STATUS reads 3, counted in
  // pclk cycles from the readies' rise after rst_n, or from the pin after presetn alone
  task automatic status_after_resets();
    int phases = 8;
    int limit;
    int pin_edges;
    int rise_edges;
    int done_edge;
    int delay;
    int worst;
    string origin;
    if (!$value$plusargs("status_limit=%d", limit))
      limit = 40;
    for (int kind = 0; kind < 3; kind++) begin
      origin = kind == 1 ? "presetn" : "the readies";
      worst = 0;
      phase($sformatf("STATUS after %s over %0d pclk phases", reset_name(kind), phases));
      for (int step = 0; step < phases; step++) begin
        @(posedge pclk);
        #(0.3 + pclk_period * step / phases);
        drop_resets(kind != 1, kind != 0);
        pin_edges = pclk_edges;
        rise_edges = pin_edges;
        fork
          poll_status(kind == 0, done_edge);
          if (kind != 1)
            wait_readies_rise(rise_edges);
        join
        if (done_edge < 0)
          continue;
        delay = done_edge - (kind == 1 ? pin_edges : rise_edges);
        $display("  %s, phase %0d of %0d: STATUS read 3 %0d pclk cycles after %s rose (%0d after the pin)",
                 reset_name(kind), step, phases, delay, origin, done_edge - pin_edges);
        if (kind != 1 && delay < 1)
          report_error($sformatf("STATUS read 3 after %s before the readies rose", reset_name(kind)));
        if (delay > worst)
          worst = delay;
        if (kind != 1)
          wait_core_ready();
        wait_cycles(40);
      end
      $display("STATUS %s worst %0d pclk cycles from the rise of %s to a read of 3, over %0d phases", reset_name(kind),
               worst, origin, phases);
      if (worst >= limit)
        report_error($sformatf("STATUS after %s took %0d pclk cycles to read 3, not below %0d", reset_name(kind), worst,
                               limit));
    end
  endtask

  // Sustained patterns that fall short of the rates of array traffic
  localparam int THROUGHPUT_CYCLES = 4000;
  localparam int THROUGHPUT_LEAD = 200;

  function automatic logic [38:0] pattern_address(int line, int dword);
    return make_address(own_tags[line / 128], 7'(line % 128), dword, 0);
  endfunction

  // Count accepted loads, stores and drain writes over the window, then drop what is left of the pattern
  task automatic measure_window(output int loads, output int stores, output int writes);
    int loads_start;
    int stores_start;
    int writes_start;
    wait_cycles(THROUGHPUT_LEAD);
    loads_start = loads_accepted;
    stores_start = stores_accepted;
    writes_start = l2.writes_seen;
    wait_cycles(THROUGHPUT_CYCLES);
    loads = loads_accepted - loads_start;
    stores = stores_accepted - stores_start;
    writes = l2.writes_seen - writes_start;
    if (core_program.size() == 0 || store_stream.size() == 0)
      report_error("the pattern ran out before the window closed");
    core_program.delete();
    store_stream.delete();
    wait_idle();
  endtask

  // Cycles from the acceptance of one store to the first cycle of its entry's drain write, with the L2 always
  // ready and no loads. The stores fill the block's doublewords in turn, or all go to its first doubleword.
  task automatic drain_delay(string name, int index, int stores, int spacing, bit fill, int reference,
                             int expected);
    logic [38:0] address;
    longint block;
    longint accepted[$];
    longint start;
    int stores_before;
    int delay;
    address = line_address(fresh_line(index), 0);
    block = longint'(address[38:5]);
    wait_idle();

    // Queue the stores with spacing - 1 idle cycles between them
    stores_before = stores_accepted;
    for (int i = 0; i < stores; i++) begin
      push_store(fill ? address + 39'(8 * i) : address, {$urandom, $urandom}, 8'hff);
      if (spacing > 1 && i < stores - 1)
        push_control(OP_PAUSE, spacing - 1);
    end

    // Note each acceptance until the write appears
    start = cycle;
    while (!(l2.block_presented.exists(block) && accepted.size() > 0 && l2.block_presented[block] >= accepted[0])) begin
      if (stores_accepted - stores_before > accepted.size())
        accepted.push_back(last_store_accept);
      if (cycle - start > 400) begin
        report_error($sformatf("DRAIN %s: no drain write of block %h within 400 cycles", name, block));
        return;
      end
      @(negedge clk);
    end
    if (accepted.size() <= reference) begin
      report_error($sformatf("DRAIN %s: the write left after %0d of %0d stores", name, accepted.size(), stores));
      return;
    end
    for (int i = 1; i < accepted.size(); i++)
      if (accepted[i] - accepted[i - 1] != spacing)
        report_error($sformatf("DRAIN %s: stores %0d and %0d were accepted %0d cycles apart, not %0d", name, i - 1, i,
                               accepted[i] - accepted[i - 1], spacing));
    delay = int'(l2.block_presented[block] - accepted[reference]);
    $display("DRAIN %s cycles %0d from store %0d, %0d stores %0d cycles apart before the write", name, delay,
             reference + 1, accepted.size(), spacing);
    if (delay != expected)
      report_error($sformatf("DRAIN %s: the write was presented %0d cycles after store %0d, expected %0d", name,
                             delay, reference + 1, expected));
    wait_idle();
  endtask

  // Fill the core program and the store stream with one pattern, long enough for the window
  function automatic void push_pattern(string pattern);
    logic [38:0] store_base;
    store_base = {own_tags[5], 13'd0};
    for (int i = 0; i < THROUGHPUT_LEAD + THROUGHPUT_CYCLES + 400; i++)
      if (pattern == "new_lines") begin
        // Two loads a cycle to lines outside the lookup table, one store a cycle to uncached blocks in turn
        push_load(pattern_address((2 * i) % 256, i % 8), 2'd3, 0);
        push_load(pattern_address((2 * i + 1) % 256, (i + 1) % 8), 2'd3, 1);
        store_stream.push_back(store_of(store_base + 39'(8 * i), {$urandom, $urandom}, 8'hff));
      end
      else begin
        // Loads hold banks 0 and 1, stores fill the other block of the same 16 lines
        push_load(pattern_address(i % 16, 0), 2'd3, 0);
        push_load(pattern_address((i + 8) % 16, 1), 2'd3, 1);
        store_stream.push_back(store_of(pattern_address((i / 4) % 16, 4 + i % 4), {$urandom, $urandom}, 8'hff));
      end
  endfunction

  // One pattern under one store policy. The core holds each store back while the store port is not ready, or
  // presents it beside its two loads in every cycle until it is taken, and the block then parks the loads. A slot
  // limit of 0 leaves that figure unchecked.
  task automatic throughput_pattern(string pattern, bit held, real load_floor, real slot_limit);
    string policy;
    int loads;
    int stores;
    int writes;
    int lost;
    real loads_per_cycle;
    real stores_per_cycle;
    real slots_per_entry;
    policy = held ? "held" : "presented";
    phase($sformatf("%s with stores %s", pattern, policy));
    store_waits_for_ready = held;
    push_pattern(pattern);
    measure_window(loads, stores, writes);
    store_waits_for_ready = 0;
    lost = 2 * THROUGHPUT_CYCLES - loads;
    loads_per_cycle = real'(loads) / THROUGHPUT_CYCLES;
    stores_per_cycle = real'(stores) / THROUGHPUT_CYCLES;
    slots_per_entry = writes > 0 ? real'(lost) / writes : 0.0;
    $display("THROUGHPUT %s policy %s cycles %0d loads_per_cycle %0.3f stores_per_cycle %0.3f entries %0d slots_lost %0d slots_per_entry %0.2f",
             pattern, policy, THROUGHPUT_CYCLES, loads_per_cycle, stores_per_cycle, writes, lost, slots_per_entry);
    if (writes == 0)
      report_error($sformatf("%s with stores %s: no gathering-buffer entry drained", pattern, policy));
    if (loads_per_cycle < load_floor)
      report_error($sformatf("%s with stores %s: loads ran at %0.3f a cycle, below the floor of %0.2f", pattern,
                             policy, loads_per_cycle, load_floor));
    if (slot_limit > 0.0 && slots_per_entry > slot_limit)
      report_error($sformatf("%s with stores %s: loads lost %0.2f slots for each drained entry, above the limit of %0.2f",
                             pattern, policy, slots_per_entry, slot_limit));
  endtask

  task automatic test_throughput_limits();
    real load_floor;
    real slot_limit;
    real presented_load_floor;
    real presented_slot_limit;
    if (!$value$plusargs("load_floor=%f", load_floor))
      load_floor = 1.40;
    if (!$value$plusargs("slot_limit=%f", slot_limit))
      slot_limit = 3.0;
    if (!$value$plusargs("presented_load_floor=%f", presented_load_floor))
      presented_load_floor = 1.55;
    if (!$value$plusargs("presented_slot_limit=%f", presented_slot_limit))
      presented_slot_limit = 2.10;
    phase("start-up");
    start_up(40.0);

    phase("drain write timing with the L2 always ready");
    drain_delay("lone_store", 300, 1, 1, 0, 0, 22);
    drain_delay("merging_entry", 301, 30, 4, 0, 0, 70);
    drain_delay("full_entry", 302, 4, 1, 1, 3, 9);

    phase("warm-up of 256 lines");
    l2.ack_delay_min = 2;
    l2.ack_delay_max = 6;
    for (int i = 0; i < 256; i++)
      push_load(pattern_address(i, i % 8), 2'd3);
    wait_idle();

    throughput_pattern("new_lines", 1, load_floor, 0.0);
    throughput_pattern("new_lines", 0, presented_load_floor, 0.0);
    throughput_pattern("bank_drains", 1, 0.0, slot_limit);
    throughput_pattern("bank_drains", 0, 0.0, presented_slot_limit);
    exact_hits(2);
  endtask

  // A run can name several tests, separated by commas, each from its own start-up
  task automatic run_test();
    string names[$];
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0)
        quiet_settings();
      case (names[i])
        "basic": test_basic();
        "hazards": test_hazards();
        "coherence": test_coherence();
        "errors": test_errors();
        "sensor": test_sensor();
        "resets": test_resets();
        "random": test_random();
        "workload": test_workload();
        "parity_retire": test_parity_retire();
        "inv_stream": test_inv_stream();
        "reset_events": test_reset_events();
        "throughput_limits": test_throughput_limits();
        default: report_error($sformatf("unknown test %s", names[i]));
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    model = new(64'(seed) * 64'h1000_0000_01b3);
    l2 = new(model);
    reset_ids();
    make_pools();
    load_held[0] = 0;
    load_held[1] = 0;
    foreach (alarm_known[i]) begin
      alarm_known[i] = 0;
      alarm_expected[i] = 0;
    end
    $display("START test=%s seed=%0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);
    run_test();
    finish_run();
  end

endmodule
