// Scan shift through every chain of a netlist of lomnica_clu

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD_NS = 25.0;

  logic        clk = 1'b1;
  logic        pclk = 1'b1;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic [3:0]  hit_ready;
  logic        cluster_valid;
  logic [63:0] cluster_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  lomnica_clu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hit0_valid    (1'b0),
    .hit0_data     (32'd0),
    .hit0_ready    (hit_ready[0]),
    .hit1_valid    (1'b0),
    .hit1_data     (32'd0),
    .hit1_ready    (hit_ready[1]),
    .hit2_valid    (1'b0),
    .hit2_data     (32'd0),
    .hit2_ready    (hit_ready[2]),
    .hit3_valid    (1'b0),
    .hit3_data     (32'd0),
    .hit3_ready    (hit_ready[3]),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .cluster_ready (1'b0),
    .apb_sel       (1'b0),
    .apb_enable    (1'b0),
    .apb_write     (1'b0),
    .apb_addr      (13'd0),
    .apb_wdata     (32'd0),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr)
  );

  // Both clocks run at the shift period and in phase, since no chain crosses between them. They start
  // high so that the first edge is a falling one, on which the first bit is driven.
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) pclk = ~pclk;

  // pattern
  // A walking 1 shows a length that is off by one, the 0011 run a flop that holds or inverts, and the
  // walking 0 a stuck-at-1 that the walking 1 could hide.
  bit pattern [$];

  function automatic void build_pattern();
    for (int i = 0; i < 8; i++) pattern.push_back(1'b0);
    pattern.push_back(1'b1);
    for (int i = 0; i < 8; i++) pattern.push_back(1'b0);
    for (int i = 0; i < 8; i++) begin
      pattern.push_back(1'b0);
      pattern.push_back(1'b0);
      pattern.push_back(1'b1);
      pattern.push_back(1'b1);
    end
    for (int i = 0; i < 8; i++) pattern.push_back(1'b1);
    pattern.push_back(1'b0);
    for (int i = 0; i < 8; i++) pattern.push_back(1'b1);
  endfunction

  // chain lengths
  // One line a chain, as the chain script writes it: chain number, scan flops, 1 if the chain inverts.
  int length [CHAINS];
  bit inverts [CHAINS];

  task automatic read_chains(string path);
    int file;
    int chain;
    int flops;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot read the chain file %s", path);
    for (int n = 0; n < CHAINS; n++) length[n] = -1;
    while ($fscanf(file, "%d %d %d\n", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN FAIL chain %0d in %s", chain, path);
      length[chain] = flops;
      inverts[chain] = inverted[0];
    end
    $fclose(file);
    for (int n = 0; n < CHAINS; n++) begin
      if (length[n] < 0) $fatal(1, "SCAN FAIL chain %0d is missing from %s", n, path);
      if (length[n] == 0) $fatal(1, "SCAN FAIL chain %0d has no scan flops", n);
    end
  endtask

  // shift and check
  // On each falling edge scan_out is sampled and the next pattern bit is driven. Bit k enters on rising
  // edge k and is seen at scan_out on falling edge k + length.
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycles;
  string chain_file;

  initial begin
    build_pattern();
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "SCAN FAIL no +chains=FILE");
    read_chains(chain_file);
    longest = 0;
    foreach (length[n]) if (length[n] > longest) longest = length[n];
    cycles = longest + pattern.size();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int n = 0; n < CHAINS; n++) begin
        int index;
        logic expected;
        index = cycle - length[n];
        if (index < 0 || index >= pattern.size()) continue;
        expected = pattern[index] ^ inverts[n];
        checked[n]++;
        if (scan_out[n] !== expected) begin
          errors[n]++;
          if (errors[n] <= 4) begin
            $error("SCAN FAIL chain %0d bit %0d: scan_out %b, expected %b", n, index, scan_out[n], expected);
          end
        end
      end
      for (int n = 0; n < CHAINS; n++) begin
        scan_in[n] = (cycle < pattern.size()) ? pattern[cycle] : 1'b0;
      end
    end

    for (int n = 0; n < CHAINS; n++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", n, length[n], checked[n], errors[n]);
    end
    for (int n = 0; n < CHAINS; n++) begin
      if (errors[n] != 0 || checked[n] != pattern.size()) begin
        $fatal(1, "SCAN FAIL");
      end
    end
    $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
