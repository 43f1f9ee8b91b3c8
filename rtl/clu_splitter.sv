// The splitter takes the result banks in bucket order and examines each bank's
// entries in index order. The slots of a flagged entry are re-read one a cycle
// through queue port 1 and map port 0, which the splitter gets whenever it asks,
// and each hit goes either to the part that stays in the entry or to the part
// that moves to the lowest free entry. The scan moves on to the next flagged
// entry, or the next bank, as soon as a split's reads are issued, and each
// split's parts are written back as soon as its last hit is in. A bucket is
// released once its scan is over, since its queue words have all been read by
// then, and its bank passes to the averager once its splits are written back as
// well.

module clu_splitter
  import clu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [2:0]                             bin_shift,

  // both result banks, bank b at [b]
  input  logic [1:0]                             bank_split_pending,
  input  logic [2*8-1:0]                         bank_bucket,
  input  logic [2*6-1:0]                         bank_slot_count,
  input  logic [2*CELLS_PER_ROW-1:0]             bank_entry_valid,
  input  logic [2*CELLS_PER_ROW-1:0]             bank_entry_flagged,
  input  logic [2*32*SLOT_ENTRY_WIDTH-1:0]       bank_slots,
  input  logic [2*CELL_STATE_WIDTH-1:0]          bank_read_state,
  output logic [1:0]                             bank_split_finish,
  output logic [1:0]                             bank_split_next,
  output logic [1:0]                             bank_split_pass,
  output logic [1:0]                             bank_split_scanned,
  output logic [2*CELLS_PER_ROW-1:0]             bank_unsettled,
  output logic [CELL_INDEX_WIDTH-1:0]            read_index,
  output logic [1:0]                             bank_write_valid,
  output logic [CELL_INDEX_WIDTH-1:0]            write_index,
  output logic [CELL_STATE_WIDTH-1:0]            write_state,
  output logic [1:0]                             bank_drop_valid,
  output logic [CELL_INDEX_WIDTH-1:0]            drop_index,
  output logic [1:0]                             bank_slot_write_valid,
  output logic [4:0]                             slot_write_index,
  output logic [SLOT_ENTRY_WIDTH-1:0]            slot_write_entry,

  output logic [QUEUES-1:0]                      splitter_read_enable,
  output logic [8:0]                             splitter_read_address,
  input  logic [QUEUES*32-1:0]                   queue_read_data,

  output logic                                   split_map_enable,
  output logic [9:0]                             split_map_address,
  input  logic [15:0]                            map_port0_read_data,

  output logic                                   release_valid,
  output logic [5:0]                             release_index,

  output logic                                   split_done,
  output logic                                   split_drop
);

  typedef enum logic [1:0] {
    SPLIT_IDLE,
    SPLIT_SCAN,
    SPLIT_READ
  } split_state_t;

  // A split holds its record for eight cycles, from its scan until its first hit
  // is back, and the smallest split, of two hits, takes three cycles of scan and
  // reads, so three records let every split start at once. There are four, so
  // that every value of a record number names one.
  localparam int SPLITS = 4;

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

  split_state_t state;
  logic         bank_select;

  // bank under scan
  logic [5:0]                        bucket;
  logic [5:0]                        slot_count;
  logic [CELLS_PER_ROW-1:0]          entry_valid;
  logic [CELLS_PER_ROW-1:0]          entry_flagged;
  logic [32*SLOT_ENTRY_WIDTH-1:0]    slots;
  logic [CELL_STATE_WIDTH-1:0]       entry_state;

  assign bucket = bank_bucket[bank_select*8 +: 6];
  assign slot_count = bank_slot_count[bank_select*6 +: 6];
  assign entry_valid = bank_entry_valid[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign entry_flagged = bank_entry_flagged[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign slots = bank_slots[bank_select*32*SLOT_ENTRY_WIDTH +: 32*SLOT_ENTRY_WIDTH];
  assign entry_state = bank_read_state[bank_select*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];

  // splits in flight
  // A split's record serves its reads and is free again once its first hit is
  // back. From then on the tail names the split whose hits come in, until its
  // parts are written back. Hits come back in split order and the parts are
  // written before the next split's first hit lands, so one set of parts serves
  // every split. Records are taken in turn, 0, 1, 2, 3, 0 and so on.
  logic [SPLITS-1:0]           split_busy;
  logic [SPLITS-1:0]           split_bank;
  logic [CELL_INDEX_WIDTH-1:0] stay_index [SPLITS];
  logic [CELL_INDEX_WIDTH-1:0] move_index [SPLITS];
  logic signed [11:0]          move_time [SPLITS];
  logic [1:0]                  allocate;
  logic [1:0]                  in_flight;
  logic [CELLS_PER_ROW-1:0]    reserved;

  logic [1:0]                  tail_split;
  logic                        tail_bank;
  logic [CELL_INDEX_WIDTH-1:0] tail_stay_index;
  logic [CELL_INDEX_WIDTH-1:0] tail_move_index;
  logic                        tail_in_flight;
  logic                        gather_valid;
  logic                        gather_first;
  logic                        write_stay;
  logic                        write_move;

  // An entry that a split in flight will fill counts as taken, so the next split
  // of the bank picks another one. A split no longer holds its bank back in the
  // cycle its moving part is written.
  assign tail_in_flight = (gather_valid && !gather_first) || write_stay;

  always_comb begin
    in_flight = '0;
    reserved = '0;
    for (int d = 0; d < SPLITS; d++) begin
      if (split_busy[d]) begin
        in_flight[split_bank[d]] = 1'b1;
        if (split_bank[d] == bank_select) begin
          reserved[move_index[d]] = 1'b1;
        end
      end
    end
    if (tail_in_flight) begin
      in_flight[tail_bank] = 1'b1;
    end
    if ((tail_in_flight || write_move) && (tail_bank == bank_select)) begin
      reserved[tail_move_index] = 1'b1;
    end
  end

  // entry under examination
  logic [CELLS_PER_ROW-1:0]    examine;
  logic [CELL_INDEX_WIDTH-1:0] entry;
  logic [CELL_INDEX_WIDTH-1:0] free_entry;
  logic                        bank_full;
  logic                        pass_through;
  logic                        scan_drop;
  logic                        scan_split;
  logic                        scan_done;
  logic                        read_done;

  logic [CELLS_PER_ROW-1:0] entry_taken;

  assign entry_taken = entry_valid | reserved;
  assign entry = CELL_INDEX_WIDTH'(first_one(32'(examine)));
  assign free_entry = CELL_INDEX_WIDTH'(first_one(32'(~entry_taken)));
  assign bank_full = &entry_taken;
  assign read_index = entry;

  // A bank without a flagged entry is done in the cycle it is first seen. A bank
  // whose finish still waits for its splits is not scanned again.
  logic [1:0] finish_waiting;
  logic       bank_ready;

  assign bank_ready = bank_split_pending[bank_select] && !finish_waiting[bank_select];
  assign pass_through = (state == SPLIT_IDLE) && bank_ready && (entry_flagged == '0);

  always_comb begin
    bank_split_pass = '0;
    bank_split_pass[bank_select] = pass_through;
  end
  assign scan_drop = (state == SPLIT_SCAN) && (examine != '0) && bank_full;
  assign scan_split = (state == SPLIT_SCAN) && (examine != '0) && !bank_full && !split_busy[allocate];
  assign scan_done = ((state == SPLIT_SCAN) && (examine == '0)) || pass_through || read_done;

  // slots taken by the entry
  logic [31:0] slot_match;

  for (genvar s = 0; s < 32; s++) begin : g_slot_match
    assign slot_match[s] = (slots[s*SLOT_ENTRY_WIDTH +: SLOT_ENTRY_WIDTH] == {1'b1, entry})
                        && (6'(s) < slot_count);
  end

  // Of the entry's state only the seed time, offset range and mask are used.
  logic unused_state;

  assign unused_state = ^{entry_state[STATE_VALID_BIT], entry_state[STATE_ROW_MIN_LSB +: 58],
                          entry_state[STATE_REGION_LSB +: 3]};

  // entry under split, held for a cycle while its split time is worked out
  logic                        fresh;
  logic [1:0]                  fresh_split;
  logic [8:0]                  fresh_seed_time;
  logic signed [9:0]           offset_min;
  logic signed [9:0]           offset_max;
  logic [7:0]                  mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= scan_split;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_split) begin
      fresh_split <= allocate;
      fresh_seed_time <= entry_state[STATE_SEED_TIME_LSB +: 9];
      offset_min <= entry_state[STATE_OFFSET_MIN_LSB +: 10];
      offset_max <= entry_state[STATE_OFFSET_MAX_LSB +: 10];
      mask <= entry_state[STATE_MASK_LSB +: 8];
    end
  end

  // split point as a hit time
  logic [7:0]          occupied_below;
  logic [7:0]          occupied_above;
  logic [7:0]          hole;
  logic [2:0]          gap_bin;
  logic signed [11:0]  gap_offset;
  logic signed [11:0]  middle_double;
  logic signed [11:0]  middle_time;
  logic signed [11:0]  fresh_move_time;

  for (genvar b = 0; b < 8; b++) begin : g_bin
    localparam logic [7:0] BELOW = 8'((1 << b) - 1);
    localparam logic [7:0] ABOVE = 8'(~((2 << b) - 1));

    assign occupied_below[b] = |(mask & BELOW);
    assign occupied_above[b] = |(mask & ABOVE);
  end

  assign hole = ~mask & occupied_below & occupied_above;
  assign gap_bin = first_one(32'(hole))[2:0];

  // A hole lies in bins 1 to 6, where bin(o) > g holds exactly when
  // o >= (g - 3) * 2^k, so both rules become one compare against a time
  // that is ready before the first re-read hit comes back.
  assign gap_offset = ($signed({9'd0, gap_bin}) - 12'sd3) <<< bin_shift;
  assign middle_double = $signed({2'd0, fresh_seed_time, 1'b0}) + 12'(offset_min) + 12'(offset_max) + 12'sd2;
  assign middle_time = middle_double >>> 1;
  assign fresh_move_time = (hole != '0) ? $signed({3'd0, fresh_seed_time}) + gap_offset : middle_time;

  // split records
  logic [1:0] gather_split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_busy <= '0;
      allocate <= 2'd0;
      tail_split <= 2'd3;
    end else begin
      if (scan_split) begin
        split_busy[allocate] <= 1'b1;
        allocate <= allocate + 2'd1;
      end
      if (gather_valid && gather_first) begin
        split_busy[gather_split] <= 1'b0;
        tail_split <= gather_split;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_split) begin
      split_bank[allocate] <= bank_select;
      stay_index[allocate] <= entry;
      move_index[allocate] <= free_entry;
    end
    if (fresh) begin
      move_time[fresh_split] <= fresh_move_time;
    end
    if (gather_valid && gather_first) begin
      tail_bank <= split_bank[gather_split];
      tail_stay_index <= stay_index[gather_split];
      tail_move_index <= move_index[gather_split];
    end
  end

  // slot requests
  // The slot to read next is kept in a register, so a request goes to the queue
  // straight from registers in the cycle it is made.
  logic [31:0] slot_pending;
  logic [4:0]  slot;
  logic [31:0] slot_left;
  logic        request;
  logic [1:0]  request_split;

  assign slot_left = slot_pending & ~(32'd1 << slot);
  assign request = (state == SPLIT_READ);

  // The scan of a bank is over with the last read of its last split.
  assign read_done = request && (slot_left == '0) && (examine == '0);

  always_ff @(posedge clk) begin
    if (scan_split) begin
      slot_pending <= slot_match;
      slot <= first_one(slot_match);
      request_split <= allocate;
    end else if (request) begin
      slot_pending <= slot_left;
      slot <= first_one(slot_left);
    end
  end

  assign splitter_read_enable = request ? (QUEUES'(1) << bucket[1:0]) : '0;
  assign splitter_read_address = {bucket[5:2], slot};

  // pipeline: queue read (2 cycles), map request register, map read (2 cycles), gather
  logic        pipe1_valid;
  logic        pipe2_valid;
  logic        pipe3_valid;
  logic        pipe4_valid;
  logic        pipe5_valid;
  logic [4:0]  pipe1_slot;
  logic [1:0]  pipe1_queue;
  logic [1:0]  pipe1_split;
  logic        pipe1_last;
  logic [4:0]  pipe2_slot;
  logic [1:0]  pipe2_queue;
  logic [1:0]  pipe2_split;
  logic        pipe2_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
      pipe3_valid <= 1'b0;
      pipe4_valid <= 1'b0;
      pipe5_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      pipe1_valid <= request;
      pipe2_valid <= pipe1_valid;
      pipe3_valid <= pipe2_valid;
      pipe4_valid <= pipe3_valid;
      pipe5_valid <= pipe4_valid;
      gather_valid <= pipe5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      pipe1_slot <= slot;
      pipe1_queue <= bucket[1:0];
      pipe1_split <= request_split;
      pipe1_last <= (slot_left == '0);
    end
    pipe2_slot <= pipe1_slot;
    pipe2_queue <= pipe1_queue;
    pipe2_split <= pipe1_split;
    pipe2_last <= pipe1_last;
  end

  // re-read hit, sorted into its part
  // The map is asked for the crystal straight from the queue's read register, as
  // the reader does on the other map port. The request waits a cycle in the register
  // beside the map, so the entry comes back three cycles later, and the word's time
  // and energy are held a cycle here to meet it.
  logic [31:QUEUE_TOT_LSB] queue_word;
  logic [4:0]              pipe3_slot;
  logic [1:0]              pipe3_split;
  logic                    pipe3_last;
  logic [8:0]              pipe3_time;
  logic [7:0]              pipe3_tot;
  logic                    hit_move;

  assign queue_word = queue_read_data[pipe2_queue*32 + QUEUE_TOT_LSB +: 32 - QUEUE_TOT_LSB];

  assign split_map_enable = pipe2_valid;
  assign split_map_address = queue_word[QUEUE_CRYSTAL_LSB +: 10];

  always_ff @(posedge clk) begin
    pipe3_slot <= pipe2_slot;
    pipe3_split <= pipe2_split;
    pipe3_last <= pipe2_last;
    pipe3_time <= queue_word[QUEUE_TIME_LSB +: 9];
    pipe3_tot <= queue_word[QUEUE_TOT_LSB +: 8];
  end

  assign hit_move = $signed({3'd0, pipe3_time}) >= move_time[pipe3_split];

  logic [4:0]        pipe4_slot;
  logic [1:0]        pipe4_split;
  logic              pipe4_last;
  logic [8:0]        pipe4_time;
  logic [7:0]        pipe4_tot;
  logic              pipe4_move;
  logic [4:0]        pipe5_slot;
  logic [1:0]        pipe5_split;
  logic              pipe5_last;
  logic [8:0]        pipe5_time;
  logic [7:0]        pipe5_tot;
  logic              pipe5_move;

  always_ff @(posedge clk) begin
    pipe4_slot <= pipe3_slot;
    pipe4_split <= pipe3_split;
    pipe4_last <= pipe3_last;
    pipe4_time <= pipe3_time;
    pipe4_tot <= pipe3_tot;
    pipe4_move <= hit_move;

    pipe5_slot <= pipe4_slot;
    pipe5_split <= pipe4_split;
    pipe5_last <= pipe4_last;
    pipe5_time <= pipe4_time;
    pipe5_tot <= pipe4_tot;
    pipe5_move <= pipe4_move;
  end

  // Map data is registered once more before it is added in, because the map
  // capture register sits beside the map, across the floorplan from here. The
  // dead bit is not looked at, since the reader has already let these hits in.
  logic [4:0]        gather_slot;
  logic              gather_last;
  logic [8:0]        gather_time;
  logic [7:0]        gather_tot;
  logic              gather_move;
  logic [5:0]        gather_row;
  logic [5:0]        gather_column;
  logic [2:0]        gather_region;
  logic              unused_map_dead;

  assign unused_map_dead = map_port0_read_data[MAP_DEAD_BIT];

  always_ff @(posedge clk) begin
    gather_slot <= pipe5_slot;
    gather_split <= pipe5_split;
    gather_last <= pipe5_last;
    gather_time <= pipe5_time;
    gather_tot <= pipe5_tot;
    gather_move <= pipe5_move;
    gather_row <= map_port0_read_data[MAP_ROW_LSB +: 6];
    gather_column <= map_port0_read_data[MAP_COLUMN_LSB +: 6];
    gather_region <= map_port0_read_data[MAP_REGION_LSB +: 3];
  end

  // the parts of the split: 0 stays in the entry, 1 moves to the free entry
  // A part's sum is the sum of its hit times, so it is written with seed time 0
  // and gives the averager the same total as a seed time and offsets would.
  logic [5:0]         part_count [2];
  logic [12:0]        part_energy [2];
  logic signed [14:0] part_sum [2];
  logic [5:0]         part_row_min [2];
  logic [5:0]         part_row_max [2];
  logic [5:0]         part_column_min [2];
  logic [5:0]         part_column_max [2];
  logic [2:0]         part_region [2];

  assign gather_first = (gather_split != tail_split);

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic here;
    logic first;

    assign here = gather_valid && (gather_move == 1'(p));
    assign first = gather_first || (part_count[p] == 6'd0);

    always_ff @(posedge clk) begin
      if (here) begin
        part_count[p] <= first ? 6'd1 : part_count[p] + 6'd1;
        part_energy[p] <= first ? 13'(gather_tot) : part_energy[p] + 13'(gather_tot);
        part_sum[p] <= first ? 15'(gather_time) : part_sum[p] + 15'(gather_time);
        if (first || (gather_row < part_row_min[p])) begin
          part_row_min[p] <= gather_row;
        end
        if (first || (gather_row > part_row_max[p])) begin
          part_row_max[p] <= gather_row;
        end
        if (first || (gather_column < part_column_min[p])) begin
          part_column_min[p] <= gather_column;
        end
        if (first || (gather_column > part_column_max[p])) begin
          part_column_max[p] <= gather_column;
        end
        if (first) begin
          part_region[p] <= gather_region;
        end
      end else if (gather_valid && gather_first) begin
        part_count[p] <= 6'd0;
      end
    end
  end

  // moved slots name the new entry
  logic                        slot_bank;
  logic [CELL_INDEX_WIDTH-1:0] slot_move_index;

  assign slot_bank = gather_first ? split_bank[gather_split] : tail_bank;
  assign slot_move_index = gather_first ? move_index[gather_split] : tail_move_index;

  always_comb begin
    bank_slot_write_valid = '0;
    bank_slot_write_valid[slot_bank] = gather_valid && gather_move;
  end

  assign slot_write_index = gather_slot;
  assign slot_write_entry = {1'b1, slot_move_index};

  // entries that splits in flight keep
  // The entry that a split keeps is unsettled from the cycle after its scan until
  // its part is written, so the averager leaves it until then. The mask is kept
  // in a register, so that the averager's choice of entry starts at flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_unsettled <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < CELLS_PER_ROW; i++) begin
          if (scan_split && (bank_select == 1'(b)) && (entry == CELL_INDEX_WIDTH'(i))) begin
            bank_unsettled[b*CELLS_PER_ROW + i] <= 1'b1;
          end else if (write_stay && (tail_bank == 1'(b)) && (tail_stay_index == CELL_INDEX_WIDTH'(i))) begin
            bank_unsettled[b*CELLS_PER_ROW + i] <= 1'b0;
          end
        end
      end
    end
  end

  // write back, the staying part in the cycle after the last hit and the moving
  // part in the cycle after that
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stay <= 1'b0;
      write_move <= 1'b0;
    end else begin
      write_stay <= gather_valid && gather_last;
      write_move <= write_stay;
    end
  end

  // The offset range and mask of the parts are written as zero, because nothing
  // reads them once the entry has been examined.
  logic write_part;

  assign write_part = write_move;

  always_comb begin
    write_state = '0;
    write_state[STATE_VALID_BIT] = (part_count[write_part] != 6'd0);
    write_state[STATE_ROW_MIN_LSB +: 6] = part_row_min[write_part];
    write_state[STATE_ROW_MAX_LSB +: 6] = part_row_max[write_part];
    write_state[STATE_COLUMN_MIN_LSB +: 6] = part_column_min[write_part];
    write_state[STATE_COLUMN_MAX_LSB +: 6] = part_column_max[write_part];
    write_state[STATE_COUNT_LSB +: 6] = part_count[write_part];
    write_state[STATE_ENERGY_LSB +: 13] = part_energy[write_part];
    write_state[STATE_SUM_LSB +: 15] = part_sum[write_part];
    write_state[STATE_REGION_LSB +: 3] = part_region[write_part];
  end

  assign write_index = write_move ? tail_move_index : tail_stay_index;

  always_comb begin
    bank_write_valid = '0;
    bank_write_valid[tail_bank] = write_stay || write_move;
  end

  // split without a free entry
  always_comb begin
    bank_drop_valid = '0;
    bank_drop_valid[bank_select] = scan_drop;
  end

  assign drop_index = entry;

  // bank hand-off
  // Banks finish in bucket order, each once its scan is done and no split of it
  // is left in flight.
  logic       finish_pointer;
  logic [1:0] finish_ready;
  logic       finish;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      finish_ready[b] = (finish_waiting[b] || (scan_done && (bank_select == 1'(b)))) && !in_flight[b];
    end
  end

  assign finish = finish_ready[finish_pointer];

  always_comb begin
    bank_split_finish = '0;
    bank_split_finish[finish_pointer] = finish;
  end

  // A bank whose scan is over but whose finish waits has no entry left to examine.
  assign bank_split_scanned = finish_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_waiting <= '0;
      finish_pointer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (finish && (finish_pointer == 1'(b))) begin
          finish_waiting[b] <= 1'b0;
        end else if (scan_done && (bank_select == 1'(b))) begin
          finish_waiting[b] <= 1'b1;
        end
      end
      if (finish) begin
        finish_pointer <= !finish_pointer;
      end
    end
  end

  // scan sequence
  // The next bank's scan starts in the cycle after the last read of this one, and
  // a bank without a flagged entry is left to the idle state, which passes it.
  logic                     next_ready;
  logic [CELLS_PER_ROW-1:0] next_flagged;

  assign next_ready = bank_split_pending[!bank_select] && !finish_waiting[!bank_select];
  assign next_flagged = bank_entry_flagged[(!bank_select)*CELLS_PER_ROW +: CELLS_PER_ROW];

  // The splitter will look at a bank in the next cycle if the bank is loaded now:
  // it waits for it, or moves on to it from the other bank.
  always_comb begin
    bank_split_next = '0;
    bank_split_next[bank_select] = (state == SPLIT_IDLE) && !finish_waiting[bank_select];
    bank_split_next[!bank_select] = scan_done && !finish_waiting[!bank_select];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SPLIT_IDLE;
      bank_select <= 1'b0;
      examine <= '0;
    end else begin
      case (state)
        SPLIT_IDLE: begin
          if (pass_through) begin
            bank_select <= !bank_select;
          end else if (bank_ready) begin
            examine <= entry_flagged;
            state <= SPLIT_SCAN;
          end
        end
        SPLIT_SCAN: begin
          if (scan_done) begin
            bank_select <= !bank_select;
            state <= SPLIT_IDLE;
          end else if (scan_drop || scan_split) begin
            examine <= examine & ~(CELLS_PER_ROW'(1) << entry);
            if (scan_split) begin
              state <= SPLIT_READ;
            end
          end
        end
        SPLIT_READ: begin
          if (read_done) begin
            bank_select <= !bank_select;
            if (next_ready && (next_flagged != '0)) begin
              examine <= next_flagged;
              state <= SPLIT_SCAN;
            end else begin
              state <= SPLIT_IDLE;
            end
          end else if (slot_left == '0) begin
            state <= SPLIT_SCAN;
          end
        end
        default: begin
          state <= SPLIT_IDLE;
        end
      endcase
    end
  end

  // release and counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      split_done <= 1'b0;
      split_drop <= 1'b0;
    end else begin
      release_valid <= scan_done;
      split_done <= write_stay;
      split_drop <= scan_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_done) begin
      release_index <= bucket;
    end
  end

  // Banks are loaded in bucket order, and a split is only ever written back to
  // a bank that is still in its split phase.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (state != SPLIT_IDLE) || bank_split_pending[bank_select] || !bank_split_pending[!bank_select]
    || finish_waiting[!bank_select]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_stay || write_move) || bank_split_pending[tail_bank]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !scan_split || (slot_match != '0));

  // The unsettled mask names exactly the kept entries of the split records in use
  // and of the tail split until its write-back.
  logic [2*CELLS_PER_ROW-1:0] kept_entries;

  always_comb begin
    kept_entries = '0;
    for (int d = 0; d < SPLITS; d++) begin
      if (split_busy[d]) begin
        kept_entries[split_bank[d]*CELLS_PER_ROW + stay_index[d]] = 1'b1;
      end
    end
    if (tail_in_flight) begin
      kept_entries[tail_bank*CELLS_PER_ROW + tail_stay_index] = 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_unsettled == kept_entries);

endmodule
