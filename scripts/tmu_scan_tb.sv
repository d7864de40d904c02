// Scan shift test of the routed unit

module tmu_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam realtime PERIOD = 10.0;
  localparam int ALTERNATING_BITS = 128;
  localparam int PAIR_BITS = 128;
  localparam int MARGIN_BITS = 64;
  localparam int REPORTED_MISMATCHES = 8;

  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;
  logic scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        hdr_ready;
  wire        post_ready;
  wire        res_valid;
  wire [127:0] res_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  tmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_data(128'd0),
    .post_valid(1'b0),
    .post_ready(post_ready),
    .post_data(128'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both tester clocks at 100 MHz, in phase
  initial begin
    clk = 1'b0;
    apb_pclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      apb_pclk = ~apb_pclk;
    end
  end

  int length [CHAINS];
  int pattern_bits [CHAINS];
  bit pattern [CHAINS][$];
  logic seen [CHAINS][$];
  int cycles;
  int errors;
  int seed;

  // chain lengths and the seed of the random part
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan: FAIL, no length for chain %0d (+chain%0d=N)", chain, chain);
        $fatal(1, "missing chain length");
      end
    end
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
  end

  // Alternating bits, then pairs, then random bits, so that every stage holds both values and
  // a swapped or doubled link is seen.
  function automatic bit pattern_bit(input int index, inout int state);
    int value;
    if (index < ALTERNATING_BITS) begin
      return index[0];
    end
    if (index < ALTERNATING_BITS + PAIR_BITS) begin
      return index[1];
    end
    value = $random(state);
    return value[7];
  endfunction

  // Stage count that matches what was seen, with its polarity, for the report of a failing chain.
  function automatic string diagnosis(input int chain);
    for (int delay = length[chain] - 4; delay <= length[chain] + 4; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int index = 0; index < pattern_bits[chain] && match; index++) begin
          if (seen[chain][index + delay] !== (pattern[chain][index] ^ invert[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("the output follows the input after %0d stages%s", delay, invert ? ", inverted" : "");
        end
      end
    end
    return "the output follows the input at no length near it";
  endfunction

  initial begin
    int state;
    int expected_stage;
    logic expected;
    int mismatches [CHAINS];

    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #1;

    // pattern of each chain, long enough to pass every stage
    cycles = 0;
    state = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_bits[chain] = length[chain] + MARGIN_BITS;
      for (int index = 0; index < pattern_bits[chain]; index++) begin
        pattern[chain].push_back(pattern_bit(index, state));
      end
      if (length[chain] + pattern_bits[chain] > cycles) begin
        cycles = length[chain] + pattern_bits[chain];
      end
      $display("scan: chain %0d, %0d stages, %0d pattern bits", chain, length[chain], pattern_bits[chain]);
    end
    $display("scan: shifting %0d cycles at %0.1f ns", cycles, PERIOD);

    // Drive each bit at the falling edge and read scan_out there too, after the rising edge
    // has moved the chain by one stage.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = cycle < pattern_bits[chain] ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 2000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain].push_back(scan_out[chain]);
    end

    // Each stage is a scan flop with only an inverted output, so a chain of odd length
    // returns the pattern inverted.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      for (int index = 0; index < pattern_bits[chain]; index++) begin
        expected = pattern[chain][index] ^ length[chain][0];
        expected_stage = index + length[chain];
        if (seen[chain][expected_stage] !== expected) begin
          if (mismatches[chain] < REPORTED_MISMATCHES) begin
            $display("scan: chain %0d bit %0d: scan_out %b, expected %b", chain, index,
                     seen[chain][expected_stage], expected);
          end
          mismatches[chain]++;
        end
      end
      if (mismatches[chain]) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong, %s", chain, mismatches[chain],
                 pattern_bits[chain], diagnosis(chain));
        errors++;
      end else begin
        $display("scan: chain %0d pass, %0d bits through %0d stages", chain, pattern_bits[chain], length[chain]);
      end
    end

    if (errors) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d chains failed", errors);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
