// The reader takes closed buckets in bucket order and streams each one, one slot a
// cycle, from its queue through the geometry map to a clustering row. Empty buckets
// are released at once; the others go to the two rows in turn. A bucket starts
// when its row is empty and holds no hit still in flight, or earlier, while the
// row still works on its last bucket, if the row's bank is free to take that one.
// The splitter has priority on each queue's read port, so a read that meets it
// waits a cycle. A read also waits a cycle to free map port 1 for an APB map write.

module clu_reader
  import clu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      bucket_valid,
  input  logic [7:0]                bucket_number,
  input  logic [5:0]                bucket_count,
  input  logic                      bucket_overflow,
  output logic                      bucket_take,
  output logic                      release_empty_valid,
  output logic [5:0]                release_empty_index,

  input  logic [QUEUES-1:0]         splitter_read_enable,
  input  logic [8:0]                splitter_read_address,
  output logic [QUEUES-1:0]         queue_read_enable,
  output logic [QUEUES*9-1:0]       queue_read_address,
  input  logic [QUEUES*32-1:0]      queue_read_data,

  output logic                      map_read_enable,
  output logic [9:0]                map_read_address,
  input  logic [15:0]               map_read_data,
  output logic                      map_lookup_next,
  input  logic                      map_write_waiting,

  output logic [1:0]                hit_valid,
  output logic                      hit_first,
  output logic                      hit_last,
  output logic                      hit_dead,
  output logic [4:0]                hit_slot,
  output logic [HIT_INFO_WIDTH-1:0] hit_info,
  output logic [7:0]                hit_bucket,
  output logic                      hit_queue_overflow,
  input  logic [1:0]                row_empty,
  input  logic [1:0]                bank_free,
  input  logic [1:0]                bank_last_read,
  input  logic [1:0]                bank_pass_next,
  input  logic [1:0]                row_copy,
  input  logic [1:0]                row_copy_empty
);

  // current bucket
  logic       reading;
  logic       next_row;
  logic [1:0] row_claimed;
  logic [1:0] row_rested;
  logic [1:0] row_alone;
  logic [1:0] row_pair;
  logic [1:0] row_ready;
  logic [7:0] read_bucket;
  logic [5:0] read_count;
  logic [4:0] read_slot;
  logic       read_row;
  logic       read_overflow;
  logic [1:0] read_queue;
  logic       read_last;
  logic       issue;
  logic       yield;
  logic       start;
  logic       skip;

  assign read_queue = read_bucket[1:0];
  assign read_last = ({1'b0, read_slot} + 6'd1) == read_count;
  assign issue = reading && !splitter_read_enable[read_queue] && !yield;

  // A row that holds a single bucket and whose bank is free copies that bucket
  // out in the cycle after its last hit lands, and nothing else can load the bank
  // in the meantime. A new bucket's first read three cycles after the old
  // bucket's last one therefore reaches the row just after the copy, and the row
  // counts as ready for it once it has rested a cycle from its last read. A bank
  // whose last entry the averager reads in this cycle is free from the next one,
  // still in time for the copy. So is a bank that takes an empty bucket when the
  // splitter and the averager both turn to it in the next cycle, since they pass
  // it then. The row's other bucket, started after the empty one, copies out two
  // cycles after it or later.
  assign row_ready = (row_empty & ~row_claimed)
                   | (row_alone & (bank_free | bank_last_read) & ~row_copy & row_rested)
                   | (row_pair & row_copy & row_copy_empty & bank_pass_next & row_rested);

  // A new bucket can start in the cycle that the last slot of the current one is
  // read, so back-to-back buckets have no bubble.
  assign skip = bucket_valid && (bucket_count == 6'd0);
  assign start = bucket_valid && (bucket_count != 6'd0) && (!reading || (issue && read_last)) &&
                 row_ready[next_row];
  assign bucket_take = skip || start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      next_row <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        next_row <= !next_row;
      end else if (issue && read_last) begin
        reading <= 1'b0;
      end
    end
  end

  // These drive the queue address, so they have no reset.
  always_ff @(posedge clk) begin
    if (start) begin
      read_bucket <= bucket_number;
      read_count <= bucket_count;
      read_slot <= 5'd0;
      read_row <= next_row;
      read_overflow <= bucket_overflow;
    end else if (issue) begin
      read_slot <= read_slot + 5'd1;
    end
  end

  // empty bucket release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_empty_valid <= 1'b0;
    end else begin
      release_empty_valid <= skip;
    end
  end

  always_ff @(posedge clk) begin
    if (skip) begin
      release_empty_index <= bucket_number[5:0];
    end
  end

  // queue port 1, splitter first
  logic [8:0] read_address;

  assign read_address = {read_bucket[5:2], read_slot};

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      queue_read_enable[q] = splitter_read_enable[q] || (issue && (read_queue == q[1:0]));
      queue_read_address[q*9 +: 9] = splitter_read_enable[q] ? splitter_read_address : read_address;
    end
  end

  // side pipeline
  // Stage a is the cycle the macro samples, b the cycle the queue word is on R1,
  // c the map sample and d the cycle the map entry is on R3.
  logic       a_valid;
  logic       b_valid;
  logic       c_valid;
  logic       d_valid;
  logic       pipe_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  clu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (issue || a_valid || b_valid || c_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  logic       a_row;
  logic       a_first;
  logic       a_last;
  logic [4:0] a_slot;
  logic [1:0] a_queue;
  logic [7:0] a_bucket;
  logic       a_overflow;

  logic       b_row;
  logic       b_first;
  logic       b_last;
  logic [4:0] b_slot;
  logic [1:0] b_queue;
  logic [7:0] b_bucket;
  logic       b_overflow;

  logic       c_row;
  logic       c_first;
  logic       c_last;
  logic [4:0] c_slot;
  logic [8:0] c_time;
  logic [7:0] c_tot;
  logic [7:0] c_bucket;
  logic       c_overflow;

  logic       d_row;
  logic       d_first;
  logic       d_last;
  logic [4:0] d_slot;
  logic [8:0] d_time;
  logic [7:0] d_tot;
  logic [7:0] d_bucket;
  logic       d_overflow;

  logic [31:QUEUE_TOT_LSB] queue_word;

  assign queue_word = queue_read_data[b_queue*32 + QUEUE_TOT_LSB +: 32 - QUEUE_TOT_LSB];

  always_ff @(posedge pipe_clk) begin
    a_row <= read_row;
    a_first <= (read_slot == 5'd0);
    a_last <= read_last;
    a_slot <= read_slot;
    a_queue <= read_queue;
    a_bucket <= read_bucket;
    a_overflow <= read_overflow;

    b_row <= a_row;
    b_first <= a_first;
    b_last <= a_last;
    b_slot <= a_slot;
    b_queue <= a_queue;
    b_bucket <= a_bucket;
    b_overflow <= a_overflow;

    c_row <= b_row;
    c_first <= b_first;
    c_last <= b_last;
    c_slot <= b_slot;
    c_time <= queue_word[QUEUE_TIME_LSB +: 9];
    c_tot <= queue_word[QUEUE_TOT_LSB +: 8];
    c_bucket <= b_bucket;
    c_overflow <= b_overflow;

    d_row <= c_row;
    d_first <= c_first;
    d_last <= c_last;
    d_slot <= c_slot;
    d_time <= c_time;
    d_tot <= c_tot;
    d_bucket <= c_bucket;
    d_overflow <= c_overflow;
  end

  // map port 1
  // map_lookup_next announces the lookup of the next cycle, whose crystal is still in the
  // queue macro, for the map port 0 arbiter.
  assign map_read_enable = b_valid;
  assign map_read_address = queue_word[QUEUE_CRYSTAL_LSB +: 10];
  assign map_lookup_next = a_valid;

  // An APB map write is granted only for an edge on which port 1 has no lookup. When a
  // lookup holds a waiting write and the next cycle has one due as well, the queue read
  // of the next cycle is left out, so the write can be granted two cycles on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yield <= 1'b0;
    end else begin
      yield <= map_write_waiting && a_valid && issue;
    end
  end

  // hit to the rows
  assign hit_valid[0] = d_valid && !d_row;
  assign hit_valid[1] = d_valid && d_row;
  assign hit_first = d_first;
  assign hit_last = d_last;
  assign hit_dead = map_read_data[MAP_DEAD_BIT];
  assign hit_slot = d_slot;
  assign hit_info = {map_read_data[15:MAP_REGION_LSB], d_time, d_tot};
  assign hit_bucket = d_bucket;
  assign hit_queue_overflow = d_overflow;

  // A row stays claimed from the take until its last hit is offered, because the
  // row itself reports empty until the first hit reaches it four cycles later,
  // and it holds a bucket from the take until the copy. With an early start a row
  // can have two buckets on their way, so claims and holds are counted.
  logic [1:0] claim_count [2];
  logic [1:0] held_count [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_count[0] <= 2'd0;
      claim_count[1] <= 2'd0;
      held_count[0] <= 2'd0;
      held_count[1] <= 2'd0;
      row_rested <= 2'b11;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (start && (next_row == i[0]) && !(d_valid && d_last && (d_row == i[0]))) begin
          claim_count[i] <= claim_count[i] + 2'd1;
        end else if (!(start && (next_row == i[0])) && d_valid && d_last && (d_row == i[0])) begin
          claim_count[i] <= claim_count[i] - 2'd1;
        end

        if (start && (next_row == i[0]) && !row_copy[i]) begin
          held_count[i] <= held_count[i] + 2'd1;
        end else if (!(start && (next_row == i[0])) && row_copy[i]) begin
          held_count[i] <= held_count[i] - 2'd1;
        end

        row_rested[i] <= !(issue && (read_row == i[0]));
      end
    end
  end

  assign row_alone[0] = (held_count[0] == 2'd1);
  assign row_alone[1] = (held_count[1] == 2'd1);
  assign row_pair[0] = (held_count[0] == 2'd2);
  assign row_pair[1] = (held_count[1] == 2'd2);

  assign row_claimed[0] = (claim_count[0] != 2'd0);
  assign row_claimed[1] = (claim_count[1] != 2'd0);

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bucket_take && !bucket_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hit_valid[0] && !row_claimed[0]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hit_valid[1] && !row_claimed[1]));

endmodule
