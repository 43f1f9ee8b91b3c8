// Small buckets at full load: two-hit buckets against the result banks, split-heavy buckets against the splitter

`timescale 1ns / 1ps

module small_bucket_rate_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 20.0;
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] SPLIT_DROPS = 13'h050;
  localparam bit [12:0] CLUSTERS = 13'h058;
  localparam bit [12:0] SPLITS = 13'h05C;
  localparam bit [12:0] MAP_BASE = 13'h1000;
  localparam int FIRST_BUCKET = 1;
  localparam int BUCKETS = 400;
  localparam int FIRST_MEASURED = 100;
  localparam int LAST_MEASURED = 300;
  localparam int WORDS_PER_LINK = 4 * BUCKETS + 2;
  localparam int TOT = 12;
  localparam int CYCLE_LIMIT = 20000;
  localparam int APB_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [3:0]  hit_valid;
  logic [31:0] hit_data [4];
  logic [3:0]  hit_ready;
  logic        cluster_valid;
  logic [63:0] cluster_data;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [12:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  lomnica_clu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (),
    .hit0_valid    (hit_valid[0]),
    .hit0_data     (hit_data[0]),
    .hit0_ready    (hit_ready[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_data     (hit_data[1]),
    .hit1_ready    (hit_ready[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_data     (hit_data[2]),
    .hit2_ready    (hit_ready[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_data     (hit_data[3]),
    .hit3_ready    (hit_ready[3]),
    .cluster_valid (cluster_valid),
    .cluster_data  (cluster_data),
    .cluster_ready (1'b1),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  bit failed;

  function automatic void fail(string message);
    $display("SMALL BUCKET FAIL %s", message);
    failed = 1;
  endfunction

  // crystals four map rows apart, in column 10
  function automatic int crystal(int index);
    return 100 + index;
  endfunction

  function automatic int crystal_row(int index);
    return 8 + 4 * index;
  endfunction

  function automatic int crystal_region(int index);
    return 1 + index % 7;
  endfunction

  function automatic bit [31:0] hit_word(int crystal_number, int bucket, int fine, int tot);
    return {crystal_number[9:0], bucket[5:0], fine[7:0], tot[7:0]};
  endfunction

  function automatic bit [31:0] marker(int bucket);
    return {10'd0, bucket[5:0], 8'd255, 8'd0};
  endfunction

  function automatic bit [63:0] cluster_word(int bucket, int cluster_time, int index, int count, int energy,
                                             bit split);
    int row = crystal_row(index);
    return {bucket[5:0], cluster_time[9:0], row[5:0], row[5:0], 6'd10, 6'd10, count[5:0], energy[12:0],
            crystal_region(index)[2:0], split, 1'b0};
  endfunction

  // links
  // Every link offers its next word in every cycle until its list is done.
  bit [31:0] words [4][WORDS_PER_LINK];
  int        word_count [4];
  int        next_word [4];
  bit        sending;

  for (genvar n = 0; n < 4; n++) begin : g_link
    assign hit_valid[n] = sending && (next_word[n] < word_count[n]);
    assign hit_data[n] = hit_valid[n] ? words[n][next_word[n]] : 32'd0;

    always @(posedge clk) begin
      if (hit_valid[n] && hit_ready[n]) begin
        next_word[n] <= next_word[n] + 1;
      end
    end
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // longest hold of map port 0 by the splitter
  int map_hold;
  int longest_map_hold;

  always @(posedge clk) begin
    if (dut.split_map_enable) begin
      map_hold++;
      if (map_hold > longest_map_hold) begin
        longest_map_hold = map_hold;
      end
    end else begin
      map_hold = 0;
    end
  end

  // output
  // The window runs from the first cluster of bucket FIRST_MEASURED at the output to that of bucket
  // LAST_MEASURED, by when the bucket table has long been full and the links are held back.
  bit [63:0] expected [$];
  int        clusters_seen;
  int        clusters_per_bucket;
  int        measure_start;
  int        measure_end;

  always @(posedge clk) begin
    if (rst_n && cluster_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("cluster %h not expected", cluster_data));
      end else begin
        if (cluster_data !== expected[0]) begin
          fail($sformatf("cluster %0d is %h, expected %h", clusters_seen, cluster_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      if (clusters_seen == FIRST_MEASURED * clusters_per_bucket) begin
        measure_start = cycle;
      end
      if (clusters_seen == LAST_MEASURED * clusters_per_bucket) begin
        measure_end = cycle;
      end
      clusters_seen++;
    end
  end

  // APB
  task automatic apb_access(input bit write, input bit [12:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited = 0;

    @(posedge pclk);
    apb_sel <= 1;
    apb_enable <= 0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= wdata;
    @(posedge pclk);
    apb_enable <= 1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < APB_LIMIT);
    if (apb_ready !== 1'b1) begin
      fail($sformatf("APB access to %h hung", address));
    end else if (apb_slverr) begin
      fail($sformatf("APB access to %h answered with slverr", address));
    end
    rdata = apb_rdata;
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  task automatic expect_counter(string name, bit [12:0] address, int value);
    bit [31:0] data;

    apb_access(0, address, 0, data);
    if (data !== 32'(value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, value));
    end
  endtask

  // stream
  // (a): two single-hit clusters a bucket, one hit on link 0 and one on link 1, markers on links 2 and 3.
  // (b): four clusters of four hits, one on each link, at times 100, 120, 100 and 120, which fall in bins 4
  // and 7, so each cluster splits 2 + 2 at its empty bin 5.
  task automatic load_stream(bit splits);
    for (int n = 0; n < 4; n++) begin
      word_count[n] = 0;
      next_word[n] = 0;
    end
    expected.delete();
    for (int b = 0; b < BUCKETS; b++) begin
      int bucket = FIRST_BUCKET + b;
      for (int n = 0; n < 4; n++) begin
        if (splits) begin
          for (int k = 0; k < 4; k++) begin
            words[n][word_count[n]++] = hit_word(crystal(n), bucket % 64, 100 + 20 * (k % 2), TOT + k);
          end
        end else if (n < 2) begin
          words[n][word_count[n]++] = hit_word(crystal(n), bucket % 64, 100, TOT + n);
        end else begin
          words[n][word_count[n]++] = marker(bucket % 64);
        end
      end
      if (splits) begin
        for (int n = 0; n < 4; n++) begin
          expected.push_back(cluster_word(bucket, 100, n, 2, 2 * TOT + 2, 1'b1));
        end
        for (int n = 0; n < 4; n++) begin
          expected.push_back(cluster_word(bucket, 120, n, 2, 2 * TOT + 4, 1'b1));
        end
      end else begin
        expected.push_back(cluster_word(bucket, 100, 0, 1, TOT, 1'b0));
        expected.push_back(cluster_word(bucket, 100, 1, 1, TOT + 1, 1'b0));
      end
    end
    for (int n = 0; n < 4; n++) begin
      words[n][word_count[n]++] = marker((FIRST_BUCKET + BUCKETS) % 64);
      words[n][word_count[n]++] = marker((FIRST_BUCKET + BUCKETS + 1) % 64);
    end
  endtask

  // One phase from a clk reset: the stream, its rate over the middle and its clusters.
  task automatic run_phase(string name, bit splits, int hits_per_bucket, int limit_cycles);
    bit [31:0] data;
    int        start_cycle;
    int        window_cycles;
    real       rate;

    rst_n = 1'b0;
    sending = 1'b0;
    repeat (5) @(posedge clk);
    load_stream(splits);
    clusters_per_bucket = splits ? 8 : 2;
    measure_start = -1;
    measure_end = -1;
    longest_map_hold = 0;
    clusters_seen = 0;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    apb_access(1, CTRL, 32'h0000_00F1, data);
    sending = 1'b1;
    start_cycle = cycle;

    while ((next_word[0] < word_count[0] || expected.size() > 0) && (cycle - start_cycle < CYCLE_LIMIT)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    apb_access(1, CTRL, 32'h0000_00F0, data);

    if (expected.size() > 0) begin
      fail($sformatf("%s: %0d clusters missing after %0d cycles", name, expected.size(), cycle - start_cycle));
    end
    expect_counter({name, ": CLUSTERS"}, CLUSTERS, BUCKETS * clusters_per_bucket);
    expect_counter({name, ": SPLITS"}, SPLITS, splits ? 4 * BUCKETS : 0);
    expect_counter({name, ": SPLIT_DROPS"}, SPLIT_DROPS, 0);
    if (measure_start < 0 || measure_end < 0) begin
      fail($sformatf("%s: the measured window was not seen", name));
      return;
    end
    window_cycles = measure_end - measure_start;
    rate = real'((LAST_MEASURED - FIRST_MEASURED) * hits_per_bucket) / real'(window_cycles);
    $display("small bucket %s: %0d hits in %0d cycles over buckets %0d to %0d, %.4f hits a cycle, %0d clusters",
             name, (LAST_MEASURED - FIRST_MEASURED) * hits_per_bucket, window_cycles, FIRST_MEASURED,
             LAST_MEASURED, rate, clusters_seen);
    $display("small bucket %s: longest hold of map port 0 by the splitter %0d cycles", name, longest_map_hold);
    if (window_cycles > limit_cycles) begin
      fail($sformatf("%s: %0d cycles for buckets %0d to %0d, above %0d", name, window_cycles, FIRST_MEASURED,
                     LAST_MEASURED, limit_cycles));
    end
  endtask

  initial begin
    bit [31:0] data;

    repeat (10) @(posedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    for (int index = 0; index < 4; index++) begin
      apb_access(1, MAP_BASE + 13'(4 * crystal(index)),
                 {16'd0, 6'(crystal_row(index)), 6'd10, 3'(crystal_region(index)), 1'b0}, data);
    end

    // (a) h = 2, c = 2: ten cycles for four buckets
    run_phase("two singles", 1'b0, 2, (LAST_MEASURED - FIRST_MEASURED) * 10 / 4);
    // (b) h = 16 with four splits of four hits: twenty cycles a bucket
    run_phase("four splits", 1'b1, 16, (LAST_MEASURED - FIRST_MEASURED) * 20);

    if (!failed) begin
      $display("SMALL BUCKET PASS");
    end
    $finish;
  end

endmodule
