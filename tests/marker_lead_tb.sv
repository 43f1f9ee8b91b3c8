// Runs of markers while the merge is held, and how far words get ahead inside the block

`timescale 1ns / 1ps

module marker_lead_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 20.35;
  localparam int LINKS = 4;
  localparam int QUEUE = 256;
  localparam int APB_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 20000;

  // the leads that the block keeps, in buckets (the interface, section Hit links)
  localparam int NEWEST_LEAD = 26;
  localparam int LINK_LEAD = 23;

  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] STATUS = 13'h00C;
  localparam bit [12:0] PEAK = 13'h010;
  localparam bit [12:0] STALE_WORDS = 13'h040;
  localparam bit [12:0] QUEUE_DROPS = 13'h044;
  localparam bit [12:0] HITS = 13'h054;
  localparam bit [12:0] MAP_BASE = 13'h1000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [LINKS-1:0] hit_valid;
  logic [31:0]      hit_data [LINKS];
  logic [LINKS-1:0] hit_ready;
  logic             cluster_valid;
  logic [63:0]      cluster_data;
  logic             cluster_ready = 1'b1;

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
    .cluster_ready (cluster_ready),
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
  initial begin
    #3.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  bit    failed;
  string scenario;

  function automatic void fail(string message);
    $display("MARKER LEAD FAIL %s: %s", scenario, message);
    failed = 1;
  endfunction

  // clusters
  bit [63:0] seen [$];
  bit [63:0] expected [$];

  always @(posedge clk) begin
    if (rst_n && cluster_valid && cluster_ready) begin
      seen.push_back(cluster_data);
    end
  end

  function automatic bit [63:0] cluster(int bucket, int hit_time, int crystal, int energy);
    int row = crystal / 32;
    int column = crystal % 32;
    return {bucket[5:0], hit_time[9:0], row[5:0], row[5:0], column[5:0], column[5:0], 6'd1, energy[12:0],
            3'd0, 1'b0, 1'b0};
  endfunction

  function automatic string describe(bit [63:0] word);
    return $sformatf("{bucket %0d, time %0d, rows %0d to %0d, columns %0d to %0d, count %0d, energy %0d}",
                     word[63:58], word[57:48], word[47:42], word[41:36], word[35:30], word[29:24], word[23:18],
                     word[17:5]);
  endfunction

  // links
  // Each link offers its next word in every cycle until the word is taken. The bench keeps each word's
  // bucket unwrapped, so that the links' positions can be compared.
  bit [31:0] words [LINKS][QUEUE];
  int        word_bucket [LINKS][QUEUE];
  int        loaded [LINKS];
  int        taken [LINKS];

  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      hit_valid[n] = rst_n && (taken[n] < loaded[n]);
      hit_data[n] = hit_valid[n] ? words[n][taken[n]] : 32'd0;
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < LINKS; n++) begin
      if (hit_valid[n] && hit_ready[n]) begin
        taken[n] <= taken[n] + 1;
      end
    end
  end

  function automatic void send(int link, int crystal, int bucket, int fine, int tot);
    words[link][loaded[link]] = {crystal[9:0], bucket[5:0], fine[7:0], tot[7:0]};
    word_bucket[link][loaded[link]] = bucket;
    loaded[link]++;
  endfunction

  function automatic void send_markers(int link, int first, int last);
    for (int b = first; b <= last; b++) begin
      send(link, 5 * link, b, 255, 0);
    end
  endfunction

  // Bucket b holds one hit, on link b % 4, and a marker on each other link. Crystals lie five rows or columns
  // apart.
  function automatic int crystal_of(int bucket);
    return 160 * (bucket % 7) + 5 * ((bucket / 7) % 7);
  endfunction

  function automatic int energy_of(int bucket);
    return 1 + bucket % 200;
  endfunction

  function automatic void send_hit_bucket(int bucket, int fine);
    for (int n = 0; n < LINKS; n++) begin
      if (n == bucket % LINKS) begin
        send(n, crystal_of(bucket), bucket, fine, energy_of(bucket));
      end else begin
        send_markers(n, bucket, bucket);
      end
    end
    expected.push_back(cluster(bucket, fine, crystal_of(bucket), energy_of(bucket)));
  endfunction

  function automatic bit links_empty();
    for (int n = 0; n < LINKS; n++) begin
      if (taken[n] < loaded[n]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // leads
  // Every word inside the block, in the link inputs and the three merge FIFOs, against the newest bucket that
  // the merge has passed on, and the newest bucket taken on each link against that of every other.
  int most_ahead;
  int most_ahead_link;
  int most_ahead_all;
  int most_ahead_link_all;

  function automatic void note_lead(bit valid, bit [5:0] bucket);
    int lead = int'(6'(bucket - dut.u_merge.newest_bucket));
    if (valid && lead > most_ahead) begin
      most_ahead = lead;
    end
  endfunction

  function automatic void note_link_leads();
    for (int a = 0; a < LINKS; a++) begin
      for (int b = 0; b < LINKS; b++) begin
        if (taken[a] > 0 && taken[b] > 0
            && word_bucket[a][taken[a] - 1] - word_bucket[b][taken[b] - 1] > most_ahead_link) begin
          most_ahead_link = word_bucket[a][taken[a] - 1] - word_bucket[b][taken[b] - 1];
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n && dut.u_merge.newest_valid) begin
      note_lead(dut.u_link0.word_valid, dut.u_link0.word[31:26]);
      note_lead(dut.u_link0.main_valid, dut.u_link0.main_data[21:16]);
      note_lead(dut.u_link0.skid_valid, dut.u_link0.skid_data[21:16]);
      note_lead(dut.u_link1.word_valid, dut.u_link1.word[31:26]);
      note_lead(dut.u_link1.main_valid, dut.u_link1.main_data[21:16]);
      note_lead(dut.u_link1.skid_valid, dut.u_link1.skid_data[21:16]);
      note_lead(dut.u_link2.word_valid, dut.u_link2.word[31:26]);
      note_lead(dut.u_link2.main_valid, dut.u_link2.main_data[21:16]);
      note_lead(dut.u_link2.skid_valid, dut.u_link2.skid_data[21:16]);
      note_lead(dut.u_link3.word_valid, dut.u_link3.word[31:26]);
      note_lead(dut.u_link3.main_valid, dut.u_link3.main_data[21:16]);
      note_lead(dut.u_link3.skid_valid, dut.u_link3.skid_data[21:16]);
      for (int i = 0; i < 4; i++) begin
        note_lead(dut.u_merge.u_fifo0.valid[i], dut.u_merge.u_fifo0.data[i][31:26]);
        note_lead(dut.u_merge.u_fifo1.valid[i], dut.u_merge.u_fifo1.data[i][31:26]);
        note_lead(dut.u_merge.u_fifo_out.valid[i], dut.u_merge.u_fifo_out.data[i][31:26]);
      end
    end
    if (rst_n) begin
      note_link_leads();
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
    end
    rdata = apb_rdata;
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  task automatic expect_register(string name, bit [12:0] address, bit [31:0] mask, int value);
    bit [31:0] data;
    apb_access(0, address, 0, data);
    if ((data & mask) !== 32'(value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data & mask, value));
    end
  endtask

  // A clk reset between scenarios empties the block and clears the counters. The map is kept.
  task automatic restart(string name);
    bit [31:0] data;

    scenario = name;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    for (int n = 0; n < LINKS; n++) begin
      loaded[n] = 0;
      taken[n] = 0;
    end
    seen.delete();
    expected.delete();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    most_ahead = 0;
    most_ahead_link = 0;
    apb_access(1, CTRL, 32'h0000_00F1, data);
  endtask

  task automatic finish_scenario();
    int waited = 0;

    while ((!links_empty() || seen.size() < expected.size()) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    foreach (expected[i]) begin
      if (i >= seen.size()) begin
        fail($sformatf("cluster %0d missing, expected %s", i, describe(expected[i])));
      end else if (seen[i] !== expected[i]) begin
        fail($sformatf("cluster %0d is %s, expected %s", i, describe(seen[i]), describe(expected[i])));
      end
    end
    for (int i = expected.size(); i < seen.size(); i++) begin
      fail($sformatf("cluster %0d %s not expected", i, describe(seen[i])));
    end
    expect_register("STALE_WORDS", STALE_WORDS, 32'hFFFF, 0);
    expect_register("QUEUE_DROPS", QUEUE_DROPS, 32'hFFFF, 0);
    expect_register("HITS", HITS, 32'hFFFF, expected.size());
    if (most_ahead > NEWEST_LEAD) begin
      fail($sformatf("a word %0d buckets ahead of the newest bucket passed on", most_ahead));
    end
    if (most_ahead_link > LINK_LEAD) begin
      fail($sformatf("a link %0d buckets ahead of another", most_ahead_link));
    end
    $display("%s: %0d clusters of %0d, greatest lead %0d over the newest bucket and %0d of one link over another",
             scenario, seen.size(), expected.size(), most_ahead, most_ahead_link);
    if (most_ahead > most_ahead_all) begin
      most_ahead_all = most_ahead;
    end
    if (most_ahead_link > most_ahead_link_all) begin
      most_ahead_link_all = most_ahead_link;
    end
  endtask

  // The output is held while 70 buckets of hits fill the bucket table, then come 31 buckets of markers on every
  // link, 10 buckets of hits and two of markers, and 3,000 cycles later the output is released.
  task automatic held_output(int held, int empty);
    restart($sformatf("%0d buckets held and %0d empty", held, empty));
    cluster_ready = 1'b0;
    for (int b = 0; b < held; b++) begin
      send_hit_bucket(b, 100);
    end
    for (int n = 0; n < LINKS; n++) begin
      send_markers(n, held, held + empty - 1);
    end
    for (int b = held + empty; b < held + empty + 10; b++) begin
      send_hit_bucket(b, 120);
    end
    for (int n = 0; n < LINKS; n++) begin
      send_markers(n, held + empty + 10, held + empty + 11);
    end
    repeat (3000) @(posedge clk);
    if (held >= 64) begin
      expect_register("PEAK", PEAK, 32'h7F, 64);
    end
    cluster_ready = 1'b1;
    finish_scenario();
  endtask

  // Hits are sent one bucket at a time until the table is full, so that the word waiting for a free entry is
  // a marker. Markers then climb as far as the block lets them.
  task automatic full_table_then_markers();
    int b = 0;

    restart("table full, then markers");
    cluster_ready = 1'b0;
    while (dut.buckets_used < 64 && b < 100) begin
      send_hit_bucket(b, 100);
      b++;
      while (!links_empty()) begin
        @(posedge clk);
      end
      repeat (40) @(posedge clk);
    end
    for (int n = 0; n < LINKS; n++) begin
      send_markers(n, b, b + 39);
    end
    for (int k = b + 40; k < b + 45; k++) begin
      send_hit_bucket(k, 120);
    end
    for (int n = 0; n < LINKS; n++) begin
      send_markers(n, b + 45, b + 46);
    end
    repeat (3000) @(posedge clk);
    cluster_ready = 1'b1;
    finish_scenario();
  endtask

  // Link 2 sends a marker of 10 and a hit of 11 while link 3 is still at 9. Link 3's marker of 10 then meets
  // that hit in the merge and is dropped as the hit leaves, and link 3 falls silent. Links 0 and 1 then send
  // only markers and go on as far as the block lets them. Link 3 comes back 400 cycles later.
  task automatic silent_link();
    restart("link 3 silent");
    for (int b = 0; b < 10; b++) begin
      send_hit_bucket(b, 100);
    end
    send_markers(2, 10, 10);
    send(2, crystal_of(11), 11, 100, energy_of(11));
    expected.push_back(cluster(11, 100, crystal_of(11), energy_of(11)));
    send_markers(2, 12, 40);
    for (int n = 0; n < 2; n++) begin
      send_markers(n, 10, 11);
    end
    repeat (100) @(posedge clk);
    send_markers(3, 10, 10);
    repeat (100) @(posedge clk);
    for (int n = 0; n < 2; n++) begin
      send_markers(n, 12, 40);
    end
    repeat (400) @(posedge clk);
    send_markers(3, 11, 42);
    for (int n = 0; n < 3; n++) begin
      send_markers(n, 41, 42);
    end
    finish_scenario();
  endtask

  initial begin
    bit [31:0] data;

    repeat (10) @(posedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // crystal n at row n / 32, column n % 32
    for (int row = 0; row < 32; row += 5) begin
      for (int column = 0; column < 32; column += 5) begin
        apb_access(1, MAP_BASE + 13'(4 * (32 * row + column)), {16'd0, 6'(row), 6'(column), 4'd0}, data);
      end
    end

    held_output(70, 31);
    held_output(70, 45);
    held_output(62, 40);
    full_table_then_markers();
    silent_link();

    // The figures are exact, so the runs must also reach them.
    scenario = "all runs";
    if (most_ahead_all != NEWEST_LEAD || most_ahead_link_all != LINK_LEAD) begin
      fail($sformatf("greatest leads %0d and %0d, where the block allows %0d and %0d", most_ahead_all,
                     most_ahead_link_all, NEWEST_LEAD, LINK_LEAD));
    end
    if (!failed) begin
      $display("MARKER LEAD PASS");
    end
    $finish;
  end

endmodule
