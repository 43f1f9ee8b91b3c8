// Lomnica-CLU clusters the hits of four links and sends one 64-bit word per cluster.
// Hits pass through the link inputs, the merge tree and the distributor into four bucket
// queues. The reader takes closed buckets in order, looks each hit up in the geometry map
// and feeds one of two clustering rows, and each finished row is copied to its result bank
// for the splitter, the averager and the collector. The registers sit on clk behind the
// APB bridge on pclk.

module lomnica_clu
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  output logic        hit1_ready,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  output logic        hit2_ready,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,
  output logic        hit3_ready,

  output logic        cluster_valid,
  output logic [63:0] cluster_data,
  input  logic        cluster_ready,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  // resets
  logic synced_rst_n;
  logic apb_rst_n;
  logic links_rst_n;
  logic merge_rst_n;
  logic distributor_rst_n;
  logic queue_a_rst_n;
  logic queue_b_rst_n;
  logic maps_rst_n;
  logic reader_rst_n;
  logic row0_rst_n;
  logic row1_rst_n;
  logic bank0_rst_n;
  logic bank1_rst_n;
  logic splitter_rst_n;
  logic averager_rst_n;
  logic collector_rst_n;
  logic regs_rst_n;

  // settings and events
  logic                      enable;
  logic [LINKS-1:0]          link_setting;
  logic [LINKS-1:0]          link_enable;
  logic [7:0]                window;
  logic [9:0]                split_spread;
  logic [2:0]                bin_shift;
  logic [LINKS-1:0]          format_error;
  logic [LINKS-1:0]          sequence_error;
  logic [LINKS-1:0]          link_silent;
  logic [LINKS-1:0]          link_lost;
  logic                      stale_word;
  logic                      queue_drop;
  logic                      hit_stored;
  logic [1:0]                dead_drop;
  logic [1:0]                cell_drop;
  logic                      split_done;
  logic                      split_drop;
  logic                      cluster_sent;
  logic [6:0]                buckets_used;

  // links and merge tree
  logic [LINKS-1:0]                 hit_valid;
  logic [LINKS*32-1:0]              hit_data;
  logic [LINKS-1:0]                 hit_ready;
  logic [LINKS-1:0]                 link_word_valid;
  logic [LINKS*LINK_WORD_WIDTH-1:0] link_word;
  logic [LINKS-1:0]                 link_word_ready;
  logic [LINKS-1:0]                 link_holding;
  logic                             merged_valid;
  logic [LINK_WORD_WIDTH-1:0]       merged_word;
  logic                             merged_ready;
  logic                             merge_newest_valid;
  logic [5:0]                       merge_newest_bucket;

  // queues
  logic [QUEUES-1:0]    queue_write_enable;
  logic [8:0]           queue_write_address;
  logic [31:0]          queue_write_data;
  logic [QUEUES-1:0]    queue_read_enable;
  logic [QUEUES*9-1:0]  queue_read_address;
  logic [QUEUES*32-1:0] queue_read_data;

  // bucket hand-over
  logic                    bucket_valid;
  logic [BUCKET_WIDTH-1:0] bucket_number;
  logic [5:0]              bucket_count;
  logic                    bucket_overflow;
  logic                    bucket_take;
  logic                    release_valid;
  logic [5:0]              release_index;
  logic                    release_empty_valid;
  logic [5:0]              release_empty_index;

  // map
  logic        map_read_enable;
  logic [9:0]  map_read_address;
  logic [15:0] map_read_data;
  logic        map_lookup_next;
  logic        map_write_waiting;
  logic        split_map_enable;
  logic [9:0]  split_map_address;
  logic        map_port0_enable;
  logic        map_port0_write;
  logic [9:0]  map_port0_address;
  logic [15:0] map_port0_write_data;
  logic [15:0] map_port0_read_data;

  // reader to rows
  logic [1:0]                row_hit_valid;
  logic                      hit_first;
  logic                      hit_last;
  logic                      hit_dead;
  logic [4:0]                hit_slot;
  logic [HIT_INFO_WIDTH-1:0] hit_info;
  logic [7:0]                hit_bucket;
  logic                      hit_queue_overflow;
  logic [1:0]                row_empty;

  // rows to banks, row i to bank i
  logic [1:0]                                    copy_valid;
  logic [1:0]                                    copy_ready;
  logic [2*CELLS_PER_ROW*CELL_STATE_WIDTH-1:0]   copy_state;
  logic [2*32*SLOT_ENTRY_WIDTH-1:0]              copy_slots;
  logic [2*8-1:0]                                copy_bucket;
  logic [2*6-1:0]                                copy_slot_count;
  logic [1:0]                                    copy_overflow;
  logic [1:0]                                    copy_empty;

  // banks to splitter and averager, bank b at [b]
  logic [1:0]                        bank_split_pending;
  logic [1:0]                        bank_average_pending;
  logic [2*8-1:0]                    bank_bucket;
  logic [2*6-1:0]                    bank_slot_count;
  logic [1:0]                        bank_overflow;
  logic [2*CELLS_PER_ROW-1:0]        bank_entry_valid;
  logic [2*CELLS_PER_ROW-1:0]        bank_entry_flagged;
  logic [2*32*SLOT_ENTRY_WIDTH-1:0]  bank_slots;
  logic [2*CELL_STATE_WIDTH-1:0]     bank_split_state;
  logic [2*CELL_STATE_WIDTH-1:0]     bank_average_state;
  logic [1:0]                        bank_average_split;
  logic [1:0]                        bank_average_overflow;

  logic [1:0]                        bank_split_finish;
  logic [1:0]                        bank_split_next;
  logic [1:0]                        bank_split_pass;
  logic [1:0]                        bank_split_scanned;
  logic [2*CELLS_PER_ROW-1:0]        bank_unsettled;
  logic [CELL_INDEX_WIDTH-1:0]       split_read_index;
  logic [1:0]                        bank_write_valid;
  logic [CELL_INDEX_WIDTH-1:0]       split_write_index;
  logic [CELL_STATE_WIDTH-1:0]       split_write_state;
  logic [1:0]                        bank_drop_valid;
  logic [CELL_INDEX_WIDTH-1:0]       split_drop_index;
  logic [1:0]                        bank_slot_write_valid;
  logic [4:0]                        slot_write_index;
  logic [SLOT_ENTRY_WIDTH-1:0]       slot_write_entry;
  logic [3:0]                        splitter_read_enable;
  logic [8:0]                        splitter_read_address;

  logic [1:0]                        bank_average_finish;
  logic [1:0]                        bank_average_last;
  logic [1:0]                        bank_average_next;
  logic [CELL_INDEX_WIDTH-1:0]       average_read_index;

  // averager to collector
  logic        sort_valid;
  logic        sort_ready;
  logic        sort_first;
  logic        sort_last;
  logic [CELL_INDEX_WIDTH-1:0] sort_index;
  logic [63:0] sort_data;
  logic        collector_valid;

  // APB crossing
  logic        request;
  logic        request_write;
  logic [12:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        core_ready;

  // Scan chains are stitched during layout, so the ports stay unconnected here.
  assign scan_out = 9'h0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // reset synchronisers
  // The clk reset is asserted through the synchroniser too, so that no macro pin moves between clock edges.
  clu_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (synced_rst_n)
  );

  clu_reset_sync u_pclk_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // clk reset leaves
  // Every unit takes the clk reset from a leaf register of its own, and all leaves load the synchroniser's
  // output on the same edge, so the whole domain enters and leaves reset one edge after it.
  clu_reset_tree u_reset_tree (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .test_mode     (test_mode),
    .synced_n      (synced_rst_n),
    .links_n       (links_rst_n),
    .merge_n       (merge_rst_n),
    .distributor_n (distributor_rst_n),
    .queue_a_n     (queue_a_rst_n),
    .queue_b_n     (queue_b_rst_n),
    .maps_n        (maps_rst_n),
    .reader_n      (reader_rst_n),
    .row0_n        (row0_rst_n),
    .row1_n        (row1_rst_n),
    .bank0_n       (bank0_rst_n),
    .bank1_n       (bank1_rst_n),
    .splitter_n    (splitter_rst_n),
    .averager_n    (averager_rst_n),
    .collector_n   (collector_rst_n),
    .regs_n        (regs_rst_n)
  );

  // link inputs
  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  // The units enter reset one edge after the synchroniser, so its output closes the link and cluster handshakes
  // itself. The ports then stop just after the second edge that finds rst_n low, one edge ahead of the units.
  assign {hit3_ready, hit2_ready, hit1_ready, hit0_ready} = hit_ready & {LINKS{synced_rst_n}};

  clu_link_input u_link0 (
    .clk            (clk),
    .rst_n          (links_rst_n),
    .enable         (enable),
    .link_enable    (link_setting[0]),
    .hit_valid      (hit_valid[0]),
    .hit_data       (hit_data[0 +: 32]),
    .hit_ready      (hit_ready[0]),
    .word_valid     (link_word_valid[0]),
    .word           (link_word[0 +: LINK_WORD_WIDTH]),
    .word_ready     (link_word_ready[0]),
    .newest_valid   (merge_newest_valid),
    .newest_bucket  (merge_newest_bucket),
    .format_error   (format_error[0]),
    .sequence_error (sequence_error[0]),
    .holding        (link_holding[0]),
    .silent         (link_silent[0]),
    .lost           (link_lost[0])
  );

  clu_link_input u_link1 (
    .clk            (clk),
    .rst_n          (links_rst_n),
    .enable         (enable),
    .link_enable    (link_setting[1]),
    .hit_valid      (hit_valid[1]),
    .hit_data       (hit_data[32 +: 32]),
    .hit_ready      (hit_ready[1]),
    .word_valid     (link_word_valid[1]),
    .word           (link_word[LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .word_ready     (link_word_ready[1]),
    .newest_valid   (merge_newest_valid),
    .newest_bucket  (merge_newest_bucket),
    .format_error   (format_error[1]),
    .sequence_error (sequence_error[1]),
    .holding        (link_holding[1]),
    .silent         (link_silent[1]),
    .lost           (link_lost[1])
  );

  clu_link_input u_link2 (
    .clk            (clk),
    .rst_n          (links_rst_n),
    .enable         (enable),
    .link_enable    (link_setting[2]),
    .hit_valid      (hit_valid[2]),
    .hit_data       (hit_data[64 +: 32]),
    .hit_ready      (hit_ready[2]),
    .word_valid     (link_word_valid[2]),
    .word           (link_word[2*LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .word_ready     (link_word_ready[2]),
    .newest_valid   (merge_newest_valid),
    .newest_bucket  (merge_newest_bucket),
    .format_error   (format_error[2]),
    .sequence_error (sequence_error[2]),
    .holding        (link_holding[2]),
    .silent         (link_silent[2]),
    .lost           (link_lost[2])
  );

  clu_link_input u_link3 (
    .clk            (clk),
    .rst_n          (links_rst_n),
    .enable         (enable),
    .link_enable    (link_setting[3]),
    .hit_valid      (hit_valid[3]),
    .hit_data       (hit_data[96 +: 32]),
    .hit_ready      (hit_ready[3]),
    .word_valid     (link_word_valid[3]),
    .word           (link_word[3*LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .word_ready     (link_word_ready[3]),
    .newest_valid   (merge_newest_valid),
    .newest_bucket  (merge_newest_bucket),
    .format_error   (format_error[3]),
    .sequence_error (sequence_error[3]),
    .holding        (link_holding[3]),
    .silent         (link_silent[3]),
    .lost           (link_lost[3])
  );

  // merge tree
  // The merge waits for a link while it is enabled and while its input holds a word taken when it was.
  clu_merge_tree u_merge (
    .clk           (clk),
    .rst_n         (merge_rst_n),
    .link_enable   (link_enable | link_holding),
    .in_valid      (link_word_valid),
    .in_word       (link_word),
    .in_ready      (link_word_ready),
    .out_valid     (merged_valid),
    .out_word      (merged_word),
    .out_ready     (merged_ready),
    .newest_valid  (merge_newest_valid),
    .newest_bucket (merge_newest_bucket)
  );

  // distributor and bucket table
  clu_distributor u_distributor (
    .clk                 (clk),
    .rst_n               (distributor_rst_n),
    .window              (window),
    .word_valid          (merged_valid),
    .word                (merged_word),
    .word_ready          (merged_ready),
    .queue_write_enable  (queue_write_enable),
    .queue_write_address (queue_write_address),
    .queue_write_data    (queue_write_data),
    .bucket_valid        (bucket_valid),
    .bucket_number       (bucket_number),
    .bucket_count        (bucket_count),
    .bucket_overflow     (bucket_overflow),
    .bucket_take         (bucket_take),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .release_empty_valid (release_empty_valid),
    .release_empty_index (release_empty_index),
    .stale_word          (stale_word),
    .queue_drop          (queue_drop),
    .hit_stored          (hit_stored),
    .buckets_used        (buckets_used)
  );

  // bucket queues
  clu_queue_ram u_queue0 (
    .clk           (clk),
    .rst_n         (queue_a_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_enable  (queue_write_enable[0]),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_enable   (queue_read_enable[0]),
    .read_address  (queue_read_address[0 +: 9]),
    .read_data     (queue_read_data[0 +: 32])
  );

  clu_queue_ram u_queue1 (
    .clk           (clk),
    .rst_n         (queue_a_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_enable  (queue_write_enable[1]),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_enable   (queue_read_enable[1]),
    .read_address  (queue_read_address[9 +: 9]),
    .read_data     (queue_read_data[32 +: 32])
  );

  clu_queue_ram u_queue2 (
    .clk           (clk),
    .rst_n         (queue_b_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_enable  (queue_write_enable[2]),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_enable   (queue_read_enable[2]),
    .read_address  (queue_read_address[18 +: 9]),
    .read_data     (queue_read_data[64 +: 32])
  );

  clu_queue_ram u_queue3 (
    .clk           (clk),
    .rst_n         (queue_b_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write_enable  (queue_write_enable[3]),
    .write_address (queue_write_address),
    .write_data    (queue_write_data),
    .read_enable   (queue_read_enable[3]),
    .read_address  (queue_read_address[27 +: 9]),
    .read_data     (queue_read_data[96 +: 32])
  );

  // reader
  clu_reader u_reader (
    .clk                   (clk),
    .rst_n                 (reader_rst_n),
    .scan_en               (scan_en),
    .bucket_valid          (bucket_valid),
    .bucket_number         (bucket_number),
    .bucket_count          (bucket_count),
    .bucket_overflow       (bucket_overflow),
    .bucket_take           (bucket_take),
    .release_empty_valid   (release_empty_valid),
    .release_empty_index   (release_empty_index),
    .splitter_read_enable  (splitter_read_enable),
    .splitter_read_address (splitter_read_address),
    .queue_read_enable     (queue_read_enable),
    .queue_read_address    (queue_read_address),
    .queue_read_data       (queue_read_data),
    .map_read_enable       (map_read_enable),
    .map_read_address      (map_read_address),
    .map_read_data         (map_read_data),
    .map_lookup_next       (map_lookup_next),
    .map_write_waiting     (map_write_waiting),
    .hit_valid             (row_hit_valid),
    .hit_first             (hit_first),
    .hit_last              (hit_last),
    .hit_dead              (hit_dead),
    .hit_slot              (hit_slot),
    .hit_info              (hit_info),
    .hit_bucket            (hit_bucket),
    .hit_queue_overflow    (hit_queue_overflow),
    .row_empty             (row_empty),
    .bank_free             (copy_ready),
    .bank_last_read        (bank_average_last),
    .bank_pass_next        (bank_split_next & bank_average_next),
    .row_copy              (copy_valid & copy_ready),
    .row_copy_empty        (copy_empty)
  );

  // geometry map, low and high byte
  clu_map_ram u_map_lo (
    .clk              (clk),
    .rst_n            (maps_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable     (map_port0_enable),
    .port0_write      (map_port0_write),
    .port0_address    (map_port0_address),
    .port0_write_data (map_port0_write_data[7:0]),
    .port0_read_data  (map_port0_read_data[7:0]),
    .port1_enable     (map_read_enable),
    .port1_address    (map_read_address),
    .port1_read_data  (map_read_data[7:0])
  );

  clu_map_ram u_map_hi (
    .clk              (clk),
    .rst_n            (maps_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .port0_enable     (map_port0_enable),
    .port0_write      (map_port0_write),
    .port0_address    (map_port0_address),
    .port0_write_data (map_port0_write_data[15:8]),
    .port0_read_data  (map_port0_read_data[15:8]),
    .port1_enable     (map_read_enable),
    .port1_address    (map_read_address),
    .port1_read_data  (map_read_data[15:8])
  );

  // clustering rows
  clu_row u_row0 (
    .clk                (clk),
    .rst_n              (row0_rst_n),
    .scan_en            (scan_en),
    .window             (window),
    .bin_shift          (bin_shift),
    .hit_valid          (row_hit_valid[0]),
    .hit_first          (hit_first),
    .hit_last           (hit_last),
    .hit_dead           (hit_dead),
    .hit_slot           (hit_slot),
    .hit_info           (hit_info),
    .hit_bucket         (hit_bucket),
    .hit_queue_overflow (hit_queue_overflow),
    .empty              (row_empty[0]),
    .dead_drop          (dead_drop[0]),
    .cell_drop          (cell_drop[0]),
    .copy_valid         (copy_valid[0]),
    .copy_ready         (copy_ready[0]),
    .copy_state         (copy_state[0 +: CELLS_PER_ROW*CELL_STATE_WIDTH]),
    .copy_slots         (copy_slots[0 +: 32*SLOT_ENTRY_WIDTH]),
    .copy_bucket        (copy_bucket[0 +: 8]),
    .copy_slot_count    (copy_slot_count[0 +: 6]),
    .copy_overflow      (copy_overflow[0]),
    .copy_empty         (copy_empty[0])
  );

  clu_row u_row1 (
    .clk                (clk),
    .rst_n              (row1_rst_n),
    .scan_en            (scan_en),
    .window             (window),
    .bin_shift          (bin_shift),
    .hit_valid          (row_hit_valid[1]),
    .hit_first          (hit_first),
    .hit_last           (hit_last),
    .hit_dead           (hit_dead),
    .hit_slot           (hit_slot),
    .hit_info           (hit_info),
    .hit_bucket         (hit_bucket),
    .hit_queue_overflow (hit_queue_overflow),
    .empty              (row_empty[1]),
    .dead_drop          (dead_drop[1]),
    .cell_drop          (cell_drop[1]),
    .copy_valid         (copy_valid[1]),
    .copy_ready         (copy_ready[1]),
    .copy_state         (copy_state[CELLS_PER_ROW*CELL_STATE_WIDTH +: CELLS_PER_ROW*CELL_STATE_WIDTH]),
    .copy_slots         (copy_slots[32*SLOT_ENTRY_WIDTH +: 32*SLOT_ENTRY_WIDTH]),
    .copy_bucket        (copy_bucket[8 +: 8]),
    .copy_slot_count    (copy_slot_count[6 +: 6]),
    .copy_overflow      (copy_overflow[1]),
    .copy_empty         (copy_empty[1])
  );

  // result banks
  clu_result_bank u_bank0 (
    .clk                   (clk),
    .rst_n                 (bank0_rst_n),
    .scan_en               (scan_en),
    .split_spread          (split_spread),
    .load_valid            (copy_valid[0]),
    .load_ready            (copy_ready[0]),
    .load_state            (copy_state[0 +: CELLS_PER_ROW*CELL_STATE_WIDTH]),
    .load_slots            (copy_slots[0 +: 32*SLOT_ENTRY_WIDTH]),
    .load_bucket           (copy_bucket[0 +: 8]),
    .load_slot_count       (copy_slot_count[0 +: 6]),
    .load_overflow         (copy_overflow[0]),
    .split_pending         (bank_split_pending[0]),
    .average_pending       (bank_average_pending[0]),
    .bucket                (bank_bucket[0 +: 8]),
    .slot_count            (bank_slot_count[0 +: 6]),
    .overflow              (bank_overflow[0]),
    .entry_valid           (bank_entry_valid[0 +: CELLS_PER_ROW]),
    .entry_flagged         (bank_entry_flagged[0 +: CELLS_PER_ROW]),
    .slots                 (bank_slots[0 +: 32*SLOT_ENTRY_WIDTH]),
    .split_finish          (bank_split_finish[0]),
    .split_read_index      (split_read_index),
    .split_read_state      (bank_split_state[0 +: CELL_STATE_WIDTH]),
    .split_write_valid     (bank_write_valid[0]),
    .split_write_index     (split_write_index),
    .split_write_state     (split_write_state),
    .split_drop_valid      (bank_drop_valid[0]),
    .split_drop_index      (split_drop_index),
    .slot_write_valid      (bank_slot_write_valid[0]),
    .slot_write_index      (slot_write_index),
    .slot_write_entry      (slot_write_entry),
    .average_finish        (bank_average_finish[0]),
    .average_read_index    (average_read_index),
    .average_read_state    (bank_average_state[0 +: CELL_STATE_WIDTH]),
    .average_read_split    (bank_average_split[0]),
    .average_read_overflow (bank_average_overflow[0])
  );

  clu_result_bank u_bank1 (
    .clk                   (clk),
    .rst_n                 (bank1_rst_n),
    .scan_en               (scan_en),
    .split_spread          (split_spread),
    .load_valid            (copy_valid[1]),
    .load_ready            (copy_ready[1]),
    .load_state            (copy_state[CELLS_PER_ROW*CELL_STATE_WIDTH +: CELLS_PER_ROW*CELL_STATE_WIDTH]),
    .load_slots            (copy_slots[32*SLOT_ENTRY_WIDTH +: 32*SLOT_ENTRY_WIDTH]),
    .load_bucket           (copy_bucket[8 +: 8]),
    .load_slot_count       (copy_slot_count[6 +: 6]),
    .load_overflow         (copy_overflow[1]),
    .split_pending         (bank_split_pending[1]),
    .average_pending       (bank_average_pending[1]),
    .bucket                (bank_bucket[8 +: 8]),
    .slot_count            (bank_slot_count[6 +: 6]),
    .overflow              (bank_overflow[1]),
    .entry_valid           (bank_entry_valid[CELLS_PER_ROW +: CELLS_PER_ROW]),
    .entry_flagged         (bank_entry_flagged[CELLS_PER_ROW +: CELLS_PER_ROW]),
    .slots                 (bank_slots[32*SLOT_ENTRY_WIDTH +: 32*SLOT_ENTRY_WIDTH]),
    .split_finish          (bank_split_finish[1]),
    .split_read_index      (split_read_index),
    .split_read_state      (bank_split_state[CELL_STATE_WIDTH +: CELL_STATE_WIDTH]),
    .split_write_valid     (bank_write_valid[1]),
    .split_write_index     (split_write_index),
    .split_write_state     (split_write_state),
    .split_drop_valid      (bank_drop_valid[1]),
    .split_drop_index      (split_drop_index),
    .slot_write_valid      (bank_slot_write_valid[1]),
    .slot_write_index      (slot_write_index),
    .slot_write_entry      (slot_write_entry),
    .average_finish        (bank_average_finish[1]),
    .average_read_index    (average_read_index),
    .average_read_state    (bank_average_state[CELL_STATE_WIDTH +: CELL_STATE_WIDTH]),
    .average_read_split    (bank_average_split[1]),
    .average_read_overflow (bank_average_overflow[1])
  );

  // splitter
  clu_splitter u_splitter (
    .clk                   (clk),
    .rst_n                 (splitter_rst_n),
    .bin_shift             (bin_shift),
    .bank_split_pending    (bank_split_pending),
    .bank_bucket           (bank_bucket),
    .bank_slot_count       (bank_slot_count),
    .bank_entry_valid      (bank_entry_valid),
    .bank_entry_flagged    (bank_entry_flagged),
    .bank_slots            (bank_slots),
    .bank_read_state       (bank_split_state),
    .bank_split_finish     (bank_split_finish),
    .bank_split_next       (bank_split_next),
    .bank_split_pass       (bank_split_pass),
    .bank_split_scanned    (bank_split_scanned),
    .bank_unsettled        (bank_unsettled),
    .read_index            (split_read_index),
    .bank_write_valid      (bank_write_valid),
    .write_index           (split_write_index),
    .write_state           (split_write_state),
    .bank_drop_valid       (bank_drop_valid),
    .drop_index            (split_drop_index),
    .bank_slot_write_valid (bank_slot_write_valid),
    .slot_write_index      (slot_write_index),
    .slot_write_entry      (slot_write_entry),
    .splitter_read_enable  (splitter_read_enable),
    .splitter_read_address (splitter_read_address),
    .queue_read_data       (queue_read_data),
    .split_map_enable      (split_map_enable),
    .split_map_address     (split_map_address),
    .map_port0_read_data   (map_port0_read_data),
    .release_valid         (release_valid),
    .release_index         (release_index),
    .split_done            (split_done),
    .split_drop            (split_drop)
  );

  // averager
  clu_averager u_averager (
    .clk                  (clk),
    .rst_n                (averager_rst_n),
    .bank_split_pending   (bank_split_pending),
    .bank_split_pass      (bank_split_pass),
    .bank_split_scanned   (bank_split_scanned),
    .bank_unsettled       (bank_unsettled),
    .bank_average_pending (bank_average_pending),
    .bank_bucket          (bank_bucket),
    .bank_overflow        (bank_overflow),
    .bank_entry_valid     (bank_entry_valid),
    .bank_read_state      (bank_average_state),
    .bank_read_split      (bank_average_split),
    .bank_read_overflow   (bank_average_overflow),
    .read_index           (average_read_index),
    .bank_average_finish  (bank_average_finish),
    .bank_average_last    (bank_average_last),
    .bank_average_next    (bank_average_next),
    .sort_valid           (sort_valid),
    .sort_ready           (sort_ready),
    .sort_first           (sort_first),
    .sort_last            (sort_last),
    .sort_index           (sort_index),
    .sort_data            (sort_data)
  );

  // collector and output
  clu_collector u_collector (
    .clk             (clk),
    .rst_n           (collector_rst_n),
    .scan_en         (scan_en),
    .sort_valid      (sort_valid),
    .sort_ready      (sort_ready),
    .sort_first      (sort_first),
    .sort_last       (sort_last),
    .sort_index      (sort_index),
    .sort_data       (sort_data),
    .cluster_valid   (collector_valid),
    .cluster_data    (cluster_data),
    .cluster_ready   (cluster_ready),
    .cluster_sent    (cluster_sent)
  );

  assign cluster_valid = collector_valid && synced_rst_n;

  // APB bridge and registers
  clu_apb_bridge u_bridge (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_ready      (core_ready)
  );

  clu_regs u_regs (
    .clk                  (clk),
    .rst_n                (regs_rst_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .core_ready           (core_ready),
    .enable               (enable),
    .link_setting         (link_setting),
    .link_enable          (link_enable),
    .window               (window),
    .split_spread         (split_spread),
    .bin_shift            (bin_shift),
    .format_error         (format_error),
    .sequence_error       (sequence_error),
    .link_silent          (link_silent),
    .link_lost            (link_lost),
    .stale_word           (stale_word),
    .queue_drop           (queue_drop),
    .hit_stored           (hit_stored),
    .dead_drop            (dead_drop),
    .cell_drop            (cell_drop),
    .split_done           (split_done),
    .split_drop           (split_drop),
    .cluster_sent         (cluster_sent),
    .buckets_used         (buckets_used),
    .split_map_enable     (split_map_enable),
    .split_map_address    (split_map_address),
    .map_lookup_next      (map_lookup_next),
    .map_write_waiting    (map_write_waiting),
    .map_port0_enable     (map_port0_enable),
    .map_port0_write      (map_port0_write),
    .map_port0_address    (map_port0_address),
    .map_port0_write_data (map_port0_write_data),
    .map_port0_read_data  (map_port0_read_data)
  );

endmodule
