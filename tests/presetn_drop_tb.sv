// presetn pulses while an APB access waits for map port 0, each followed at once by an access that is checked

`timescale 1ns / 1ps

module presetn_drop_tb;

  localparam real CLK_HALF_NS = 6.25;
  localparam real PCLK_HALF_NS = 20.35;
  localparam bit [12:0] CTRL = 13'h000;
  localparam bit [12:0] WINDOW = 13'h004;
  localparam bit [12:0] SPLIT = 13'h008;
  localparam bit [12:0] ID = 13'h0FC;
  localparam bit [12:0] MAP_BASE = 13'h1000;
  localparam bit [31:0] ID_VALUE = 32'h4C43_010A;
  localparam bit [31:0] SPLIT_VALUE = 32'h0007_0000;
  localparam int LINKS = 4;
  localparam int COLUMNS = 16;
  localparam int CRYSTALS = 128;
  localparam int SCRATCH = 512;
  localparam int SCRATCH_ENTRIES = 16;
  localparam int BUCKETS = 1500;
  localparam int TRIALS = 400;
  localparam int LEAST_CASES = 120;
  localparam int APB_LIMIT = 3000;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [3:0]  hit_valid;
  logic [31:0] hit_data [LINKS];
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
  initial begin
    #3.3;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  bit failed;
  int failures;

  function automatic void fail(string message);
    $display("PRESETN DROP FAIL %s", message);
    failed = 1;
    failures++;
  endfunction

  function automatic bit [15:0] map_entry(int crystal);
    return {6'(crystal / COLUMNS), 6'(crystal % COLUMNS), 3'd1, 1'b0};
  endfunction

  function automatic bit [31:0] hit_word(int crystal, int bucket, int fine, int energy);
    return {crystal[9:0], bucket[5:0], fine[7:0], energy[7:0]};
  endfunction

  // links
  // Every bucket holds 28 to 32 hits in one or two showers, each shower a 3 by 3 patch hit in two pulses
  // 20 to 30 units apart, so that with SPLIT.spread at 0 most clusters are split. The hits are dealt
  // to the four links in turn, and every link offers a word in every cycle.
  bit [31:0] words [LINKS][BUCKETS * 8];
  int        word_count [LINKS];
  int        next_word [LINKS];
  bit        sending;

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    assign hit_valid[n] = sending && (next_word[n] < word_count[n]);
    assign hit_data[n] = hit_valid[n] ? words[n][next_word[n]] : 32'd0;

    always @(posedge clk) begin
      if (hit_valid[n] && hit_ready[n]) begin
        next_word[n] <= next_word[n] + 1;
      end
    end
  end

  task automatic make_buckets();
    for (int b = 0; b < BUCKETS; b++) begin
      int hits = $urandom_range(28, 32);
      int showers = $urandom_range(1, 2);
      int row [2];
      int column [2];
      int pulse [2];

      for (int s = 0; s < showers; s++) begin
        row[s] = $urandom_range(1, CRYSTALS / COLUMNS - 2);
        column[s] = (showers == 1) ? $urandom_range(1, COLUMNS - 2) : $urandom_range(1, 5) + 8 * s;
        pulse[s] = $urandom_range(20, 100);
      end
      for (int h = 0; h < hits; h++) begin
        int s = h % showers;
        int crystal = (row[s] + $urandom_range(0, 2) - 1) * COLUMNS + column[s] + $urandom_range(0, 2) - 1;
        int fine = pulse[s] + (h % 4 < 2 ? $urandom_range(0, 3) : $urandom_range(20, 30));
        int link = h % LINKS;

        words[link][word_count[link]] = hit_word(crystal, b % 64, fine, $urandom_range(1, 40));
        word_count[link]++;
      end
    end
  endtask

  // APB
  // The master drives the bus between pclk edges and drops the access at its own reset.
  bit        dropped;
  bit [15:0] scratch_value [SCRATCH_ENTRIES];
  bit [15:0] scratch_other [SCRATCH_ENTRIES];
  bit        scratch_either [SCRATCH_ENTRIES];
  bit [31:0] window_value = 60;

  task automatic apb_setup(input bit write, input bit [12:0] address, input bit [31:0] wdata);
    @(posedge pclk);
    #1;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
  endtask

  // access phase until apb_ready, or until the master's reset drops it
  task automatic apb_finish(output bit done, output bit [31:0] rdata, output bit slverr);
    int waited = 0;

    done = 0;
    @(posedge pclk);
    if (!dropped) begin
      #1;
      apb_enable = 1;
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_ready !== 1'b1 && !dropped && waited < APB_LIMIT);
      if (apb_ready === 1'b1 && !dropped) begin
        done = 1;
        rdata = apb_rdata;
        slverr = apb_slverr;
        #1;
        apb_sel = 0;
        apb_enable = 0;
      end else if (!dropped) begin
        fail($sformatf("APB access to %h hung", apb_addr));
        $finish;
      end
    end
  endtask

  task automatic apb_access(input bit write, input bit [12:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr);
    bit done;

    apb_setup(write, address, wdata);
    apb_finish(done, rdata, slverr);
  endtask

  task automatic expect_read(input bit [12:0] address, input bit [31:0] expected, input string after);
    bit [31:0] data;
    bit slverr;

    apb_access(0, address, 0, data, slverr);
    if (slverr || data !== expected) begin
      fail($sformatf("%h reads %h with slverr %0d, not %h, %s", address, data, slverr, expected, after));
    end
  endtask

  function automatic string scratch_text(int entry);
    return scratch_either[entry] ? $sformatf("%h or %h", scratch_value[entry], scratch_other[entry])
                                 : $sformatf("%h", scratch_value[entry]);
  endfunction

  task automatic expect_scratch(input int entry, input string after);
    bit [31:0] data;
    bit slverr;

    apb_access(0, MAP_BASE + 13'(4 * (SCRATCH + entry)), 0, data, slverr);
    if (slverr || (data !== {16'h0, scratch_value[entry]}
                   && !(scratch_either[entry] && data === {16'h0, scratch_other[entry]}))) begin
      fail($sformatf("MAP %0d reads %h with slverr %0d, not %s, %s", SCRATCH + entry, data, slverr,
                     scratch_text(entry), after));
    end else begin
      scratch_value[entry] = data[15:0];
      scratch_either[entry] = 0;
    end
  endtask

  // register file states outside a map access
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DONE = 3'd5;

  int  port0_held;
  int  cycles;

  always @(posedge clk) begin
    if (sending) begin
      cycles++;
      if (dut.split_map_enable) begin
        port0_held++;
      end
    end
  end

  // One trial: a dropped access, presetn low for 1 to 6 pclk cycles from 10 to 24 clk cycles after its setup
  // phase, and 0 to 2 pclk cycles after the release a checked access of its own.
  int cases;
  int early;
  int width_cases [7];
  int next_kinds [5];

  task automatic trial(int index);
    int dropped_kind = $urandom_range(0, 3);
    int delay = $urandom_range(10, 24);
    int width = $urandom_range(1, 6);
    int gap = $urandom_range(0, 2);
    int next_kind = $urandom_range(0, 4);
    int crystal = $urandom_range(0, CRYSTALS - 1);
    int entry = $urandom_range(0, SCRATCH_ENTRIES - 1);
    bit [15:0] value = 16'($urandom);
    bit [12:0] address;
    bit write;
    bit [31:0] data;
    bit slverr;
    bit done;
    string after;

    case (dropped_kind)
      0, 1: begin
        write = 0;
        address = MAP_BASE + 13'(4 * crystal);
        after = $sformatf("after a map read of %0d", crystal);
      end
      2: begin
        write = 1;
        address = MAP_BASE + 13'(4 * (SCRATCH + entry));
        after = $sformatf("after a map write of %0d", SCRATCH + entry);
      end
      default: begin
        write = 0;
        address = WINDOW;
        after = "after a WINDOW read";
      end
    endcase

    dropped = 0;
    apb_setup(write, address, 32'(value));
    fork
      apb_finish(done, data, slverr);
      begin
        repeat (delay) @(posedge clk);
        #0.7;
        if (dut.u_regs.state != IDLE && dut.u_regs.state != DONE) begin
          cases++;
          width_cases[width]++;
        end
        presetn = 0;
        dropped = 1;
        apb_sel = 0;
        apb_enable = 0;
        repeat (width) @(posedge pclk);
        #2;
        presetn = 1;
      end
    join
    dropped = 0;
    if (done) begin
      early++;
      if (slverr || (!write && address == WINDOW && data !== window_value)
          || (!write && address != WINDOW && data !== 32'(map_entry(crystal)))) begin
        fail($sformatf("trial %0d: %h before the reset reads %h with slverr %0d", index, address, data, slverr));
      end
    end

    // a dropped write may have been performed
    if (write && value != scratch_value[entry]) begin
      scratch_other[entry] = value;
      scratch_either[entry] = 1;
    end

    after = $sformatf("trial %0d, %s cut %0d clk cycles after its setup phase by presetn low for %0d pclk cycles",
                      index, after, delay, width);
    repeat (gap) @(posedge pclk);
    next_kinds[next_kind]++;
    case (next_kind)
      0: expect_read(ID, ID_VALUE, after);
      1: expect_read(SPLIT, SPLIT_VALUE, after);
      2: expect_read(MAP_BASE + 13'(4 * ((crystal + 37) % CRYSTALS)), 32'(map_entry((crystal + 37) % CRYSTALS)),
                     after);
      3: begin
        int other = (entry + 5) % SCRATCH_ENTRIES;
        bit [15:0] new_value = 16'($urandom);

        apb_access(1, MAP_BASE + 13'(4 * (SCRATCH + other)), 32'(new_value), data, slverr);
        if (slverr) begin
          fail($sformatf("MAP %0d write ends with slverr, %s", SCRATCH + other, after));
        end
        scratch_value[other] = new_value;
        scratch_either[other] = 0;
        expect_scratch(other, $sformatf("written right after the reset, %s", after));
      end
      default: begin
        window_value = $urandom_range(56, 63);
        apb_access(1, WINDOW, window_value, data, slverr);
        if (slverr) begin
          fail($sformatf("WINDOW write ends with slverr, %s", after));
        end
        expect_read(WINDOW, window_value, $sformatf("written right after the reset, %s", after));
      end
    endcase
    if (write) begin
      expect_scratch(entry, $sformatf("the entry of the dropped write, %s", after));
    end
  endtask

  initial begin
    bit [31:0] data;
    bit slverr;
    int trials;

    make_buckets();

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);

    // map, scratch entries and settings
    for (int c = 0; c < CRYSTALS; c++) begin
      apb_access(1, MAP_BASE + 13'(4 * c), 32'(map_entry(c)), data, slverr);
    end
    for (int e = 0; e < SCRATCH_ENTRIES; e++) begin
      scratch_value[e] = 16'($urandom);
      apb_access(1, MAP_BASE + 13'(4 * (SCRATCH + e)), 32'(scratch_value[e]), data, slverr);
    end
    apb_access(1, WINDOW, window_value, data, slverr);
    apb_access(1, SPLIT, SPLIT_VALUE, data, slverr);
    apb_access(1, CTRL, 32'h0000_00F1, data, slverr);
    sending = 1'b1;
    repeat (200) @(posedge clk);

    while (trials < TRIALS && failures < 10) begin
      if (next_word[0] > word_count[0] - 64) begin
        fail($sformatf("links ran dry after %0d trials", trials));
        break;
      end
      repeat ($urandom_range(0, 3)) @(posedge pclk);
      trial(trials);
      trials++;
    end

    $display("presetn drop: %0d trials, %0d with the access waiting for port 0 at the reset, %0d finished before it",
             trials, cases, early);
    $display("presetn drop: waiting cases by width 1 to 6: %0d %0d %0d %0d %0d %0d", width_cases[1],
             width_cases[2], width_cases[3], width_cases[4], width_cases[5], width_cases[6]);
    $display("presetn drop: next access ID %0d, SPLIT %0d, map read %0d, map write %0d, WINDOW write %0d",
             next_kinds[0], next_kinds[1], next_kinds[2], next_kinds[3], next_kinds[4]);
    $display("presetn drop: splitter on map port 0 in %0d of %0d cycles", port0_held, cycles);
    if (cases < LEAST_CASES) begin
      fail($sformatf("only %0d accesses were waiting for port 0 at the reset", cases));
    end
    for (int w = 1; w <= 6; w++) begin
      if (width_cases[w] == 0) begin
        fail($sformatf("no waiting case with presetn low for %0d cycles", w));
      end
    end
    if (!failed) begin
      $display("PRESETN DROP PASS");
    end
    $finish;
  end

endmodule
