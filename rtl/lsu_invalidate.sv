// Invalidation unit

module lsu_invalidate (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        tag_clear_done,
  input  logic        install_waiting,

  input  logic        l2_inv_valid,
  output logic        l2_inv_ready,
  input  logic [32:0] l2_inv_addr,
  output logic        l2_inv_ack,

  output logic        slot_request,
  input  logic        slot_pipe,
  input  logic [63:0] tag_read_data [2][2],

  output logic        write_valid,
  output logic [6:0]  write_set,
  output logic [3:0]  write_ways,
  output logic        effect_valid,
  output logic [32:0] effect_line,
  output logic        parity_error,
  output logic        busy
);

  logic        current_valid;
  logic [1:0]  phase;
  logic [32:0] current_line;
  logic        waiting_valid;
  logic [32:0] waiting_line;
  logic        read_pipe;
  logic [3:0]  found_ways;
  logic        found_parity;

  // Hold one in work and one waiting, and take no new one while a refill install waits for the unit to empty
  // An install waits from I0 to I2 of every invalidation, so that one of its line finds it in the tag read. Closing
  // the port holds that wait to the two invalidations already taken, 6 cycles at most.
  logic accept;
  logic finishing;
  logic current_valid_next;
  logic waiting_valid_next;

  assign accept = l2_inv_valid && l2_inv_ready;
  assign finishing = current_valid && phase == 2'd2;

  always_comb begin
    current_valid_next = current_valid;
    waiting_valid_next = waiting_valid;
    if (!current_valid) begin
      current_valid_next = accept;
    end else if (finishing) begin
      current_valid_next = waiting_valid || accept;
      waiting_valid_next = waiting_valid && accept;
    end else begin
      waiting_valid_next = waiting_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
      phase <= '0;
      l2_inv_ready <= 1'b0;
      l2_inv_ack <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      waiting_valid <= waiting_valid_next;
      phase <= (current_valid && !finishing) ? phase + 2'd1 : 2'd0;
      l2_inv_ready <= tag_clear_done && !(current_valid_next && waiting_valid_next) && !install_waiting;
      l2_inv_ack <= finishing;
    end
  end

  always_ff @(posedge clk) begin
    if (!current_valid || finishing) begin
      current_line <= waiting_valid ? waiting_line : l2_inv_addr;
    end
    if (accept && !(!current_valid || (finishing && !waiting_valid))) begin
      waiting_line <= l2_inv_addr;
    end
  end

  // Read the set from a free tag copy or at once from pipe 1's
  // The table is not consulted, because its match would feed the slot choice and pipe 1's retry in one cycle.
  assign slot_request = current_valid && phase == 2'd0;

  logic [27:0] tag_word [4];
  logic [3:0]  read_parity;
  logic [3:0]  read_match;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_word[way] = tag_read_data[read_pipe][way / 2][28 * (way % 2) +: 28];
      read_parity[way] = ^tag_word[way];
      read_match[way] = tag_word[way][26] && !read_parity[way] && tag_word[way][25:0] == current_line[32:7];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_request) begin
      read_pipe <= slot_pipe;
    end
    if (current_valid && phase == 2'd1) begin
      found_ways <= read_match | read_parity;
      found_parity <= |read_parity;
    end
  end

  // Clear the line and tell the queue, the pipes and the miss registers
  assign write_valid = finishing && (|found_ways);
  assign write_set = current_line[6:0];
  assign write_ways = found_ways;
  assign effect_valid = finishing;
  assign effect_line = current_line;
  assign parity_error = finishing && found_parity;
  assign busy = current_valid;

endmodule
