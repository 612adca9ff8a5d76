`timescale 1ns/1ps

module afs_scanshift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 20000;
  localparam real PERIOD_NS = 10.0;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  afs_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pd_valid_i       (1'b0),
    .pd_ready_o       (),
    .pd_cell_i        (64'd0),
    .pd_row_start_i   (1'b0),
    .pd_row_end_i     (1'b0),
    .pd_frame_start_i (1'b0),
    .pd_frame_end_i   (1'b0),
    .af_valid_o       (),
    .af_ready_i       (1'b0),
    .af_result_o      (),
    .reg_req_i        (1'b0),
    .reg_write_i      (1'b0),
    .reg_addr_i       (14'd0),
    .reg_wdata_i      (32'd0),
    .reg_ack_o        (),
    .reg_rdata_o      (),
    .droop_alarm_o    (),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CHAIN TABLE
  // Lengths and polarities come from the trace of the netlist. A chain with
  // no trace keeps length 0 and cannot pass.
  int length [CHAINS];
  int polarity [CHAINS];
  int longest = 0;
  int cycles;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      polarity[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("polarity%0d=%%d", chain), value))
        polarity[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + MARGIN;
    if ($value$plusargs("cycles=%d", value))
      cycles = value;
  end

  // SHIFT
  // Every flop starts at X, so the first known bit at a chain's output also
  // measures its length.
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  initial begin
    int failures;
    int first_known;
    int matched;
    int inverted;
    int compared;
    logic flip;

    #0;
    if (cycles > MAX_CYCLES) begin
      $display("SCANSHIFT FAIL: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1);

    for (int step = 0; step < cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][step] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain][step] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(negedge clk);
    end

    // COMPARE
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known = -1;
      for (int step = cycles - 1; step >= 0; step--)
        if (observed[chain][step] === 1'b0 || observed[chain][step] === 1'b1)
          first_known = step;
      matched = 0;
      inverted = 0;
      compared = 0;
      flip = (polarity[chain] != 0);
      if (length[chain] > 0) begin
        for (int step = length[chain]; step < cycles; step++) begin
          compared++;
          if (observed[chain][step] === (pattern[chain][step - length[chain]] ^ flip))
            matched++;
          if (observed[chain][step] === (pattern[chain][step - length[chain]] ^ !flip))
            inverted++;
        end
      end
      if (length[chain] > 0 && first_known == length[chain] && matched == compared) begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through", chain, length[chain],
                 polarity[chain] ? "inverting" : "not inverting", compared);
      end else begin
        failures++;
        $display("SCANSHIFT FAIL chain %0d: traced %0d flops, first known output at cycle %0d, %0d of %0d bits match, %0d match inverted",
                 chain, length[chain], first_known, matched, compared, inverted);
      end
    end
    $display("%0d shift cycles, longest chain %0d flops", cycles, longest);
    if (failures == 0)
      $display("SCANSHIFT PASS");
    else
      $display("SCANSHIFT FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 10));
    $display("SCANSHIFT FAIL: watchdog");
    $finish;
  end

endmodule
