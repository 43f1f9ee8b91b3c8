// Bucket opening on every table entry: lone hits whose clusters must all take the same number of cycles

`timescale 1ns / 1ps

module bucket_open_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 20.0;
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] HITS = 13'h054;
  localparam bit [12:0] CLUSTERS = 13'h058;
  localparam bit [12:0] MAP_BASE = 13'h1000;
  localparam int CRYSTAL = 200;
  localparam int ROW = 20;
  localparam int COLUMN = 12;
  localparam int REGION = 3;
  localparam int FINE = 90;
  localparam int TOT = 17;
  localparam int ROUNDS = 4;
  localparam int PROBES = 32;
  localparam int PAUSE = 6;
  localparam int WAIT_LIMIT = 500;
  localparam int APB_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        hit0_valid = 1'b0;
  logic [31:0] hit0_data = '0;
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
    .hit0_valid    (hit0_valid),
    .hit0_data     (hit0_data),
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
  int failures;

  function automatic void fail(string message);
    if (failures < 20) begin
      $display("BUCKET OPEN FAIL %s", message);
    end
    failures++;
    failed = 1;
  endfunction

  function automatic bit [31:0] hit_word(int bucket);
    return {10'(CRYSTAL), 6'(bucket), 8'(FINE), 8'(TOT)};
  endfunction

  function automatic bit [31:0] marker(int bucket);
    return {10'd0, 6'(bucket), 8'd255, 8'd0};
  endfunction

  function automatic bit [63:0] cluster_word(int bucket);
    return {6'(bucket), 10'(FINE), 6'(ROW), 6'(ROW), 6'(COLUMN), 6'(COLUMN), 6'd1, 13'(TOT), 3'(REGION), 2'b00};
  endfunction

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // output
  int        clusters_seen;
  int        cluster_cycle;
  bit [63:0] last_cluster;

  always @(posedge clk) begin
    if (rst_n && cluster_valid) begin
      clusters_seen++;
      cluster_cycle = cycle;
      last_cluster = cluster_data;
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

  // link 0
  // The bench drives and looks on the falling edge, and the takes are counted on the rising one.
  int takes;
  int take_cycle;

  always @(posedge clk) begin
    if (hit0_valid && hit_ready[0]) begin
      takes++;
      take_cycle = cycle;
    end
  end

  task automatic send(bit [31:0] word, output int taken);
    int takes_before = takes;
    int waited = 0;

    hit0_valid = 1'b1;
    hit0_data = word;
    do begin
      @(negedge clk);
      waited++;
    end while (takes == takes_before && waited < WAIT_LIMIT);
    hit0_valid = 1'b0;
    taken = take_cycle;
    if (takes == takes_before) begin
      fail($sformatf("link 0 held word %h for %0d cycles", word, waited));
    end
  endtask

  // probes
  // Each probe is a hit of an even bucket b and the marker of b + 1, which closes b, sent to an idle block. The
  // next probe waits for the cluster of b and a few quiet cycles. An entry can only open once it is free, so every
  // cluster must leave as many cycles after its hit as the quickest. Round 1 starts a cycle late and round 2 waits a
  // cycle more before its middle probe, so that between its release and its next opening every entry, the hits' and
  // the markers', waits an odd number of cycles once and an even number once.
  int latency [ROUNDS][2 * PROBES] = '{default: '{default: -1}};

  task automatic probe(int round, int bucket);
    int hit_taken;
    int marker_taken;
    int seen_before;
    int waited = 0;

    seen_before = clusters_seen;
    send(hit_word(bucket % 64), hit_taken);
    send(marker((bucket + 1) % 64), marker_taken);
    while (clusters_seen == seen_before && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (clusters_seen == seen_before) begin
      fail($sformatf("round %0d bucket %0d: no cluster after %0d cycles", round, bucket % 64, waited));
      return;
    end
    if (clusters_seen != seen_before + 1) begin
      fail($sformatf("round %0d bucket %0d: %0d clusters", round, bucket % 64, clusters_seen - seen_before));
    end
    if (last_cluster !== cluster_word(bucket)) begin
      fail($sformatf("round %0d bucket %0d: cluster %h, expected %h", round, bucket % 64, last_cluster,
                     cluster_word(bucket)));
    end
    latency[round][bucket % 64] = cluster_cycle - hit_taken;
    repeat (PAUSE) @(negedge clk);
  endtask

  initial begin
    bit [31:0] data;
    int        taken;
    int        bucket;
    int        quickest;
    int        late;

    repeat (10) @(posedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    apb_access(1, MAP_BASE + 13'(4 * CRYSTAL), {16'd0, 6'(ROW), 6'(COLUMN), 3'(REGION), 1'b0}, data);
    apb_access(1, CTRL, 32'h0000_0011, data);
    repeat (4) @(negedge clk);

    // The first word after the reset only sets the newest bucket, so it is a marker and is not timed.
    send(marker(63), taken);
    repeat (PAUSE) @(negedge clk);

    bucket = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < PROBES; k++) begin
        if ((round == 1 && k == 0) || (round == 2 && k == PROBES / 2)) begin
          @(negedge clk);
        end
        probe(round, bucket);
        bucket += 2;
      end
    end

    quickest = WAIT_LIMIT;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int b = 0; b < 64; b += 2) begin
        if (latency[round][b] >= 0 && latency[round][b] < quickest) begin
          quickest = latency[round][b];
        end
      end
    end
    for (int round = 0; round < ROUNDS; round++) begin
      late = 0;
      for (int b = 0; b < 64; b += 2) begin
        if (latency[round][b] > quickest) begin
          late++;
          fail($sformatf("round %0d bucket %0d: cluster %0d cycles after the hit, expected %0d", round, b,
                         latency[round][b], quickest));
        end
      end
      $display("bucket open: round %0d, %0d clusters, %0d of them later than %0d cycles after the hit", round,
               PROBES, late, quickest);
    end

    repeat (20) @(posedge clk);
    expect_counter("HITS", HITS, ROUNDS * PROBES);
    expect_counter("CLUSTERS", CLUSTERS, ROUNDS * PROBES);

    if (!failed) begin
      $display("BUCKET OPEN PASS");
    end
    $finish;
  end

endmodule
