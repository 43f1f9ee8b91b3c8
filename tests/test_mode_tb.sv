// Test mode on a netlist of lomnica_clu: chip selects held off through scan shift and capture

`timescale 1ns / 1ps

module test_mode_tb;

  localparam int CHAINS = 9;
  localparam int ROUNDS = 3;
  localparam int CAPTURES = 4;
  localparam real HALF_PERIOD_NS = 25.0;
  localparam int QUEUES = 4;
  localparam int QUEUE_WORDS = 512;
  localparam int MAPS = 2;
  localparam int MAP_WORDS = 1024;
  localparam int PINS = 12;
  localparam int REPORTED = 10;

  logic        clk = 1'b1;
  logic        pclk = 1'b1;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // Both clocks at the shift period and in phase. Inputs change on falling edges.
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) pclk = ~pclk;

  // chip selects
  wire [PINS-1:0] chip_select;
  string pin_name [PINS] = '{
    "u_queue0.u_sram csb0", "u_queue0.u_sram csb1", "u_queue1.u_sram csb0", "u_queue1.u_sram csb1",
    "u_queue2.u_sram csb0", "u_queue2.u_sram csb1", "u_queue3.u_sram csb0", "u_queue3.u_sram csb1",
    "u_map_lo.u_sram csb0", "u_map_lo.u_sram csb1", "u_map_hi.u_sram csb0", "u_map_hi.u_sram csb1"
  };

  assign chip_select[0]  = dut.\u_queue0.u_sram .csb0;
  assign chip_select[1]  = dut.\u_queue0.u_sram .csb1;
  assign chip_select[2]  = dut.\u_queue1.u_sram .csb0;
  assign chip_select[3]  = dut.\u_queue1.u_sram .csb1;
  assign chip_select[4]  = dut.\u_queue2.u_sram .csb0;
  assign chip_select[5]  = dut.\u_queue2.u_sram .csb1;
  assign chip_select[6]  = dut.\u_queue3.u_sram .csb0;
  assign chip_select[7]  = dut.\u_queue3.u_sram .csb1;
  assign chip_select[8]  = dut.\u_map_lo.u_sram .csb0;
  assign chip_select[9]  = dut.\u_map_lo.u_sram .csb1;
  assign chip_select[10] = dut.\u_map_hi.u_sram .csb0;
  assign chip_select[11] = dut.\u_map_hi.u_sram .csb1;

  // Every pin must read 1 at each check. An X fails as well, because the SRAM model writes nothing on an
  // X chip select, where the macro itself might write. The first 0 and the first X of each pin are shown.
  int samples;
  int selects_low [PINS];
  int selects_unknown [PINS];
  int select_faults;

  always @(posedge clk or negedge clk or posedge pclk or negedge pclk or chip_select) begin
    if (test_mode === 1'b1) begin
      samples++;
      for (int n = 0; n < PINS; n++) begin
        if (chip_select[n] === 1'b1) continue;
        if (chip_select[n] === 1'b0) selects_low[n]++;
        else selects_unknown[n]++;
        select_faults++;
        if (chip_select[n] === 1'b0 ? selects_low[n] == 1 : selects_unknown[n] == 1) begin
          $display("fail: chip select %s is %b at %0t", pin_name[n], chip_select[n], $realtime);
        end
      end
    end
  end

  // macro contents
  // The kit's SRAM model keeps its words in mem, written here and read back at the end.
  logic [31:0] queue_words [QUEUES][QUEUE_WORDS];
  logic [7:0]  map_words [MAPS][MAP_WORDS];

  task automatic set_queue_word(int queue, int address, logic [31:0] word);
    case (queue)
      0: dut.\u_queue0.u_sram .mem[address] = word;
      1: dut.\u_queue1.u_sram .mem[address] = word;
      2: dut.\u_queue2.u_sram .mem[address] = word;
      3: dut.\u_queue3.u_sram .mem[address] = word;
    endcase
  endtask

  function automatic logic [31:0] queue_word(int queue, int address);
    case (queue)
      0: return dut.\u_queue0.u_sram .mem[address];
      1: return dut.\u_queue1.u_sram .mem[address];
      2: return dut.\u_queue2.u_sram .mem[address];
      default: return dut.\u_queue3.u_sram .mem[address];
    endcase
  endfunction

  task automatic set_map_word(int map, int address, logic [7:0] word);
    if (map == 0) dut.\u_map_lo.u_sram .mem[address] = word;
    else dut.\u_map_hi.u_sram .mem[address] = word;
  endtask

  function automatic logic [7:0] map_word(int map, int address);
    if (map == 0) return dut.\u_map_lo.u_sram .mem[address];
    return dut.\u_map_hi.u_sram .mem[address];
  endfunction

  task automatic preload();
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int address = 0; address < QUEUE_WORDS; address++) begin
        queue_words[queue][address] = $urandom;
        set_queue_word(queue, address, queue_words[queue][address]);
      end
    end
    for (int map = 0; map < MAPS; map++) begin
      for (int address = 0; address < MAP_WORDS; address++) begin
        map_words[map][address] = $urandom;
        set_map_word(map, address, map_words[map][address]);
      end
    end
  endtask

  int words_changed;
  int words_compared;

  task automatic compare();
    int changed;
    logic [31:0] word;
    for (int queue = 0; queue < QUEUES; queue++) begin
      changed = 0;
      for (int address = 0; address < QUEUE_WORDS; address++) begin
        word = queue_word(queue, address);
        words_compared++;
        if (word === queue_words[queue][address]) continue;
        changed++;
        words_changed++;
        if (words_changed <= REPORTED) begin
          $display("fail: u_queue%0d.u_sram word %0d is %h, preloaded %h", queue, address, word,
                   queue_words[queue][address]);
        end
      end
      $display("u_queue%0d.u_sram: %0d words, %0d changed", queue, QUEUE_WORDS, changed);
    end
    for (int map = 0; map < MAPS; map++) begin
      changed = 0;
      for (int address = 0; address < MAP_WORDS; address++) begin
        word = map_word(map, address);
        words_compared++;
        if (word[7:0] === map_words[map][address]) continue;
        changed++;
        words_changed++;
        if (words_changed <= REPORTED) begin
          $display("fail: u_map_%s.u_sram word %0d is %h, preloaded %h", map == 0 ? "lo" : "hi",
                   address, word[7:0], map_words[map][address]);
        end
      end
      $display("u_map_%s.u_sram: %0d words, %0d changed", map == 0 ? "lo" : "hi", MAP_WORDS, changed);
    end
  endtask

  // chain lengths
  // One line a chain, as the chain script writes it: chain number, scan flops, 1 if the chain inverts.
  int length [CHAINS];

  task automatic read_chains(string path);
    int file;
    int chain;
    int flops;
    int inverted;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "TEST MODE FAIL cannot read the chain file %s", path);
    for (int n = 0; n < CHAINS; n++) length[n] = -1;
    while ($fscanf(file, "%d %d %d\n", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "TEST MODE FAIL chain %0d in %s", chain, path);
      length[chain] = flops;
    end
    $fclose(file);
    for (int n = 0; n < CHAINS; n++) begin
      if (length[n] <= 0) $fatal(1, "TEST MODE FAIL chain %0d is missing from %s or empty", n, path);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // test_mode changes a quarter period after a falling edge, away from every clock edge.
  task automatic set_test_mode(logic value);
    @(negedge clk);
    #(HALF_PERIOD_NS / 2) test_mode = value;
  endtask

  string chain_file;
  int longest;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "TEST MODE FAIL no +chains=FILE");
    read_chains(chain_file);
    longest = 0;
    foreach (length[n]) if (length[n] > longest) longest = length[n];

    // power-up with both resets held, then test mode and the preload
    cycles(4);
    set_test_mode(1'b1);
    preload();
    $display("preloaded %0d queue words and %0d map words", QUEUES * QUEUE_WORDS, MAPS * MAP_WORDS);

    // shift and capture
    // With test_mode at 1 the resets act straight from the pins, so they are released for the test.
    cycles(1);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      cycles(1);
      scan_en = 1'b1;
      for (int cycle = 0; cycle < longest; cycle++) begin
        scan_in = $urandom;
        cycles(1);
      end
      scan_en = 1'b0;
      cycles(CAPTURES);
    end
    $display("%0d rounds of %0d shift and %0d capture cycles", ROUNDS, longest, CAPTURES);

    // leave test mode
    // The clk reset synchroniser's two stages have no reset and hold chain data, so both resets are held
    // with scan_en at 0 for four edges of each clock before test_mode falls.
    rst_n = 1'b0;
    presetn = 1'b0;
    cycles(4);
    set_test_mode(1'b0);
    cycles(4);
    presetn = 1'b1;
    rst_n = 1'b1;
    cycles(8);

    compare();
    $display("chip selects: %0d pins, %0d samples in test mode, %0d at 0, %0d at X", PINS, samples,
             selects_low.sum(), selects_unknown.sum());
    for (int n = 0; n < PINS; n++) begin
      if (selects_low[n] + selects_unknown[n] != 0) begin
        $display("  %s: %0d at 0, %0d at X", pin_name[n], selects_low[n], selects_unknown[n]);
      end
    end
    $display("contents: %0d words, %0d changed", words_compared, words_changed);
    if (select_faults != 0 || words_changed != 0 || samples == 0) begin
      $display("TEST MODE FAIL %0d chip select samples at 0, %0d at X, %0d of %0d words changed",
               selects_low.sum(), selects_unknown.sum(), words_changed, words_compared);
      $fatal(1);
    end
    $display("TEST MODE PASS %0d chip selects held at 1 over %0d samples, %0d words kept", PINS, samples,
             words_compared);
    $finish;
  end

endmodule
