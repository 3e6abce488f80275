// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 96;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  string chain_clock [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES:0] seen [CHAINS];

  lsu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .core_ld0_req_valid (1'b0),
    .core_ld0_req_addr  (39'd0),
    .core_ld0_req_size  (2'd0),
    .core_ld0_req_id    (4'd0),
    .core_ld1_req_valid (1'b0),
    .core_ld1_req_addr  (39'd0),
    .core_ld1_req_size  (2'd0),
    .core_ld1_req_id    (4'd0),
    .core_st_req_valid  (1'b0),
    .core_st_req_addr   (36'd0),
    .core_st_req_data   (64'd0),
    .core_st_req_mask   (8'd0),
    .core_ld_commit     (2'd0),
    .core_ld_flush      (1'b0),
    .l2_req_ready       (1'b0),
    .l2_refill_valid    (1'b0),
    .l2_refill_id       (2'd0),
    .l2_refill_beat     (1'b0),
    .l2_refill_data     (256'd0),
    .l2_refill_error    (1'b0),
    .l2_inv_valid       (1'b0),
    .l2_inv_addr        (33'd0),
    .l2_write_ack       (1'b0),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Both clocks run at the shift period of 10 ns
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // Read the chain record that the flow wrote at stitching
  task automatic read_chains(output int longest);
    string path;
    string line;
    string clock;
    string in_port;
    string out_port;
    int file;
    int index;
    int length;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      chain_clock[chain] = "none";
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan-shift: FAIL, no +chains=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-shift: FAIL, cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %s %s %d", index, clock, in_port, out_port, length) == 5
          && index >= 0 && index < CHAINS) begin
        chain_length[index] = length;
        chain_clock[index] = clock;
        if (length > longest) begin
          longest = length;
        end
      end
    end
    $fclose(file);
    $display("scan-shift: read %s, longest chain %0d flops", path, longest);
  endtask

  // Build each chain's stream: alternating bits, a lone one, a lone zero, then a sequence of the chain's own
  task automatic build_streams(input int cycles);
    logic [15:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 16) begin
          sent[chain][cycle] = cycle[0];
        end else if (cycle < 32) begin
          sent[chain][cycle] = (cycle == 24);
        end else if (cycle < 48) begin
          sent[chain][cycle] = (cycle != 40);
        end else begin
          sent[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Check that scan_out equals scan_in delayed by the length and inverted once per flop
  function automatic int mismatches(input int chain, input int length, input int inverted, input int cycles);
    int count;

    count = 0;
    for (int cycle = length; cycle <= cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  int longest;
  int cycles;
  int passed;
  int errors;
  int found;
  string parity;

  initial begin
    read_chains(longest);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: FAIL, %0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    build_streams(cycles);

    // Reset both domains in functional mode, then release them
    $display("scan-shift: reset");
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge clk);

    // Shift every chain at once, sampling scan_out before each new bit goes in
    scan_en = 1'b1;
    @(negedge clk);
    $display("scan-shift: shifting %0d cycles into %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < cycles) begin
          scan_in[chain] = sent[chain][cycle];
        end
      end
      if (cycle % 128 == 0 && cycle > 0) begin
        $display("scan-shift: cycle %0d of %0d", cycle, cycles);
      end
      if (cycle < cycles) begin
        @(negedge clk);
      end
    end

    // Judge each chain, and on a failure look for the length and inversion that the output does match
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $display("scan-shift: chain %0d FAIL, not in the chain record", chain);
        continue;
      end
      errors = mismatches(chain, chain_length[chain], chain_length[chain] % 2, cycles);
      if (errors == 0) begin
        passed++;
        $display("scan-shift: chain %0d on %s, %0d flops, %0d bits compared, pass",
                 chain, chain_clock[chain], chain_length[chain], cycles - chain_length[chain] + 1);
        continue;
      end
      found = 0;
      for (int length = 1; length <= cycles - MARGIN / 2 && !found; length++) begin
        for (int inverted = 0; inverted < 2 && !found; inverted++) begin
          if (mismatches(chain, length, inverted, cycles) == 0) begin
            found = 1;
            parity = "even";
            if (inverted) begin
              parity = "odd";
            end
            $display("scan-shift: chain %0d on %s, %0d flops, FAIL, %0d of %0d bits differ; the output matches %0d flops with %s inversions",
                     chain, chain_clock[chain], chain_length[chain], errors, cycles - chain_length[chain] + 1,
                     length, parity);
          end
        end
      end
      if (!found) begin
        $display("scan-shift: chain %0d on %s, %0d flops, FAIL, %0d of %0d bits differ; the output matches no chain length",
                 chain, chain_clock[chain], chain_length[chain], errors, cycles - chain_length[chain] + 1);
      end
    end

    $display("scan-shift: %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

endmodule
