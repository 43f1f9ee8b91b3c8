// The averager takes the result banks in bucket order after the splitter and
// reads every valid entry, one a cycle, into a six-stage pipeline that builds the
// cluster word. The rounded mean time is floor((T + floor(count/2)) / count), where
// T = count * seed_time + sum is the sum of the hit times. The division is a
// multiply by ceil(2^19 / count) from a table and a shift by 19, which is exact for
// every count from 1 to 32 and every T below 2^14. The pipeline holds as a whole
// while the collector refuses the word at its end, so a bank is read and freed
// without waiting for a sort buffer.
//
// A bank is read from the cycle in which the splitter passes it, or, if it has
// splits, from the end of its scan, while the splits are still written back. An
// entry that a split in flight will write waits until it is written, and the
// others are read in index order. The collector ranks by time and entry, so the
// order of reads does not reach the output. Since a later split may still add an
// entry, the last word read stays in the first stage until the next read or the
// bank's finish tells whether it is the bank's last.

module clu_averager
  import clu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // both result banks, bank b at [b]
  input  logic [1:0]                    bank_split_pending,
  input  logic [1:0]                    bank_split_pass,
  input  logic [1:0]                    bank_split_scanned,
  input  logic [2*CELLS_PER_ROW-1:0]    bank_unsettled,
  input  logic [1:0]                    bank_average_pending,
  input  logic [2*8-1:0]                bank_bucket,
  input  logic [1:0]                    bank_overflow,
  input  logic [2*CELLS_PER_ROW-1:0]    bank_entry_valid,
  input  logic [2*CELL_STATE_WIDTH-1:0] bank_read_state,
  input  logic [1:0]                    bank_read_split,
  input  logic [1:0]                    bank_read_overflow,
  output logic [CELL_INDEX_WIDTH-1:0]   read_index,
  output logic [1:0]                    bank_average_finish,
  output logic [1:0]                    bank_average_last,
  output logic [1:0]                    bank_average_next,

  // to the collector
  output logic                          sort_valid,
  input  logic                          sort_ready,
  output logic                          sort_first,
  output logic                          sort_last,
  output logic [CELL_INDEX_WIDTH-1:0]   sort_index,
  output logic [63:0]                   sort_data
);

  localparam int RECIPROCAL_SHIFT = 19;

  // ceil(2^19 / count) for count 1..32, count 1 at the bottom
  function automatic logic [32*20-1:0] reciprocal_entries();
    logic [32*20-1:0] entries;
    for (int c = 1; c <= 32; c++) begin
      entries[(c-1)*20 +: 20] = 20'(((1 << RECIPROCAL_SHIFT) + c - 1) / c);
    end
    return entries;
  endfunction

  localparam logic [32*20-1:0] RECIPROCAL = reciprocal_entries();

  // lowest set bit of a vector, 0 when empty
  function automatic logic [4:0] first_one(input logic [31:0] vector);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // at most one bit set
  function automatic logic at_most_one(input logic [CELLS_PER_ROW-1:0] vector);
    logic seen;
    logic result;
    seen = 1'b0;
    result = 1'b1;
    for (int i = 0; i < CELLS_PER_ROW; i++) begin
      if (vector[i] && seen) begin
        result = 1'b0;
      end
      seen = seen || vector[i];
    end
    return result;
  endfunction

  logic bank_select;

  // bank in service
  logic [5:0]                  bucket;
  logic                        overflow;
  logic [CELLS_PER_ROW-1:0]    entry_valid;
  logic [CELLS_PER_ROW-1:0]    unsettled;
  logic [CELL_STATE_WIDTH-1:0] entry_state;
  logic                        entry_split;
  logic                        entry_overflow;

  assign bucket = bank_bucket[bank_select*8 +: 6];
  assign overflow = bank_overflow[bank_select];
  assign entry_valid = bank_entry_valid[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign unsettled = bank_unsettled[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign entry_state = bank_read_state[bank_select*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];
  assign entry_split = bank_read_split[bank_select];
  assign entry_overflow = bank_read_overflow[bank_select];

  // pipeline hold
  logic hold;

  assign hold = sort_valid && !sort_ready;

  // reads
  // A bank is complete once the splitter has handed it over, or in the cycle in
  // which the splitter passes it; no split of it is in flight then. It is also
  // read while its splits are written back, once its scan is over. Entries
  // already read are marked until the bank finishes, which is with its last read,
  // or, when its last word was read before it was complete, as soon as it is.
  logic [CELLS_PER_ROW-1:0]    done;
  logic [CELLS_PER_ROW-1:0]    unread;
  logic [CELLS_PER_ROW-1:0]    ready;
  logic                        complete;
  logic                        serving;
  logic                        waiting;
  logic                        issue;
  logic                        finish;

  assign complete = bank_average_pending[bank_select]
                 || (bank_split_pending[bank_select] && bank_split_pass[bank_select]);
  assign serving = complete || (bank_split_pending[bank_select] && bank_split_scanned[bank_select]);
  assign unread = entry_valid & ~done;
  assign ready = unread & ~unsettled;
  assign read_index = CELL_INDEX_WIDTH'(first_one(32'(ready)));
  assign issue = serving && (ready != '0) && !hold;

  // The first stage holds the bank's last word read while waiting is 1. The bank
  // finishes without a read only when nothing is left to read, which the hold may
  // delay unless no word waits.
  assign finish = complete && at_most_one(unread) && (!hold || ((unread == '0) && !waiting));

  always_comb begin
    bank_average_finish = '0;
    bank_average_finish[bank_select] = finish;
  end

  // The reader may start the row's next bucket in the cycle of a bank's finish,
  // since the bank is free from the next one.
  assign bank_average_last = bank_average_finish;

  // The averager serves this bank in the next cycle, so an empty bank loaded now
  // is finished then if the splitter passes it then.
  always_comb begin
    bank_average_next = '0;
    bank_average_next[bank_select] = 1'b1;
    bank_average_next[!bank_select] = finish;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= 1'b0;
      done <= '0;
    end else begin
      if (finish) begin
        bank_select <= !bank_select;
        done <= '0;
      end else if (issue) begin
        done <= done | (CELLS_PER_ROW'(1) << read_index);
      end
    end
  end

  // stage 1: entry read
  // A word moves on when it is known to be the last of its bank, or when the
  // next word is read.
  logic              read_valid;
  logic              read_first;
  logic              read_last;
  logic              advance;
  logic [CELL_INDEX_WIDTH-1:0] read_entry;
  logic [8:0]        read_seed;
  logic [5:0]        read_count;
  logic signed [14:0] read_sum;
  logic [53:0]       read_fields;

  assign waiting = read_valid && !read_last;
  assign advance = read_valid && (read_last || issue || finish) && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (issue) begin
      read_valid <= 1'b1;
    end else if (advance) begin
      read_valid <= 1'b0;
    end
  end

  // The valid bit, offset range and mask of an entry are not part of the cluster.
  logic unused_state;

  assign unused_state = ^{entry_state[STATE_VALID_BIT], entry_state[STATE_OFFSET_MIN_LSB +: 20],
                          entry_state[STATE_MASK_LSB +: 8]};

  // fields are the cluster word without its time
  always_ff @(posedge clk) begin
    if (issue) begin
      read_first <= (done == '0);
      read_last <= finish;
      read_entry <= read_index;
      read_seed <= entry_state[STATE_SEED_TIME_LSB +: 9];
      read_count <= entry_state[STATE_COUNT_LSB +: 6];
      read_sum <= entry_state[STATE_SUM_LSB +: 15];
      read_fields <= {bucket,
                      entry_state[STATE_ROW_MIN_LSB +: 6],
                      entry_state[STATE_ROW_MAX_LSB +: 6],
                      entry_state[STATE_COLUMN_MIN_LSB +: 6],
                      entry_state[STATE_COLUMN_MAX_LSB +: 6],
                      entry_state[STATE_COUNT_LSB +: 6],
                      entry_state[STATE_ENERGY_LSB +: 13],
                      entry_state[STATE_REGION_LSB +: 3],
                      entry_split,
                      overflow || entry_overflow};
    end
  end

  // stage 2: seed times count, and the offset sum plus half the count
  logic              split_valid;
  logic              split_first;
  logic              split_last;
  logic [CELL_INDEX_WIDTH-1:0] split_entry;
  logic [14:0]       seed_product;
  logic signed [15:0] sum_half;
  logic [5:0]        split_count;
  logic [53:0]       split_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (!hold) begin
      split_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      split_first <= read_first;
      split_last <= read_last || (finish && !issue);
      split_entry <= read_entry;
      seed_product <= 15'(read_count) * 15'(read_seed);
      sum_half <= 16'(read_sum) + $signed({11'd0, read_count[5:1]});
      split_count <= read_count;
      split_fields <= read_fields;
    end
  end

  // stage 3: time total and the reciprocal
  logic signed [16:0] total;
  logic [4:0]         table_index;
  logic               total_valid;
  logic               total_first;
  logic               total_last;
  logic [CELL_INDEX_WIDTH-1:0] total_entry;
  logic [13:0]        total_rounded;
  logic [19:0]        reciprocal;
  logic [53:0]        total_fields;

  assign total = $signed({2'b00, seed_product}) + 17'(sum_half);
  assign table_index = 5'(split_count - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else if (!hold) begin
      total_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid && !hold) begin
      total_first <= split_first;
      total_last <= split_last;
      total_entry <= split_entry;
      total_rounded <= total[13:0];
      reciprocal <= RECIPROCAL[table_index*20 +: 20];
      total_fields <= split_fields;
    end
  end

  // stage 4: four partial products, five bits of the reciprocal each
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [CELL_INDEX_WIDTH-1:0] partial_entry;
  logic [18:0] partial [4];
  logic [53:0] partial_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (!hold) begin
      partial_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid && !hold) begin
      partial_first <= total_first;
      partial_last <= total_last;
      partial_entry <= total_entry;
      for (int i = 0; i < 4; i++) begin
        partial[i] <= 19'(total_rounded) * 19'(reciprocal[5*i +: 5]);
      end
      partial_fields <= total_fields;
    end
  end

  // stage 5: pairs of partial products
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [CELL_INDEX_WIDTH-1:0] pair_entry;
  logic [23:0] pair_low;
  logic [23:0] pair_high;
  logic [53:0] pair_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (!hold) begin
      pair_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid && !hold) begin
      pair_first <= partial_first;
      pair_last <= partial_last;
      pair_entry <= partial_entry;
      pair_low <= 24'(partial[0]) + {partial[1], 5'd0};
      pair_high <= 24'(partial[2]) + {partial[3], 5'd0};
      pair_fields <= partial_fields;
    end
  end

  // stage 6: final sum and the cluster word
  logic [33:0] product;
  logic [9:0]  mean_time;

  assign product = 34'(pair_low) + {pair_high, 10'd0};
  assign mean_time = product[RECIPROCAL_SHIFT +: 10];

  logic unused_product;

  assign unused_product = ^{product[33:29], product[RECIPROCAL_SHIFT-1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
    end else if (!hold) begin
      sort_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && !hold) begin
      sort_first <= pair_first;
      sort_last <= pair_last;
      sort_index <= pair_entry;
      sort_data <= {pair_fields[53:48], mean_time, pair_fields[47:0]};
    end
  end

  // No split of a complete bank is in flight, so its finish needs no look at the
  // entries that splits will write.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !complete || (unsettled == '0));

  // The time total is a sum of hit times, so it is never negative and stays
  // below 32 * 500, which the 14-bit multiplier input relies on.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !split_valid || ((split_count != 6'd0) && (total >= 17'sd0) && (total < 17'sd16384)));

endmodule
