// The averager takes the result banks in bucket order after the splitter and
// reads every valid entry, one a cycle, into a six-stage pipeline that builds the
// cluster word. The rounded mean time is floor((T + floor(count/2)) / count), where
// T = count * seed_time + sum is the sum of the hit times. The division is a
// multiply by ceil(2^19 / count) from a table and a shift by 19, which is exact for
// every count from 1 to 32 and every T below 2^14. The pipeline holds as a whole
// while the collector refuses the word at its end, so a bank is read and freed
// without waiting for a sort buffer. The first entry is read while the splitter
// first looks at the bank, and that read is dropped a cycle later unless the
// splitter passed the bank.

module clu_averager
  import clu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // both result banks, bank b at [b]
  input  logic [1:0]                    bank_split_pending,
  input  logic [1:0]                    bank_split_look,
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

  // to the collector
  output logic                          sort_valid,
  input  logic                          sort_ready,
  output logic                          sort_first,
  output logic                          sort_last,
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

  typedef enum logic {
    AVERAGE_IDLE,
    AVERAGE_ISSUE
  } average_state_t;

  average_state_t state;
  logic           bank_select;

  // bank in service
  logic [5:0]                  bucket;
  logic                        overflow;
  logic [CELLS_PER_ROW-1:0]    entry_valid;
  logic [CELL_STATE_WIDTH-1:0] entry_state;
  logic                        entry_split;
  logic                        entry_overflow;

  assign bucket = bank_bucket[bank_select*8 +: 6];
  assign overflow = bank_overflow[bank_select];
  assign entry_valid = bank_entry_valid[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign entry_state = bank_read_state[bank_select*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];
  assign entry_split = bank_read_split[bank_select];
  assign entry_overflow = bank_read_overflow[bank_select];

  // pipeline hold
  logic hold;

  assign hold = sort_valid && !sort_ready;

  // entry order
  // The first entry is read in the cycle the bank starts, straight from its
  // valid bits. A start on a bank still in its split phase is a guess, which
  // the next cycle keeps if the bank has moved on to the averager and drops
  // otherwise. A guessed single entry finishes the bank in that next cycle.
  logic [CELLS_PER_ROW-1:0]    remaining;
  logic [CELLS_PER_ROW-1:0]    unread;
  logic [CELLS_PER_ROW-1:0]    left;
  logic                        pending;
  logic                        guess;
  logic                        start;
  logic                        skip;
  logic                        drop;
  logic                        issue;
  logic                        last;
  logic                        finish;

  assign pending = bank_average_pending[bank_select];
  assign guess = bank_split_pending[bank_select] && bank_split_look[bank_select];
  assign unread = (state == AVERAGE_IDLE) ? entry_valid : remaining;
  assign read_index = CELL_INDEX_WIDTH'(first_one(32'(unread)));
  assign left = unread & ~(CELLS_PER_ROW'(1) << read_index);
  assign start = (state == AVERAGE_IDLE) && (pending || guess) && (entry_valid != '0) && !hold;
  assign skip = (state == AVERAGE_IDLE) && pending && (entry_valid == '0);
  assign drop = (state == AVERAGE_ISSUE) && !pending;
  assign issue = start || ((state == AVERAGE_ISSUE) && pending && (remaining != '0) && !hold);
  assign last = (left == '0);
  assign finish = skip || (issue && last && pending) || ((state == AVERAGE_ISSUE) && pending && (remaining == '0));

  always_comb begin
    bank_average_finish = '0;
    bank_average_finish[bank_select] = finish;
  end

  // last read of a bank, on which the reader may start the row's next bucket
  // Whether one entry is left is kept in a register, so that the path to the
  // reader starts at flops and the collector's hold. A bank read only from the
  // idle state is left out, which costs the reader no more than a cycle.
  logic one_left;

  always_ff @(posedge clk) begin
    if (issue) begin
      one_left <= at_most_one(left);
    end
  end

  always_comb begin
    bank_average_last = '0;
    bank_average_last[bank_select] = (state == AVERAGE_ISSUE) && pending && one_left && !hold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= AVERAGE_IDLE;
      bank_select <= 1'b0;
      remaining <= '0;
    end else begin
      if (issue) begin
        remaining <= left;
      end

      if (finish) begin
        bank_select <= !bank_select;
      end

      if (finish || drop) begin
        state <= AVERAGE_IDLE;
      end else if (start) begin
        state <= AVERAGE_ISSUE;
      end
    end
  end

  // stage 1: entry read
  logic              read_valid;
  logic              read_first;
  logic              read_last;
  logic [8:0]        read_seed;
  logic [5:0]        read_count;
  logic signed [14:0] read_sum;
  logic [53:0]       read_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (drop) begin
      read_valid <= 1'b0;
    end else if (!hold) begin
      read_valid <= issue;
    end
  end

  // The valid bit, offset range and mask of an entry are not part of the cluster.
  logic unused_state;

  assign unused_state = ^{entry_state[STATE_VALID_BIT], entry_state[STATE_OFFSET_MIN_LSB +: 20],
                          entry_state[STATE_MASK_LSB +: 8]};

  // fields are the cluster word without its time
  always_ff @(posedge clk) begin
    if (issue) begin
      read_first <= start;
      read_last <= last;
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
  logic [14:0]       seed_product;
  logic signed [15:0] sum_half;
  logic [5:0]        split_count;
  logic [53:0]       split_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else if (!hold) begin
      split_valid <= read_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !hold) begin
      split_first <= read_first;
      split_last <= read_last;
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
      total_rounded <= total[13:0];
      reciprocal <= RECIPROCAL[table_index*20 +: 20];
      total_fields <= split_fields;
    end
  end

  // stage 4: four partial products, five bits of the reciprocal each
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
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
      sort_data <= {pair_fields[53:48], mean_time, pair_fields[47:0]};
    end
  end

  // The time total is a sum of hit times, so it is never negative and stays
  // below 32 * 500, which the 14-bit multiplier input relies on.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !split_valid || ((split_count != 6'd0) && (total >= 17'sd0) && (total < 17'sd16384)));

endmodule
