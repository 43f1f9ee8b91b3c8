// Map port 0 against port 1: APB rewrites of one map entry while the reader looks it up

`timescale 1ns / 1ps

module map_conflict_tb;

  localparam real CLK_HALF_NS = 5.0;
  localparam real PCLK_HALF_NS = 20.35;
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] MAP_BASE = 13'h1000;
  localparam int OTHER = 300;
  localparam int WRITTEN = 517;
  localparam int BUCKETS = 320;
  localparam int HITS_PER_BUCKET = 8;
  localparam int WORDS = BUCKETS * HITS_PER_BUCKET + 2;
  localparam int WRITES = 40;
  localparam int APB_LIMIT = 2000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        hit0_valid;
  logic [31:0] hit0_data;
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

  // The clocks have no common period, so the APB requests meet the lookups at every phase.
  always #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #3.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  bit failed;

  function automatic void fail(string message);
    $display("MAP CONFLICT FAIL %s", message);
    failed = 1;
  endfunction

  function automatic bit [15:0] map_entry(int row, int column);
    return {row[5:0], column[5:0], 3'd1, 1'b0};
  endfunction

  // link 0
  // Each bucket holds the two crystals in turn, so the reader's lookups alternate between them.
  bit [31:0] words [WORDS];
  int        next_word;
  bit        sending;

  assign hit0_valid = sending && (next_word < WORDS);
  assign hit0_data = hit0_valid ? words[next_word] : 32'd0;

  always @(posedge clk) begin
    if (hit0_valid && hit_ready[0]) begin
      next_word <= next_word + 1;
    end
  end

  function automatic bit [31:0] hit_word(int crystal, int bucket, int fine);
    return {crystal[9:0], bucket[5:0], fine[7:0], 8'd12};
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
    end else if (apb_slverr) begin
      fail($sformatf("APB access to %h answered with slverr", address));
    end
    rdata = apb_rdata;
    apb_sel <= 0;
    apb_enable <= 0;
  endtask

  // The case of the map port 0 arbiter: an APB write of WRITTEN is up for a grant while port 1 looks
  // up OTHER, and port 1 looks up WRITTEN in the next cycle. A grant in that cycle would be sampled by
  // the macro together with that lookup.
  localparam logic [2:0] MAP_ISSUE = 3'd1;

  bit the_case;
  int cases;
  int waits;
  int longest_wait;
  int waiting;

  always @(posedge clk) begin
    the_case <= (dut.u_regs.state == MAP_ISSUE) && dut.u_regs.map_write
                && (dut.u_regs.map_address == WRITTEN) && dut.map_read_enable
                && (dut.map_read_address == OTHER);
    if (the_case && dut.map_read_enable && (dut.map_read_address == WRITTEN)) begin
      cases++;
    end
    if (dut.u_regs.state == MAP_ISSUE) begin
      waiting++;
    end else if (waiting > 0) begin
      waits++;
      if (waiting > longest_wait) begin
        longest_wait = waiting;
      end
      waiting = 0;
    end
  end

  initial begin
    bit [31:0] data;
    int written;

    for (int b = 0; b < BUCKETS; b++) begin
      for (int k = 0; k < HITS_PER_BUCKET; k++) begin
        words[b * HITS_PER_BUCKET + k] = hit_word(k % 2 ? WRITTEN : OTHER, b % 64, 100);
      end
    end
    words[WORDS - 2] = hit_word(5, BUCKETS % 64, 255);
    words[WORDS - 1] = hit_word(5, (BUCKETS + 1) % 64, 255);

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);

    // map and settings, link 0 alone
    apb_access(1, MAP_BASE + 13'(4 * OTHER), 32'(map_entry(5, 5)), data);
    apb_access(1, MAP_BASE + 13'(4 * WRITTEN), 32'(map_entry(20, 20)), data);
    apb_access(1, CTRL, 32'h0000_0011, data);
    sending = 1'b1;

    // rewrite the entry while the reader streams
    while (written < WRITES && next_word < WORDS - 2 * HITS_PER_BUCKET) begin
      repeat ($urandom_range(0, 3)) @(posedge pclk);
      apb_access(1, MAP_BASE + 13'(4 * WRITTEN), 32'(map_entry(20, 20)), data);
      written++;
    end
    wait (next_word == WORDS);
    repeat (200) @(posedge clk);

    apb_access(0, MAP_BASE + 13'(4 * WRITTEN), 0, data);
    if (data !== 32'(map_entry(20, 20))) begin
      fail($sformatf("MAP %0d reads %h", WRITTEN, data));
    end
    $display("map conflict: %0d writes during traffic, the case %0d times, longest wait for a grant %0d cycles of %0d",
             written, cases, longest_wait, waits);
    if (written < WRITES) begin
      fail($sformatf("only %0d writes while the reader streamed", written));
    end
    if (cases == 0) begin
      fail("no write met the case");
    end
    if (!failed) begin
      $display("MAP CONFLICT PASS");
    end
    $finish;
  end

endmodule
