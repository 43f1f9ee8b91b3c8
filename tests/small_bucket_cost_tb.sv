// Small-bucket costs at full load: the bank turn of a bank of one cluster or of none, the splitter's cost of
// small splits, and the hold of a bank with one split

`timescale 1ns / 1ps

module small_bucket_cost_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 20.0;
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] WINDOW = 13'h004;
  localparam bit [12:0] SPLIT = 13'h008;
  localparam bit [12:0] DEAD_DROPS = 13'h048;
  localparam bit [12:0] SPLIT_DROPS = 13'h050;
  localparam bit [12:0] HITS = 13'h054;
  localparam bit [12:0] CLUSTERS = 13'h058;
  localparam bit [12:0] SPLITS = 13'h05C;
  localparam bit [12:0] MAP_BASE = 13'h1000;
  localparam int FIRST_BUCKET = 1;
  localparam int BUCKETS = 400;
  // the window: from the bucket at one third of the stream to the one at nine tenths
  localparam int FIRST_MEASURED = BUCKETS / 3;
  localparam int LAST_MEASURED = BUCKETS * 9 / 10;
  // the window of buckets without clusters, timed at the links over spans of DEAD_SPAN buckets
  localparam int DEAD_FIRST = 200;
  localparam int DEAD_LAST = 320;
  localparam int DEAD_SPAN = 40;
  localparam int MAX_WORDS = 8 * BUCKETS + 2;
  localparam int CRYSTAL = 100;
  localparam int DEAD_CRYSTAL = 101;
  localparam int FINE = 100;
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
    $display("SMALL BUCKET COST FAIL %s", message);
    failed = 1;
  endfunction

  // The map puts crystal n at row n / 32 and column n % 32, in region 0.
  function automatic int crystal_row(int crystal_number);
    return crystal_number / 32;
  endfunction

  function automatic int crystal_column(int crystal_number);
    return crystal_number % 32;
  endfunction

  function automatic bit [15:0] map_entry(int crystal_number, bit dead);
    return {6'(crystal_row(crystal_number)), 6'(crystal_column(crystal_number)), 3'd0, dead};
  endfunction

  function automatic bit [31:0] hit_word(int crystal_number, int bucket, int fine, int tot);
    return {crystal_number[9:0], bucket[5:0], fine[7:0], tot[7:0]};
  endfunction

  function automatic bit [31:0] marker(int bucket);
    return {10'd0, bucket[5:0], 8'd255, 8'd0};
  endfunction

  // a cluster on one crystal, with its time already rounded
  function automatic bit [63:0] cluster_word(int bucket, int cluster_time, int crystal_number, int count,
                                             int energy, bit split);
    int row = crystal_row(crystal_number);
    int column = crystal_column(crystal_number);
    return {bucket[5:0], cluster_time[9:0], row[5:0], row[5:0], column[5:0], column[5:0], count[5:0],
            energy[12:0], 3'd0, split, 1'b0};
  endfunction

  // The link of each hit comes from a generator of the bench's own, so that every simulator and seed gives the
  // same stream.
  int unsigned random_state;

  function automatic int random_link();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'(random_state >> 30);
  endfunction

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // links
  // Every link offers its next word in every cycle until its list is done. The cycle in which a link takes the
  // first hit of a bucket is kept, for buckets that give no cluster.
  bit [31:0] words [4][MAX_WORDS];
  int        word_bucket [4][MAX_WORDS];  // index of the bucket in the stream, -1 for a marker
  int        word_count [4];
  int        next_word [4];
  int        hit_taken [BUCKETS];
  bit        sending;

  for (genvar n = 0; n < 4; n++) begin : g_link
    assign hit_valid[n] = sending && (next_word[n] < word_count[n]);
    assign hit_data[n] = hit_valid[n] ? words[n][next_word[n]] : 32'd0;

    always @(posedge clk) begin
      if (hit_valid[n] && hit_ready[n]) begin
        if (word_bucket[n][next_word[n]] >= 0 && hit_taken[word_bucket[n][next_word[n]]] < 0) begin
          hit_taken[word_bucket[n][next_word[n]]] = cycle;
        end
        next_word[n] <= next_word[n] + 1;
      end
    end
  end

  // one bucket's hits, the same in every bucket but for the bucket field
  int hit_crystal [$];
  int hit_fine [$];
  int hit_tot [$];
  bit [63:0] bucket_clusters [$];  // with bucket field 0

  // output
  // Clusters are checked bucket by bucket as a multiset, since their order inside a bucket follows the order in
  // which the links' hits merge. Buckets must leave in order, each with all its clusters.
  bit [63:0] seen [$];
  int        buckets_done;
  int        clusters_seen;
  int        current_bucket;
  int        measure_start;
  int        measure_end;

  task automatic close_bucket();
    bit [63:0] missing [$];
    bit [63:0] left [$];
    left = seen;
    foreach (bucket_clusters[i]) begin
      bit [63:0] want = bucket_clusters[i] | {6'((FIRST_BUCKET + buckets_done) % 64), 58'd0};
      int found = -1;
      foreach (left[j]) begin
        if (found < 0 && left[j] === want) begin
          found = j;
        end
      end
      if (found < 0) begin
        missing.push_back(want);
      end else begin
        left.delete(found);
      end
    end
    foreach (missing[i]) begin
      fail($sformatf("bucket %0d: cluster %h missing", buckets_done, missing[i]));
    end
    foreach (left[i]) begin
      fail($sformatf("bucket %0d: cluster %h not expected", buckets_done, left[i]));
    end
    seen.delete();
    buckets_done++;
  endtask

  always @(posedge clk) begin
    int bucket;
    if (rst_n && cluster_valid) begin
      bucket = int'(cluster_data[63:58]);
      if (seen.size() > 0 && bucket != current_bucket) begin
        close_bucket();
      end
      if (seen.size() == 0) begin
        if (bucket != (FIRST_BUCKET + buckets_done) % 64) begin
          fail($sformatf("cluster %h of bucket %0d, expected bucket %0d", cluster_data, bucket,
                         (FIRST_BUCKET + buckets_done) % 64));
        end
        if (buckets_done == FIRST_MEASURED) begin
          measure_start = cycle;
        end
        if (buckets_done == LAST_MEASURED) begin
          measure_end = cycle;
        end
      end
      current_bucket = bucket;
      seen.push_back(cluster_data);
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

  // stream: BUCKETS copies of the bucket, each hit on a random link; a link without a hit in a bucket sends
  // that bucket's marker
  task automatic load_stream();
    for (int n = 0; n < 4; n++) begin
      word_count[n] = 0;
      next_word[n] = 0;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      int bucket = (FIRST_BUCKET + b) % 64;
      bit [3:0] used = '0;
      foreach (hit_crystal[i]) begin
        int link = random_link();
        word_bucket[link][word_count[link]] = b;
        words[link][word_count[link]++] = hit_word(hit_crystal[i], bucket, hit_fine[i], hit_tot[i]);
        used[link] = 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        if (!used[n]) begin
          word_bucket[n][word_count[n]] = -1;
          words[n][word_count[n]++] = marker(bucket);
        end
      end
      hit_taken[b] = -1;
    end
    for (int n = 0; n < 4; n++) begin
      word_bucket[n][word_count[n]] = -1;
      words[n][word_count[n]++] = marker((FIRST_BUCKET + BUCKETS) % 64);
      word_bucket[n][word_count[n]] = -1;
      words[n][word_count[n]++] = marker((FIRST_BUCKET + BUCKETS + 1) % 64);
    end
  endtask

  // One phase from a clk reset: the stream, its cost a bucket over the window and its clusters. The cost is
  // given in cycles for `per` buckets. Buckets with clusters are timed at the output. Buckets of dead hits give
  // none, so they are timed at the links, which the full bucket table holds back to the block's pace. The links
  // run ahead until about bucket 160, and a link takes a bucket's hit up to seven cycles before or after the
  // block's pace, so these are timed from the mean take cycle of buckets 200 to 239 to that of 320 to 359, 120
  // buckets apart, and the limit allows one bucket's cost over the mean pace as for the others.
  task automatic run_phase(string name, int cost, int per, int splits_per_bucket, bit dead = 1'b0);
    bit [31:0] data;
    int        start_cycle;
    int        window_cycles;
    int        limit_cycles;
    int        first;
    int        measured;
    real       rate;

    rst_n = 1'b0;
    sending = 1'b0;
    repeat (5) @(posedge clk);
    random_state = 32'd12345;
    load_stream();
    seen.delete();
    buckets_done = 0;
    clusters_seen = 0;
    measure_start = -1;
    measure_end = -1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    apb_access(1, WINDOW, 32'd30, data);
    apb_access(1, SPLIT, {13'd0, 3'd2, 6'd0, 10'd40}, data);
    apb_access(1, CTRL, 32'h0000_00F1, data);
    sending = 1'b1;
    start_cycle = cycle;

    while ((next_word[0] < word_count[0] || next_word[1] < word_count[1] || next_word[2] < word_count[2]
            || next_word[3] < word_count[3] || clusters_seen < BUCKETS * bucket_clusters.size())
           && (cycle - start_cycle < CYCLE_LIMIT)) begin
      @(posedge clk);
    end
    repeat (dead ? 2000 : 20) @(posedge clk);
    if (seen.size() > 0) begin
      close_bucket();
    end
    apb_access(1, CTRL, 32'h0000_00F0, data);

    if (!dead && buckets_done != BUCKETS) begin
      fail($sformatf("%s: %0d buckets of %0d left after %0d cycles", name, buckets_done, BUCKETS,
                     cycle - start_cycle));
    end
    first = dead ? DEAD_FIRST : FIRST_MEASURED;
    if (dead) begin
      int start_sum = 0;
      int end_sum = 0;
      for (int b = 0; b < DEAD_SPAN; b++) begin
        if (hit_taken[DEAD_FIRST + b] < 0 || hit_taken[DEAD_LAST + b] < 0) begin
          fail($sformatf("%s: the hit of bucket %0d or %0d was not taken", name, DEAD_FIRST + b, DEAD_LAST + b));
        end
        start_sum += hit_taken[DEAD_FIRST + b];
        end_sum += hit_taken[DEAD_LAST + b];
      end
      measure_start = start_sum / DEAD_SPAN;
      measure_end = end_sum / DEAD_SPAN;
    end
    expect_counter({name, ": HITS"}, HITS, BUCKETS * hit_crystal.size());
    expect_counter({name, ": DEAD_DROPS"}, DEAD_DROPS, dead ? BUCKETS * hit_crystal.size() : 0);
    expect_counter({name, ": CLUSTERS"}, CLUSTERS, BUCKETS * bucket_clusters.size());
    expect_counter({name, ": SPLITS"}, SPLITS, BUCKETS * splits_per_bucket);
    expect_counter({name, ": SPLIT_DROPS"}, SPLIT_DROPS, 0);
    if (measure_start < 0 || measure_end < 0) begin
      fail($sformatf("%s: the measured window was not seen", name));
      return;
    end
    window_cycles = measure_end - measure_start;
    measured = dead ? DEAD_LAST - DEAD_FIRST : LAST_MEASURED - first;
    limit_cycles = (measured * cost + per - 1) / per + (cost + per - 1) / per;
    rate = real'(measured * hit_crystal.size()) / real'(window_cycles);
    $display("small bucket cost %s: %0d cycles for buckets %0d to %0d, %.2f cycles for %0d, %.4f hits a cycle",
             name, window_cycles, first, first + measured, real'(window_cycles * per) / real'(measured), per, rate);
    if (window_cycles > limit_cycles) begin
      fail($sformatf("%s: %0d cycles for buckets %0d to %0d, above %0d", name, window_cycles, first,
                     first + measured, limit_cycles));
    end
  endtask

  task automatic add_hit(int crystal_number, int fine, int tot);
    hit_crystal.push_back(crystal_number);
    hit_fine.push_back(fine);
    hit_tot.push_back(tot);
  endtask

  task automatic clear_bucket();
    hit_crystal.delete();
    hit_fine.delete();
    hit_tot.delete();
    bucket_clusters.delete();
  endtask

  initial begin
    bit [31:0] data;

    repeat (10) @(posedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    for (int k = 0; k < 4; k++) begin
      apb_access(1, MAP_BASE + 13'(4 * (CRYSTAL + 128 * k)), {16'd0, map_entry(CRYSTAL + 128 * k, 1'b0)}, data);
    end
    apb_access(1, MAP_BASE + 13'(4 * DEAD_CRYSTAL), {16'd0, map_entry(DEAD_CRYSTAL, 1'b1)}, data);

    // (a) two hits on one crystal at the same time: h = 2, c = 1, max(4h, h + 6 + c) = 9 cycles for four buckets
    clear_bucket();
    add_hit(CRYSTAL, FINE, 20);
    add_hit(CRYSTAL, FINE, 21);
    bucket_clusters.push_back(cluster_word(0, FINE, CRYSTAL, 2, 41, 1'b0));
    run_phase("one cluster of two", 9, 4, 0);

    // (b) one hit: h = 1, c = 1, 8 cycles for four buckets
    clear_bucket();
    add_hit(CRYSTAL, FINE, 20);
    bucket_clusters.push_back(cluster_word(0, FINE, CRYSTAL, 1, 20, 1'b0));
    run_phase("one hit", 8, 4, 0);

    // (c) four clusters of two hits on crystals four rows apart, at t and t + 20: the offsets fall in bins 4 and
    // 7, so each splits 1 + 1; four cycles of scan and eight re-reads, 12 cycles a bucket
    clear_bucket();
    for (int k = 0; k < 4; k++) begin
      add_hit(CRYSTAL + 128 * k, FINE, 20 + 2 * k);
      add_hit(CRYSTAL + 128 * k, FINE + 20, 21 + 2 * k);
      bucket_clusters.push_back(cluster_word(0, FINE, CRYSTAL + 128 * k, 1, 20 + 2 * k, 1'b1));
      bucket_clusters.push_back(cluster_word(0, FINE + 20, CRYSTAL + 128 * k, 1, 21 + 2 * k, 1'b1));
    end
    run_phase("four 1 + 1 splits", 12, 1, 4);

    // (d) four clusters of three hits, at t, t + 1 and t + 20, which split 2 + 1: four cycles of scan and twelve
    // re-reads, 16 cycles a bucket
    clear_bucket();
    for (int k = 0; k < 4; k++) begin
      add_hit(CRYSTAL + 128 * k, FINE, 20 + 2 * k);
      add_hit(CRYSTAL + 128 * k, FINE + 1, 30 + 2 * k);
      add_hit(CRYSTAL + 128 * k, FINE + 20, 21 + 2 * k);
      bucket_clusters.push_back(cluster_word(0, FINE + 1, CRYSTAL + 128 * k, 2, 50 + 4 * k, 1'b1));
      bucket_clusters.push_back(cluster_word(0, FINE + 20, CRYSTAL + 128 * k, 1, 21 + 2 * k, 1'b1));
    end
    run_phase("four 2 + 1 splits", 16, 1, 4);

    // (e) one hit on a dead crystal: h = 1, c = 0, max(4h, h + 6 + c) = 7 cycles for four buckets
    clear_bucket();
    add_hit(DEAD_CRYSTAL, FINE, 20);
    run_phase("one dead hit", 7, 4, 0, 1'b1);

    // (f) one cluster of two hits at t and t + 20, which splits 1 + 1: the bank is held from one load to the next
    // for 11 cycles plus one flagged entry and its two hits, and the banks take alternate buckets, so 14 cycles
    // for two buckets
    clear_bucket();
    add_hit(CRYSTAL, FINE, 20);
    add_hit(CRYSTAL, FINE + 20, 21);
    bucket_clusters.push_back(cluster_word(0, FINE, CRYSTAL, 1, 20, 1'b1));
    bucket_clusters.push_back(cluster_word(0, FINE + 20, CRYSTAL, 1, 21, 1'b1));
    run_phase("one 1 + 1 split alone", 14, 2, 1);

    // (g) one cluster of eight hits, four at t and four at t + 20, which splits 4 + 4: 11 + 1 + 8 = 20 cycles for
    // two buckets, 0.80 hits a cycle
    clear_bucket();
    for (int i = 0; i < 4; i++) begin
      add_hit(CRYSTAL, FINE, 20 + i);
    end
    for (int i = 0; i < 4; i++) begin
      add_hit(CRYSTAL, FINE + 20, 30 + i);
    end
    bucket_clusters.push_back(cluster_word(0, FINE, CRYSTAL, 4, 86, 1'b1));
    bucket_clusters.push_back(cluster_word(0, FINE + 20, CRYSTAL, 4, 126, 1'b1));
    run_phase("one 4 + 4 split alone", 20, 2, 1);

    if (!failed) begin
      $display("SMALL BUCKET COST PASS");
    end
    $finish;
  end

endmodule
