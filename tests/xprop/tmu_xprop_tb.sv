// Unknown-state test of the unit's control outputs

module tmu_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.0667;
  localparam realtime APB_PERIOD = 5.0;
  localparam realtime RESET_TIME = 40.0;
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int CONTEXTS = 8;
  localparam int APB_TIMEOUT = 100;
  localparam int REPORTED_UNKNOWNS = 8;

  logic         clk;
  logic         rst_n;
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         post_valid;
  logic         post_ready;
  logic [127:0] post_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  tmu dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #0.3;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  bit released;
  int unknowns;
  int core_checks;
  int apb_checks;
  int headers;
  int posts;
  int results;
  int accesses;
  int errors_answered;
  int cycle;

  task automatic unknown(input string name, input logic value);
    if (unknowns < REPORTED_UNKNOWNS) begin
      $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
    end
    unknowns++;
  endtask

  // Sample every control output in the middle of its clock's cycle, from the release of the resets on.
  always @(negedge clk) begin
    if (released) begin
      core_checks++;
      if ($isunknown(hdr_ready)) begin
        unknown("hdr_ready", hdr_ready);
      end
      if ($isunknown(post_ready)) begin
        unknown("post_ready", post_ready);
      end
      if ($isunknown(res_valid)) begin
        unknown("res_valid", res_valid);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (released) begin
      apb_checks++;
      if ($isunknown(apb_pready)) begin
        unknown("apb_pready", apb_pready);
      end
      if ($isunknown(apb_pslverr)) begin
        unknown("apb_pslverr", apb_pslverr);
      end
    end
  end

  // request words on a few contexts, so that headers and posted receives meet
  function automatic logic [127:0] request_word(input bit post);
    logic [127:0] word;
    word = '0;
    word[15:0] = 16'(16'h0100 + $urandom_range(CONTEXTS - 1));
    word[35:16] = 20'($urandom_range(1));
    word[67:36] = 32'($urandom_range(1));
    word[115:68] = {$urandom, $urandom};
    if (post) begin
      word[116] = ($urandom_range(3) == 0);
      word[117] = ($urandom_range(3) == 0);
    end
    return word;
  endfunction

  // header and posted-receive sources that hold valid and data until the handshake
  always @(posedge clk) begin
    if (released) begin
      if (hdr_valid && hdr_ready) begin
        headers++;
      end
      if (post_valid && post_ready) begin
        posts++;
      end
      if (res_valid && res_ready) begin
        results++;
      end
      if (!hdr_valid || hdr_ready) begin
        hdr_valid <= #0.1 ($urandom_range(1) == 0);
        hdr_data <= #0.1 request_word(1'b0);
      end
      if (!post_valid || post_ready) begin
        post_valid <= #0.1 ($urandom_range(1) == 0);
        post_data <= #0.1 request_word(1'b1);
      end
      res_ready <= #0.1 ($urandom_range(3) != 0);
      cycle++;
    end
  end

  // one APB transfer, with a bound on its wait states
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= #0.1 1'b1;
    apb_penable <= #0.1 1'b0;
    apb_pwrite <= #0.1 write;
    apb_paddr <= #0.1 address;
    apb_pwdata <= #0.1 data;
    @(posedge apb_pclk);
    apb_penable <= #0.1 1'b1;
    for (int wait_state = 0; ; wait_state++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (wait_state == APB_TIMEOUT) begin
        $display("xprop: FAIL, no PREADY for 0x%03h", address);
        $fatal(1, "APB access without an answer");
      end
    end
    if (apb_pslverr === 1'b1) begin
      errors_answered++;
    end
    accesses++;
    apb_psel <= #0.1 1'b0;
    apb_penable <= #0.1 1'b0;
  endtask

  initial begin
    unknowns = 0;
    released = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    post_valid = 1'b0;
    post_data = '0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // both resets at twice their minimum, with the clocks running
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    $display("xprop: resets low for %0.1f ns", RESET_TIME);
    #(RESET_TIME);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);
  end

  // register traffic: sensor on, then reads and writes of every register and one unlisted address
  initial begin
    wait (released);
    apb_access(1'b1, 12'h004, 32'h0000_0001);
    while (cycle < TRAFFIC_CYCLES) begin
      apb_access(1'b0, 12'h000, 32'h0);
      apb_access(1'b0, 12'h008, 32'h0);
      apb_access(1'b0, 12'h104, 32'h0);
      apb_access(1'b0, 12'h10C, 32'h0);
      apb_access(1'b0, 12'h110, 32'h0);
      apb_access(1'b1, 12'h100, 32'h0000_0001);
      apb_access(1'b0, 12'h100, 32'h0);
      apb_access(1'b1, 12'h100, 32'h0000_0000);
      apb_access(1'b1, 12'h104, 32'h0000_0001);
      apb_access(1'b0, 12'h200, 32'h0);
    end
  end

  initial begin
    wait (released);
    while (cycle < TRAFFIC_CYCLES) begin
      @(posedge clk);
      if (cycle % 1000 == 0) begin
        $display("xprop: cycle %0d, %0d headers, %0d posted receives, %0d results, %0d APB accesses",
                 cycle, headers, posts, results, accesses);
      end
    end
    $display("xprop: %0d core and %0d APB samples, %0d unknown", core_checks, apb_checks, unknowns);
    $display("xprop: %0d headers, %0d posted receives, %0d results, %0d APB accesses (%0d with PSLVERR)",
             headers, posts, results, accesses, errors_answered);
    if (unknowns) begin
      $display("XPROP FAIL");
      $fatal(1, "%0d unknown control outputs", unknowns);
    end
    if (!headers || !posts || !results || errors_answered == accesses) begin
      $display("xprop: FAIL, the traffic did not pass through the unit");
      $display("XPROP FAIL");
      $fatal(1, "no traffic");
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
