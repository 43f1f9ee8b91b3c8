// Links disabled and enabled again while words that they took wait inside the block

`timescale 1ns / 1ps

module link_disable_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 20.35;
  localparam int LINKS = 4;
  localparam int QUEUE = 64;
  localparam int APB_LIMIT = 2000;
  localparam int SETTLE = 1500;
  localparam int RACE_DELAYS = 40;
  localparam int RACE_PHASES = 4;

  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] FORMAT_ERRORS = 13'h020;
  localparam bit [12:0] SEQUENCE_ERRORS = 13'h030;
  localparam bit [12:0] STALE_WORDS = 13'h040;
  localparam bit [12:0] HITS = 13'h054;
  localparam bit [12:0] MAP_BASE = 13'h1000;

  localparam int FIRST = 3;
  localparam int LATE_CRYSTAL = 483;
  localparam int LATE_TIME = 50;
  localparam int LATE_ENERGY = 9;
  localparam int JUMP_CRYSTAL = 100;
  localparam int SECOND_CRYSTAL = 690;
  localparam int SECOND_TIME = 110;
  localparam int SECOND_ENERGY = 14;

  // one hit of bucket FIRST on each link, far enough apart to stay single clusters
  localparam int CRYSTAL [LINKS] = '{66, 264, 660, 858};
  localparam int HIT_TIME [LINKS] = '{60, 80, 100, 120};
  localparam int ENERGY [LINKS] = '{10, 11, 12, 13};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [LINKS-1:0] hit_valid;
  logic [31:0]      hit_data [LINKS];
  logic [LINKS-1:0] hit_ready;
  logic             cluster_valid;
  logic [63:0]      cluster_data;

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
  initial begin
    #3.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  bit    failed;
  bit    report = 1'b1;
  string scenario;

  function automatic void fail(string message);
    $display("LINK DISABLE FAIL %s: %s", scenario, message);
    failed = 1;
  endfunction

  // links
  // Each link offers its next word in every cycle until the word is taken.
  bit [31:0] words [LINKS][QUEUE];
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
    loaded[link]++;
  endfunction

  function automatic void send_markers(int link, int first, int last);
    for (int b = first; b <= last; b++) begin
      send(link, 5 * link, b, 255, 0);
    end
  endfunction

  task automatic wait_taken(int link);
    while (taken[link] < loaded[link]) begin
      @(posedge clk);
    end
  endtask

  // A link input holds three words when its output, main and skid registers are all full.
  function automatic bit holds_three(int link);
    case (link)
      0: return dut.u_link0.word_valid && dut.u_link0.main_valid && dut.u_link0.skid_valid;
      1: return dut.u_link1.word_valid && dut.u_link1.main_valid && dut.u_link1.skid_valid;
      2: return dut.u_link2.word_valid && dut.u_link2.main_valid && dut.u_link2.skid_valid;
      default: return dut.u_link3.word_valid && dut.u_link3.main_valid && dut.u_link3.skid_valid;
    endcase
  endfunction

  // clusters
  bit [63:0] seen [$];
  bit [63:0] expected [$];

  always @(posedge clk) begin
    if (rst_n && cluster_valid) begin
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

  task automatic write_ctrl(bit [3:0] links);
    bit [31:0] data;
    apb_access(1, CTRL, {24'd0, links, 4'd1}, data);
  endtask

  task automatic expect_register(string name, bit [12:0] address, int value);
    bit [31:0] data;
    apb_access(0, address, 0, data);
    if (data !== 32'(value)) begin
      fail($sformatf("%s reads %0d, expected %0d", name, data, value));
    end
  endtask

  // A clk reset between scenarios empties the block and clears the counters. The map is kept.
  task automatic restart(string name);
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
    write_ctrl(4'hF);
  endtask

  function automatic void expect_first_bucket();
    for (int n = 0; n < LINKS; n++) begin
      expected.push_back(cluster(FIRST, HIT_TIME[n], CRYSTAL[n], ENERGY[n]));
    end
  endfunction

  task automatic check_clusters();
    repeat (SETTLE) @(posedge clk);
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
    if (report) begin
      $display("%s: %0d clusters, %0d expected", scenario, seen.size(), expected.size());
    end
  endtask

  // Link held takes a hit and a marker of FIRST and then a hit of FIRST + 1. Its partner on the same merge
  // node stays silent, so the hit of FIRST waits in the merge and the later words stay in the link input.
  // The link is disabled while they wait and must still pass all three.
  task automatic disabled_while_held(int held);
    int partner = held ^ 1;

    restart($sformatf("link %0d disabled while held", held));
    for (int n = 0; n < LINKS; n++) begin
      if (n != partner) begin
        send(n, CRYSTAL[n], FIRST, HIT_TIME[n], ENERGY[n]);
        send_markers(n, FIRST, FIRST);
      end
    end
    send(held, LATE_CRYSTAL, FIRST + 1, LATE_TIME, LATE_ENERGY);
    wait_taken(held);
    repeat (80) @(posedge clk);
    if (!holds_three(held)) begin
      fail($sformatf("link %0d does not hold its three words before the disable", held));
    end
    write_ctrl(4'hF & ~(4'd1 << held));
    repeat (40) @(posedge clk);

    send(partner, CRYSTAL[partner], FIRST, HIT_TIME[partner], ENERGY[partner]);
    send_markers(partner, FIRST, FIRST);
    for (int n = 0; n < LINKS; n++) begin
      if (n != held) begin
        send_markers(n, FIRST + 1, FIRST + 3);
      end
    end
    expect_first_bucket();
    expected.push_back(cluster(FIRST + 1, LATE_TIME, LATE_CRYSTAL, LATE_ENERGY));
    check_clusters();
    expect_register("HITS", HITS, 5);
  endtask

  // Links 0 and 2 each hold a word behind a waiting hit when both are disabled: link 0 a format error and
  // link 2 a jump of five buckets. Both were taken enabled, so both count.
  task automatic errors_counted_when_held();
    restart("errors of held words");
    for (int n = 0; n < LINKS; n += 2) begin
      send(n, CRYSTAL[n], FIRST, HIT_TIME[n], ENERGY[n]);
      send_markers(n, FIRST, FIRST);
    end
    send(0, CRYSTAL[0], FIRST, 251, ENERGY[0]);
    send(2, JUMP_CRYSTAL, FIRST + 5, 70, 1);
    wait_taken(0);
    wait_taken(2);
    repeat (80) @(posedge clk);
    if (!holds_three(0) || !holds_three(2)) begin
      fail("links 0 and 2 do not hold their three words before the disable");
    end
    write_ctrl(4'b1010);
    repeat (40) @(posedge clk);

    for (int n = 1; n < LINKS; n += 2) begin
      send(n, CRYSTAL[n], FIRST, HIT_TIME[n], ENERGY[n]);
      send_markers(n, FIRST, FIRST + 3);
    end
    expect_first_bucket();
    check_clusters();
    expect_register("FORMAT_ERRORS 0", FORMAT_ERRORS, 1);
    expect_register("SEQUENCE_ERRORS 2", SEQUENCE_ERRORS + 13'd8, 1);
    expect_register("HITS", HITS, 4);
  endtask

  // Link 2 is disabled while two hits of FIRST wait, takes a hit of FIRST + 1 behind them and is enabled again
  // before that hit leaves its input. The two hits were taken enabled and the third disabled, so only the
  // first two leave.
  task automatic enabled_while_held();
    restart("link 2 enabled again while held");
    for (int n = 0; n < 2; n++) begin
      send(n, CRYSTAL[n], FIRST, HIT_TIME[n], ENERGY[n]);
      send_markers(n, FIRST, FIRST);
    end
    send(2, CRYSTAL[2], FIRST, HIT_TIME[2], ENERGY[2]);
    send(2, SECOND_CRYSTAL, FIRST, SECOND_TIME, SECOND_ENERGY);
    wait_taken(2);
    repeat (20) @(posedge clk);
    write_ctrl(4'b1011);
    repeat (20) @(posedge clk);
    send(2, LATE_CRYSTAL, FIRST + 1, LATE_TIME, LATE_ENERGY);
    wait_taken(2);
    repeat (20) @(posedge clk);
    if (!holds_three(2)) begin
      fail("link 2 no longer holds three words when it is enabled again");
    end
    write_ctrl(4'hF);
    repeat (40) @(posedge clk);

    send(3, CRYSTAL[3], FIRST, HIT_TIME[3], ENERGY[3]);
    for (int n = 0; n < LINKS; n++) begin
      send_markers(n, n == 3 ? FIRST : FIRST + 1, FIRST + 3);
    end
    for (int n = 0; n < LINKS; n++) begin
      expected.push_back(cluster(FIRST, HIT_TIME[n], CRYSTAL[n], ENERGY[n]));
      if (n == 2) begin
        expected.push_back(cluster(FIRST, SECOND_TIME, SECOND_CRYSTAL, SECOND_ENERGY));
      end
    end
    check_clusters();
    expect_register("HITS", HITS, 5);
    expect_register("SEQUENCE_ERRORS 2", SEQUENCE_ERRORS + 13'd8, 0);
  endtask

  // Edges of link 2: the take of its latest word, and the last edge before CTRL.link_enable[2] fell.
  int cycle;
  int take_edge;
  int change_edge;
  bit setting_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hit_valid[2] && hit_ready[2]) begin
      take_edge <= cycle;
    end
    if (setting_seen && !dut.link_setting[2]) begin
      change_edge <= cycle - 1;
    end
    setting_seen <= dut.link_setting[2];
  end

  // Links 2 and 3 alone. Link 3 waits in the merge with a hit of FIRST + 1 for link 2, which then takes a hit
  // of FIRST from an empty input, DELAY cycles into the write that disables it. A hit taken on the edge on
  // which the bit falls was taken enabled, and the merge must wait for it while it is still in the main
  // register. Returns 1 when the take fell on that edge.
  task automatic disable_on_take(int phase, int delay, output bit on_edge);
    restart($sformatf("link 2 disabled %0d and %0d cycles into its take", phase, delay));
    write_ctrl(4'b1100);
    send_markers(2, FIRST - 1, FIRST - 1);
    send_markers(3, FIRST - 1, FIRST);
    send(3, CRYSTAL[3], FIRST + 1, HIT_TIME[3], ENERGY[3]);
    wait_taken(3);
    repeat (20 + phase) @(posedge clk);
    change_edge = -1;

    fork
      write_ctrl(4'b1000);
      begin
        repeat (delay) @(posedge clk);
        @(negedge clk);
        send(2, CRYSTAL[2], FIRST, HIT_TIME[2], ENERGY[2]);
      end
    join
    wait_taken(2);
    repeat (20) @(posedge clk);
    send_markers(3, FIRST + 1, FIRST + 3);

    on_edge = (take_edge == change_edge);
    if (take_edge <= change_edge) begin
      expected.push_back(cluster(FIRST, HIT_TIME[2], CRYSTAL[2], ENERGY[2]));
    end
    expected.push_back(cluster(FIRST + 1, HIT_TIME[3], CRYSTAL[3], ENERGY[3]));
    check_clusters();
    expect_register("STALE_WORDS", STALE_WORDS, 0);
  endtask

  initial begin
    bit [31:0] data;
    bit        on_edge;
    int        on_edge_runs;

    repeat (10) @(posedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // crystal n at row n / 32, column n % 32
    for (int n = 0; n < LINKS; n++) begin
      apb_access(1, MAP_BASE + 13'(4 * CRYSTAL[n]), {16'd0, 6'(CRYSTAL[n] / 32), 6'(CRYSTAL[n] % 32), 4'd0}, data);
    end
    apb_access(1, MAP_BASE + 13'(4 * LATE_CRYSTAL), {16'd0, 6'(LATE_CRYSTAL / 32), 6'(LATE_CRYSTAL % 32), 4'd0},
               data);
    apb_access(1, MAP_BASE + 13'(4 * JUMP_CRYSTAL), {16'd0, 6'(JUMP_CRYSTAL / 32), 6'(JUMP_CRYSTAL % 32), 4'd0},
               data);
    apb_access(1, MAP_BASE + 13'(4 * SECOND_CRYSTAL),
               {16'd0, 6'(SECOND_CRYSTAL / 32), 6'(SECOND_CRYSTAL % 32), 4'd0}, data);

    for (int held = 0; held < LINKS; held++) begin
      disabled_while_held(held);
    end
    errors_counted_when_held();
    enabled_while_held();
    report = 1'b0;
    for (int delay = 0; delay < RACE_DELAYS; delay++) begin
      for (int phase = 0; phase < RACE_PHASES; phase++) begin
        disable_on_take(phase, delay, on_edge);
        on_edge_runs += on_edge;
      end
    end
    scenario = "disable on a take";
    if (on_edge_runs == 0) begin
      fail("no take fell on the edge of the disable");
    end
    $display("disable on a take: %0d of %0d runs took the hit on the edge of the disable", on_edge_runs,
             RACE_DELAYS * RACE_PHASES);

    if (!failed) begin
      $display("LINK DISABLE PASS");
    end
    $finish;
  end

endmodule
