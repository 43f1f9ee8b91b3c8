// Lomnica-CLU sizes, word layouts and cell state layout

package clu_pkg;

  // sizing parameter, legal 6 to 12; 10 brings the first synthesis nearest 34,000 cells
  localparam int CELLS_PER_ROW = 10;
  localparam int CELL_INDEX_WIDTH = 4;

  localparam int LINKS = 4;
  localparam int QUEUES = 4;
  localparam int SLOTS_PER_BUCKET = 32;
  localparam int TABLE_ENTRIES = 64;
  localparam int BUCKET_WIDTH = 8;

  // hit word on a link
  localparam int HIT_CRYSTAL_LSB = 22;
  localparam int HIT_BUCKET_LSB = 16;
  localparam int HIT_FINE_LSB = 8;
  localparam int HIT_TOT_LSB = 0;
  localparam logic [7:0] FINE_MARKER = 8'd255;
  localparam logic [7:0] FINE_LAST_VALID = 8'd249;
  localparam int BUCKET_TIME = 250;

  // internal link word: {marker, bucket[5:0], crystal[9:0], fine[7:0], tot[7:0]}
  localparam int LINK_WORD_WIDTH = 33;

  // queue word
  localparam int QUEUE_CRYSTAL_LSB = 22;
  localparam int QUEUE_TIME_LSB = 13;
  localparam int QUEUE_TOT_LSB = 5;

  // map entry
  localparam int MAP_ROW_LSB = 10;
  localparam int MAP_COLUMN_LSB = 4;
  localparam int MAP_REGION_LSB = 1;
  localparam int MAP_DEAD_BIT = 0;

  // cluster word
  // The averager assembles the word as one concatenation in this order, so most
  // of these names serve the reference model and the documents.
  /* verilator lint_off UNUSEDPARAM */
  localparam int CLUSTER_BUCKET_LSB = 58;
  localparam int CLUSTER_TIME_LSB = 48;
  localparam int CLUSTER_ROW_MIN_LSB = 42;
  localparam int CLUSTER_ROW_MAX_LSB = 36;
  localparam int CLUSTER_COLUMN_MIN_LSB = 30;
  localparam int CLUSTER_COLUMN_MAX_LSB = 24;
  localparam int CLUSTER_COUNT_LSB = 18;
  localparam int CLUSTER_ENERGY_LSB = 5;
  localparam int CLUSTER_REGION_LSB = 2;
  localparam int CLUSTER_SPLIT_BIT = 1;
  localparam int CLUSTER_OVERFLOW_BIT = 0;
  /* verilator lint_on UNUSEDPARAM */

  // broadcast hit from the reader to a row:
  // {row[5:0], column[5:0], region[2:0], time[8:0], tot[7:0]}
  localparam int HIT_INFO_WIDTH = 32;

  // cell state, as a row hands it to a result bank
  localparam int STATE_VALID_BIT = 0;
  localparam int STATE_SEED_TIME_LSB = 1;     // 9 bits
  localparam int STATE_ROW_MIN_LSB = 10;      // 6 bits
  localparam int STATE_ROW_MAX_LSB = 16;      // 6 bits
  localparam int STATE_COLUMN_MIN_LSB = 22;   // 6 bits
  localparam int STATE_COLUMN_MAX_LSB = 28;   // 6 bits
  localparam int STATE_COUNT_LSB = 34;        // 6 bits
  localparam int STATE_ENERGY_LSB = 40;       // 13 bits
  localparam int STATE_SUM_LSB = 53;          // 15 bits, signed
  localparam int STATE_OFFSET_MIN_LSB = 68;   // 10 bits, signed
  localparam int STATE_OFFSET_MAX_LSB = 78;   // 10 bits, signed
  localparam int STATE_REGION_LSB = 88;       // 3 bits
  localparam int STATE_MASK_LSB = 91;         // 8 bits
  localparam int CELL_STATE_WIDTH = 99;

  // slot table entry: {taken, cell[3:0]}
  localparam int SLOT_ENTRY_WIDTH = 5;

endpackage
