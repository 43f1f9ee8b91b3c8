// Writes merged hits into the bucket queues and keeps the 64-entry bucket table.
// Link bucket fields are extended to 8-bit numbers against the newest bucket B.
// Up to two buckets open in a cycle, so a word of B+1 or B+2 is stored in the
// cycle it arrives, and only longer jumps and entries still in use cost cycles.
// Buckets close in order behind a close pointer, one a cycle, and the reader
// takes them in order behind an offer pointer. The table is written a cycle
// after the word that changes it, and the offered count and overflow flag come
// from registers, so neither the incoming word nor the reader's take reaches far
// into the table.

module clu_distributor
  import clu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [7:0]                 window,

  input  logic                       word_valid,
  input  logic [LINK_WORD_WIDTH-1:0] word,
  output logic                       word_ready,

  output logic [QUEUES-1:0]          queue_write_enable,
  output logic [8:0]                 queue_write_address,
  output logic [31:0]                queue_write_data,

  output logic                       bucket_valid,
  output logic [BUCKET_WIDTH-1:0]    bucket_number,
  output logic [5:0]                 bucket_count,
  output logic                       bucket_overflow,
  input  logic                       bucket_take,

  input  logic                       release_valid,
  input  logic [5:0]                 release_index,
  input  logic                       release_empty_valid,
  input  logic [5:0]                 release_empty_index,

  output logic                       stale_word,
  output logic                       queue_drop,
  output logic                       hit_stored,
  output logic [6:0]                 buckets_used
);

  typedef enum logic [1:0] {
    ENTRY_FREE   = 2'd0,
    ENTRY_OPEN   = 2'd1,
    ENTRY_CLOSED = 2'd2,
    ENTRY_IN_USE = 2'd3
  } entry_state_t;

  localparam logic [5:0] FULL_COUNT = 6'd32;

  // bucket numbers compare modulo 256
  function automatic logic is_before(input logic [BUCKET_WIDTH-1:0] a, input logic [BUCKET_WIDTH-1:0] b);
    logic [BUCKET_WIDTH-1:0] difference;
    difference = a - b;
    return difference[BUCKET_WIDTH-1];
  endfunction

  // bucket table
  entry_state_t entry_state [TABLE_ENTRIES];
  logic [5:0]   entry_count [TABLE_ENTRIES];
  // A packed vector, so that every tool names flag i as bit i; as a one-bit unpacked array with a reset, the
  // sign-off's reading of the RTL numbered the flags from the other end and paired them wrongly.
  logic [TABLE_ENTRIES-1:0] entry_overflow;

  // pointers, all internal bucket numbers
  logic                    started;
  logic [BUCKET_WIDTH-1:0] newest;
  logic [BUCKET_WIDTH-1:0] close_end;
  logic [BUCKET_WIDTH-1:0] close_pointer;
  logic [BUCKET_WIDTH-1:0] offer_pointer;

  // the newest two buckets
  logic [5:0] count_current;
  logic [5:0] count_previous;
  logic [7:0] latest_current;
  logic       latest_current_valid;
  logic [7:0] latest_previous;
  logic       latest_previous_valid;

  logic [6:0] used;

  // word fields
  logic       word_marker;
  logic [5:0] word_bucket;
  logic [9:0] word_crystal;
  logic [7:0] word_fine;
  logic [7:0] word_tot;

  assign word_marker = word[32];
  assign word_bucket = word[31:26];
  assign word_crystal = word[25:16];
  assign word_fine = word[15:8];
  assign word_tot = word[7:0];

  // bucket extension
  logic [BUCKET_WIDTH-1:0] newest_following;
  logic [BUCKET_WIDTH-1:0] newest_second;
  logic [BUCKET_WIDTH-1:0] newest_preceding;
  logic [5:0]              distance;
  logic                    stale;
  logic                    same;
  logic                    next;
  logic                    next_second;
  logic                    far;
  logic                    opened;
  logic                    prime;
  logic [5:0]              following_index;
  logic [5:0]              second_index;
  logic                    open_free;
  logic                    open_now;
  logic                    second_free;
  logic                    open_second;
  logic                    consume;
  logic                    accepted;

  assign newest_following = newest + 8'd1;
  assign newest_second = newest + 8'd2;
  assign newest_preceding = newest - 8'd1;
  assign distance = word_bucket - newest[5:0];
  assign stale = distance[5];
  assign same = (distance == 6'd0);
  assign next = (distance == 6'd1);
  assign next_second = (distance == 6'd2);
  assign far = !distance[5] && (distance > 6'd1);
  assign opened = next || next_second;

  // The first word after a reset only sets B to the bucket before its own and
  // waits a cycle, so that it then opens its bucket like any word of B+1.
  assign prime = word_valid && !started;

  // A jump of two or more opens B+1 and B+2 together when both entries are
  // free, and B+1 alone when only it is. The table is looked up at indices kept
  // in registers beside B, so that neither the word nor an adder comes before
  // the lookup.
  assign open_free = (entry_state[following_index] == ENTRY_FREE);
  assign second_free = (entry_state[second_index] == ENTRY_FREE);
  assign open_now = word_valid && started && (next || far) && open_free;
  assign open_second = open_now && far && second_free;

  assign word_ready = started && (stale || same || (next && open_free) || (next_second && open_free && second_free));
  assign consume = word_valid && word_ready;
  assign accepted = consume && !stale;

  // previous and current bucket as seen after this cycle's opening
  logic [BUCKET_WIDTH-1:0] target;
  logic [4:0]              previous_slot;
  logic                    previous_latest_valid;
  logic                    previous_open;
  logic [4:0]              current_slot;

  // After a jump of two, the previous bucket is the empty one between.
  always_comb begin
    if (next_second) begin
      target = newest_second;
      previous_latest_valid = 1'b0;
    end else if (next) begin
      target = newest_following;
      previous_latest_valid = latest_current_valid;
    end else begin
      target = newest;
      previous_latest_valid = latest_previous_valid;
    end
  end

  assign previous_slot = next ? count_current[4:0] : count_previous[4:0];
  assign current_slot = opened ? 5'd0 : count_current[4:0];

  // A marker of B closes B-1, and a hit of B can still follow it from a link
  // that was enabled late. Such a hit must stay in B, because B-1 may already
  // be with the reader.
  assign previous_open = opened || (close_end != newest);

  // late-hit rule
  // The window test is made against both candidates for the previous bucket at
  // once, and the word's bucket only picks a result, which keeps the bucket
  // compare out of the adder chain.
  logic [9:0] late_from_current;
  logic [9:0] late_from_previous;
  logic       previous_near;
  logic       previous_full;
  logic       current_full;
  logic       hit;
  logic       move;
  logic       store_current;
  logic       store;
  logic       drop;

  assign late_from_current = {2'd0, word_fine} + 10'(BUCKET_TIME) - {2'd0, latest_current};
  assign late_from_previous = {2'd0, word_fine} + 10'(BUCKET_TIME) - {2'd0, latest_previous};
  assign previous_near = next ? (late_from_current <= {2'd0, window}) : (late_from_previous <= {2'd0, window});
  assign previous_full = next ? (count_current == FULL_COUNT) : (count_previous == FULL_COUNT);
  assign current_full = !opened && (count_current == FULL_COUNT);

  assign hit = accepted && !word_marker;
  assign move = hit && previous_latest_valid && previous_open && previous_near && !previous_full;
  assign store_current = hit && !move && !current_full;
  assign store = move || store_current;
  assign drop = hit && !move && current_full;

  // count of the receiving bucket after the store, from counts made ahead
  logic [5:0] count_current_plus;
  logic [5:0] count_previous_plus;
  logic [5:0] store_count;

  assign count_current_plus = count_current + 6'd1;
  assign count_previous_plus = count_previous + 6'd1;

  always_comb begin
    if (move) begin
      store_count = next ? count_current_plus : count_previous_plus;
    end else begin
      store_count = opened ? 6'd1 : count_current_plus;
    end
  end

  logic [BUCKET_WIDTH-1:0] store_bucket;
  logic [5:0]              store_index;
  logic [4:0]              slot;
  logic [8:0]              store_time;

  assign store_bucket = move ? target - 8'd1 : target;
  assign store_index = store_bucket[5:0];
  assign slot = move ? previous_slot : current_slot;
  assign store_time = move ? {1'b0, word_fine} + 9'(BUCKET_TIME) : {1'b0, word_fine};

  // closing bound
  // Every bucket before close_end must be closed. A hit of T raises the bound
  // to T-1 and a marker of T raises it to T. T is B, B+1 or B+2, so the bound
  // can only move to one of B-1 to B+2, and each of these is compared with
  // close_end before the word's bucket is known. The first word sets the bound
  // to its own bucket.
  logic                    raise_to_second;
  logic                    raise_to_following;
  logic                    raise_to_newest;
  logic                    raise_to_preceding;
  logic [BUCKET_WIDTH-1:0] close_candidate;
  logic                    close_raise;
  logic [BUCKET_WIDTH-1:0] close_end_next;

  assign raise_to_second = !is_before(newest_second, close_end);
  assign raise_to_following = !is_before(newest_following, close_end);
  assign raise_to_newest = !is_before(newest, close_end);
  assign raise_to_preceding = !is_before(newest_preceding, close_end);

  always_comb begin
    if (next_second) begin
      close_candidate = word_marker ? newest_second : newest_following;
      close_raise = word_marker ? raise_to_second : raise_to_following;
    end else if (next) begin
      close_candidate = word_marker ? newest_following : newest;
      close_raise = word_marker ? raise_to_following : raise_to_newest;
    end else begin
      close_candidate = word_marker ? newest : newest_preceding;
      close_raise = word_marker ? raise_to_newest : raise_to_preceding;
    end
  end

  assign close_end_next = (accepted && close_raise) ? close_candidate : close_end;

  // closing, offering and release
  logic                    closing;
  logic                    taking;
  logic [BUCKET_WIDTH-1:0] offer_following;
  logic [5:0]              offer_count;
  logic                    offer_overflow;

  assign closing = started && (close_pointer != close_end);
  assign taking = bucket_take && bucket_valid;

  assign bucket_valid = started && (offer_pointer != close_pointer);
  assign bucket_number = offer_pointer;
  assign bucket_count = offer_count;
  assign bucket_overflow = offer_overflow;

  // The offered count and flag are read a cycle ahead, for the entry the offer
  // pointer will hold next. A bucket is offered no sooner than three cycles after
  // its last store, so the delayed table write has landed by then.
  always_ff @(posedge clk) begin
    if (taking) begin
      offer_count <= entry_count[offer_following[5:0]];
      offer_overflow <= entry_overflow[offer_following[5:0]];
    end else begin
      offer_count <= entry_count[offer_pointer[5:0]];
      offer_overflow <= entry_overflow[offer_pointer[5:0]];
    end
  end

  // pointers and the newest two buckets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      newest <= '0;
      following_index <= 6'd1;
      second_index <= 6'd2;
      close_end <= '0;
      close_pointer <= '0;
      offer_pointer <= '0;
      offer_following <= 8'd1;
      count_current <= '0;
      count_previous <= '0;
      latest_current_valid <= 1'b0;
      latest_previous_valid <= 1'b0;
    end else begin
      if (prime) begin
        started <= 1'b1;
        newest <= {2'd0, word_bucket} - 8'd1;
        following_index <= word_bucket;
        second_index <= word_bucket + 6'd1;
        close_end <= {2'd0, word_bucket};
        close_pointer <= {2'd0, word_bucket};
        offer_pointer <= {2'd0, word_bucket};
        offer_following <= {2'd0, word_bucket} + 8'd1;
      end

      if (open_second) begin
        newest <= newest_second;
        following_index <= second_index + 6'd1;
        second_index <= second_index + 6'd2;
        count_previous <= '0;
        count_current <= '0;
        latest_previous_valid <= 1'b0;
        latest_current_valid <= 1'b0;
      end else if (open_now) begin
        newest <= newest_following;
        following_index <= second_index;
        second_index <= second_index + 6'd1;
        count_previous <= count_current;
        count_current <= '0;
        latest_previous_valid <= latest_current_valid;
        latest_current_valid <= 1'b0;
      end

      if (accepted) begin
        close_end <= close_end_next;
      end

      if (store_current) begin
        count_current <= store_count;
        latest_current_valid <= 1'b1;
      end

      if (move) begin
        count_previous <= store_count;
      end

      if (closing) begin
        close_pointer <= close_pointer + 8'd1;
      end

      if (taking) begin
        offer_pointer <= offer_following;
        offer_following <= offer_following + 8'd1;
      end
    end
  end

  // latest own time
  logic current_latest_valid;

  assign current_latest_valid = latest_current_valid && !opened;

  always_ff @(posedge clk) begin
    if (open_now) begin
      latest_previous <= latest_current;
    end

    if (store_current) begin
      if (!current_latest_valid || (word_fine > latest_current)) begin
        latest_current <= word_fine;
      end
    end
  end

  // delayed table writes
  // The take marks its entry in use a cycle late. The entry shows closed in the
  // meantime, which no other writer or reader tells apart from in use, and an
  // empty bucket's release in that cycle still wins.
  logic                    taken;
  logic [5:0]              taken_index;
  logic                    table_store;
  logic [5:0]              table_store_index;
  logic [5:0]              table_store_count;
  logic                    table_drop;
  logic [5:0]              table_drop_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      table_store <= 1'b0;
      table_drop <= 1'b0;
    end else begin
      taken <= taking;
      table_store <= store;
      table_drop <= drop;
    end
  end

  always_ff @(posedge clk) begin
    taken_index <= offer_pointer[5:0];
    table_store_index <= store_index;
    table_store_count <= store_count;
    table_drop_index <= target[5:0];
  end

  // entry states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end else begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if ((release_valid && release_index == 6'(i)) || (release_empty_valid && release_empty_index == 6'(i))) begin
          entry_state[i] <= ENTRY_FREE;
        end else if ((open_now && following_index == 6'(i)) || (open_second && following_index == 6'(i + 63))) begin
          entry_state[i] <= ENTRY_OPEN;
        end else if (closing && close_pointer[5:0] == 6'(i)) begin
          entry_state[i] <= ENTRY_CLOSED;
        end else if (taken && taken_index == 6'(i)) begin
          entry_state[i] <= ENTRY_IN_USE;
        end
      end
    end
  end

  // entry counts and overflow flags
  // An entry is cleared a cycle after the reader takes it, when the offer has
  // read it, so every entry opens with a count of 0 and no overflow. This
  // leaves the opening of two entries in one cycle out of the table writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        entry_count[i] <= '0;
        entry_overflow[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (table_store && table_store_index == 6'(i)) begin
          entry_count[i] <= table_store_count;
        end else if (taken && taken_index == 6'(i)) begin
          entry_count[i] <= '0;
        end

        if (table_drop && table_drop_index == 6'(i)) begin
          entry_overflow[i] <= 1'b1;
        end else if (taken && taken_index == 6'(i)) begin
          entry_overflow[i] <= 1'b0;
        end
      end
    end
  end

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + {6'd0, open_now} + {6'd0, open_second} - {6'd0, release_valid} - {6'd0, release_empty_valid};
    end
  end

  assign buckets_used = used;

  // queue write
  // The address and data registers carry no reset because they drive the
  // queue write registers. Only the enables are reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_enable <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        queue_write_enable[q] <= store && (store_bucket[1:0] == 2'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      queue_write_address <= {store_bucket[5:2], slot};
      queue_write_data[31:5] <= {word_crystal, store_time, word_tot};
    end
  end

  assign queue_write_data[4:0] = 5'd0;

  // pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_word <= 1'b0;
      queue_drop <= 1'b0;
      hit_stored <= 1'b0;
    end else begin
      // Stale markers are dropped uncounted, since a link or FIFO may already have let a later word
      // overwrite one, depending on timing.
      stale_word <= consume && stale && !word_marker;
      queue_drop <= drop;
      hit_stored <= store;
    end
  end

  // table hazards
  // Deferred checks gated by the reset, because the table holds unknown values
  // until the first reset edge in a four-state simulation.
  always_comb begin
    if (rst_n) begin
      if (started) begin
        assert final (following_index == newest[5:0] + 6'd1);
        assert final (second_index == newest[5:0] + 6'd2);
      end

      if (store) begin
        assert final ((entry_state[store_index] == ENTRY_OPEN) || (open_now && following_index == store_index)
                      || (open_second && second_index == store_index));
        assert final (!is_before(store_bucket, close_end_next));
      end

      if (bucket_valid) begin
        assert final (entry_state[offer_pointer[5:0]] == ENTRY_CLOSED);
        assert final (!(table_store && table_store_index == offer_pointer[5:0]));
        assert final (!(table_drop && table_drop_index == offer_pointer[5:0]));
      end

      if (closing) begin
        assert final (entry_state[close_pointer[5:0]] == ENTRY_OPEN);
      end

      if (release_valid) begin
        assert final ((entry_state[release_index] == ENTRY_IN_USE) || (taken && taken_index == release_index));
      end

      if (release_empty_valid) begin
        assert final ((entry_state[release_empty_index] == ENTRY_IN_USE)
                      || (taken && taken_index == release_empty_index));
      end

      if (release_valid && release_empty_valid) begin
        assert final (release_index != release_empty_index);
      end
    end
  end

endmodule
