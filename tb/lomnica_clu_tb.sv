// Lomnica-CLU self-checking testbench, one run per +test name

module lomnica_clu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import clu_pkg::*;
  import clu_model_pkg::*;

  // register map
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] WINDOW = 13'h004;
  localparam bit [12:0] SPLIT = 13'h008;
  localparam bit [12:0] STATUS = 13'h00C;
  localparam bit [12:0] PEAK = 13'h010;
  localparam bit [12:0] FORMAT_ERRORS = 13'h020;
  localparam bit [12:0] SEQUENCE_ERRORS = 13'h030;
  localparam bit [12:0] STALE_WORDS = 13'h040;
  localparam bit [12:0] QUEUE_DROPS = 13'h044;
  localparam bit [12:0] DEAD_DROPS = 13'h048;
  localparam bit [12:0] CELL_DROPS = 13'h04C;
  localparam bit [12:0] SPLIT_DROPS = 13'h050;
  localparam bit [12:0] HITS = 13'h054;
  localparam bit [12:0] CLUSTERS = 13'h058;
  localparam bit [12:0] SPLITS = 13'h05C;
  localparam bit [12:0] ID = 13'h0FC;
  localparam bit [12:0] MAP_BASE = 13'h1000;

  localparam int REAL_RATE_PEAK_LIMIT = 32;
  localparam int REAL_RATE_GROWTH_LIMIT = 1;

  // ports
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  logic link_valid[LINKS] = '{default: 0};
  logic [31:0] link_data[LINKS] = '{default: '0};
  wire [LINKS-1:0] hit_ready;

  wire cluster_valid;
  wire [63:0] cluster_data;
  logic cluster_ready = 0;

  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [12:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  lomnica_clu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit0_valid(link_valid[0]),
    .hit0_data(link_data[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_valid(link_valid[1]),
    .hit1_data(link_data[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_valid(link_valid[2]),
    .hit2_data(link_data[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_valid(link_valid[3]),
    .hit3_data(link_data[3]),
    .hit3_ready(hit_ready[3]),
    .cluster_valid(cluster_valid),
    .cluster_data(cluster_data),
    .cluster_ready(cluster_ready),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // run state
  string test_name = "";
  int seed = 1;
  real period_ns = 12.5;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  bit known_check = 0;

  clu_model model;
  int window_setting = 30;
  int spread_setting = 40;
  int bin_shift_setting = 2;
  bit [3:0] link_enable_setting = 4'hF;
  bit [15:0] map_image[int];

  // link drivers
  bit [31:0] link_words[LINKS][$];
  int link_release[LINKS][$];
  bit links_running = 0;
  int link_gap_percent = 0;
  int pace = 0;
  int link_next[LINKS] = '{default: -1};
  longint traffic_origin = 0;
  longint words_taken[LINKS] = '{default: 0};
  longint hits_taken[LINKS] = '{default: 0};
  longint hits_measured[LINKS] = '{default: 0};
  longint measure_from = 0;
  longint measure_end = 0;
  longint last_take_cycle = 0;

  // cluster monitor
  int cluster_ready_percent = 100;
  bit held_valid = 0;
  bit [63:0] held_data = '0;
  longint clusters_seen = 0;
  longint last_cluster_cycle = 0;
  bit output_holds = 0;

  // APB
  bit apb_abort = 0;

  // random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // A run ends only at the end of the time step, so the caller may go on for a while and
  // the pass line checks the flag.
  bit failed = 0;
  string fail_note = "";

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d)%s", test_name, reason, cycle, fail_note);
    failed = 1;
    $finish;
  endfunction

  // With +then=test_mode the test-mode run follows the named one in the same simulation, because the
  // sign-off takes twelve runs at most. The first run's pass then only hands over.
  bit then_test_mode = 0;

  function automatic void pass();
    if (then_test_mode && !failed) begin
      then_test_mode = 0;
      return;
    end
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset so that its edges wander against clk
  initial begin
    #7.3;
    forever #20 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit)
      fail("watchdog");
  end

  // four-state check of the control outputs
  always @(posedge clk)
    if (known_check && $isunknown({hit_ready, cluster_valid}))
      fail($sformatf("control output unknown: hit_ready %b cluster_valid %b", hit_ready, cluster_valid));

  always @(posedge pclk)
    if (known_check && $isunknown({apb_ready, apb_slverr}))
      fail($sformatf("control output unknown: apb_ready %b apb_slverr %b", apb_ready, apb_slverr));

  // no transfer while the clk domain is in reset
  // The core samples rst_n through its two-flop synchroniser, so it is in reset from the second rising edge
  // that finds rst_n low.
  logic [1:0] reset_samples = 2'b11;

  always @(posedge clk) begin
    if (known_check && !rst_n && reset_samples == 2'b00 && (hit_ready != 0 || cluster_valid))
      fail($sformatf("port open during clk reset: hit_ready %b cluster_valid %b", hit_ready, cluster_valid));
    reset_samples <= {reset_samples[0], rst_n};
  end

  always @(posedge pclk)
    if (known_check && !presetn && apb_ready)
      fail("apb_ready high during pclk reset");

  // link drivers: a held word stays until taken, and a gap is only drawn between words
  for (genvar n = 0; n < LINKS; n++) begin : link_driver
    always @(posedge clk) begin
      bit holding;

      if (link_valid[n] && hit_ready[n]) begin
        words_taken[n]++;
        last_take_cycle = cycle;
        if (link_data[n][15:8] < 8'd250) begin
          hits_taken[n]++;
          if (measure_from != 0 && cycle >= measure_from && measure_end == 0)
            hits_measured[n]++;
        end
        if (link_words[n].size() > 0) begin
          void'(link_words[n].pop_front());
          void'(link_release[n].pop_front());
        end
        if (link_words[n].size() == 0 && measure_from != 0 && measure_end == 0)
          measure_end = cycle;
      end

      holding = link_valid[n] && !hit_ready[n] && link_words[n].size() > 0;
      if (holding || (links_running && link_words[n].size() > 0 && cycle - traffic_origin >= link_release[n][0] &&
                      random_below(100) >= link_gap_percent)) begin
        link_valid[n] <= 1;
        link_data[n] <= link_words[n][0];
      end else begin
        link_valid[n] <= 0;
      end
    end
  end

  // link drift
  // Each link's bucket is counted on from the six-bit field of its taken words, and the drift is the newest bucket
  // taken on any link less the oldest. The first drift past 31 goes on every later fail line.
  bit drift_watch = 0;
  longint drift_bucket[LINKS] = '{default: -1};
  longint drift_peak = 0;

  always @(posedge clk) begin
    bit [5:0] field;
    int lead;
    int trail;

    if (drift_watch && rst_n) begin
      lead = 0;
      trail = 0;
      for (int n = 0; n < LINKS; n++) begin
        if (link_valid[n] && hit_ready[n]) begin
          field = link_data[n][HIT_BUCKET_LSB +: 6];
          drift_bucket[n] = drift_bucket[n] < 0 ? longint'(field) : drift_bucket[n] + 6'(field - drift_bucket[n][5:0]);
        end
        if (drift_bucket[n] > drift_bucket[lead])
          lead = n;
        if (drift_bucket[n] < drift_bucket[trail])
          trail = n;
      end
      if (drift_bucket[trail] >= 0 && drift_bucket[lead] - drift_bucket[trail] > drift_peak) begin
        drift_peak = drift_bucket[lead] - drift_bucket[trail];
        if (drift_peak > 31 && fail_note == "")
          fail_note = $sformatf("\n  link %0d fell %0d buckets behind link %0d at cycle %0d (bucket %0d against %0d)",
                                trail, drift_peak, lead, cycle, drift_bucket[trail], drift_bucket[lead]);
      end
    end
  end

  task automatic watch_drift();
    drift_bucket = '{default: -1};
    drift_peak = 0;
    fail_note = "";
    drift_watch = 1;
  endtask

  // cluster monitor and scoreboard
  always @(posedge clk) begin
    if (rst_n && !test_mode) begin
      if (held_valid && !(cluster_valid && cluster_data == held_data))
        fail("cluster word dropped or changed while cluster_ready was low");
      if (cluster_valid && cluster_ready) begin
        clusters_seen++;
        last_cluster_cycle = cycle;
        if (model.clusters.size() == 0) begin
          fail($sformatf("unexpected cluster %s", clu_model::describe(cluster_data)));
        end else begin
          bit [63:0] expected;
          expected = model.clusters.pop_front();
          if (cluster_data !== expected)
            fail($sformatf("cluster %0d mismatch\n  got      %h %s\n  expected %h %s", clusters_seen,
                           cluster_data, clu_model::describe(cluster_data), expected,
                           clu_model::describe(expected)));
        end
      end
      held_valid = cluster_valid && !cluster_ready;
      held_data = cluster_data;
    end else begin
      held_valid = 0;
    end
    cluster_ready <= cluster_ready_percent >= 100 || random_below(100) < cluster_ready_percent;
  end

  // APB master: setup phase, then access phase until apb_ready
  task automatic apb_access(input bit write, input bit [12:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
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
      if (waited > 400)
        fail($sformatf("APB access to %h hung", address));
    end while (apb_ready !== 1'b1 && !apb_abort);
    rdata = apb_rdata;
    error = apb_slverr;
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  task automatic apb_write_register(input bit [12:0] address, input bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write to %h answered with slverr", address));
  endtask

  task automatic apb_read_register(input bit [12:0] address, output bit [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("APB read of %h answered with slverr", address));
  endtask

  task automatic apb_expect(input bit [12:0] address, input bit [31:0] expected, input string name);
    bit [31:0] data;
    apb_read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input bit [12:0] address);
    bit [31:0] data;
    bit error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error || (!write && data !== 0))
      fail($sformatf("access %0d to unmapped %h gave slverr %0d data %h", write, address, error, data));
  endtask

  // stimulus
  function automatic bit [31:0] hit_word(int crystal, int bucket, int fine, int tot);
    return {crystal[9:0], bucket[5:0], fine[7:0], tot[7:0]};
  endfunction

  function automatic void send_word(int link, bit [31:0] word);
    link_words[link].push_back(word);
    link_release[link].push_back(pace);
    model.push(link, word);
  endfunction

  function automatic void note_bucket(int link, int bucket);
    if (bucket + 1 > link_next[link])
      link_next[link] = bucket + 1;
  endfunction

  function automatic void send_hit(int link, int crystal, int bucket, int fine, int tot);
    send_word(link, hit_word(crystal, bucket, fine, tot));
    note_bucket(link, bucket);
  endfunction

  function automatic void send_marker(int link, int bucket);
    send_word(link, hit_word(link * 5, bucket, 255, link));
    note_bucket(link, bucket);
  endfunction

  // markers from each link's next bucket up to the given one
  function automatic void catch_up(bit [3:0] links, int last);
    for (int n = 0; n < LINKS; n++)
      if (links[n])
        for (int b = link_next[n] < 0 ? last : link_next[n]; b <= last; b++)
          send_marker(n, b);
  endfunction

  function automatic void send_markers(bit [3:0] links, int first, int last);
    for (int b = first; b <= last; b++)
      for (int n = 0; n < LINKS; n++)
        if (links[n])
          send_marker(n, b);
  endfunction

  // geometry: crystal ids are scattered over the map, rows and columns come from the map only
  function automatic int crystal_at(int row, int column);
    return ((row * 32 + column) * 37 + 11) % 1024;
  endfunction

  function automatic bit [15:0] map_entry(int row, int column, int region, bit dead);
    return {row[5:0], column[5:0], region[2:0], dead};
  endfunction

  // sixteen blocks of 8 x 8, each with a 3 x 3 patch of crystals in the map
  function automatic int patch_crystal(int block, int row_offset, int column_offset);
    return crystal_at(8 * (block / 4) + 2 + row_offset, 8 * (block % 4) + 2 + column_offset);
  endfunction

  function automatic void plan_patch_map(int dead_block);
    for (int block = 0; block < 16; block++)
      for (int k = 0; k < 9; k++) begin
        int row = 8 * (block / 4) + 2 + k / 3;
        int column = 8 * (block % 4) + 2 + k % 3;
        map_image[crystal_at(row, column)] = map_entry(row, column, block % 8, block == dead_block && k == 8);
      end
  endfunction

  function automatic void new_model();
    model = new();
    model.window = window_setting;
    model.spread = spread_setting;
    model.bin_shift = bin_shift_setting;
    model.link_enable = link_enable_setting;
    foreach (map_image[c])
      model.map[c] = map_image[c];
  endfunction

  typedef struct {
    int crystal;
    int fine;
    int tot;
  } planned_hit_t;

  // One bucket of showers: each shower sits in its own block, one in eight holds two pulses 14 apart,
  // which the gap rule splits whichever hit seeds it. Most showers cover 2 x 2 crystals, which any seed
  // reaches; one in four covers 3 x 3 and can leave as two touching clusters.
  function automatic void random_bucket(int bucket, int hit_count, int shower_limit, bit [3:0] links);
    planned_hit_t planned[$];
    int blocks[$];
    int counts[$];
    bit two_pulse[$];
    int showers;
    int spare;
    int enabled[$];
    bit [31:0] per_link[LINKS][$];

    for (int n = 0; n < LINKS; n++)
      if (links[n])
        enabled.push_back(n);

    if (hit_count > 0) begin
      showers = 1 + random_below(shower_limit < hit_count ? shower_limit : hit_count);
      while (blocks.size() < showers) begin
        int block = random_below(16);
        bit used = 0;
        foreach (blocks[i])
          if (blocks[i] == block)
            used = 1;
        if (!used)
          blocks.push_back(block);
      end
      spare = hit_count - showers;
      for (int s = 0; s < showers; s++) begin
        counts.push_back(1);
        two_pulse.push_back(0);
        if (random_below(8) == 0 && spare > 0) begin
          two_pulse[s] = 1;
          counts[s] = 2;
          spare--;
        end
      end
      while (spare > 0) begin
        counts[random_below(showers)]++;
        spare--;
      end
      for (int s = 0; s < showers; s++) begin
        int base_time = 30 + random_below(175);
        int row_offset = random_below(2);
        int column_offset = random_below(2);
        bit wide = random_below(4) == 0;
        for (int h = 0; h < counts[s]; h++) begin
          planned_hit_t hit;
          int pulse = two_pulse[s] ? (h < 2 ? h : random_below(2)) : 0;
          if (wide)
            hit.crystal = patch_crystal(blocks[s], random_below(3), random_below(3));
          else
            hit.crystal = patch_crystal(blocks[s], row_offset + random_below(2), column_offset + random_below(2));
          hit.fine = two_pulse[s] ? base_time + 14 * pulse + random_below(4) : base_time + random_below(5);
          hit.tot = 1 + random_below(255);
          planned.insert(random_below(planned.size() + 1), hit);
        end
      end
    end

    foreach (planned[i])
      per_link[enabled[random_below(enabled.size())]].push_back(
          hit_word(planned[i].crystal, bucket, planned[i].fine, planned[i].tot));
    foreach (enabled[i]) begin
      int n = enabled[i];
      if (per_link[n].size() == 0)
        send_marker(n, bucket);
      else
        for (int k = 0; k < per_link[n].size(); k++)
          send_word(n, per_link[n][k]);
      note_bucket(n, bucket);
    end
  endfunction

  // 8 to 32 hits, 16 on average
  function automatic int busy_hit_count();
    int first = random_below(25);
    int second = random_below(25);
    return 8 + (first < second ? first : second);
  endfunction

  // core bring-up: map, settings, enable
  task automatic reset_both();
    known_check = 0;
    rst_n = 0;
    presetn = 0;
    #103.7;
    presetn = 1;
    #31.1;
    rst_n = 1;
    known_check = 1;

    // the bridge answers with slverr until the core's ready flag has crossed to pclk
    repeat (6) @(posedge pclk);
  endtask

  task automatic load_map();
    foreach (map_image[c])
      apb_write_register(MAP_BASE + 13'(4 * c), 32'(map_image[c]));
  endtask

  task automatic start_core();
    load_map();
    if (window_setting != 30)
      apb_write_register(WINDOW, window_setting);
    if (spread_setting != 40 || bin_shift_setting != 2)
      apb_write_register(SPLIT, {13'd0, 3'(bin_shift_setting), 6'd0, 10'(spread_setting)});
    apb_write_register(CTRL, {24'd0, link_enable_setting, 3'd0, 1'b1});
  endtask

  task automatic start_links();
    @(posedge clk);
    traffic_origin = cycle;
    last_take_cycle = cycle;
    links_running = 1;
  endtask

  task automatic wait_links_empty();
    bit empty;
    do begin
      @(posedge clk);
      empty = 1;
      for (int n = 0; n < LINKS; n++)
        if (link_words[n].size() != 0)
          empty = 0;
    end while (!empty);
  endtask

  task automatic wait_clusters_done(int idle_cycles);
    while (model.clusters.size() != 0)
      @(posedge clk);
    repeat (idle_cycles) @(posedge clk);
  endtask

  // Like wait_links_empty, but no word taken on any link for 1000 cycles is a hang, reported with the state of
  // the links.
  task automatic drain_links();
    bit [31:0] status;
    bit [31:0] stale;
    bit [31:0] sequence_errors[LINKS];

    while (link_words[0].size() + link_words[1].size() + link_words[2].size() + link_words[3].size() > 0) begin
      @(posedge clk);
      if (cycle - last_take_cycle > 1000) begin
        apb_read_register(STATUS, status);
        apb_read_register(STALE_WORDS, stale);
        for (int n = 0; n < LINKS; n++)
          apb_read_register(SEQUENCE_ERRORS + 13'(4 * n), sequence_errors[n]);
        $display("%s: STATUS link_lost %b link_silent %b buckets_used %0d, STALE_WORDS %0d", test_name, status[7:4],
                 status[3:0], status[14:8], stale);
        $display("%s: SEQUENCE_ERRORS %0d %0d %0d %0d", test_name, sequence_errors[0], sequence_errors[1],
                 sequence_errors[2], sequence_errors[3]);
        fail({$sformatf("merge hangs: no word taken since cycle %0d, with %0d %0d %0d %0d words left on the links, ",
                        last_take_cycle, link_words[0].size(), link_words[1].size(), link_words[2].size(),
                        link_words[3].size()),
              $sformatf("which last took buckets %0d %0d %0d %0d, %0d clusters of %0d out", drift_bucket[0],
                        drift_bucket[1], drift_bucket[2], drift_bucket[3], clusters_seen,
                        clusters_seen + model.clusters.size())});
      end
    end
  endtask

  task automatic expect_counter(bit [12:0] address, int expected, string name);
    apb_expect(address, expected > 32'hFFFF ? 32'hFFFF : expected, name);
  endtask

  task automatic check_counters();
    for (int n = 0; n < LINKS; n++) begin
      expect_counter(FORMAT_ERRORS + 13'(4 * n), model.format_errors[n], $sformatf("FORMAT_ERRORS %0d", n));
      expect_counter(SEQUENCE_ERRORS + 13'(4 * n), model.sequence_errors[n], $sformatf("SEQUENCE_ERRORS %0d", n));
    end
    expect_counter(STALE_WORDS, model.stale_words, "STALE_WORDS");
    expect_counter(QUEUE_DROPS, model.queue_drops, "QUEUE_DROPS");
    expect_counter(DEAD_DROPS, model.dead_drops, "DEAD_DROPS");
    expect_counter(CELL_DROPS, model.cell_drops, "CELL_DROPS");
    expect_counter(SPLIT_DROPS, model.split_drops, "SPLIT_DROPS");
    expect_counter(HITS, model.hits, "HITS");
    expect_counter(CLUSTERS, model.cluster_total, "CLUSTERS");
    expect_counter(SPLITS, model.splits, "SPLITS");
    if (model.anomalies != 0)
      fail("stimulus sent a late hit after its previous bucket closed");
  endtask

  task automatic finish_phase();
    wait_links_empty();
    wait_clusters_done(300);
    check_counters();
    $display("%s: %0d clusters checked, %0d hits taken", test_name, clusters_seen,
             hits_taken[0] + hits_taken[1] + hits_taken[2] + hits_taken[3]);
  endtask

  task automatic finish_run();
    finish_phase();
    pass();
  endtask

  // A run may hold a second phase, which starts from the settings that a run starts with.
  task automatic next_phase(longint cycles);
    watchdog_limit = cycle + cycles;
    links_running = 0;
    window_setting = 30;
    spread_setting = 40;
    bin_shift_setting = 2;
    link_enable_setting = 4'hF;
    link_gap_percent = 0;
    cluster_ready_percent = 100;
    pace = 0;
    map_image.delete();
    for (int n = 0; n < LINKS; n++) begin
      words_taken[n] = 0;
      hits_taken[n] = 0;
      hits_measured[n] = 0;
    end
    measure_from = 0;
    measure_end = 0;
    clusters_seen = 0;
  endtask

  // runs

  task automatic run_workload();
    int buckets = 1400;
    longint window_cycles;
    longint measured;
    int touching = 0;
    bit [63:0] expected[$];

    watchdog_limit = 80000;
    plan_patch_map(5);
    new_model();
    for (int b = 0; b < buckets; b++)
      random_bucket(b, busy_hit_count(), CELLS_PER_ROW, 4'hF);
    send_markers(4'hF, buckets, buckets + 1);
    model.advance();

    // touching pairs: first-match cells leave one shower as two clusters
    expected = model.clusters;
    foreach (expected[i])
      for (int j = i + 1; j < expected.size() && expected[j][63:58] == expected[i][63:58]; j++)
        if (!(expected[i][1] && expected[j][1]) &&
            expected[j][47:42] <= expected[i][41:36] + 1 && expected[i][47:42] <= expected[j][41:36] + 1 &&
            expected[j][35:30] <= expected[i][29:24] + 1 && expected[i][35:30] <= expected[j][29:24] + 1)
          touching++;

    reset_both();
    start_core();
    start_links();
    measure_from = traffic_origin + 4000;
    wait_links_empty();
    wait_clusters_done(300);

    window_cycles = measure_end - measure_from + 1;
    measured = hits_measured[0] + hits_measured[1] + hits_measured[2] + hits_measured[3];
    if (window_cycles < 16000)
      fail($sformatf("measurement window of %0d cycles is too short", window_cycles));
    $display("workload: %0d hits in %0d cycles from cycle 4000, %0d clusters, %0d splits, %0d touching pairs",
             measured, window_cycles, model.cluster_total, model.splits, touching);
    $display("FIGURE hits_per_cycle %.4f", real'(measured) / real'(window_cycles));
    $display("FIGURE cycles %0d", last_cluster_cycle - traffic_origin);
    check_counters();
    pass();
  endtask

  task automatic run_real_rate();
    int buckets = 1800;
    int peak_seen = 0;
    int sum_middle = 0;
    int samples_middle = 0;
    int sum_last = 0;
    int samples_last = 0;
    int words_at_start;
    int remaining;
    bit [31:0] data;

    watchdog_limit = 20000;
    plan_patch_map(-1);
    new_model();
    // seven buckets in ten are empty, the others hold 1 to 8 hits, 2.5 on average
    for (int b = 0; b < buckets; b++) begin
      int count = 0;
      if (random_below(10) >= 7) begin
        int first = random_below(8);
        int second = random_below(8);
        int third = random_below(8);
        count = 1 + (first < second ? (first < third ? first : third) : (second < third ? second : third));
      end
      pace = 2 * b;
      random_bucket(b, count, 4, 4'hF);
    end
    pace = 2 * buckets;
    send_markers(4'hF, buckets, buckets + 1);
    model.advance();

    reset_both();
    start_core();
    start_links();
    // The first third warms the queue up. Growth is judged on the mean occupancy of the last third
    // against the middle one, since a slow climb hides under a peak.
    words_at_start = link_words[0].size();
    while (link_words[0].size() > 0) begin
      apb_read_register(STATUS, data);
      remaining = link_words[0].size();
      if (remaining <= words_at_start / 3) begin
        sum_last += data[14:8];
        samples_last++;
      end
      else if (remaining <= 2 * words_at_start / 3) begin
        sum_middle += data[14:8];
        samples_middle++;
      end
      if (data[14:8] > peak_seen)
        peak_seen = data[14:8];
    end
    if (samples_middle == 0 || samples_last == 0)
      fail("real_rate: no occupancy samples in the middle or last third");
    $display("real_rate: mean occupancy %.2f in the middle third, %.2f in the last",
             real'(sum_middle) / samples_middle, real'(sum_last) / samples_last);
    if (sum_last * samples_middle > (sum_middle + REAL_RATE_GROWTH_LIMIT * samples_middle) * samples_last)
      fail($sformatf("occupancy grows: mean %.2f in the last third against %.2f in the middle",
                     real'(sum_last) / samples_last, real'(sum_middle) / samples_middle));
    wait_clusters_done(100);
    apb_read_register(PEAK, data);
    $display("real_rate: PEAK %0d, highest STATUS sample %0d, %0d cycles for %0d buckets", data[6:0], peak_seen,
             last_take_cycle - traffic_origin, buckets);
    $display("FIGURE peak_buckets %0d", data[6:0]);
    if (data[6:0] < peak_seen || data[6:0] == 0)
      fail($sformatf("PEAK %0d below the sampled occupancy %0d", data[6:0], peak_seen));
    if (data[6:0] > REAL_RATE_PEAK_LIMIT)
      fail($sformatf("occupancy reached %0d buckets, limit %0d", data[6:0], REAL_RATE_PEAK_LIMIT));
    if (last_take_cycle - traffic_origin > 2 * buckets + 40)
      fail("links fell behind the bucket rate");
    apb_read_register(STATUS, data);
    apb_write_register(PEAK, 0);
    apb_expect(PEAK, data[14:8], "PEAK after clear");
    check_counters();
  endtask

  task automatic run_stalls();
    watchdog_limit = 60000;
    window_setting = 36;
    bin_shift_setting = 3;
    spread_setting = 30;
    plan_patch_map(9);
    new_model();
    for (int b = 0; b < 70; b++)
      random_bucket(b + 50, random_below(3) == 0 ? 0 : busy_hit_count() / 2, CELLS_PER_ROW, 4'hF);
    send_markers(4'hF, 120, 121);
    model.advance();

    reset_both();
    start_core();
    link_gap_percent = 30;
    cluster_ready_percent = 40;
    start_links();
    finish_phase();
  endtask

  task automatic run_apb();
    bit [31:0] data;
    bit [12:0] unmapped[9] = '{13'h014, 13'h018, 13'h01C, 13'h060, 13'h080, 13'h0F8, 13'h100, 13'h7FC, 13'hFFC};

    watchdog_limit = 30000;
    map_image[crystal_at(4, 4)] = map_entry(4, 4, 1, 0);
    map_image[crystal_at(4, 5)] = map_entry(4, 5, 2, 0);
    map_image[crystal_at(20, 9)] = map_entry(20, 9, 3, 1);
    new_model();

    // first with the reset synchronisers bypassed, as in scan
    test_mode = 1;
    reset_both();
    test_mode = 0;
    reset_both();

    // reset values
    repeat (300) @(posedge clk);
    apb_expect(CTRL, 32'h0000_00F0, "CTRL");
    apb_expect(WINDOW, 32'd30, "WINDOW");
    apb_expect(SPLIT, 32'h0002_0028, "SPLIT");
    apb_expect(STATUS, 32'h0000_000F, "STATUS");
    apb_expect(PEAK, 0, "PEAK");
    for (int n = 0; n < LINKS; n++) begin
      apb_expect(FORMAT_ERRORS + 13'(4 * n), 0, "FORMAT_ERRORS");
      apb_expect(SEQUENCE_ERRORS + 13'(4 * n), 0, "SEQUENCE_ERRORS");
    end
    for (bit [12:0] address = STALE_WORDS; address <= SPLITS; address += 4)
      apb_expect(address, 0, "counter");
    apb_expect(ID, 32'h4C43_0100 + CELLS_PER_ROW, "ID");
    apb_expect(ID | 13'h3, 32'h4C43_0100 + CELLS_PER_ROW, "ID with address bits 1:0 set");

    // read and write
    apb_write_register(CTRL, 32'hFFFF_FF5E);
    apb_expect(CTRL, 32'h0000_0050, "CTRL");
    apb_write_register(WINDOW, 32'hFFFF_FFA5);
    apb_expect(WINDOW, 32'h0000_00A5, "WINDOW");
    apb_write_register(SPLIT, 32'hFFFF_FFFF);
    apb_expect(SPLIT, 32'h0007_03FF, "SPLIT");
    apb_write_register(SPLIT, 32'h0005_0155);
    apb_expect(SPLIT, 32'h0005_0155, "SPLIT");
    apb_write_register(STATUS, 32'hFFFF_FFFF);
    apb_write_register(ID, 32'h0);
    apb_expect(ID, 32'h4C43_0100 + CELLS_PER_ROW, "ID after write");
    apb_expect(STATUS, 32'h0000_000F, "STATUS after write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i]);
      apb_expect_error(1, unmapped[i]);
    end
    apb_expect(WINDOW, 32'h0000_00A5, "WINDOW after unmapped writes");

    // map write and read, upper bits read 0
    apb_write_register(MAP_BASE, 32'hFFFF_1234);
    apb_write_register(MAP_BASE + 13'h0FFC, 32'h0000_ABCD);
    apb_write_register(MAP_BASE + 13'h0555, 32'h0000_5A5A);
    apb_expect(MAP_BASE, 32'h0000_1234, "MAP 0");
    apb_expect(MAP_BASE + 13'h0FFC, 32'h0000_ABCD, "MAP 1023");
    apb_expect(MAP_BASE + 13'h0554, 32'h0000_5A5A, "MAP 341");
    load_map();
    foreach (map_image[c])
      apb_expect(MAP_BASE + 13'(4 * c), map_image[c], "MAP");

    // a little traffic for the counters: format and sequence errors, a dead hit, two clusters
    apb_write_register(WINDOW, 30);
    apb_write_register(SPLIT, 32'h0002_0028);
    apb_write_register(CTRL, 32'h0000_00F1);
    send_hit(0, crystal_at(4, 4), 3, 100, 7);
    send_word(0, hit_word(crystal_at(4, 4), 3, 250, 7));
    send_word(0, hit_word(crystal_at(4, 4), 3, 254, 7));
    send_hit(1, crystal_at(4, 5), 3, 102, 9);
    send_hit(1, crystal_at(20, 9), 3, 102, 9);
    send_marker(1, 9);
    send_marker(2, 3);
    send_marker(3, 3);
    send_hit(2, crystal_at(4, 4), 4, 40, 1);
    send_markers(4'b1011, 4, 4);
    send_markers(4'hF, 5, 6);
    model.advance();
    start_links();
    wait_links_empty();
    apb_read_register(STATUS, data);
    if (data[3:0] != 0)
      fail($sformatf("STATUS.link_silent %b right after traffic", data[3:0]));
    wait_clusters_done(100);
    check_counters();
    apb_read_register(PEAK, data);
    if (data[6:0] < 2)
      fail($sformatf("PEAK %0d after traffic", data[6:0]));

    // a write of any value clears a counter
    apb_write_register(FORMAT_ERRORS, 32'h1234);
    apb_write_register(SEQUENCE_ERRORS + 13'h4, 0);
    apb_write_register(HITS, 32'hFFFF_FFFF);
    apb_write_register(CLUSTERS, 1);
    apb_write_register(DEAD_DROPS, 1);
    apb_expect(FORMAT_ERRORS, 0, "FORMAT_ERRORS 0 after clear");
    apb_expect(SEQUENCE_ERRORS + 13'h4, 0, "SEQUENCE_ERRORS 1 after clear");
    apb_expect(HITS, 0, "HITS after clear");
    apb_expect(CLUSTERS, 0, "CLUSTERS after clear");
    apb_expect(DEAD_DROPS, 0, "DEAD_DROPS after clear");
    apb_write_register(PEAK, 0);
    apb_read_register(STATUS, data);
    apb_expect(PEAK, data[14:8], "PEAK after clear");

    // link_silent comes back after 256 quiet cycles, whatever the enables
    apb_write_register(CTRL, 32'h0000_0000);
    repeat (300) @(posedge clk);
    apb_expect(STATUS, {17'd0, 7'(data[14:8]), 8'h0F}, "STATUS after 300 quiet cycles");
    pass();
  endtask

  // clusters of one bucket with the bucket field cleared, for comparing two orders
  function automatic void same_clusters(bit [63:0] clusters[$], int first, int second);
    bit [63:0] one[$];
    bit [63:0] other[$];
    foreach (clusters[i]) begin
      if (clusters[i][63:58] == 6'(first))
        one.push_back(clusters[i] & 64'h03FF_FFFF_FFFF_FFFF);
      if (clusters[i][63:58] == 6'(second))
        other.push_back(clusters[i] & 64'h03FF_FFFF_FFFF_FFFF);
    end
    if (one.size() == 0 || one != other)
      fail($sformatf("model gives different clusters for buckets %0d and %0d", first, second));
  endfunction

  task automatic run_late_hits();
    int shower[3];

    watchdog_limit = 30000;
    bin_shift_setting = 5;
    for (int k = 0; k < 8; k++)
      map_image[crystal_at(10, 10 + k)] = map_entry(10, 10 + k, 4, 0);
    for (int k = 0; k < 3; k++)
      map_image[crystal_at(11, 10 + k)] = map_entry(11, 10 + k, 5, 0);
    shower[0] = crystal_at(10, 5);
    shower[1] = crystal_at(10, 7);
    shower[2] = crystal_at(10, 6);
    map_image[shower[0]] = map_entry(10, 5, 6, 0);
    map_image[shower[1]] = map_entry(10, 7, 6, 0);
    map_image[shower[2]] = map_entry(10, 6, 6, 0);
    new_model();

    // Link 3 starts two buckets ahead of the others. Its marker of 7 meets link 2's first hit of 8 and is
    // dropped, so the distributor goes from bucket 6 straight to 8 and must open 7 on the way.
    send_hit(3, crystal_at(11, 12), 6, 100, 25);
    send_marker(3, 7);

    // marker and hit of bucket 9 on different links, the hit is late for bucket 8
    send_hit(2, crystal_at(10, 10), 8, 247, 20);
    catch_up(4'b1011, 8);
    send_marker(0, 9);
    send_hit(1, crystal_at(10, 11), 9, 3, 21);
    catch_up(4'b1100, 9);

    // latest of bucket 12 is 235, hits 5, 12, 20 and 28 of bucket 13, then the same in reverse order
    for (int order = 0; order < 2; order++) begin
      int base = 12 + 4 * order;
      int times[4] = '{5, 12, 20, 28};
      catch_up(4'hF, base - 1);
      send_hit(3, crystal_at(11, 11), base, 235, 30);
      catch_up(4'b0111, base);
      for (int i = 0; i < 4; i++) begin
        int k = order == 0 ? i : 3 - i;
        send_hit(k % 2, crystal_at(11, 10 + (k % 3)), base + 1, times[k], 10 + k);
      end
      catch_up(4'b1100, base + 1);
    end

    // a shower across a bucket edge, spread over the links, then on the links in the other order
    for (int order = 0; order < 2; order++) begin
      int base = 22 + 3 * order;
      catch_up(4'hF, base - 1);
      send_hit(order == 0 ? 0 : 3, crystal_at(10, 13), base, 240, 40);
      send_hit(order == 0 ? 1 : 2, crystal_at(10, 14), base, 236, 41);
      catch_up(order == 0 ? 4'b1100 : 4'b0011, base);
      send_hit(order == 0 ? 2 : 1, crystal_at(10, 14), base + 1, 4, 42);
      send_hit(order == 0 ? 3 : 0, crystal_at(10, 15), base + 1, 10, 43);
      send_hit(order == 0 ? 3 : 0, crystal_at(10, 13), base + 1, 1, 44);
      catch_up(order == 0 ? 4'b0011 : 4'b1100, base + 1);
    end

    // columns 5, 7, 6 leave two clusters, columns 5, 6, 7 one
    for (int order = 0; order < 2; order++) begin
      int base = 30 + order;
      catch_up(4'hF, base - 1);
      send_hit(0, shower[0], base, 60, 1);
      send_hit(0, shower[order == 0 ? 1 : 2], base, 61, 2);
      send_hit(2, shower[order == 0 ? 2 : 1], base, 62, 3);
      catch_up(4'b1010, base);
    end
    // crystals on the edges of the row and column range
    map_image[crystal_at(0, 0)] = map_entry(0, 0, 0, 0);
    map_image[crystal_at(0, 1)] = map_entry(0, 1, 0, 0);
    map_image[crystal_at(31, 31)] = map_entry(63, 63, 7, 0);
    map_image[crystal_at(31, 30)] = map_entry(63, 62, 7, 0);
    model.map[crystal_at(0, 0)] = map_entry(0, 0, 0, 0);
    model.map[crystal_at(0, 1)] = map_entry(0, 1, 0, 0);
    model.map[crystal_at(31, 31)] = map_entry(63, 63, 7, 0);
    model.map[crystal_at(31, 30)] = map_entry(63, 62, 7, 0);
    catch_up(4'hF, 32);
    send_hit(1, crystal_at(0, 1), 33, 5, 60);
    send_hit(1, crystal_at(0, 0), 33, 9, 61);
    send_hit(3, crystal_at(31, 31), 33, 7, 62);
    send_hit(3, crystal_at(31, 30), 33, 3, 63);
    catch_up(4'hF, 35);
    model.advance();
    same_clusters(model.clusters, 12, 16);
    same_clusters(model.clusters, 13, 17);
    same_clusters(model.clusters, 22, 25);

    reset_both();
    start_core();
    link_gap_percent = 20;
    start_links();
    finish_phase();
  endtask

  task automatic run_errors();
    watchdog_limit = 30000;
    plan_patch_map(-1);
    link_enable_setting = 4'b1011;
    window_setting = 200;
    new_model();
    reset_both();
    start_core();

    // phase 1: format errors, a stray old word, three old words on link 3 out of step with each other (two in
    // step would leave it lost), link 2 disabled and out of step
    for (int b = 10; b <= 20; b++) begin
      random_bucket(b, 4 + random_below(6), 3, 4'b1011);
      if (b == 12) begin
        send_word(0, hit_word(patch_crystal(1, 0, 0), b, 250, 3));
        send_word(3, hit_word(patch_crystal(1, 0, 0), b, 253, 3));
      end
      if (b == 14)
        send_hit(1, patch_crystal(2, 1, 1), b - 3, 100, 5);
      if (b == 16)
        for (int r = 0; r < 3; r++)
          send_hit(3, patch_crystal(3, 1, 1), 2 * r, 90, 5);
      if (b == 17)
        send_word(3, hit_word(patch_crystal(1, 0, 0), b, 252, 3));
      send_marker(2, 45 + b);
    end
    send_markers(4'b1011, 21, 21);
    model.advance();
    start_links();
    wait_links_empty();
    repeat (50) @(posedge clk);

    // phase 2: link 2 joins at bucket 2, which the merge takes as 20 behind the others, so its words
    // leave the tree first and reach the distributor stale
    apb_write_register(CTRL, 32'h0000_00F1);
    model.enable_link(2);
    send_word(2, hit_word(patch_crystal(4, 1, 1), 2, 100, 5));
    send_word(2, hit_word(patch_crystal(4, 1, 1), 3, 100, 5));
    for (int b = 22; b <= 23; b++)
      random_bucket(b, 4 + random_below(4), 3, 4'b1011);
    model.advance();
    repeat (200) @(posedge clk);
    apb_write_register(CTRL, 32'h0000_00B1);
    model.disable_link(2);
    model.advance();

    // phase 3: normal traffic on the three links
    for (int b = 24; b <= 30; b++)
      random_bucket(b, 4 + random_below(6), 3, 4'b1011);
    send_markers(4'b1011, 31, 32);
    model.advance();
    if (model.stale_words != 2)
      fail($sformatf("stimulus gives %0d stale words, expected 2", model.stale_words));
    finish_phase();
  endtask

  task automatic run_silence();
    int before_disable;
    bit [31:0] data;

    watchdog_limit = 40000;
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < 20; b++)
      random_bucket(b, busy_hit_count() / 2, 4, 4'hF);
    for (int b = 20; b < 40; b++)
      random_bucket(b, busy_hit_count() / 2, 4, 4'b0111);
    send_markers(4'b0111, 40, 41);
    model.advance();
    before_disable = model.clusters.size();

    reset_both();
    start_core();
    start_links();
    while (link_words[3].size() > 0)
      @(posedge clk);
    repeat (400) @(posedge clk);
    apb_read_register(STATUS, data);
    if (data[3:0] != 4'b1000)
      fail($sformatf("STATUS.link_silent %b while link 3 is silent, expected 1000", data[3:0]));
    if (clusters_seen != before_disable)
      fail($sformatf("%0d clusters out while the tree waits for link 3, expected %0d", clusters_seen,
                     before_disable));

    apb_write_register(CTRL, 32'h0000_0071);
    model.disable_link(3);
    model.advance();
    wait_links_empty();
    wait_clusters_done(300);
    apb_read_register(STATUS, data);
    if (!data[3])
      fail("STATUS.link_silent 3 cleared after link 3 was disabled");
    check_counters();

    // Links 2 and 3 disabled, so the root has only its first input. Both still send markers, which are
    // discarded but keep them in step for later.
    apb_write_register(CTRL, 32'h0000_0031);
    model.disable_link(2);
    for (int b = 42; b < 52; b++) begin
      random_bucket(b, busy_hit_count() / 2, 4, 4'b0011);
      send_marker(2, b);
      send_marker(3, b);
    end
    send_markers(4'hF, 52, 53);
    model.advance();
    wait_links_empty();
    wait_clusters_done(100);

    // the other way round, links 0 and 1 disabled and silent
    apb_write_register(CTRL, 32'h0000_00C1);
    model.disable_link(0);
    model.disable_link(1);
    model.enable_link(2);
    model.enable_link(3);
    for (int b = 54; b < 64; b++)
      random_bucket(b, busy_hit_count() / 2, 4, 4'b1100);
    send_markers(4'b1100, 64, 65);
    model.advance();
    finish_phase();
  endtask

  task automatic run_backlog();
    bit [31:0] data;
    int used;

    watchdog_limit = 40000;
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < 90; b++)
      random_bucket(b, 1 + random_below(4), 3, 4'hF);
    send_markers(4'hF, 90, 91);
    model.advance();

    reset_both();
    start_core();
    cluster_ready_percent = 0;
    start_links();
    while (cycle - last_take_cycle < 300)
      @(posedge clk);
    apb_read_register(STATUS, data);
    used = data[14:8];
    if (used < 60)
      fail($sformatf("output held off but only %0d buckets in use", used));
    apb_expect(PEAK, used, "PEAK with the queue full");
    if (clusters_seen != 0)
      fail("cluster taken while cluster_ready was low");
    $display("backlog: %0d buckets in use with the output held, %0d words waiting on link 0", used,
             link_words[0].size());
    cluster_ready_percent = 70;
    finish_phase();
  endtask

  task automatic run_map_traffic();
    int hot[4];
    int spare_crystal;
    bit [31:0] data;

    watchdog_limit = 40000;
    plan_patch_map(-1);
    hot[0] = patch_crystal(0, 1, 1);
    hot[1] = patch_crystal(6, 0, 0);
    hot[2] = patch_crystal(10, 2, 2);
    hot[3] = patch_crystal(15, 1, 0);
    spare_crystal = crystal_at(7, 7);
    map_image[spare_crystal] = map_entry(40, 40, 7, 1);
    new_model();
    for (int b = 0; b < 60; b++) begin
      for (int n = 0; n < LINKS; n++) begin
        send_hit(n, hot[n], b, 60 + 3 * n, 10 + b);
        send_hit(n, hot[(n + b) % 4], b, 61 + 3 * n, 11);
      end
    end
    send_markers(4'hF, 60, 60);
    model.advance();

    reset_both();
    start_core();
    link_gap_percent = 50;
    start_links();

    // rewrite the hot entries with their own values while the reader looks them up
    while (link_words[0].size() > 8) begin
      int k = random_below(4);
      apb_write_register(MAP_BASE + 13'(4 * hot[k]), map_image[hot[k]]);
      apb_expect(MAP_BASE + 13'(4 * hot[(k + 1) % 4]), map_image[hot[(k + 1) % 4]], "MAP in traffic");
    end

    // a new entry for a crystal that is not in traffic yet
    apb_write_register(MAP_BASE + 13'(4 * spare_crystal), map_entry(41, 11, 2, 0));
    wait_links_empty();
    apb_expect(MAP_BASE + 13'(4 * spare_crystal), map_entry(41, 11, 2, 0), "new MAP entry");
    model.set_map(spare_crystal, map_entry(41, 11, 2, 0));
    map_image[crystal_at(7, 8)] = map_entry(41, 12, 2, 0);
    apb_write_register(MAP_BASE + 13'(4 * crystal_at(7, 8)), map_image[crystal_at(7, 8)]);
    model.set_map(crystal_at(7, 8), map_image[crystal_at(7, 8)]);
    for (int b = 61; b < 66; b++) begin
      send_hit(0, spare_crystal, b, 100, 3);
      send_hit(1, crystal_at(7, 8), b, 104, 4);
      send_hit(2, hot[2], b, 90, 5);
      send_marker(3, b);
    end
    send_markers(4'hF, 66, 67);
    model.advance();
    finish_run();
  endtask

  task automatic run_overflow();

    watchdog_limit = 30000;
    plan_patch_map(7);
    new_model();

    // 33 hits in bucket 5
    for (int h = 0; h < 33; h++)
      send_hit(h % 4, patch_crystal(0, h % 2, (h / 2) % 2), 5, 100 + h % 5, h + 1);
    // one shower more than a row has cells, and a dead hit, in bucket 6
    for (int s = 0; s <= CELLS_PER_ROW; s++)
      send_hit(s % 4, patch_crystal(s, 1, 1), 6, 20 + 10 * s, 5 + s);
    send_hit(3, patch_crystal(7, 2, 2), 6, 40, 9);
    // a full row with one two-pulse shower in bucket 7: no free entry for the split
    for (int s = 0; s < CELLS_PER_ROW; s++) begin
      send_hit(s % 4, patch_crystal(s, 0, 0), 7, 100, 20 + s);
      if (s == 3)
        send_hit(s % 4, patch_crystal(s, 0, 1), 7, 116, 30);
    end
    // one cell free and two two-pulse showers in bucket 8: the first split takes the free entry
    for (int s = 0; s < CELLS_PER_ROW - 1; s++) begin
      send_hit(s % 4, patch_crystal(s, 1, 0), 8, 80, 1);
      send_hit((s + 1) % 4, patch_crystal(s, 1, 1), 8, s < 2 ? 95 : 81, 2);
    end
    // a full bucket 9 whose late hit of bucket 10 must stay in 10
    for (int h = 0; h < 32; h++)
      send_hit(h % 4, patch_crystal(11, 0, 0), 9, 245 - h % 3, 1);
    send_hit(1, patch_crystal(11, 0, 1), 10, 2, 50);
    send_markers(4'b1101, 10, 10);
    send_markers(4'hF, 11, 12);
    // buckets of 61 hits, 29 of them dropped each, so that QUEUE_DROPS passes 512
    for (int b = 13; b < 32; b++)
      for (int h = 0; h < 61; h++)
        send_hit(h % 4, patch_crystal(b % 16, h % 2, (h / 2) % 2), b, 100 + h % 5, 1 + h);
    send_markers(4'hF, 32, 33);
    model.advance();
    if (model.queue_drops != 552 || model.cell_drops == 0 || model.split_drops != 2 || model.dead_drops != 1)
      fail($sformatf("overflow stimulus gives queue %0d cell %0d split %0d dead %0d drops", model.queue_drops,
                     model.cell_drops, model.split_drops, model.dead_drops));

    reset_both();
    start_core();
    start_links();
    finish_run();
  endtask

  task automatic run_reset_clk();
    bit [31:0] data;
    bit error;
    bit write_error = 0;
    bit write_done = 0;
    bit pulse_error = 0;
    bit pulse_done = 0;
    int spare_crystal;
    int first_words;
    int waited;
    bit [15:0] old_entry;
    bit [15:0] new_entry;

    watchdog_limit = 40000;
    window_setting = 40;
    plan_patch_map(-1);
    spare_crystal = crystal_at(15, 15);
    old_entry = map_entry(50, 50, 1, 0);
    new_entry = map_entry(51, 49, 6, 1);
    map_image[spare_crystal] = old_entry;
    new_model();
    for (int b = 0; b < 40; b++)
      random_bucket(b, 2 + random_below(8), 4, 4'hF);
    send_markers(4'hF, 40, 41);
    model.advance();

    reset_both();
    start_core();
    link_gap_percent = 10;
    start_links();
    first_words = link_words[0].size();
    while (link_words[0].size() > first_words / 2)
      @(posedge clk);

    // clk reset while a map write is in flight
    fork
      begin
        bit [31:0] unused;
        apb_access(1, MAP_BASE + 13'(4 * spare_crystal), new_entry, unused, write_error);
        write_done = 1;
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #27.1;
    rst_n = 0;

    // New traffic waits on the links through the reset, in buckets that the old traffic never used. It is
    // offered only once the core is in reset, from the second clk edge that finds rst_n low, because words
    // taken before that are lost with the rest of the old traffic. The queues change between edges, away
    // from the link driver.
    repeat (2) @(posedge clk);
    @(negedge clk);
    for (int n = 0; n < LINKS; n++) begin
      link_words[n] = {};
      link_release[n] = {};
      link_next[n] = -1;
    end
    window_setting = 30;
    new_model();
    model.set_map(spare_crystal, old_entry);
    for (int b = 42; b < 62; b++)
      random_bucket(b, 2 + random_below(8), 4, 4'hF);
    send_markers(4'hF, 62, 63);
    model.advance();

    // the access in progress must end while the core is in reset
    waited = 0;
    while (!write_done) begin
      @(posedge pclk);
      waited++;
      if (waited > 20)
        fail("APB access in progress did not end during the clk reset");
    end
    repeat (3) @(posedge clk);
    @(posedge pclk);
    #3.1;
    rst_n = 1;

    // an access in the first pclk cycle after release may still see the core not ready
    apb_access(0, ID, 0, data, error);
    if (!error && data !== 32'h4C43_0100 + CELLS_PER_ROW)
      fail($sformatf("ID read right after clk reset gives %h", data));
    $display("reset_clk: interrupted map write slverr %0d, first access after release slverr %0d", write_error,
             error);

    // registers are back at their reset values and the map is kept
    apb_expect(CTRL, 32'h0000_00F0, "CTRL after clk reset");
    apb_expect(WINDOW, 30, "WINDOW after clk reset");
    apb_expect(HITS, 0, "HITS after clk reset");
    apb_read_register(MAP_BASE + 13'(4 * spare_crystal), data);
    if (data[15:0] != new_entry && (!write_error || data[15:0] != old_entry))
      fail($sformatf("map entry written across the reset reads %h (slverr %0d)", data, write_error));
    for (int block = 0; block < 16; block += 3)
      for (int k = 0; k < 9; k += 4)
        apb_expect(MAP_BASE + 13'(4 * patch_crystal(block, k / 3, k % 3)),
                   map_image[patch_crystal(block, k / 3, k % 3)], "MAP after clk reset");

    // The shortest clk reset that the interface allows (three clk cycles), half a nanosecond after the bridge
    // raises its request for a WINDOW write. The core can be ready again before the bridge samples
    // core_ready low, and then only the register file's first look at the request can refuse it.
    fork
      begin
        bit [31:0] unused;
        apb_access(1, WINDOW, 77, unused, pulse_error);
        pulse_done = 1;
      end
    join_none
    repeat (3) @(posedge pclk);
    #0.5;
    rst_n = 0;
    #37.5;
    rst_n = 1;
    wait (pulse_done);
    if (!pulse_error)
      fail("WINDOW write waiting for the core across a clk reset ended without slverr");
    apb_expect(WINDOW, 30, "WINDOW after a write cut by a clk reset");

    // A clk reset asserted 0.2 ns ahead of a clk edge while a map write is in flight, at each of the first
    // twelve clk edges after the request. The entry must read either its old or its new value afterwards,
    // and no macro pin may move away from a clk edge (checked beside each macro).
    begin
      bit [15:0] previous_entry;
      apb_read_register(MAP_BASE + 13'(4 * spare_crystal), data);
      previous_entry = data[15:0];
      for (int k = 0; k < 12; k++) begin
        bit [15:0] sweep_entry;
        bit sweep_error;
        bit sweep_done;
        bit read_error;

        sweep_entry = map_entry(20 + k, 30 + k, k % 8, 0);
        sweep_done = 0;
        fork
          begin
            bit [31:0] unused;
            apb_access(1, MAP_BASE + 13'(4 * spare_crystal), sweep_entry, unused, sweep_error);
            sweep_done = 1;
          end
        join_none
        repeat (2) @(posedge pclk);
        repeat (k) @(posedge clk);
        #(period_ns - 0.2);
        rst_n = 0;
        repeat (3) @(posedge clk);
        wait (sweep_done);
        #1.3;
        rst_n = 1;
        do begin
          repeat (2) @(posedge pclk);
          apb_access(0, MAP_BASE + 13'(4 * spare_crystal), 0, data, read_error);
        end while (read_error);
        if (data[15:0] != previous_entry && data[15:0] != sweep_entry)
          fail($sformatf("map entry after a clk reset at edge %0d of a write reads %h, not %h or %h", k,
                         data[15:0], previous_entry, sweep_entry));
        previous_entry = data[15:0];
      end
      $display("reset_clk: map write cut by a clk reset at 12 edges, entry intact each time");
      for (int block = 0; block < 16; block += 3)
        apb_expect(MAP_BASE + 13'(4 * patch_crystal(block, 1, 1)), map_image[patch_crystal(block, 1, 1)],
                   "MAP after the reset sweep");
    end

    apb_write_register(CTRL, 32'h0000_00F1);
    finish_run();
  endtask

  task automatic run_reset_pclk();
    bit [31:0] data;
    bit error;

    watchdog_limit = 40000;
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < 40; b++)
      random_bucket(b, 2 + random_below(8), 4, 4'hF);
    send_markers(4'hF, 40, 41);
    model.advance();

    reset_both();
    start_core();

    // A pclk reset asserted 0.2 ns ahead of each of the first twelve clk edges after a write's request, for a
    // map entry and for WINDOW. The held address, data and direction have no reset, so the core either
    // performs the write as issued or not at all. A reset of the held words would show as a write of 0 to
    // CTRL or to map entry 0, or as a third value.
    begin
      int spare_crystal;
      bit [31:0] data;
      bit [31:0] previous_entry;
      bit [31:0] previous_window;

      spare_crystal = crystal_at(15, 15);
      apb_read_register(MAP_BASE + 13'(4 * spare_crystal), previous_entry);
      previous_window = 30;
      if (!map_image.exists(0)) begin
        map_image[0] = 16'h5A5A;
        apb_write_register(MAP_BASE, 32'h5A5A);
      end
      for (int k = 0; k < 24; k++) begin
        bit [12:0] address;
        bit [31:0] value;
        bit sweep_done;

        address = k % 2 == 0 ? MAP_BASE + 13'(4 * spare_crystal) : WINDOW;
        value = k % 2 == 0 ? 32'(map_entry(10 + k, 40 - k, k % 8, 0)) : 32'(50 + k);
        sweep_done = 0;
        fork
          begin
            bit [31:0] unused;
            bit unused_error;
            apb_access(1, address, value, unused, unused_error);
            sweep_done = 1;
          end
        join_none
        repeat (2) @(posedge pclk);
        repeat (k / 2) @(posedge clk);
        #(period_ns - 0.2);
        presetn = 0;
        apb_abort = 1;
        apb_sel <= 0;
        apb_enable <= 0;
        wait (sweep_done);
        repeat (2) @(posedge pclk);
        #5.0;
        presetn = 1;
        apb_abort = 0;

        apb_read_register(address, data);
        if (k % 2 == 0) begin
          if (data != previous_entry && data != value)
            fail($sformatf("map entry after a pclk reset at clk edge %0d of a write reads %h, not %h or %h",
                           k / 2, data, previous_entry, value));
          previous_entry = data;
        end else begin
          if (data != previous_window && data != value)
            fail($sformatf("WINDOW after a pclk reset at clk edge %0d of a write reads %h, not %h or %h",
                           k / 2, data, previous_window, value));
          previous_window = data;
        end
        apb_expect(CTRL, {24'd0, link_enable_setting, 3'd0, 1'b1}, "CTRL after a pclk reset in a write");
        apb_read_register(MAP_BASE, data);
        if (data[15:0] !== map_image[0])
          fail($sformatf("map entry 0 reads %h after a pclk reset in a write", data));
      end
      apb_write_register(WINDOW, window_setting);
      $display("reset_pclk: 24 writes cut by a pclk reset, each performed as issued or not at all");
    end

    start_links();
    while (words_taken[0] < 30)
      @(posedge clk);

    // pclk reset in the access phase of a read
    fork
      begin
        bit [31:0] unused;
        bit unused_error;
        apb_access(0, HITS, 0, unused, unused_error);
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #9.1;
    presetn = 0;
    apb_abort = 1;
    apb_sel <= 0;
    apb_enable <= 0;
    repeat (3) @(posedge pclk);
    if (apb_ready)
      fail("apb_ready high while presetn is low");
    #5.0;
    presetn = 1;
    apb_abort = 0;

    apb_access(0, ID, 0, data, error);
    if (error || data !== 32'h4C43_0100 + CELLS_PER_ROW)
      fail($sformatf("first access after pclk reset: slverr %0d data %h", error, data));
    apb_write_register(WINDOW, 30);
    apb_expect(CTRL, 32'h0000_00F1, "CTRL after pclk reset");
    finish_run();
  endtask

  // Buckets of one or two hits, taken by the reader one a cycle while the output is held off, so that rows and
  // banks fill at once. A bucket that started on a row which still holds two buckets would mix its hits with
  // theirs (the rows check that a first hit never lands on an active row).
  task automatic run_short_buckets();
    next_phase(40000);
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < 120; b++)
      random_bucket(b, b % 8 == 7 ? 2 : 1, 2, 4'hF);
    send_markers(4'hF, 120, 121);
    model.advance();

    reset_both();
    start_core();
    cluster_ready_percent = 0;
    start_links();
    repeat (600) @(posedge clk);
    if (clusters_seen != 0)
      fail("cluster taken while cluster_ready was low");
    $display("short_buckets: output held for 600 cycles, %0d words still waiting on link 0", link_words[0].size());
    cluster_ready_percent = 100;
    repeat (200) @(posedge clk);
    cluster_ready_percent = 20;
    finish_run();
  endtask

  // Lost buckets on the links: a format error, a gap of several buckets, corrupted bucket fields, a link that
  // comes back after a silence, and a backward jump that leaves a link lost until a clk reset. Each part ends
  // with a marker on every link, so that no link holds words that wait in the merge for another.
  task automatic run_link_gap();
    bit [31:0] data;
    int expected_sequence[LINKS] = '{2, 2, 1, 2};

    next_phase(40000);
    plan_patch_map(-1);
    new_model();
    reset_both();
    start_core();
    start_links();

    // Link 2's only word of bucket 11 is a format error, so its first word of bucket 12 is dropped and the
    // next one rejoins. Link 1 sends nothing for buckets 20 to 24.
    for (int b = 0; b < 26; b++) begin
      if (b == 11) begin
        random_bucket(b, 2 + random_below(6), 3, 4'b1011);
        send_word(2, hit_word(patch_crystal(5, 1, 1), b, 252, 9));
      end else begin
        random_bucket(b, 2 + random_below(6), 3, (b >= 20 && b <= 24) ? 4'b1101 : 4'hF);
      end
    end

    // One corrupted bucket field in the middle of a bucket: 4 ahead on link 0 (twice, with a good word between,
    // which must clear the first gap), 16 behind on link 1, and one ahead on link 3. That last word is taken,
    // and the rest of its bucket is then one behind.
    random_bucket(26, 3, 2, 4'b1110);
    send_hit(0, patch_crystal(12, 0, 0), 26, 100, 11);
    send_word(0, hit_word(patch_crystal(12, 0, 1), 30, 102, 12));
    send_hit(0, patch_crystal(12, 1, 0), 26, 103, 13);
    send_word(0, hit_word(patch_crystal(12, 1, 1), 30, 104, 14));
    send_hit(0, patch_crystal(12, 0, 1), 26, 105, 15);
    random_bucket(27, 3, 2, 4'b1101);
    send_hit(1, patch_crystal(13, 0, 0), 27, 60, 21);
    send_word(1, hit_word(patch_crystal(13, 0, 1), 11, 61, 22));
    send_hit(1, patch_crystal(13, 1, 1), 27, 62, 23);
    random_bucket(28, 3, 2, 4'b0111);
    send_hit(3, patch_crystal(14, 0, 0), 28, 150, 31);
    send_word(3, hit_word(patch_crystal(14, 0, 1), 29, 151, 32));
    send_hit(3, patch_crystal(14, 1, 0), 28, 152, 33);
    send_hit(3, patch_crystal(14, 1, 1), 28, 153, 34);
    for (int b = 29; b < 32; b++)
      random_bucket(b, 2 + random_below(6), 3, 4'hF);
    send_markers(4'hF, 32, 32);
    model.advance();
    if (model.format_errors[2] != 1 || model.sequence_errors != expected_sequence)
      fail($sformatf("stimulus gives sequence errors %p, expected %p", model.sequence_errors, expected_sequence));
    wait_links_empty();
    wait_clusters_done(50);
    check_counters();

    // Link 2 goes quiet for 200 cycles after bucket 34 while the others wait for it in the merge, and comes
    // back at bucket 39. Its first word is dropped and the next one rejoins.
    for (int b = 33; b < 43; b++)
      random_bucket(b, 2 + random_below(6), 3, b < 35 ? 4'hF : 4'b1011);
    pace = int'(cycle - traffic_origin) + 200;
    for (int b = 39; b < 43; b++)
      random_bucket(b, 1 + random_below(3), 2, 4'b0100);
    pace = 0;
    send_markers(4'hF, 43, 43);
    model.advance();
    wait_links_empty();
    wait_clusters_done(50);
    check_counters();

    // Link 3 goes quiet after bucket 45 and comes back 40 buckets on, which reads as 24 behind. Two words in
    // step there make it lost, the merge stops waiting for it, and every later word on it is counted.
    for (int b = 44; b < 54; b++)
      random_bucket(b, 2 + random_below(6), 3, b < 46 ? 4'hF : 4'b0111);
    pace = int'(cycle - traffic_origin) + 200;
    for (int b = 85; b < 89; b++)
      random_bucket(b, 1 + random_below(3), 2, 4'b1000);
    pace = 0;
    send_markers(4'b0111, 54, 54);
    model.advance();
    if (model.link_lost[0] || model.link_lost[1] || model.link_lost[2] || !model.link_lost[3])
      fail($sformatf("stimulus gives lost links %p, expected link 3 alone", model.link_lost));
    wait_links_empty();
    wait_clusters_done(50);
    apb_read_register(STATUS, data);
    if (data[7:4] != 4'b1000)
      fail($sformatf("STATUS.link_lost %b after the backward jump, expected 1000", data[7:4]));
    check_counters();

    // a lost link counts nothing while disabled, and stays lost when enabled again
    apb_write_register(CTRL, 32'h0000_0071);
    model.disable_link(3);
    for (int b = 55; b < 59; b++) begin
      random_bucket(b, 2 + random_below(6), 3, 4'b0111);
      send_marker(3, b);
    end
    send_markers(4'b0111, 59, 59);
    model.advance();
    wait_links_empty();
    apb_write_register(CTRL, 32'h0000_00F1);
    model.enable_link(3);
    for (int b = 60; b < 64; b++) begin
      random_bucket(b, 2 + random_below(6), 3, 4'b0111);
      send_marker(3, b);
    end
    send_markers(4'b0111, 64, 65);
    model.advance();
    wait_links_empty();
    wait_clusters_done(100);
    apb_read_register(STATUS, data);
    if (data[7:4] != 4'b1000)
      fail($sformatf("STATUS.link_lost %b after link 3 was enabled again, expected 1000", data[7:4]));
    check_counters();
    $display("link_gap: sequence errors %0d %0d %0d %0d, %0d clusters before the clk reset",
             model.sequence_errors[0], model.sequence_errors[1], model.sequence_errors[2],
             model.sequence_errors[3], clusters_seen);

    // a clk reset restarts every link
    reset_both();
    apb_read_register(STATUS, data);
    if (data[7:4] != 0)
      fail($sformatf("STATUS.link_lost %b after a clk reset", data[7:4]));
    new_model();
    apb_write_register(CTRL, 32'h0000_00F1);
    for (int b = 5; b < 15; b++)
      random_bucket(b, 2 + random_below(6), 3, 4'hF);

    // the same backward jump on link 0, which the merge sees on input 0 of both levels
    for (int b = 15; b < 25; b++)
      random_bucket(b, 2 + random_below(6), 3, b < 17 ? 4'hF : 4'b1110);
    pace = int'(cycle - traffic_origin) + 200;
    for (int b = 56; b < 60; b++)
      random_bucket(b, 1 + random_below(3), 2, 4'b0001);
    pace = 0;
    send_markers(4'b1110, 25, 26);
    model.advance();
    if (!model.link_lost[0] || model.link_lost[1] || model.link_lost[2] || model.link_lost[3])
      fail($sformatf("stimulus gives lost links %p, expected link 0 alone", model.link_lost));
    wait_links_empty();
    wait_clusters_done(100);
    apb_read_register(STATUS, data);
    if (data[7:4] != 4'b0001)
      fail($sformatf("STATUS.link_lost %b after link 0's backward jump, expected 0001", data[7:4]));

    // link 2 lost the same way, and then 520 more words on it, so that its SEQUENCE_ERRORS passes 512
    for (int b = 27; b < 37; b++)
      random_bucket(b, 2 + random_below(6), 3, b < 29 ? 4'b1110 : 4'b1010);
    pace = int'(cycle - traffic_origin) + 200;
    for (int b = 70; b < 74; b++)
      random_bucket(b, 1 + random_below(3), 2, 4'b0100);
    pace = 0;
    for (int k = 0; k < 520; k++)
      send_marker(2, 74 + k / 8);
    send_markers(4'b1010, 37, 38);
    model.advance();
    if (!model.link_lost[2] || model.sequence_errors[2] < 512)
      fail($sformatf("stimulus gives link 2 lost %0d with %0d sequence errors", model.link_lost[2],
                     model.sequence_errors[2]));
    wait_links_empty();
    wait_clusters_done(100);
    apb_read_register(STATUS, data);
    if (data[7:4] != 4'b0101)
      fail($sformatf("STATUS.link_lost %b after link 2's backward jump, expected 0101", data[7:4]));
    finish_run();
  endtask

  // Markers beside hits of the next bucket, on either input of a level-one node and of the root, and with
  // links disabled, under link stalls and output back-pressure. Every hit of a bucket is a cluster of its own
  // at the same time, so a bucket's clusters leave in the order of its hits in the queue. Besides the model,
  // that order is checked against the rule: link 0's hits, then link 1's, 2's and 3's, each in its own order.
  task automatic run_marker_order();
    // hits per link in the directed buckets, 0 for a marker
    int directed[11][LINKS] = '{'{1, 1, 1, 1}, '{0, 1, 0, 0}, '{1, 1, 0, 0}, '{1, 0, 0, 0}, '{1, 1, 0, 0},
                                '{0, 0, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 0, 0}, '{2, 2, 2, 2}, '{0, 2, 0, 2},
                                '{1, 1, 1, 1}};
    bit [3:0] phase_links[4] = '{4'b1111, 4'b1101, 4'b1011, 4'b1100};
    int expected[$];
    int expected_bucket[$];
    int expected_link[$];
    int seen[$];
    int bucket = 4;

    next_phase(60000);
    plan_patch_map(-1);
    new_model();
    reset_both();
    start_core();
    link_gap_percent = 40;
    cluster_ready_percent = 60;
    start_links();

    fork
      forever begin
        @(posedge clk);
        if (rst_n && cluster_valid && cluster_ready)
          seen.push_back(crystal_at(cluster_data[CLUSTER_ROW_MIN_LSB +: 6], cluster_data[CLUSTER_COLUMN_MIN_LSB +: 6]));
      end
    join_none

    foreach (phase_links[p]) begin
      bit [3:0] links = phase_links[p];

      if (p > 0) begin
        apb_write_register(CTRL, {24'd0, links, 3'd0, 1'b1});
        for (int n = 0; n < LINKS; n++)
          if (links[n])
            model.enable_link(n);
          else
            model.disable_link(n);
      end

      for (int k = 0; k < 70; k++) begin
        int plan[LINKS];
        bit [15:0] blocks_used = '0;
        int fine = 40 + random_below(160);

        for (int n = 0; n < LINKS; n++) begin
          if (p == 0 && k < 11)
            plan[n] = directed[k][n];
          else
            plan[n] = random_below(10) < 4 ? 0 : 1 + random_below(2);
          if (!links[n])
            plan[n] = 0;
        end

        for (int n = 0; n < LINKS; n++) begin
          if (plan[n] == 0)
            send_marker(n, bucket);
          for (int h = 0; h < plan[n]; h++) begin
            int block;
            int crystal;
            do
              block = random_below(16);
            while (blocks_used[block]);
            blocks_used[block] = 1;
            crystal = patch_crystal(block, random_below(3), random_below(3));
            send_hit(n, crystal, bucket, fine, 1 + random_below(255));
            expected.push_back(crystal);
            expected_bucket.push_back(bucket);
            expected_link.push_back(n);
          end
        end
        bucket++;
      end

      send_markers(4'hF, bucket, bucket + 1);
      bucket += 2;
      model.advance();
      wait_links_empty();
      wait_clusters_done(100);
    end

    wait_clusters_done(300);
    if (seen.size() != expected.size())
      fail($sformatf("%0d clusters seen for %0d hits", seen.size(), expected.size()));
    foreach (expected[i])
      if (seen[i] != expected[i]) begin
        int link = -1;
        foreach (expected[j])
          if (expected_bucket[j] == expected_bucket[i] && expected[j] == seen[i])
            link = expected_link[j];
        fail($sformatf("merged order: in bucket %0d a hit of link %0d leaves where link %0d's hit should",
                       expected_bucket[i], link, expected_link[i]));
      end
    check_counters();
    $display("marker_order: %0d hits in %0d buckets left in link order, %0d clusters checked", expected.size(),
             bucket - 4, clusters_seen);
    pass();
  endtask

  // The real pace, with every link sending one hit in each even bucket and a marker in each odd one: four hits
  // in four cycles. The links queue what is not taken, so a block that takes less than one hit a cycle falls
  // further behind with every bucket.
  task automatic run_sparse_rate();
    int buckets = 2400;
    longint window_cycles;
    longint measured;
    longint finished;

    next_phase(40000);
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < buckets; b++) begin
      pace = 2 * b;
      if (b % 2 == 1) begin
        for (int n = 0; n < LINKS; n++)
          send_marker(n, b);
      end else begin
        int block = random_below(16);
        int row_offset = random_below(2);
        int column_offset = random_below(2);
        int base_time = 30 + random_below(175);
        for (int n = 0; n < LINKS; n++)
          send_hit(n, patch_crystal(block, row_offset + n / 2, column_offset + n % 2), b,
                   base_time + random_below(5), 1 + random_below(255));
      end
    end
    pace = 2 * buckets;
    send_markers(4'hF, buckets, buckets + 1);
    model.advance();

    reset_both();
    start_core();
    start_links();
    measure_from = traffic_origin + 2 * buckets / 3;
    wait_links_empty();
    wait_clusters_done(300);

    window_cycles = measure_end - measure_from + 1;
    measured = hits_measured[0] + hits_measured[1] + hits_measured[2] + hits_measured[3];
    finished = last_take_cycle - traffic_origin;
    $display("sparse_rate: %0d hits in %0d cycles from cycle %0d, last word taken at cycle %0d for %0d buckets",
             measured, window_cycles, 2 * buckets / 3, finished, buckets);
    $display("FIGURE sparse_hits_per_cycle %.4f", real'(measured) / real'(window_cycles));
    if (finished > 2 * buckets + 40)
      fail($sformatf("links ended %0d cycles behind the pace", finished - 2 * buckets));
    check_counters();
  endtask

  // The real pace with links 0 and 1 sending only markers, as for an empty half of the detector, while links 2 and
  // 3 send two hits each in every even bucket and a marker in every odd one, one hit a cycle in all. A marker of
  // links 0 and 1 leaves its link input before the next one arrives, so only the level-one FIFO can drop it. One
  // that reaches the root meets a hit of the next bucket there and is dropped alone, which costs a cycle that the
  // links never win back.
  task automatic run_quiet_half();
    int buckets = 200;
    longint window_cycles;
    longint measured;
    longint finished;

    next_phase(20000);
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < buckets; b++) begin
      pace = 2 * b;
      send_marker(0, b);
      send_marker(1, b);
      if (b % 2 == 1) begin
        send_marker(2, b);
        send_marker(3, b);
      end else begin
        int block = random_below(16);
        int base_time = 30 + random_below(175);
        for (int k = 0; k < 4; k++)
          send_hit(2 + k / 2, patch_crystal(block, k / 2, k % 2), b, base_time + random_below(5),
                   1 + random_below(255));
      end
    end
    pace = 2 * buckets;
    send_markers(4'hF, buckets, buckets + 1);
    model.advance();

    reset_both();
    start_core();
    start_links();
    measure_from = traffic_origin + 2 * buckets / 3;
    wait_links_empty();
    wait_clusters_done(300);

    window_cycles = measure_end - measure_from + 1;
    measured = hits_measured[0] + hits_measured[1] + hits_measured[2] + hits_measured[3];
    finished = last_take_cycle - traffic_origin;
    $display("quiet_half: %0d hits in %0d cycles from cycle %0d, last word taken at cycle %0d for %0d buckets",
             measured, window_cycles, 2 * buckets / 3, finished, buckets);
    $display("FIGURE quiet_half_hits_per_cycle %.4f", real'(measured) / real'(window_cycles));
    if (finished > 2 * buckets + 20)
      fail($sformatf("links ended %0d cycles behind the pace with links 0 and 1 quiet", finished - 2 * buckets));
    check_counters();
    pass();
  endtask

  // Links 0 and 1 send only markers and links 2 and 3 one hit each in every even bucket, at the real pace, with the
  // output held off for 240 of every 700 cycles. Links 2 and 3 stop under the back-pressure, so the link inputs
  // of links 0 and 1 must stop overwriting their markers once these are 16 buckets ahead of the newest bucket that
  // the merge has passed on. Without that limit links 2 and 3 fall more than 31 buckets behind. The root then meets
  // the last marker of links 0 and 1 with a hit 63 buckets older, which modulo 64 is the next bucket, drops the
  // marker and waits for links 0 and 1 for ever.
  task automatic run_drift_stall();
    int buckets = 600;

    next_phase(20000);
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < buckets; b++) begin
      int block = random_below(16);
      int base_time = 30 + random_below(175);

      pace = 2 * b;
      send_marker(0, b);
      send_marker(1, b);
      for (int n = 2; n < LINKS; n++)
        if (b % 2 == 1)
          send_marker(n, b);
        else
          send_hit(n, patch_crystal(block, 0, n - 2), b, base_time + random_below(5), 1 + random_below(255));
    end
    pace = 2 * buckets;
    send_markers(4'hF, buckets, buckets + 1);
    model.advance();

    reset_both();
    start_core();
    watch_drift();
    start_links();
    output_holds = 1;
    fork
      while (output_holds) begin
        repeat (460) @(posedge clk);
        cluster_ready_percent = output_holds ? 0 : 100;
        repeat (240) @(posedge clk);
        cluster_ready_percent = 100;
      end
    join_none

    drain_links();
    output_holds = 0;
    wait_clusters_done(300);
    check_counters();
    $display("drift_stall: links at most %0d buckets apart at the ports, %0d clusters checked", drift_peak,
             clusters_seen);
    pass();
  endtask

  // Link 2 sends four hits in every even bucket and a marker in every odd one, five words in four cycles at the
  // real pace, while links 0, 1 and 3 send only markers. Link 2 falls a bucket further behind every ten cycles,
  // and the lead limit of their link inputs must hold the others back. Without it, link 3's marker leaves u_node1
  // ahead of link 2's hits once these are 32 buckets behind, the distributor closes link 2's bucket early, and
  // the rest of that bucket leaves as a cluster of its own.
  //
  // Then a quiet start: links 2 and 3 send nothing for 400 cycles after a clk reset. Until the merge has passed a
  // word on, neither a link input nor a FIFO overwrites a marker, so links 0 and 1 must stop after seven words,
  // three in each link input and four in the level-one FIFO.
  task automatic run_drift_overload();
    int buckets = 200;
    bit [31:0] status;
    longint taken[2];

    next_phase(30000);
    plan_patch_map(-1);
    new_model();
    for (int b = 0; b < buckets; b++) begin
      pace = 2 * b;
      send_marker(0, b);
      send_marker(1, b);
      send_marker(3, b);
      if (b % 2 == 1) begin
        send_marker(2, b);
      end else begin
        int block = random_below(16);
        int base_time = 30 + random_below(175);
        for (int k = 0; k < 4; k++)
          send_hit(2, patch_crystal(block, k / 2, k % 2), b, base_time + random_below(5), 1 + random_below(255));
      end
    end
    pace = 2 * buckets;
    send_markers(4'hF, buckets, buckets + 1);
    model.advance();

    reset_both();
    start_core();
    watch_drift();
    start_links();
    drain_links();
    wait_clusters_done(300);
    check_counters();
    $display("drift_overload: links at most %0d buckets apart at the ports, %0d clusters checked", drift_peak,
             clusters_seen);

    // quiet start
    links_running = 0;
    new_model();
    for (int b = 0; b < 40; b++) begin
      int block = random_below(16);
      int base_time = 30 + random_below(175);

      pace = 0;
      send_marker(0, b);
      send_marker(1, b);
      pace = 400 + 2 * b;
      for (int n = 2; n < LINKS; n++)
        if (b % 2 == 1)
          send_marker(n, b);
        else
          send_hit(n, patch_crystal(block, 1, n - 2), b, base_time + random_below(5), 1 + random_below(255));
    end
    send_markers(4'hF, 40, 41);
    model.advance();

    reset_both();
    apb_write_register(CTRL, {24'd0, link_enable_setting, 3'd0, 1'b1});
    taken[0] = words_taken[0];
    taken[1] = words_taken[1];
    watch_drift();
    start_links();
    repeat (330) @(posedge clk);
    taken[0] = words_taken[0] - taken[0];
    taken[1] = words_taken[1] - taken[1];
    apb_read_register(STATUS, status);
    $display("drift_overload: %0d and %0d words taken on links 0 and 1 while links 2 and 3 are quiet", taken[0],
             taken[1]);
    if (taken[0] > 7 || taken[1] > 7)
      fail($sformatf("links 0 and 1 took %0d and %0d words before the merge passed one on, expected 7 at most",
                     taken[0], taken[1]));
    if (status[3:0] != 4'b1100)
      fail($sformatf("STATUS.link_silent %b while links 2 and 3 are quiet, expected 1100", status[3:0]));
    drain_links();
    wait_clusters_done(300);
    check_counters();
    $display("drift_overload: quiet start, links at most %0d buckets apart at the ports, %0d clusters checked",
             drift_peak, clusters_seen);
    pass();
  endtask

  // Test mode with the map loaded, entered with the block idle and both resets held. While test_mode is 1
  // the resets are released, the links and APB run and scan_en pulses, and every chip select must stay off
  // (checked beside each macro). The block then leaves test mode in the integration notes' order, the whole
  // map must read back as loaded, and normal traffic must match the model without a new map load.
  task automatic run_test_mode();
    int test_words = 0;
    int test_buckets;
    logic probe = 1'bx;
    bit scan_pulses = 0;
    bit [31:0] unused;
    bit unused_error;

    test_name = "test_mode";
    next_phase(60000);
    plan_patch_map(-1);
    for (int c = 0; c < 1024; c++)
      if (!map_image.exists(c))
        map_image[c] = 16'(c * 16'h9E37 + 16'h2545);
    new_model();

    reset_both();
    load_map();

    // enter with the block idle
    repeat (20) @(posedge clk);
    @(posedge clk);
    #1.0;
    rst_n = 0;
    presetn = 0;
    repeat (4) @(posedge clk);
    known_check = 0;
    test_mode = 1;

    // shift with both resets held
    scan_en = 1;
    repeat (60) @(posedge clk);
    scan_en = 0;

    // capture with the resets released and the block at work
    @(posedge clk);
    #1.0;
    presetn = 1;
    rst_n = 1;
    repeat (6) @(posedge pclk);
    apb_access(1, CTRL, {24'd0, 4'hF, 3'd0, 1'b1}, unused, unused_error);

    // Hits of buckets 0 and 1 only reach the queues' write ports, since no bucket closes. In four states the
    // deselected macros read x, which reaches the rows' own checks within a few cycles, so the reads that
    // follow a closed bucket run only where the simulator has two states, as in the sign-off.
    test_buckets = $isunknown(probe) ? 2 : 24;
    for (int b = 0; b < test_buckets; b++)
      for (int n = 0; n < LINKS; n++) begin
        link_words[n].push_back(hit_word(patch_crystal((b + n) % 16, n % 3, b % 3), b, 60 + 5 * n, 20 + b));
        link_words[n].push_back(hit_word(patch_crystal((b + n) % 16, 1, 1), b, 62 + 5 * n, 9));
        link_release[n].push_back(0);
        link_release[n].push_back(0);
        test_words += 2;
      end
    start_links();
    scan_pulses = 1;
    fork
      while (scan_pulses) begin
        repeat (37) @(negedge clk);
        if (scan_pulses) begin
          scan_en = 1;
          repeat (3) @(negedge clk);
          scan_en = 0;
        end
      end
    join_none
    for (int k = 0; k < 40; k++) begin
      int c = random_below(1024);
      apb_access(1, MAP_BASE + 13'(4 * c), 32'(~map_image[c]), unused, unused_error);
      apb_access(0, MAP_BASE + 13'(4 * random_below(1024)), 0, unused, unused_error);
      apb_access(0, ID, 0, unused, unused_error);
    end
    $display("test_mode: %0d of %0d words taken on the links in test mode", words_taken[0] + words_taken[1] +
             words_taken[2] + words_taken[3], test_words);

    // links stop between edges, away from the link driver
    @(negedge clk);
    links_running = 0;
    for (int n = 0; n < LINKS; n++) begin
      link_words[n] = {};
      link_release[n] = {};
    end
    scan_pulses = 0;
    repeat (50) @(posedge clk);

    // leave test mode: resets while test_mode is still 1, then three edges of each clock with scan_en at 0
    @(negedge clk);
    scan_en = 0;
    @(posedge clk);
    #1.0;
    rst_n = 0;
    presetn = 0;
    repeat (3) @(posedge clk);
    repeat (3) @(posedge pclk);
    test_mode = 0;
    reset_both();

    for (int c = 0; c < 1024; c++)
      apb_expect(MAP_BASE + 13'(4 * c), map_image[c], "MAP after test mode");
    $display("test_mode: all 1024 map entries read back as loaded");

    // normal traffic on the kept map
    for (int n = 0; n < LINKS; n++)
      link_next[n] = -1;
    new_model();
    for (int b = 0; b < 40; b++)
      random_bucket(b, 2 + random_below(8), 4, 4'hF);
    send_markers(4'hF, 40, 41);
    model.advance();
    apb_write_register(CTRL, {24'd0, link_enable_setting, 3'd0, 1'b1});
    start_links();
    finish_run();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    then_test_mode = $test$plusargs("then=test_mode");
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    model = new();

    case (test_name)
      "workload": run_workload();
      "real_rate": begin
        run_real_rate();
        run_sparse_rate();
        run_quiet_half();
      end
      "stalls": begin
        run_stalls();
        run_drift_stall();
      end
      "apb": run_apb();
      "late_hits": begin
        run_late_hits();
        run_marker_order();
      end
      "errors": begin
        run_errors();
        run_link_gap();
      end
      "silence": begin
        run_silence();
        run_drift_overload();
      end
      "backlog": begin
        run_backlog();
        run_short_buckets();
      end
      "map_traffic": run_map_traffic();
      "overflow": run_overflow();
      "reset_clk": run_reset_clk();
      "reset_pclk": run_reset_pclk();
      "test_mode": run_test_mode();
      default: fail("unknown +test name");
    endcase
    run_test_mode();
  end

endmodule
