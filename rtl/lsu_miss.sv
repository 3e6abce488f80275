// Miss registers and refill

module lsu_miss (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         tag_clear_done,
  input  logic         flush,

  input  logic         request_valid [2],
  input  logic [32:0]  request_line [2],
  input  logic [3:0]   request_valid_ways [2],
  input  logic         request_match_valid [2],
  input  logic [1:0]   request_match_way [2],
  output logic         wait_done [2],
  output logic         wait_free [2],
  output logic [1:0]   wait_index [2],

  input  logic [3:0]   held,
  output logic [3:0]   miss_valid,
  output logic [3:0]   miss_done,
  output logic [3:0]   miss_closed,
  output logic [3:0]   miss_error,
  output logic [1:0]   miss_way [4],

  output logic         victim_valid,
  output logic [6:0]   victim_set,
  output logic [1:0]   victim_way,
  input  logic         victim_grant,
  output logic         install_valid,
  output logic [32:0]  install_line,
  output logic [1:0]   install_way,
  output logic [1:0]   install_inject,
  input  logic         install_grant,
  input  logic         install_blocked,
  output logic         install_waiting,
  input  logic [1:0]   tag_inject_request,
  output logic [1:0]   tag_inject_done,

  output logic         read_valid,
  output logic [32:0]  read_line,
  output logic [1:0]   read_id,
  input  logic         read_taken,

  input  logic         close_invalidate_valid,
  input  logic [32:0]  close_invalidate_line,
  input  logic         close_write_valid,
  input  logic [32:0]  close_write_line,

  input  logic         l2_refill_valid,
  output logic         l2_refill_ready,
  input  logic [1:0]   l2_refill_id,
  input  logic         l2_refill_beat,
  input  logic [255:0] l2_refill_data,
  input  logic         l2_refill_error,

  output logic         refill_write_valid,
  output logic [1:0]   refill_way,
  output logic [6:0]   refill_set,
  output logic         refill_beat,
  output logic [255:0] refill_data,
  output logic         refill_error
);

  localparam logic [2:0] StateClear = 3'd0;
  localparam logic [2:0] StateRead = 3'd1;
  localparam logic [2:0] StateSent = 3'd2;
  localparam logic [2:0] StateInstall = 3'd3;
  localparam logic [2:0] StateDone = 3'd4;

  logic [2:0]  state [4];
  logic [32:0] line [4];

  // Replacement sequence
  logic [7:0] random;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      random <= 8'h5a;
    end else begin
      random <= {random[6:0], random[7] ^ random[5] ^ random[4] ^ random[3]};
    end
  end

  // Ways that other registers of a set hold
  function automatic logic [3:0] held_in_set(input logic [6:0] set);
    logic [3:0] ways;
    ways = '0;
    for (int register = 0; register < 4; register++) begin
      if (miss_valid[register] && line[register][6:0] == set) begin
        ways[miss_way[register]] = 1'b1;
      end
    end
    return ways;
  endfunction

  // Victim: the matching way, else an invalid way, else a random one, never a held one
  function automatic logic [1:0] choose_victim(input logic [3:0] valid_ways, input logic [3:0] held_ways,
                                               input logic match_valid, input logic [1:0] match_way,
                                               input logic [1:0] start);
    logic [1:0] choice;
    logic [3:0] candidates;
    choice = start;
    for (int offset = 3; offset >= 0; offset--) begin
      if (!held_ways[start + 2'(offset)]) begin
        choice = start + 2'(offset);
      end
    end
    candidates = ~valid_ways & ~held_ways;
    for (int way = 3; way >= 0; way--) begin
      if (candidates[way]) begin
        choice = 2'(way);
      end
    end
    if (match_valid && !held_ways[match_way]) begin
      choice = match_way;
    end
    return choice;
  endfunction

  // Join an open register, wait for a closed one, or allocate a free one
  logic       allocate [2];
  logic [1:0] allocate_index [2];
  logic [1:0] victim_choice [2];
  logic       first_allocate;
  logic [1:0] first_index;
  logic [1:0] first_victim;
  logic       second_allocate;
  logic [1:0] second_index;
  logic [1:0] second_victim;
  logic [3:0] first_free;
  logic [3:0] second_free;
  logic [3:0] second_held;

  logic [1:0] match_index [2];
  logic       match_open [2];
  logic       match_free [2];
  logic [1:0] join_index [2];
  logic       join_done [2];

  // Find the register that already holds each pipe's line
  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      match_index[pipe] = '0;
      match_open[pipe] = 1'b0;
      match_free[pipe] = 1'b0;
      for (int register = 0; register < 4; register++) begin
        if (miss_valid[register] && line[register] == request_line[pipe]) begin
          match_index[pipe] = 2'(register);
          match_open[pipe] = !miss_done[register] && !miss_closed[register];
          match_free[pipe] = miss_done[register] || miss_closed[register];
        end
      end
    end
  end

  // Choose free registers and victims
  always_comb begin
    first_free = ~miss_valid;
    first_index = '0;
    for (int register = 3; register >= 0; register--) begin
      if (first_free[register]) begin
        first_index = 2'(register);
      end
    end
    first_allocate = request_valid[0] && !match_open[0] && !match_free[0] && (|first_free);
    first_victim = choose_victim(request_valid_ways[0], held_in_set(request_line[0][6:0]),
                                 request_match_valid[0], request_match_way[0], random[1:0]);

    second_free = first_allocate ? first_free & ~(4'b0001 << first_index) : first_free;
    second_index = '0;
    for (int register = 3; register >= 0; register--) begin
      if (second_free[register]) begin
        second_index = 2'(register);
      end
    end
    second_held = held_in_set(request_line[1][6:0]);
    if (first_allocate && request_line[0][6:0] == request_line[1][6:0]) begin
      second_held[first_victim] = 1'b1;
    end
    second_victim = choose_victim(request_valid_ways[1], second_held,
                                  request_match_valid[1], request_match_way[1], random[3:2]);
    second_allocate = request_valid[1] && !(first_allocate && request_line[0] == request_line[1]) &&
                      !match_open[1] && !match_free[1] && (|second_free);
  end

  // Name the register that each pipe's load waits on
  // Each output is written once per evaluation, because Icarus passes every write of an unpacked output on at
  // once, and the load pipe's own defaults then wake this block again without end.
  assign join_index[0] = first_allocate ? first_index : match_index[0];
  assign join_done[0] = first_allocate || match_open[0];
  assign join_index[1] = (first_allocate && request_line[0] == request_line[1]) ? first_index :
                         (!match_open[1] && !match_free[1] && (|second_free)) ? second_index : match_index[1];
  assign join_done[1] = (first_allocate && request_line[0] == request_line[1]) ||
                        (!match_open[1] && !match_free[1] && (|second_free)) || match_open[1];

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_wait
    assign wait_index[pipe] = join_index[pipe];
    assign wait_done[pipe] = join_done[pipe];
    assign wait_free[pipe] = match_free[pipe];
  end

  // Allocate nothing for loads that a flush discards, gating only here to keep the flush off the join logic
  assign allocate[0] = first_allocate && !flush;
  assign allocate[1] = second_allocate && !flush;
  assign allocate_index[0] = first_index;
  assign allocate_index[1] = second_index;
  assign victim_choice[0] = first_victim;
  assign victim_choice[1] = second_victim;

  // Pick the register served by each shared port
  logic [1:0] clear_index;
  logic [1:0] install_index;

  always_comb begin
    victim_valid = 1'b0;
    clear_index = '0;
    read_valid = 1'b0;
    read_id = '0;
    install_valid = 1'b0;
    install_waiting = 1'b0;
    install_index = '0;
    for (int register = 3; register >= 0; register--) begin
      if (miss_valid[register] && state[register] == StateClear) begin
        victim_valid = 1'b1;
        clear_index = 2'(register);
      end
      if (miss_valid[register] && state[register] == StateRead) begin
        read_valid = 1'b1;
        read_id = 2'(register);
      end
      if (miss_valid[register] && state[register] == StateInstall && !miss_closed[register]) begin
        install_valid = !install_blocked;
        install_waiting = install_blocked;
        install_index = 2'(register);
      end
    end
    victim_set = line[clear_index][6:0];
    victim_way = miss_way[clear_index];
    read_line = line[read_id];
    install_line = line[install_index];
    install_way = miss_way[install_index];
  end

  // Invert the parity of the next install into a copy once per request
  logic [1:0] inject_used;

  assign install_inject = tag_inject_request & ~inject_used;
  assign tag_inject_done = install_grant ? install_inject : 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_used <= 2'b00;
    end else begin
      inject_used <= (inject_used | tag_inject_done) & tag_inject_request;
    end
  end

  // Refill register
  logic         refill_valid_reg;
  logic [1:0]   refill_id;
  logic         refill_error_beat;
  logic         refill_clk;
  logic         refill_accept;

  assign l2_refill_ready = tag_clear_done;
  assign refill_accept = l2_refill_valid && l2_refill_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_valid_reg <= 1'b0;
    end else begin
      refill_valid_reg <= refill_accept;
    end
  end

  lsu_clock_gate u_refill_gate (
    .clk       (clk),
    .enable    (refill_accept),
    .scan_en   (scan_en),
    .gated_clk (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_id <= l2_refill_id;
    refill_beat <= l2_refill_beat;
    refill_data <= l2_refill_data;
    refill_error_beat <= l2_refill_error;
  end

  // Write the beat into the victim way of all four banks
  logic refill_failed;

  assign refill_write_valid = refill_valid_reg;
  assign refill_way = miss_way[refill_id];
  assign refill_set = line[refill_id][6:0];
  assign refill_failed = miss_error[refill_id] || refill_error_beat;
  assign refill_error = refill_valid_reg && refill_beat && refill_failed;

  // Register state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int register = 0; register < 4; register++) begin
        miss_valid[register] <= 1'b0;
        state[register] <= StateDone;
        miss_closed[register] <= 1'b0;
        miss_error[register] <= 1'b0;
        miss_way[register] <= '0;
      end
    end else begin
      for (int register = 0; register < 4; register++) begin
        if (close_invalidate_valid && miss_valid[register] && state[register] != StateDone
            && line[register] == close_invalidate_line) begin
          miss_closed[register] <= 1'b1;
        end
        if (close_write_valid && miss_valid[register] && (state[register] == StateSent || state[register] == StateInstall)
            && line[register] == close_write_line) begin
          miss_closed[register] <= 1'b1;
        end
        if (miss_valid[register] && state[register] == StateInstall && miss_closed[register]) begin
          state[register] <= StateDone;
        end
        if (miss_valid[register] && state[register] == StateDone && !held[register]) begin
          miss_valid[register] <= 1'b0;
        end
      end
      if (victim_grant) begin
        state[clear_index] <= StateRead;
      end
      if (read_taken) begin
        state[read_id] <= StateSent;
      end
      if (install_grant) begin
        state[install_index] <= StateDone;
      end
      if (refill_valid_reg) begin
        miss_error[refill_id] <= refill_failed;
        if (refill_beat) begin
          state[refill_id] <= (refill_failed || miss_closed[refill_id]) ? StateDone : StateInstall;
        end
      end
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (allocate[pipe]) begin
          miss_valid[allocate_index[pipe]] <= 1'b1;
          state[allocate_index[pipe]] <= StateClear;
          miss_closed[allocate_index[pipe]] <= 1'b0;
          miss_error[allocate_index[pipe]] <= 1'b0;
          miss_way[allocate_index[pipe]] <= victim_choice[pipe];
        end
      end
    end
  end

  always_comb begin
    for (int register = 0; register < 4; register++) begin
      miss_done[register] = miss_valid[register] && state[register] == StateDone;
    end
  end

  // Line address behind its own clock gate
  for (genvar register = 0; register < 4; register++) begin : g_register
    logic line_clk;
    logic line_load;
    logic line_second;

    assign line_second = allocate[1] && allocate_index[1] == 2'(register);
    assign line_load = (allocate[0] && allocate_index[0] == 2'(register)) || line_second;

    lsu_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (line_load),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    logic [32:0] address;

    always_ff @(posedge line_clk) begin
      address <= line_second ? request_line[1] : request_line[0];
    end

    assign line[register] = address;
  end

endmodule
