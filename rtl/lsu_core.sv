// LSU cache core

module lsu_core #(
  parameter int LQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         core_ld0_req_valid,
  output logic         core_ld0_req_ready,
  input  logic [38:0]  core_ld0_req_addr,
  input  logic [1:0]   core_ld0_req_size,
  input  logic [3:0]   core_ld0_req_id,
  output logic         core_ld0_resp_valid,
  output logic [3:0]   core_ld0_resp_id,
  output logic [63:0]  core_ld0_resp_data,
  output logic         core_ld0_resp_error,

  input  logic         core_ld1_req_valid,
  output logic         core_ld1_req_ready,
  input  logic [38:0]  core_ld1_req_addr,
  input  logic [1:0]   core_ld1_req_size,
  input  logic [3:0]   core_ld1_req_id,
  output logic         core_ld1_resp_valid,
  output logic [3:0]   core_ld1_resp_id,
  output logic [63:0]  core_ld1_resp_data,
  output logic         core_ld1_resp_error,

  input  logic         core_st_req_valid,
  output logic         core_st_req_ready,
  input  logic [35:0]  core_st_req_addr,
  input  logic [63:0]  core_st_req_data,
  input  logic [7:0]   core_st_req_mask,
  output logic         core_st_empty,

  input  logic [1:0]   core_ld_commit,
  input  logic         core_ld_flush,
  output logic         core_ld_replay_valid,
  output logic         core_ld_replay_slot,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [33:0]  l2_req_addr,
  output logic [1:0]   l2_req_id,
  output logic [255:0] l2_req_data,
  output logic [31:0]  l2_req_mask,

  input  logic         l2_refill_valid,
  output logic         l2_refill_ready,
  input  logic [1:0]   l2_refill_id,
  input  logic         l2_refill_beat,
  input  logic [255:0] l2_refill_data,
  input  logic         l2_refill_error,

  input  logic         l2_inv_valid,
  output logic         l2_inv_ready,
  input  logic [32:0]  l2_inv_addr,
  output logic         l2_inv_ack,

  input  logic         l2_write_ack,

  input  logic [1:0]   tag_inject_request,
  output logic [1:0]   tag_inject_done,
  output logic         tag_parity_error,
  output logic         refill_error,
  output logic         tag_clear_done
);

  localparam int IndexWidth = $clog2(LQ_DEPTH);

  // Data macro ports, one per bank and way
  logic         data_enable     [4][4];
  logic         data_write      [4][4];
  logic [7:0]   data_address    [4][4];
  logic [63:0]  data_write_data [4][4];
  logic [63:0]  data_read_data  [4][4];

  // Tag macro ports, one read port per pipe copy, one write port shared by both copies
  logic         tag_read_enable  [2];
  logic [6:0]   tag_read_address [2];
  logic [63:0]  tag_read_data    [2][2];
  logic         tag_write_enable;
  logic [6:0]   tag_write_address;
  logic [63:0]  tag_write_data   [2][2];
  logic [63:0]  tag_write_mask   [2];

  // Buffer macro ports, pipe 0 copy, pipe 1 copy and drain copy
  logic         buffer_read_enable  [3];
  logic [5:0]   buffer_read_address [3];
  logic [63:0]  buffer_read_data    [3];
  logic         buffer_write_enable;
  logic [5:0]   buffer_write_address;
  logic [63:0]  buffer_write_data;
  logic [63:0]  buffer_write_mask;

  // Tag write events
  logic         event_valid;
  logic [6:0]   event_set;
  logic         event_install;
  logic         update_valid;
  logic [6:0]   update_set;
  logic [3:0]   update_ways;
  logic         update_install;
  logic [32:0]  update_line;
  logic [1:0]   update_way;

  // Load pipe signals
  logic                  request_valid [2];
  logic [38:0]           request_addr [2];
  logic [1:0]            request_size [2];
  logic [3:0]            request_id [2];
  logic                  load_ready;
  logic                  new_valid [2];
  logic [IndexWidth-1:0] new_index [2];
  logic                  reentry_valid [2];
  logic [38:0]           reentry_addr [2];
  logic [1:0]            reentry_size [2];
  logic [3:0]            reentry_id [2];
  logic [IndexWidth-1:0] reentry_index [2];
  logic                  reentry_forced [2];
  logic [1:0]            reentry_way [2];
  logic                  reentry_error [2];
  logic                  reentry_take [2];
  logic                  retry [2];
  logic                  ready_hold [2];
  logic [IndexWidth-1:0] a_index [2];
  logic [IndexWidth-1:0] held_index [2];
  logic                  next_held [2];
  logic                  a_valid [2];
  logic [38:0]           a_addr [2];
  logic                  bank_request [2];
  logic [1:0]            bank [2];
  logic [7:0]            row [2];
  logic                  bank_grant [2];
  logic                  tag_needed [2];
  logic                  tag_stolen [2];
  logic                  load_insert_valid [2];
  logic [32:0]           load_insert_line [2];
  logic                  load_insert_present [2];
  logic [1:0]            load_insert_way [2];
  logic                  load_parity_valid [2];
  logic [6:0]            load_parity_set [2];
  logic [3:0]            load_parity_ways [2];
  logic                  miss_request [2];
  logic [32:0]           miss_line [2];
  logic [3:0]            miss_valid_ways [2];
  logic                  miss_match_valid [2];
  logic [1:0]            miss_match_way [2];
  logic                  miss_wait_done [2];
  logic                  miss_wait_free [2];
  logic [1:0]            miss_wait_index [2];
  logic                  m_valid [2];
  logic [IndexWidth-1:0] m_index [2];
  logic                  w_valid [2];
  logic [IndexWidth-1:0] w_index [2];
  logic                  w_respond [2];
  logic                  w_park [2];
  logic [2:0]            w_cause [2];
  logic [3:0]            w_cause_index [2];
  logic                  w_hold [2];
  logic                  w_replay [2];
  logic                  w_replay_if_older [2];
  logic                  resp_valid [2];
  logic [3:0]            resp_id [2];
  logic [63:0]           resp_data [2];
  logic                  resp_error [2];
  logic [LQ_DEPTH-1:0]   older_outstanding;
  logic [IndexWidth-1:0] queue_head;
  logic                  first_older;

  // Table ports: pipe 0, pipe 1, then invalidation or store lookup
  logic [32:0] table_match_line [3];
  logic        table_hit [3];
  logic        table_present [3];
  logic [1:0]  table_way [3];
  logic        table_insert_valid [3];
  logic [32:0] table_insert_line [3];
  logic        table_insert_present [3];
  logic [1:0]  table_insert_way [3];

  // Store side signals
  logic         store_accept;
  logic         youngest_valid;
  logic [3:0]   youngest_index;
  logic         youngest_draining;
  logic [3:0]   buffer_tail;
  logic [4:0]   buffer_free;
  logic [15:0]  buffer_valid;
  logic         s0_valid;
  logic [33:0]  s0_block;
  logic         s0_merge;
  logic [3:0]   s0_index;
  logic         s1_valid;
  logic         s1_allocate;
  logic [3:0]   s1_index;
  logic [33:0]  s1_block;
  logic [1:0]   s1_doubleword;
  logic [7:0]   s1_mask;
  logic         buffer_match [2];
  logic         buffer_multiple [2];
  logic         buffer_draining [2];
  logic [3:0]   buffer_index [2];
  logic [7:0]   buffer_mask [2];
  logic         drain_ready;
  logic         drain_start;
  logic [3:0]   drain_index;
  logic [33:0]  drain_block;
  logic [31:0]  drain_mask;
  logic         retire;
  logic [3:0]   retire_index;
  logic         lookup_target;
  logic [32:0]  lookup_line;
  logic         lookup_issue;
  logic         lookup_done;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  logic         lookup_restart;
  logic         lookup_slot_request;
  logic         lookup_slot_urgent;
  logic         lookup_slot_granted;
  logic         lookup_slot_pipe;
  logic         lookup_insert_valid;
  logic [32:0]  lookup_insert_line;
  logic         lookup_insert_present;
  logic [1:0]   lookup_insert_way;
  logic         lookup_parity_valid;
  logic [6:0]   lookup_parity_set;
  logic [3:0]   lookup_parity_ways;
  logic [15:0]  entry_known;
  logic [15:0]  entry_hit;
  logic [1:0]   entry_way [16];
  logic         drain_bank_valid [4];
  logic         drain_bank_urgent [4];
  logic         drain_bank_write [4];
  logic [1:0]   drain_bank_way [4];
  logic [7:0]   drain_bank_row [4];
  logic [63:0]  drain_bank_data [4];
  logic         drain_bank_grant [4];
  logic         drain_write_valid;
  logic [33:0]  drain_write_block;
  logic [255:0] drain_write_data;
  logic [31:0]  drain_write_mask;
  logic         drain_write_taken;
  logic         drain_write_accepted;
  logic         close_write_valid;
  logic [32:0]  close_write_line;

  // Miss, refill and invalidation signals
  logic [3:0]   miss_held;
  logic [3:0]   miss_valid;
  logic [3:0]   miss_done;
  logic [3:0]   miss_closed;
  logic [3:0]   miss_error;
  logic [1:0]   miss_way [4];
  logic         victim_valid;
  logic [6:0]   victim_set;
  logic [1:0]   victim_way;
  logic         victim_grant;
  logic         install_valid;
  logic [32:0]  install_line;
  logic [1:0]   install_way;
  logic [1:0]   install_inject;
  logic         install_grant;
  logic         read_valid;
  logic [32:0]  read_line;
  logic [1:0]   read_id;
  logic         read_taken;
  logic         refill_write_valid;
  logic [1:0]   refill_way;
  logic [6:0]   refill_set;
  logic         refill_beat;
  logic [255:0] refill_data;
  logic         invalidate_slot_request;
  logic         invalidate_slot_pipe;
  logic         invalidate_write_valid;
  logic [6:0]   invalidate_write_set;
  logic [3:0]   invalidate_write_ways;
  logic         invalidate_effect;
  logic [32:0]  invalidate_line;
  logic         invalidate_parity;
  logic         invalidate_busy;
  logic         install_waiting;

  // Data macros
  for (genvar bank_number = 0; bank_number < 4; bank_number++) begin : g_bank
    for (genvar way = 0; way < 4; way++) begin : g_way
      lsu_sram_data u_data (
        .clk        (clk),
        .enable     (data_enable[bank_number][way]),
        .write      (data_write[bank_number][way]),
        .address    (data_address[bank_number][way]),
        .write_data (data_write_data[bank_number][way]),
        .read_data  (data_read_data[bank_number][way])
      );
    end
  end

  // Port requests
  assign request_valid[0] = core_ld0_req_valid;
  assign request_addr[0] = core_ld0_req_addr;
  assign request_size[0] = core_ld0_req_size;
  assign request_id[0] = core_ld0_req_id;
  assign request_valid[1] = core_ld1_req_valid;
  assign request_addr[1] = core_ld1_req_addr;
  assign request_size[1] = core_ld1_req_size;
  assign request_id[1] = core_ld1_req_id;
  assign core_ld0_req_ready = load_ready;
  assign core_ld1_req_ready = load_ready;

  // Give tag read slots to the invalidation, then the store lookup
  logic invalidate_takes [2];
  logic lookup_takes [2];

  always_comb begin
    invalidate_takes[0] = invalidate_slot_request && !tag_needed[0];
    invalidate_takes[1] = invalidate_slot_request && tag_needed[0];
    lookup_takes[0] = lookup_slot_request && !tag_needed[0] && !invalidate_takes[0];
    lookup_takes[1] = lookup_slot_request && !lookup_takes[0] && !invalidate_takes[1]
      && (!tag_needed[1] || lookup_slot_urgent);
    invalidate_slot_pipe = invalidate_takes[1];
    lookup_slot_granted = lookup_takes[0] || lookup_takes[1];
    lookup_slot_pipe = lookup_takes[1];
    tag_stolen[0] = 1'b0;
    tag_stolen[1] = (invalidate_takes[1] || lookup_takes[1]) && tag_needed[1];
    for (int pipe = 0; pipe < 2; pipe++) begin
      tag_read_enable[pipe] = tag_needed[pipe] || invalidate_takes[pipe] || lookup_takes[pipe];
      tag_read_address[pipe] = a_addr[pipe][12:6];
      if (lookup_takes[pipe]) begin
        tag_read_address[pipe] = lookup_line[6:0];
      end
      if (invalidate_takes[pipe]) begin
        tag_read_address[pipe] = invalidate_write_set;
      end
    end
  end

  // Order the two loads in stage A by queue position for the bank claim
  // Compare every pair of registered indices first and let the retries pick the answer last. A new load is younger
  // than any retried or held one, and pipe 0's new load is older than pipe 1's.
  function automatic logic older(input logic [IndexWidth-1:0] first, input logic [IndexWidth-1:0] second,
                                 input logic [IndexWidth-1:0] head);
    return (first - head) < (second - head) || (first >= head && second < head);
  endfunction

  logic older_retried_retried;
  logic older_retried_held;
  logic older_held_retried;
  logic older_held_held;
  logic first_older_next;

  always_comb begin
    older_retried_retried = older(a_index[0], a_index[1], queue_head);
    older_retried_held = older(a_index[0], held_index[1], queue_head);
    older_held_retried = older(held_index[0], a_index[1], queue_head);
    older_held_held = older(held_index[0], held_index[1], queue_head);
    if (retry[0]) begin
      first_older_next = retry[1] ? older_retried_retried : next_held[1] ? older_retried_held : 1'b1;
    end else if (next_held[0]) begin
      first_older_next = retry[1] ? older_held_retried : next_held[1] ? older_held_held : 1'b1;
    end else begin
      first_older_next = !(retry[1] || next_held[1]);
    end
  end

  always_ff @(posedge clk) begin
    first_older <= first_older_next;
  end

  // Load pipes with their tag copies and buffer copies
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    for (genvar half = 0; half < 2; half++) begin : g_tag
      lsu_sram_tag u_tag (
        .clk           (clk),
        .read_enable   (tag_read_enable[pipe]),
        .read_address  (tag_read_address[pipe]),
        .read_data     (tag_read_data[pipe][half]),
        .write_enable  (tag_write_enable),
        .write_address (tag_write_address),
        .write_data    (tag_write_data[pipe][half]),
        .write_mask    (tag_write_mask[half])
      );
    end

    assign buffer_read_enable[pipe] = a_valid[pipe] && buffer_match[pipe];
    assign buffer_read_address[pipe] = {buffer_index[pipe], a_addr[pipe][4:3]};

    lsu_load_pipe #(
      .LQ_DEPTH    (LQ_DEPTH),
      .INDEX_WIDTH (IndexWidth)
    ) u_pipe (
      .clk               (clk),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .flush             (core_ld_flush),
      .new_valid         (new_valid[pipe]),
      .new_addr          (request_addr[pipe]),
      .new_size          (request_size[pipe]),
      .new_id            (request_id[pipe]),
      .new_index         (new_index[pipe]),
      .reentry_valid     (reentry_valid[pipe]),
      .reentry_addr      (reentry_addr[pipe]),
      .reentry_size      (reentry_size[pipe]),
      .reentry_id        (reentry_id[pipe]),
      .reentry_index     (reentry_index[pipe]),
      .reentry_forced    (reentry_forced[pipe]),
      .reentry_way       (reentry_way[pipe]),
      .reentry_error     (reentry_error[pipe]),
      .reentry_take      (reentry_take[pipe]),
      .retry             (retry[pipe]),
      .ready_hold        (ready_hold[pipe]),
      .a_index           (a_index[pipe]),
      .held_index        (held_index[pipe]),
      .next_held         (next_held[pipe]),
      .a_valid           (a_valid[pipe]),
      .a_addr            (a_addr[pipe]),
      .bank_request      (bank_request[pipe]),
      .bank              (bank[pipe]),
      .row               (row[pipe]),
      .bank_grant        (bank_grant[pipe]),
      .table_present     (table_present[pipe]),
      .table_way         (table_way[pipe]),
      .tag_needed        (tag_needed[pipe]),
      .tag_stolen        (tag_stolen[pipe]),
      .buffer_match      (buffer_match[pipe]),
      .buffer_multiple   (buffer_multiple[pipe]),
      .buffer_draining   (buffer_draining[pipe]),
      .buffer_index      (buffer_index[pipe]),
      .buffer_mask       (buffer_mask[pipe]),
      .s0_valid          (s0_valid),
      .s0_block          (s0_block),
      .s1_valid          (s1_valid),
      .s1_block          (s1_block),
      .tag_read_low      (tag_read_data[pipe][0]),
      .tag_read_high     (tag_read_data[pipe][1]),
      .data_read_data    (data_read_data),
      .buffer_read_data  (buffer_read_data[pipe]),
      .insert_valid      (load_insert_valid[pipe]),
      .insert_line       (load_insert_line[pipe]),
      .insert_present    (load_insert_present[pipe]),
      .insert_way        (load_insert_way[pipe]),
      .parity_valid      (load_parity_valid[pipe]),
      .parity_set        (load_parity_set[pipe]),
      .parity_ways       (load_parity_ways[pipe]),
      .event_valid       (event_valid),
      .event_set         (event_set),
      .event_install     (event_install),
      .invalidate_valid  (invalidate_effect),
      .invalidate_line   (invalidate_line),
      .older_outstanding (older_outstanding),
      .miss_valid        (miss_request[pipe]),
      .miss_line         (miss_line[pipe]),
      .miss_valid_ways   (miss_valid_ways[pipe]),
      .miss_match_valid  (miss_match_valid[pipe]),
      .miss_match_way    (miss_match_way[pipe]),
      .miss_wait_done    (miss_wait_done[pipe]),
      .miss_wait_free    (miss_wait_free[pipe]),
      .miss_index        (miss_wait_index[pipe]),
      .m_valid           (m_valid[pipe]),
      .m_index           (m_index[pipe]),
      .w_valid           (w_valid[pipe]),
      .w_index           (w_index[pipe]),
      .w_respond         (w_respond[pipe]),
      .w_park            (w_park[pipe]),
      .w_cause           (w_cause[pipe]),
      .w_cause_index     (w_cause_index[pipe]),
      .w_hold            (w_hold[pipe]),
      .w_replay          (w_replay[pipe]),
      .w_replay_if_older (w_replay_if_older[pipe]),
      .resp_valid        (resp_valid[pipe]),
      .resp_id           (resp_id[pipe]),
      .resp_data         (resp_data[pipe]),
      .resp_error        (resp_error[pipe])
    );
  end

  assign core_ld0_resp_valid = resp_valid[0];
  assign core_ld0_resp_id = resp_id[0];
  assign core_ld0_resp_data = resp_data[0];
  assign core_ld0_resp_error = resp_error[0];
  assign core_ld1_resp_valid = resp_valid[1];
  assign core_ld1_resp_id = resp_id[1];
  assign core_ld1_resp_data = resp_data[1];
  assign core_ld1_resp_error = resp_error[1];

  // Buffer macros: pipe copies read by stage A, drain copy by the drain
  for (genvar copy = 0; copy < 3; copy++) begin : g_buffer
    lsu_sram_buffer u_buffer (
      .clk           (clk),
      .read_enable   (buffer_read_enable[copy]),
      .read_address  (buffer_read_address[copy]),
      .read_data     (buffer_read_data[copy]),
      .write_enable  (buffer_write_enable),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .write_mask    (buffer_write_mask)
    );
  end

  // Bank claim
  lsu_bank_claim u_claim (
    .refill_valid     (refill_write_valid),
    .refill_way       (refill_way),
    .refill_set       (refill_set),
    .refill_beat      (refill_beat),
    .refill_data      (refill_data),
    .load_valid       (bank_request),
    .load_bank        (bank),
    .load_row         (row),
    .load_first_older (first_older),
    .load_grant       (bank_grant),
    .drain_valid      (drain_bank_valid),
    .drain_urgent     (drain_bank_urgent),
    .drain_write      (drain_bank_write),
    .drain_way        (drain_bank_way),
    .drain_row        (drain_bank_row),
    .drain_data       (drain_bank_data),
    .drain_grant      (drain_bank_grant),
    .data_enable      (data_enable),
    .data_write       (data_write),
    .data_address     (data_address),
    .data_write_data  (data_write_data)
  );

  // Recent-lookup table
  always_comb begin
    table_match_line[0] = a_addr[0][38:6];
    table_match_line[1] = a_addr[1][38:6];
    table_match_line[2] = lookup_line;
    table_insert_valid[2] = lookup_insert_valid;
    table_insert_line[2] = lookup_insert_line;
    table_insert_present[2] = lookup_insert_present;
    table_insert_way[2] = lookup_insert_way;
    for (int pipe = 0; pipe < 2; pipe++) begin
      table_insert_valid[pipe] = load_insert_valid[pipe];
      table_insert_line[pipe] = load_insert_line[pipe];
      table_insert_present[pipe] = load_insert_present[pipe];
      table_insert_way[pipe] = load_insert_way[pipe];
    end
  end

  lsu_lookup_table u_table (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .match_line     (table_match_line),
    .match_hit      (table_hit),
    .match_present  (table_present),
    .match_way      (table_way),
    .insert_valid   (table_insert_valid),
    .insert_line    (table_insert_line),
    .insert_present (table_insert_present),
    .insert_way     (table_insert_way),
    .update_valid   (update_valid),
    .update_set     (update_set),
    .update_ways    (update_ways),
    .update_install (update_install),
    .update_line    (update_line),
    .update_way     (update_way)
  );

  // Tag write port and reset walk
  logic       parity_valid [3];
  logic [6:0] parity_set [3];
  logic [3:0] parity_ways [3];

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      parity_valid[pipe] = load_parity_valid[pipe];
      parity_set[pipe] = load_parity_set[pipe];
      parity_ways[pipe] = load_parity_ways[pipe];
    end
    parity_valid[2] = lookup_parity_valid;
    parity_set[2] = lookup_parity_set;
    parity_ways[2] = lookup_parity_ways;
  end

  lsu_tag_write u_tag_write (
    .clk              (clk),
    .reset_n          (reset_n),
    .invalidate_valid (invalidate_write_valid),
    .invalidate_set   (invalidate_write_set),
    .invalidate_ways  (invalidate_write_ways),
    .parity_valid     ({parity_valid[2], parity_valid[1], parity_valid[0]}),
    .parity_set       (parity_set),
    .parity_ways      (parity_ways),
    .victim_valid     (victim_valid),
    .victim_set       (victim_set),
    .victim_way       (victim_way),
    .victim_grant     (victim_grant),
    .install_valid    (install_valid),
    .install_line     (install_line),
    .install_way      (install_way),
    .install_inject   (install_inject),
    .install_grant    (install_grant),
    .write_enable     (tag_write_enable),
    .write_address    (tag_write_address),
    .write_data       (tag_write_data),
    .write_mask       (tag_write_mask),
    .event_valid      (event_valid),
    .event_set        (event_set),
    .event_install    (event_install),
    .update_valid     (update_valid),
    .update_set       (update_set),
    .update_ways      (update_ways),
    .update_install   (update_install),
    .update_line      (update_line),
    .update_way       (update_way),
    .tag_clear_done   (tag_clear_done)
  );

  // Count parity errors, one pulse a cycle
  logic [2:0] parity_pending;
  logic [2:0] parity_found;

  assign parity_found = 3'(load_parity_valid[0]) + 3'(load_parity_valid[1]) + 3'(lookup_parity_valid)
    + 3'(invalidate_parity);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_pending <= '0;
      tag_parity_error <= 1'b0;
    end else begin
      parity_pending <= parity_pending + parity_found - 3'(parity_pending != 3'd0);
      tag_parity_error <= parity_pending != 3'd0;
    end
  end

  // Load queue
  lsu_load_queue #(
    .LQ_DEPTH    (LQ_DEPTH),
    .INDEX_WIDTH (IndexWidth)
  ) u_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .request_valid     (request_valid),
    .request_addr      (request_addr),
    .request_size      (request_size),
    .request_id        (request_id),
    .ready             (load_ready),
    .store_stalled     (core_st_req_valid && !core_st_req_ready),
    .store_merged      (store_accept),
    .tag_clear_done    (tag_clear_done),
    .commit            (core_ld_commit),
    .flush             (core_ld_flush),
    .replay_valid      (core_ld_replay_valid),
    .replay_slot       (core_ld_replay_slot),
    .new_valid         (new_valid),
    .new_index         (new_index),
    .reentry_valid     (reentry_valid),
    .reentry_addr      (reentry_addr),
    .reentry_size      (reentry_size),
    .reentry_id        (reentry_id),
    .reentry_index     (reentry_index),
    .reentry_forced    (reentry_forced),
    .reentry_way       (reentry_way),
    .reentry_error     (reentry_error),
    .reentry_take      (reentry_take),
    .retry             (retry),
    .ready_hold        (ready_hold),
    .m_valid           (m_valid),
    .m_index           (m_index),
    .w_valid           (w_valid),
    .w_index           (w_index),
    .w_respond         (w_respond),
    .w_park            (w_park),
    .w_cause           (w_cause),
    .w_cause_index     (w_cause_index),
    .w_hold            (w_hold),
    .w_replay          (w_replay),
    .w_replay_if_older (w_replay_if_older),
    .buffer_valid      (buffer_valid),
    .miss_valid        (miss_valid),
    .miss_done         (miss_done),
    .miss_closed       (miss_closed),
    .miss_error        (miss_error),
    .miss_way          (miss_way),
    .miss_held         (miss_held),
    .invalidate_valid  (invalidate_effect),
    .invalidate_line   (invalidate_line),
    .older_outstanding (older_outstanding),
    .head              (queue_head)
  );

  // Miss registers and refill
  lsu_miss u_miss (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .tag_clear_done         (tag_clear_done),
    .flush                  (core_ld_flush),
    .request_valid          (miss_request),
    .request_line           (miss_line),
    .request_valid_ways     (miss_valid_ways),
    .request_match_valid    (miss_match_valid),
    .request_match_way      (miss_match_way),
    .wait_done              (miss_wait_done),
    .wait_free              (miss_wait_free),
    .wait_index             (miss_wait_index),
    .held                   (miss_held),
    .miss_valid             (miss_valid),
    .miss_done              (miss_done),
    .miss_closed            (miss_closed),
    .miss_error             (miss_error),
    .miss_way               (miss_way),
    .victim_valid           (victim_valid),
    .victim_set             (victim_set),
    .victim_way             (victim_way),
    .victim_grant           (victim_grant),
    .install_valid          (install_valid),
    .install_line           (install_line),
    .install_way            (install_way),
    .install_inject         (install_inject),
    .install_grant          (install_grant),
    .install_blocked        (invalidate_busy),
    .install_waiting        (install_waiting),
    .tag_inject_request     (tag_inject_request),
    .tag_inject_done        (tag_inject_done),
    .read_valid             (read_valid),
    .read_line              (read_line),
    .read_id                (read_id),
    .read_taken             (read_taken),
    .close_invalidate_valid (invalidate_effect),
    .close_invalidate_line  (invalidate_line),
    .close_write_valid      (close_write_valid),
    .close_write_line       (close_write_line),
    .l2_refill_valid        (l2_refill_valid),
    .l2_refill_ready        (l2_refill_ready),
    .l2_refill_id           (l2_refill_id),
    .l2_refill_beat         (l2_refill_beat),
    .l2_refill_data         (l2_refill_data),
    .l2_refill_error        (l2_refill_error),
    .refill_write_valid     (refill_write_valid),
    .refill_way             (refill_way),
    .refill_set             (refill_set),
    .refill_beat            (refill_beat),
    .refill_data            (refill_data),
    .refill_error           (refill_error)
  );

  // Invalidation
  lsu_invalidate u_invalidate (
    .clk             (clk),
    .reset_n         (reset_n),
    .tag_clear_done  (tag_clear_done),
    .install_waiting (install_waiting),
    .l2_inv_valid    (l2_inv_valid),
    .l2_inv_ready    (l2_inv_ready),
    .l2_inv_addr     (l2_inv_addr),
    .l2_inv_ack      (l2_inv_ack),
    .slot_request    (invalidate_slot_request),
    .slot_pipe       (invalidate_slot_pipe),
    .tag_read_data   (tag_read_data),
    .write_valid     (invalidate_write_valid),
    .write_set       (invalidate_write_set),
    .write_ways      (invalidate_write_ways),
    .effect_valid    (invalidate_effect),
    .effect_line     (invalidate_line),
    .parity_error    (invalidate_parity),
    .busy            (invalidate_busy)
  );

  // Store port
  lsu_store_port u_store_port (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .tag_clear_done       (tag_clear_done),
    .core_st_req_valid    (core_st_req_valid),
    .core_st_req_ready    (core_st_req_ready),
    .core_st_req_addr     (core_st_req_addr),
    .core_st_req_data     (core_st_req_data),
    .core_st_req_mask     (core_st_req_mask),
    .accept               (store_accept),
    .youngest_valid       (youngest_valid),
    .youngest_index       (youngest_index),
    .youngest_draining    (youngest_draining),
    .tail                 (buffer_tail),
    .free_count           (buffer_free),
    .s0_valid             (s0_valid),
    .s0_block             (s0_block),
    .s0_merge             (s0_merge),
    .s0_index             (s0_index),
    .s1_valid             (s1_valid),
    .s1_allocate          (s1_allocate),
    .s1_index             (s1_index),
    .s1_block             (s1_block),
    .s1_doubleword        (s1_doubleword),
    .s1_mask              (s1_mask),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_mask    (buffer_write_mask)
  );

  // Gathering buffer entries
  logic [33:0] load_block [2];
  logic [1:0]  load_doubleword [2];

  assign load_block[0] = a_addr[0][38:5];
  assign load_block[1] = a_addr[1][38:5];
  assign load_doubleword[0] = a_addr[0][4:3];
  assign load_doubleword[1] = a_addr[1][4:3];

  lsu_gather_buffer u_gather (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .s0_valid          (s0_valid),
    .s0_merge          (s0_merge),
    .s0_index          (s0_index),
    .s1_valid          (s1_valid),
    .s1_allocate       (s1_allocate),
    .s1_index          (s1_index),
    .s1_block          (s1_block),
    .s1_doubleword     (s1_doubleword),
    .s1_mask           (s1_mask),
    .youngest_valid    (youngest_valid),
    .youngest_index    (youngest_index),
    .youngest_draining (youngest_draining),
    .tail              (buffer_tail),
    .free_count        (buffer_free),
    .valid             (buffer_valid),
    .load_block        (load_block),
    .load_doubleword   (load_doubleword),
    .match             (buffer_match),
    .match_multiple    (buffer_multiple),
    .match_draining    (buffer_draining),
    .match_index       (buffer_index),
    .match_mask        (buffer_mask),
    .drain_ready       (drain_ready),
    .drain_start       (drain_start),
    .drain_index       (drain_index),
    .drain_block       (drain_block),
    .drain_mask        (drain_mask),
    .retire            (retire),
    .retire_index      (retire_index),
    .lookup_valid      (lookup_target),
    .lookup_line       (lookup_line),
    .lookup_issue      (lookup_issue),
    .lookup_done       (lookup_done),
    .lookup_hit        (lookup_hit),
    .lookup_way        (lookup_way),
    .lookup_restart    (lookup_restart),
    .entry_known       (entry_known),
    .entry_hit         (entry_hit),
    .entry_way         (entry_way),
    .update_valid      (update_valid),
    .update_set        (update_set),
    .update_ways       (update_ways),
    .update_install    (update_install),
    .update_tag        (update_line[32:7]),
    .update_way        (update_way)
  );

  // Store lookup
  lsu_store_lookup u_lookup (
    .clk             (clk),
    .reset_n         (reset_n),
    .target_valid    (lookup_target),
    .target_line     (lookup_line),
    .issue           (lookup_issue),
    .done            (lookup_done),
    .done_hit        (lookup_hit),
    .done_way        (lookup_way),
    .restart         (lookup_restart),
    .table_hit       (table_hit[2]),
    .table_present   (table_present[2]),
    .table_way       (table_way[2]),
    .slot_request    (lookup_slot_request),
    .slot_urgent     (lookup_slot_urgent),
    .slot_granted    (lookup_slot_granted),
    .slot_pipe       (lookup_slot_pipe),
    .tag_read_data   (tag_read_data),
    .update_valid    (update_valid),
    .update_set      (update_set),
    .insert_valid    (lookup_insert_valid),
    .insert_line     (lookup_insert_line),
    .insert_present  (lookup_insert_present),
    .insert_way      (lookup_insert_way),
    .parity_valid    (lookup_parity_valid),
    .parity_set      (lookup_parity_set),
    .parity_ways     (lookup_parity_ways)
  );

  // Drain
  lsu_drain u_drain (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .start_ready         (drain_ready),
    .start               (drain_start),
    .start_index         (drain_index),
    .start_block         (drain_block),
    .start_mask          (drain_mask),
    .buffer_read_enable  (buffer_read_enable[2]),
    .buffer_read_address (buffer_read_address[2]),
    .buffer_read_data    (buffer_read_data[2]),
    .entry_known         (entry_known),
    .entry_hit           (entry_hit),
    .entry_way           (entry_way),
    .update_valid        (update_valid),
    .update_set          (update_set),
    .bank_valid          (drain_bank_valid),
    .bank_urgent         (drain_bank_urgent),
    .bank_write          (drain_bank_write),
    .bank_way            (drain_bank_way),
    .bank_row            (drain_bank_row),
    .bank_data           (drain_bank_data),
    .bank_grant          (drain_bank_grant),
    .data_read_data      (data_read_data),
    .write_valid         (drain_write_valid),
    .write_block         (drain_write_block),
    .write_data          (drain_write_data),
    .write_mask          (drain_write_mask),
    .write_taken         (drain_write_taken),
    .write_accepted      (drain_write_accepted),
    .retire              (retire),
    .retire_index        (retire_index)
  );

  // L2 request channel
  lsu_l2_request u_request (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_line      (read_line),
    .read_id        (read_id),
    .read_taken     (read_taken),
    .write_valid    (drain_write_valid),
    .write_block    (drain_write_block),
    .write_data     (drain_write_data),
    .write_mask     (drain_write_mask),
    .write_taken    (drain_write_taken),
    .write_accepted (drain_write_accepted),
    .install_grant  (install_grant),
    .close_valid    (close_write_valid),
    .close_line     (close_write_line),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_data    (l2_req_data),
    .l2_req_mask    (l2_req_mask),
    .l2_write_ack   (l2_write_ack),
    .store_accept   (store_accept),
    .s0_valid       (s0_valid),
    .s1_valid       (s1_valid),
    .s1_allocate    (s1_allocate),
    .core_st_empty  (core_st_empty)
  );

endmodule
