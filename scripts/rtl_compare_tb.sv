// RTL against netlist lockstep testbench

`timescale 1ns / 1ps

// One side of the comparison, RTL or netlist
module rtl_compare_side #(
  parameter bit NETLIST = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         core_ld0_req_valid,
  input  logic [38:0]  core_ld0_req_addr,
  input  logic [1:0]   core_ld0_req_size,
  input  logic [3:0]   core_ld0_req_id,
  input  logic         core_ld1_req_valid,
  input  logic [38:0]  core_ld1_req_addr,
  input  logic [1:0]   core_ld1_req_size,
  input  logic [3:0]   core_ld1_req_id,
  input  logic         core_st_req_valid,
  input  logic [35:0]  core_st_req_addr,
  input  logic [63:0]  core_st_req_data,
  input  logic [7:0]   core_st_req_mask,
  input  logic [1:0]   core_ld_commit,
  input  logic         core_ld_flush,
  input  logic         l2_req_ready,
  input  logic         l2_refill_valid,
  input  logic [1:0]   l2_refill_id,
  input  logic         l2_refill_beat,
  input  logic [255:0] l2_refill_data,
  input  logic         l2_refill_error,
  input  logic         l2_inv_valid,
  input  logic [32:0]  l2_inv_addr,
  input  logic         l2_write_ack,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [509:0] outputs
);

  logic         core_ld0_req_ready;
  logic         core_ld0_resp_valid;
  logic [3:0]   core_ld0_resp_id;
  logic [63:0]  core_ld0_resp_data;
  logic         core_ld0_resp_error;
  logic         core_ld1_req_ready;
  logic         core_ld1_resp_valid;
  logic [3:0]   core_ld1_resp_id;
  logic [63:0]  core_ld1_resp_data;
  logic         core_ld1_resp_error;
  logic         core_st_req_ready;
  logic         core_st_empty;
  logic         core_ld_replay_valid;
  logic         core_ld_replay_slot;
  logic         l2_req_valid;
  logic         l2_req_write;
  logic [33:0]  l2_req_addr;
  logic [1:0]   l2_req_id;
  logic [255:0] l2_req_data;
  logic [31:0]  l2_req_mask;
  logic         l2_refill_ready;
  logic         l2_inv_ready;
  logic         l2_inv_ack;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         sensor_alarm;
  logic [8:0]   scan_out;

  if (NETLIST) begin : g_netlist
    lsu_netlist dut (.*);
  end else begin : g_rtl
    lsu dut (.*);
  end

  // Pack in the order of the testbench's port table, first port at the top
  // scan_out is left out, because it carries no meaning in functional mode.
  assign outputs = {
    core_ld0_req_ready, core_ld0_resp_valid, core_ld0_resp_id, core_ld0_resp_data, core_ld0_resp_error,
    core_ld1_req_ready, core_ld1_resp_valid, core_ld1_resp_id, core_ld1_resp_data, core_ld1_resp_error,
    core_st_req_ready, core_st_empty, core_ld_replay_valid, core_ld_replay_slot,
    l2_req_valid, l2_req_write, l2_req_addr, l2_req_id, l2_req_data, l2_req_mask,
    l2_refill_ready, l2_inv_ready, l2_inv_ack,
    apb_prdata, apb_pready, apb_pslverr,
    sensor_alarm
  };

endmodule

module rtl_compare_tb;
  import sensor_stimulus_pkg::*;

  localparam int OUTPUT_BITS = 510;
  localparam int PORTS = 27;
  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_NS = 50.0;

  // Output table, in packing order
  string port_name [PORTS] = '{
    "core_ld0_req_ready", "core_ld0_resp_valid", "core_ld0_resp_id", "core_ld0_resp_data", "core_ld0_resp_error",
    "core_ld1_req_ready", "core_ld1_resp_valid", "core_ld1_resp_id", "core_ld1_resp_data", "core_ld1_resp_error",
    "core_st_req_ready", "core_st_empty", "core_ld_replay_valid", "core_ld_replay_slot",
    "l2_req_valid", "l2_req_write", "l2_req_addr", "l2_req_id", "l2_req_data", "l2_req_mask",
    "l2_refill_ready", "l2_inv_ready", "l2_inv_ack",
    "apb_prdata", "apb_pready", "apb_pslverr",
    "sensor_alarm"
  };
  int port_width [PORTS] = '{
    1, 1, 4, 64, 1,
    1, 1, 4, 64, 1,
    1, 1, 1, 1,
    1, 1, 34, 2, 256, 32,
    1, 1, 1,
    32, 1, 1,
    1
  };

  // Output positions in the packed vector, checked against the table at the start
  localparam int LD0_REQ_READY = 509;
  localparam int LD0_RESP_VALID = 508;
  localparam int LD0_RESP_ID = 504;
  localparam int LD1_REQ_READY = 438;
  localparam int LD1_RESP_VALID = 437;
  localparam int LD1_RESP_ID = 433;
  localparam int ST_REQ_READY = 367;
  localparam int REPLAY_VALID = 365;
  localparam int REPLAY_SLOT = 364;
  localparam int L2_REQ_VALID = 363;
  localparam int L2_REQ_WRITE = 362;
  localparam int L2_REQ_ID = 326;
  localparam int L2_REFILL_READY = 37;
  localparam int L2_INV_READY = 36;
  localparam int APB_PREADY = 2;
  localparam int APB_PSLVERR = 1;

  // Clocks, resets and test inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;

  // Core inputs
  logic core_ld0_req_valid = 1'b0;
  logic [38:0] core_ld0_req_addr = '0;
  logic [1:0] core_ld0_req_size = '0;
  logic [3:0] core_ld0_req_id = '0;
  logic core_ld1_req_valid = 1'b0;
  logic [38:0] core_ld1_req_addr = '0;
  logic [1:0] core_ld1_req_size = '0;
  logic [3:0] core_ld1_req_id = '0;
  logic core_st_req_valid = 1'b0;
  logic [35:0] core_st_req_addr = '0;
  logic [63:0] core_st_req_data = '0;
  logic [7:0] core_st_req_mask = '0;
  logic [1:0] core_ld_commit = '0;
  logic core_ld_flush = 1'b0;

  // L2 inputs
  logic l2_req_ready = 1'b0;
  logic l2_refill_valid = 1'b0;
  logic [1:0] l2_refill_id = '0;
  logic l2_refill_beat = 1'b0;
  logic [255:0] l2_refill_data = '0;
  logic l2_refill_error = 1'b0;
  logic l2_inv_valid = 1'b0;
  logic [32:0] l2_inv_addr = '0;
  logic l2_write_ack = 1'b0;

  // APB inputs
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire [OUTPUT_BITS-1:0] reference_outputs;
  wire [OUTPUT_BITS-1:0] netlist_outputs;

  rtl_compare_side #(.NETLIST(1'b0)) reference (.*, .outputs(reference_outputs));
  rtl_compare_side #(.NETLIST(1'b1)) netlist (.*, .outputs(netlist_outputs));

  // Run settings
  int seed = 1;
  int cycles = 5000;
  int warmup = 400;
  int report_limit = 20;
  real pclk_phase = 0.0;

  // Seeded generator, xorshift64
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Address pool of few sets and tags, so lines hit, conflict and are evicted
  logic [6:0] pool_set [8];
  logic [25:0] pool_tag [6];
  int pool_cycles = 0;

  function automatic logic [32:0] random_line();
    return {pool_tag[random_below(6)], pool_set[random_below(8)]};
  endfunction

  function automatic logic [38:0] random_load_address(logic [1:0] size);
    logic [5:0] offset;
    offset = 6'(random_word()) & ~6'((1 << size) - 1);
    return {random_line(), offset};
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    if (chance(30)) begin
      return 8'hff;
    end
    mask = 8'(random_word());
    if (mask == 8'h00) begin
      mask = 8'h01;
    end
    return mask;
  endfunction

  function automatic logic [255:0] random_block();
    logic [255:0] block;
    for (int word = 0; word < 8; word++) begin
      block[32*word +: 32] = random_word();
    end
    return block;
  endfunction

  // Clocks
  // pclk keeps 10 ns but its phase puts every pclk edge at least 125 ps from every clk edge. The netlist's
  // flops switch 20 ps after their clock, so an edge closer than that would let the two sides synchronize differently.
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    wait (pclk_phase > 0.0);
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Load tracking for legal commits
  logic [3:0] queue_id [$];
  bit queue_responded [$];
  logic [3:0] free_ids [$];
  logic [3:0] presented_id [2];

  // L2 tracking
  bit read_open [4];
  int refill_read = -1;
  bit refill_second = 1'b0;
  bit refill_failed = 1'b0;
  bit beat_pending = 1'b0;
  int acks_owed = 0;

  // APB tracking
  int apb_phase = 0;
  bit apb_done = 1'b0;

  // Activity counts
  int cycle = 0;
  int loads_accepted = 0;
  int responses = 0;
  int stores_accepted = 0;
  int line_reads = 0;
  int drain_writes = 0;
  int refill_beats = 0;
  int invalidations = 0;
  int commits = 0;
  int flushes = 0;
  int replays = 0;
  int apb_reads = 0;
  int apb_writes = 0;
  int apb_errors = 0;

  // Comparison state
  bit comparing = 1'b0;
  int compared_cycles = 0;
  int mismatches = 0;
  int reference_unknown = 0;
  int netlist_unknown = 0;
  int bit_port [OUTPUT_BITS];
  int port_unknown [PORTS];
  bit [OUTPUT_BITS-1:0] seen_zero = '0;
  bit [OUTPUT_BITS-1:0] seen_one = '0;
  bit [OUTPUT_BITS-1:0] bit_failed = '0;

  function automatic string port_bit(int position);
    int top;
    top = OUTPUT_BITS - 1;
    for (int port = 0; port < PORTS; port++) begin
      if (position > top - port_width[port]) begin
        if (port_width[port] == 1) begin
          return port_name[port];
        end
        return $sformatf("%s[%0d]", port_name[port], position - (top - port_width[port] + 1));
      end
      top -= port_width[port];
    end
    return "unknown";
  endfunction

  function automatic void reset_load_tracking();
    queue_id.delete();
    queue_responded.delete();
    free_ids.delete();
    for (int id = 0; id < 16; id++) begin
      free_ids.push_back(4'(id));
    end
  endfunction

  function automatic void reset_l2_tracking();
    for (int id = 0; id < 4; id++) begin
      read_open[id] = 1'b0;
    end
    refill_read = -1;
    refill_second = 1'b0;
    beat_pending = 1'b0;
    acks_owed = 0;
  endfunction

  function automatic void mark_response(logic [3:0] id);
    responses++;
    foreach (queue_id[index]) begin
      if (queue_id[index] == id && !queue_responded[index]) begin
        queue_responded[index] = 1'b1;
        return;
      end
    end
  endfunction

  // Record the transfers of each clk edge from the RTL side
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_load_tracking();
      reset_l2_tracking();
    end else begin
      cycle++;

      // Take the store and the loads, pipe 0 first
      if (core_st_req_valid && reference_outputs[ST_REQ_READY]) begin
        stores_accepted++;
      end
      if (core_ld0_req_valid && reference_outputs[LD0_REQ_READY]) begin
        queue_id.push_back(presented_id[0]);
        queue_responded.push_back(1'b0);
        free_ids.delete(0);
        loads_accepted++;
      end
      if (core_ld1_req_valid && reference_outputs[LD1_REQ_READY]) begin
        queue_id.push_back(presented_id[1]);
        queue_responded.push_back(1'b0);
        free_ids.delete(0);
        loads_accepted++;
      end

      // Take the responses
      if (reference_outputs[LD0_RESP_VALID]) begin
        mark_response(reference_outputs[LD0_RESP_ID +: 4]);
      end
      if (reference_outputs[LD1_RESP_VALID]) begin
        mark_response(reference_outputs[LD1_RESP_ID +: 4]);
      end

      // Apply the commit or flush
      if (core_ld_flush) begin
        foreach (queue_id[index]) begin
          free_ids.push_back(queue_id[index]);
        end
        queue_id.delete();
        queue_responded.delete();
        flushes++;
      end
      for (int count = 0; count < int'(core_ld_commit); count++) begin
        free_ids.push_back(queue_id.pop_front());
        void'(queue_responded.pop_front());
        commits++;
      end
      if (reference_outputs[REPLAY_VALID]) begin
        replays++;
      end

      // Take the L2 requests, beats and invalidations
      if (reference_outputs[L2_REQ_VALID] && l2_req_ready) begin
        if (reference_outputs[L2_REQ_WRITE]) begin
          acks_owed++;
          drain_writes++;
        end else begin
          read_open[reference_outputs[L2_REQ_ID +: 2]] = 1'b1;
          line_reads++;
        end
      end
      if (l2_write_ack) begin
        acks_owed--;
      end
      if (l2_refill_valid && reference_outputs[L2_REFILL_READY]) begin
        beat_pending = 1'b0;
        refill_beats++;
        if (refill_second) begin
          read_open[refill_read] = 1'b0;
          refill_read = -1;
          refill_second = 1'b0;
        end else begin
          refill_second = 1'b1;
        end
      end
      if (l2_inv_valid && reference_outputs[L2_INV_READY]) begin
        invalidations++;
      end
    end
  end

  // Core requests, commits and flushes
  task automatic drive_core();
    int responded;
    int commit_count;
    bit flush;

    core_ld0_req_valid = 1'b0;
    core_ld1_req_valid = 1'b0;
    core_st_req_valid = 1'b0;
    core_ld_commit = 2'd0;
    core_ld_flush = 1'b0;
    if (!rst_n) begin
      return;
    end

    // Flush on a replay notice, and now and then without one
    flush = reference_outputs[REPLAY_VALID] ? chance(60) : chance(1);
    if (flush) begin
      core_ld_flush = 1'b1;
    end else begin
      responded = 0;
      while (responded < 2 && responded < queue_responded.size() && queue_responded[responded]) begin
        responded++;
      end
      if (reference_outputs[REPLAY_VALID]) begin
        responded = reference_outputs[REPLAY_SLOT] ? (responded > 0 ? 1 : 0) : 0;
      end
      commit_count = chance(75) ? responded : random_below(responded + 1);
      core_ld_commit = 2'(commit_count);
    end

    // Present loads with free IDs, never in a flush cycle
    if (!flush && free_ids.size() >= 2) begin
      if (chance(45)) begin
        core_ld0_req_valid = 1'b1;
        core_ld0_req_size = 2'(random_word());
        core_ld0_req_addr = random_load_address(core_ld0_req_size);
        core_ld0_req_id = free_ids[0];
        presented_id[0] = free_ids[0];
      end
      if (chance(45)) begin
        core_ld1_req_valid = 1'b1;
        core_ld1_req_size = 2'(random_word());
        core_ld1_req_addr = random_load_address(core_ld1_req_size);
        core_ld1_req_id = core_ld0_req_valid ? free_ids[1] : free_ids[0];
        presented_id[1] = core_ld1_req_id;
      end
    end

    // Present a store
    if (chance(40)) begin
      core_st_req_valid = 1'b1;
      core_st_req_addr = {random_line(), 3'(random_word())};
      core_st_req_data = {random_word(), random_word()};
      core_st_req_mask = random_mask();
    end
  endtask

  // L2 readiness, refill beats, acknowledges and invalidations
  task automatic drive_l2();
    int pick;

    l2_req_ready = 1'b0;
    l2_write_ack = 1'b0;
    l2_inv_valid = 1'b0;
    if (!rst_n) begin
      l2_refill_valid = 1'b0;
      beat_pending = 1'b0;
      return;
    end
    l2_req_ready = chance(70);
    l2_write_ack = acks_owed > 0 && chance(30);

    // Hold a beat until it is taken, otherwise start a line on a random open read or send its next beat
    if (!beat_pending) begin
      l2_refill_valid = 1'b0;
      if (refill_read < 0 && chance(30)) begin
        pick = random_below(4);
        for (int step = 0; step < 4 && refill_read < 0; step++) begin
          if (read_open[(pick + step) % 4]) begin
            refill_read = (pick + step) % 4;
            refill_failed = chance(3);
          end
        end
      end
      if (refill_read >= 0 && chance(80)) begin
        l2_refill_valid = 1'b1;
        l2_refill_id = 2'(refill_read);
        l2_refill_beat = refill_second;
        l2_refill_data = random_block();
        l2_refill_error = refill_failed;
        beat_pending = 1'b1;
      end
    end

    // Invalidate pool lines now and then, whether cached or not
    if (chance(6)) begin
      l2_inv_valid = 1'b1;
      l2_inv_addr = random_line();
    end
  endtask

  // Sensor readings, shared by both sides through the stimulus package
  task automatic drive_sensor();
    if (chance(5)) begin
      droop_code = 8'(random_word());
      temperature = 10'(random_word());
    end
  endtask

  // Compare every output bit, where the RTL bit is known
  task automatic compare_outputs();
    logic reference_bit;
    logic netlist_bit;

    for (int position = 0; position < OUTPUT_BITS; position++) begin
      reference_bit = reference_outputs[position];
      netlist_bit = netlist_outputs[position];
      if (reference_bit === 1'b0) begin
        seen_zero[position] = 1'b1;
      end else if (reference_bit === 1'b1) begin
        seen_one[position] = 1'b1;
      end else begin
        reference_unknown++;
        port_unknown[bit_port[position]]++;
        if (netlist_bit !== 1'b0 && netlist_bit !== 1'b1) begin
          netlist_unknown++;
        end
        continue;
      end
      if (netlist_bit !== reference_bit) begin
        mismatches++;
        bit_failed[position] = 1'b1;
        if (mismatches <= report_limit) begin
          $display("rtl-compare: cycle %0d (%0.3f ns), %s: RTL %b, netlist %b", compared_cycles, $realtime,
                   port_bit(position), reference_bit, netlist_bit);
        end
      end
    end
  endtask

  // Compare, then drive the next clk cycle, at each falling edge of clk
  always @(negedge clk) begin
    if (comparing) begin
      compare_outputs();
      compared_cycles++;
      if (compared_cycles % 500 == 0) begin
        $display("rtl-compare: cycle %0d of %0d, %0d loads, %0d stores, %0d reads, %0d writes, %0d mismatches",
                 compared_cycles, cycles, loads_accepted, stores_accepted, line_reads, drain_writes, mismatches);
      end
    end
    drive_core();
    drive_l2();
    drive_sensor();

    // Replace one tag and one set of the pool every 256 cycles, so every address bit moves
    pool_cycles++;
    if (pool_cycles % 256 == 0) begin
      pool_tag[random_below(6)] = 26'(random_word());
      pool_set[random_below(8)] = 7'(random_word());
    end
  end

  // APB master, driven at the falling edge of pclk
  always @(negedge pclk) begin
    logic [11:0] address;
    int pick;

    if (!presetn) begin
      apb_phase = 0;
      apb_done = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end else if (apb_phase == 2 && apb_done) begin
      apb_phase = 0;
      apb_done = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end else if (apb_phase == 1) begin
      apb_phase = 2;
      apb_penable = 1'b1;
    end else if (apb_phase == 0 && chance(60)) begin
      pick = random_below(100);
      address = 12'(4 * random_below(7));
      if (pick < 5) begin
        address = 12'(random_word());
      end
      apb_phase = 1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = address;
      apb_pwrite = pick >= 55;
      apb_pwdata = random_word();
      if (address == 12'h004 && chance(80)) begin
        apb_pwdata[0] = 1'b1;
      end
      if (address == 12'h010 && chance(70)) begin
        apb_pwdata[1:0] = 2'b00;
      end
    end
  end

  // Count completed APB transfers
  always @(posedge pclk) begin
    if (presetn && apb_psel && apb_penable && reference_outputs[APB_PREADY]) begin
      apb_done = 1'b1;
      if (apb_pwrite) begin
        apb_writes++;
      end else begin
        apb_reads++;
      end
      if (reference_outputs[APB_PSLVERR]) begin
        apb_errors++;
      end
    end
  end

  // Count the compared run alone
  function automatic void clear_counts();
    loads_accepted = 0;
    responses = 0;
    stores_accepted = 0;
    line_reads = 0;
    drain_writes = 0;
    refill_beats = 0;
    invalidations = 0;
    commits = 0;
    flushes = 0;
    replays = 0;
    apb_reads = 0;
    apb_writes = 0;
    apb_errors = 0;
  endfunction

  // Pulse either reset or both, placed 100 ps after a rising edge of clk
  task automatic pulse_resets(bit core, bit apb);
    @(posedge clk);
    #0.1;
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(RESET_NS);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  // List the output bits that never took both values, and the ports that were unknown in the RTL
  task automatic report_coverage();
    int top;
    int toggled;
    int stuck;
    string names;
    string stuck_bits;

    toggled = 0;
    names = "";
    top = OUTPUT_BITS - 1;
    for (int port = 0; port < PORTS; port++) begin
      stuck = 0;
      stuck_bits = "";
      for (int position = top; position > top - port_width[port]; position--) begin
        if (seen_zero[position] && seen_one[position]) begin
          toggled++;
        end else begin
          stuck++;
          stuck_bits = {stuck_bits, " ", port_bit(position)};
        end
      end
      if (stuck > 8) begin
        names = {names, $sformatf(" %s (%0d bits)", port_name[port], stuck)};
      end else if (stuck > 0) begin
        names = {names, stuck_bits};
      end
      top -= port_width[port];
    end
    $display("rtl-compare: %0d of %0d output bits toggled in the RTL", toggled, OUTPUT_BITS);
    if (toggled < OUTPUT_BITS) begin
      $display("rtl-compare: never toggled:%s", names);
    end
    names = "";
    for (int port = 0; port < PORTS; port++) begin
      if (port_unknown[port] > 0) begin
        names = {names, $sformatf(" %s %0d", port_name[port], port_unknown[port])};
      end
    end
    if (names != "") begin
      $display("rtl-compare: bit-cycles unknown in the RTL, by port:%s", names);
    end
  endtask

  int width_sum;
  int failed_bits;
  string failures;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 5000;
    end
    if (!$value$plusargs("warmup=%d", warmup)) begin
      warmup = 400;
    end
    if (!$value$plusargs("report=%d", report_limit)) begin
      report_limit = 20;
    end

    // Check the port table against the packed width
    width_sum = 0;
    foreach (port_width[port]) begin
      width_sum += port_width[port];
    end
    if (width_sum != OUTPUT_BITS) begin
      $display("rtl-compare: FAIL, the port table holds %0d bits, not %0d", width_sum, OUTPUT_BITS);
      $finish;
    end

    // Map each output bit to its port
    width_sum = OUTPUT_BITS;
    for (int port = 0; port < PORTS; port++) begin
      for (int position = width_sum - 1; position >= width_sum - port_width[port]; position--) begin
        bit_port[position] = port;
      end
      width_sum -= port_width[port];
      port_unknown[port] = 0;
    end

    // Check the fixed positions against the table
    if (port_bit(LD0_REQ_READY) != "core_ld0_req_ready" || port_bit(LD0_RESP_ID) != "core_ld0_resp_id[0]" ||
        port_bit(LD1_REQ_READY) != "core_ld1_req_ready" || port_bit(LD1_RESP_ID) != "core_ld1_resp_id[0]" ||
        port_bit(ST_REQ_READY) != "core_st_req_ready" || port_bit(REPLAY_SLOT) != "core_ld_replay_slot" ||
        port_bit(L2_REQ_WRITE) != "l2_req_write" || port_bit(L2_REQ_ID) != "l2_req_id[0]" ||
        port_bit(L2_INV_READY) != "l2_inv_ready" || port_bit(APB_PSLVERR) != "apb_pslverr") begin
      $display("rtl-compare: FAIL, the output positions do not match the port table");
      $finish;
    end

    // Seed the generator and draw the pool and the pclk phase
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int draw = 0; draw < 16; draw++) begin
      void'(random_word());
    end
    foreach (pool_set[index]) begin
      pool_set[index] = 7'(random_word());
    end
    foreach (pool_tag[index]) begin
      pool_tag[index] = 26'(random_word());
    end
    pclk_phase = 0.2 + 0.001 * random_below(301);
    reset_load_tracking();
    reset_l2_tracking();
    $display("rtl-compare: seed %0d, %0d cycles compared, clk %0.3f ns, pclk %0.3f ns at phase %0.3f ns", seed, cycles,
             CLK_PERIOD, PCLK_PERIOD, pclk_phase);

    // Release the power-on reset and run traffic without comparing
    // Flops without a reset load different values from the unknown power-on state, because an RTL if on X takes its
    // else branch where gates keep the X. The compared run therefore starts from a reset of a running block.
    #(RESET_NS);
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("rtl-compare: power-on reset released, %0d cycles of traffic before the common reset", warmup);
    wait (cycle == warmup);

    // Reset both domains together and compare from the cycle after the release
    pulse_resets(1'b1, 1'b1);
    @(negedge clk);
    clear_counts();
    comparing = 1'b1;
    $display("rtl-compare: common reset released at %0.3f ns, comparing %0d outputs", $realtime, OUTPUT_BITS);

    // Reset each domain alone in mid-traffic
    wait (compared_cycles == cycles * 2 / 5);
    $display("rtl-compare: rst_n alone at cycle %0d", compared_cycles);
    pulse_resets(1'b1, 1'b0);
    wait (compared_cycles == cycles * 7 / 10);
    $display("rtl-compare: presetn alone at cycle %0d", compared_cycles);
    pulse_resets(1'b0, 1'b1);
    wait (compared_cycles == cycles);

    // Report activity and the outcome
    $display("rtl-compare: %0d loads accepted, %0d responses, %0d commits, %0d flushes, %0d replay cycles",
             loads_accepted, responses, commits, flushes, replays);
    $display("rtl-compare: %0d stores, %0d line reads, %0d refill beats, %0d drain writes, %0d invalidations",
             stores_accepted, line_reads, refill_beats, drain_writes, invalidations);
    $display("rtl-compare: %0d APB reads, %0d APB writes, %0d with an error", apb_reads, apb_writes, apb_errors);
    $display("rtl-compare: %0d bit-cycles unknown in the RTL and skipped, %0d of them unknown in the netlist too",
             reference_unknown, netlist_unknown);
    report_coverage();
    failed_bits = 0;
    failures = "";
    for (int position = OUTPUT_BITS - 1; position >= 0; position--) begin
      if (bit_failed[position]) begin
        failed_bits++;
        if (failed_bits <= 8) begin
          failures = {failures, " ", port_bit(position)};
        end
      end
    end
    if (failed_bits > 8) begin
      failures = {failures, " and more"};
    end
    if (failed_bits > 0) begin
      $display("rtl-compare: %0d output bits differ:%s", failed_bits, failures);
    end

    // Fail a run that left an interface idle
    if (responses == 0 || stores_accepted == 0 || refill_beats == 0 || drain_writes == 0 || invalidations == 0 ||
        apb_reads == 0) begin
      $display("rtl-compare: FAIL, %0d cycles, %0d outputs, traffic missing on an interface", compared_cycles,
               OUTPUT_BITS);
    end else if (mismatches > 0) begin
      $display("rtl-compare: FAIL, %0d cycles, %0d outputs, %0d mismatches", compared_cycles, OUTPUT_BITS,
               mismatches);
    end else begin
      $display("rtl-compare: %0d cycles, %0d outputs, 0 mismatches", compared_cycles, OUTPUT_BITS);
    end
    $finish(0);
  end

endmodule
