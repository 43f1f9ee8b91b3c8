// The splitter takes the result banks in bucket order and examines each bank's
// entries in index order. The slots of a flagged entry are re-read one a cycle
// through queue port 1 and map port 0, which the splitter gets whenever it asks,
// and each hit goes either to the part that stays in the entry or to the part
// that moves to the lowest free entry. Both parts are written back once the
// pipeline has drained, and when no flagged entry is left the bucket is released
// and the bank passes to the averager.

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

  typedef enum logic [2:0] {
    SPLIT_IDLE,
    SPLIT_SCAN,
    SPLIT_READ,
    SPLIT_DRAIN,
    SPLIT_WRITE_MOVE
  } split_state_t;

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

  // bank in service
  logic [7:0]                        bucket;
  logic [5:0]                        slot_count;
  logic [CELLS_PER_ROW-1:0]          entry_valid;
  logic [CELLS_PER_ROW-1:0]          entry_flagged;
  logic [32*SLOT_ENTRY_WIDTH-1:0]    slots;
  logic [CELL_STATE_WIDTH-1:0]       entry_state;
  logic [1:0]                        queue;

  assign bucket = bank_bucket[bank_select*8 +: 8];
  assign slot_count = bank_slot_count[bank_select*6 +: 6];
  assign entry_valid = bank_entry_valid[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign entry_flagged = bank_entry_flagged[bank_select*CELLS_PER_ROW +: CELLS_PER_ROW];
  assign slots = bank_slots[bank_select*32*SLOT_ENTRY_WIDTH +: 32*SLOT_ENTRY_WIDTH];
  assign entry_state = bank_read_state[bank_select*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];

  // entry under examination
  logic [CELLS_PER_ROW-1:0]    examine;
  logic [CELL_INDEX_WIDTH-1:0] entry;
  logic [CELL_INDEX_WIDTH-1:0] free_entry;
  logic                        bank_full;
  logic                        scan_drop;
  logic                        scan_split;
  logic                        scan_finish;

  assign entry = CELL_INDEX_WIDTH'(first_one(32'(examine)));
  assign free_entry = CELL_INDEX_WIDTH'(first_one(32'(~entry_valid)));
  assign bank_full = &entry_valid;
  assign read_index = entry;

  assign scan_drop = (state == SPLIT_SCAN) && (examine != '0) && bank_full;
  assign scan_split = (state == SPLIT_SCAN) && (examine != '0) && !bank_full;
  assign scan_finish = (state == SPLIT_SCAN) && (examine == '0);

  // slots taken by the entry
  logic [31:0] slot_match;

  for (genvar s = 0; s < 32; s++) begin : g_slot_match
    assign slot_match[s] = (slots[s*SLOT_ENTRY_WIDTH +: SLOT_ENTRY_WIDTH] == {1'b1, entry})
                        && (6'(s) < slot_count);
  end

  // entry under split
  logic [CELL_INDEX_WIDTH-1:0] stay_index;
  logic [CELL_INDEX_WIDTH-1:0] move_index;
  logic [8:0]                  seed_time;
  logic signed [9:0]           offset_min;
  logic signed [9:0]           offset_max;
  logic [7:0]                  mask;

  always_ff @(posedge clk) begin
    if (scan_split) begin
      stay_index <= entry;
      move_index <= free_entry;
      seed_time <= entry_state[STATE_SEED_TIME_LSB +: 9];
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
  logic signed [11:0]  move_time;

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
  assign middle_double = $signed({2'd0, seed_time, 1'b0}) + 12'(offset_min) + 12'(offset_max) + 12'sd2;
  assign middle_time = middle_double >>> 1;

  always_ff @(posedge clk) begin
    if (hole != '0) begin
      move_time <= $signed({3'd0, seed_time}) + gap_offset;
    end else begin
      move_time <= middle_time;
    end
  end

  // slot requests
  logic [31:0] slot_pending;
  logic [4:0]  slot;
  logic [31:0] slot_left;
  logic        request;

  assign slot = first_one(slot_pending);
  assign slot_left = slot_pending & ~(32'd1 << slot);
  assign request = (state == SPLIT_READ) && (slot_pending != '0);

  always_ff @(posedge clk) begin
    if (scan_split) begin
      slot_pending <= slot_match;
    end else if (request) begin
      slot_pending <= slot_left;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      splitter_read_enable <= '0;
    end else begin
      splitter_read_enable <= request ? (QUEUES'(1) << queue) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      splitter_read_address <= {bucket[5:2], slot};
    end
  end

  // pipeline tags: queue read (2 cycles), map request, map read (2 cycles)
  logic        pipe1_valid;
  logic        pipe2_valid;
  logic        pipe4_valid;
  logic        pipe5_valid;
  logic        gather_valid;
  logic [4:0]  pipe1_slot;
  logic [4:0]  pipe2_slot;
  logic [4:0]  map_slot;
  logic [4:0]  pipe4_slot;
  logic [4:0]  pipe5_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
      split_map_enable <= 1'b0;
      pipe4_valid <= 1'b0;
      pipe5_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      pipe1_valid <= |splitter_read_enable;
      pipe2_valid <= pipe1_valid;
      split_map_enable <= pipe2_valid;
      pipe4_valid <= split_map_enable;
      pipe5_valid <= pipe4_valid;
      gather_valid <= pipe5_valid;
    end
  end

  // re-read hit, sorted into its part
  logic [31:0]       queue_word;
  logic [8:0]        hit_time;
  logic signed [9:0] hit_offset;
  logic              hit_move;

  assign queue_word = queue_read_data[queue*32 +: 32];
  assign hit_time = queue_word[QUEUE_TIME_LSB +: 9];
  assign hit_offset = $signed({1'b0, hit_time}) - $signed({1'b0, seed_time});
  assign hit_move = $signed({3'd0, hit_time}) >= move_time;

  logic signed [9:0] map_offset;
  logic [7:0]        map_tot;
  logic              map_move;
  logic signed [9:0] pipe4_offset;
  logic [7:0]        pipe4_tot;
  logic              pipe4_move;
  logic signed [9:0] pipe5_offset;
  logic [7:0]        pipe5_tot;
  logic              pipe5_move;

  always_ff @(posedge clk) begin
    pipe1_slot <= splitter_read_address[4:0];
    pipe2_slot <= pipe1_slot;

    split_map_address <= queue_word[QUEUE_CRYSTAL_LSB +: 10];
    map_slot <= pipe2_slot;
    map_offset <= hit_offset;
    map_tot <= queue_word[QUEUE_TOT_LSB +: 8];
    map_move <= hit_move;

    pipe4_slot <= map_slot;
    pipe4_offset <= map_offset;
    pipe4_tot <= map_tot;
    pipe4_move <= map_move;

    pipe5_slot <= pipe4_slot;
    pipe5_offset <= pipe4_offset;
    pipe5_tot <= pipe4_tot;
    pipe5_move <= pipe4_move;
  end

  // Map data is registered once more before it is added in, because the map
  // capture register sits beside the map, across the floorplan from here. The
  // dead bit is not looked at, since the reader has already let these hits in.
  logic [4:0]        gather_slot;
  logic signed [9:0] gather_offset;
  logic [7:0]        gather_tot;
  logic              gather_move;
  logic [5:0]        gather_row;
  logic [5:0]        gather_column;
  logic [2:0]        gather_region;

  always_ff @(posedge clk) begin
    gather_slot <= pipe5_slot;
    gather_offset <= pipe5_offset;
    gather_tot <= pipe5_tot;
    gather_move <= pipe5_move;
    gather_row <= map_port0_read_data[MAP_ROW_LSB +: 6];
    gather_column <= map_port0_read_data[MAP_COLUMN_LSB +: 6];
    gather_region <= map_port0_read_data[MAP_REGION_LSB +: 3];
  end

  // the two parts: 0 stays in the entry, 1 moves to the free entry
  logic [5:0]         part_count [2];
  logic [12:0]        part_energy [2];
  logic signed [14:0] part_sum [2];
  logic [5:0]         part_row_min [2];
  logic [5:0]         part_row_max [2];
  logic [5:0]         part_column_min [2];
  logic [5:0]         part_column_max [2];
  logic [2:0]         part_region [2];

  for (genvar p = 0; p < 2; p++) begin : g_part
    logic here;
    logic first;

    assign here = gather_valid && (gather_move == 1'(p));
    assign first = (part_count[p] == 6'd0);

    always_ff @(posedge clk) begin
      if (scan_split) begin
        part_count[p] <= 6'd0;
        part_energy[p] <= 13'd0;
        part_sum[p] <= 15'sd0;
      end else if (here) begin
        part_count[p] <= part_count[p] + 6'd1;
        part_energy[p] <= part_energy[p] + 13'(gather_tot);
        part_sum[p] <= part_sum[p] + 15'(gather_offset);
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
      end
    end
  end

  // moved slots name the new entry
  always_comb begin
    bank_slot_write_valid = '0;
    bank_slot_write_valid[bank_select] = gather_valid && gather_move;
  end

  assign slot_write_index = gather_slot;
  assign slot_write_entry = {1'b1, move_index};

  // write back, the staying part first
  logic pipeline_busy;
  logic write_stay;
  logic write_move;
  logic write_part;

  assign pipeline_busy = (|splitter_read_enable) || pipe1_valid || pipe2_valid || split_map_enable
                      || pipe4_valid || pipe5_valid || gather_valid;
  assign write_stay = (state == SPLIT_DRAIN) && !pipeline_busy;
  assign write_move = (state == SPLIT_WRITE_MOVE);
  assign write_part = write_move;

  // The offset range and mask of the parts are written as zero, because nothing
  // reads them once the entry has been examined.
  always_comb begin
    write_state = '0;
    write_state[STATE_VALID_BIT] = (part_count[write_part] != 6'd0);
    write_state[STATE_SEED_TIME_LSB +: 9] = seed_time;
    write_state[STATE_ROW_MIN_LSB +: 6] = part_row_min[write_part];
    write_state[STATE_ROW_MAX_LSB +: 6] = part_row_max[write_part];
    write_state[STATE_COLUMN_MIN_LSB +: 6] = part_column_min[write_part];
    write_state[STATE_COLUMN_MAX_LSB +: 6] = part_column_max[write_part];
    write_state[STATE_COUNT_LSB +: 6] = part_count[write_part];
    write_state[STATE_ENERGY_LSB +: 13] = part_energy[write_part];
    write_state[STATE_SUM_LSB +: 15] = part_sum[write_part];
    write_state[STATE_REGION_LSB +: 3] = part_region[write_part];
  end

  assign write_index = write_move ? move_index : stay_index;

  always_comb begin
    bank_write_valid = '0;
    bank_write_valid[bank_select] = write_stay || write_move;
  end

  // split without a free entry
  always_comb begin
    bank_drop_valid = '0;
    bank_drop_valid[bank_select] = scan_drop;
  end

  assign drop_index = entry;

  // bank hand-off
  always_comb begin
    bank_split_finish = '0;
    bank_split_finish[bank_select] = scan_finish;
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SPLIT_IDLE;
      bank_select <= 1'b0;
      examine <= '0;
      queue <= '0;
    end else begin
      case (state)
        SPLIT_IDLE: begin
          if (bank_split_pending[bank_select]) begin
            examine <= entry_flagged;
            queue <= bucket[1:0];
            state <= SPLIT_SCAN;
          end
        end
        SPLIT_SCAN: begin
          if (scan_finish) begin
            bank_select <= !bank_select;
            state <= SPLIT_IDLE;
          end else begin
            examine <= examine & ~(CELLS_PER_ROW'(1) << entry);
            if (scan_split) begin
              state <= SPLIT_READ;
            end
          end
        end
        SPLIT_READ: begin
          if (slot_left == '0) begin
            state <= SPLIT_DRAIN;
          end
        end
        SPLIT_DRAIN: begin
          if (write_stay) begin
            state <= SPLIT_WRITE_MOVE;
          end
        end
        SPLIT_WRITE_MOVE: begin
          state <= SPLIT_SCAN;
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
      release_valid <= scan_finish;
      split_done <= write_stay;
      split_drop <= scan_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_finish) begin
      release_index <= bucket[5:0];
    end
  end

  // Banks are loaded in bucket order, so the other bank never waits ahead of ours.
  assert property (@(posedge clk) disable iff (!rst_n)
    (state != SPLIT_IDLE) || bank_split_pending[bank_select] || !bank_split_pending[!bank_select]);

endmodule
