// A clustering row: CELLS_PER_ROW cells that take one bucket's hits, one hit a cycle.
// The hit from the reader is registered in two broadcast copies (R4), each driving
// half the cells; every cell compares it with its state, the lowest matching cell
// takes it, or else the lowest free cell seeds, and the cell state (R5) loads in the
// same cycle. The slot table records the taking cell of every slot. In the cycle
// after the last hit lands, the row is offered to its result bank and cleared once
// the bank takes it.

module clu_row
  import clu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [7:0]                                window,
  input  logic [2:0]                                bin_shift,

  input  logic                                      hit_valid,
  input  logic                                      hit_first,
  input  logic                                      hit_last,
  input  logic                                      hit_dead,
  input  logic [4:0]                                hit_slot,
  input  logic [HIT_INFO_WIDTH-1:0]                 hit_info,
  input  logic [7:0]                                hit_bucket,
  input  logic                                      hit_queue_overflow,

  output logic                                      empty,
  output logic                                      dead_drop,
  output logic                                      cell_drop,

  output logic                                      copy_valid,
  input  logic                                      copy_ready,
  output logic [CELLS_PER_ROW*CELL_STATE_WIDTH-1:0] copy_state,
  output logic [32*SLOT_ENTRY_WIDTH-1:0]            copy_slots,
  output logic [7:0]                                copy_bucket,
  output logic [5:0]                                copy_slot_count,
  output logic                                      copy_overflow,
  output logic                                      copy_empty
);

  localparam int LOW_CELLS = CELLS_PER_ROW / 2;

  // hit limits, computed before R4
  logic [5:0] hit_row;
  logic [5:0] hit_column;
  logic [8:0] hit_time;
  logic [5:0] row_low;
  logic [5:0] row_high;
  logic [5:0] column_low;
  logic [5:0] column_high;
  logic [9:0] time_sum;
  logic [8:0] time_low;
  logic [8:0] time_high;

  assign hit_row = hit_info[31:26];
  assign hit_column = hit_info[25:20];
  assign hit_time = hit_info[16:8];

  // The limits saturate at the ends of their range instead of wrapping, which
  // keeps every compare in the cell unsigned and the same width as the state.
  assign row_low = (hit_row == 6'd0) ? 6'd0 : hit_row - 6'd1;
  assign row_high = (hit_row == 6'd63) ? 6'd63 : hit_row + 6'd1;
  assign column_low = (hit_column == 6'd0) ? 6'd0 : hit_column - 6'd1;
  assign column_high = (hit_column == 6'd63) ? 6'd63 : hit_column + 6'd1;
  assign time_low = (hit_time < {1'b0, window}) ? 9'd0 : hit_time - {1'b0, window};
  assign time_sum = {1'b0, hit_time} + {2'b00, window};
  assign time_high = time_sum[9] ? 9'h1FF : time_sum[8:0];

  // R4 broadcast, one copy for each half of the row. The copies carry distinct
  // names and must stay separate registers, so each drives only half the cells.
  logic                      broadcast_low_valid;
  logic [HIT_INFO_WIDTH-1:0] broadcast_low_info;
  logic [5:0]                broadcast_low_row_low;
  logic [5:0]                broadcast_low_row_high;
  logic [5:0]                broadcast_low_column_low;
  logic [5:0]                broadcast_low_column_high;
  logic [8:0]                broadcast_low_time_low;
  logic [8:0]                broadcast_low_time_high;

  logic                      broadcast_high_valid;
  logic [HIT_INFO_WIDTH-1:0] broadcast_high_info;
  logic [5:0]                broadcast_high_row_low;
  logic [5:0]                broadcast_high_row_high;
  logic [5:0]                broadcast_high_column_low;
  logic [5:0]                broadcast_high_column_high;
  logic [8:0]                broadcast_high_time_low;
  logic [8:0]                broadcast_high_time_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_low_valid <= 1'b0;
      broadcast_high_valid <= 1'b0;
    end else begin
      broadcast_low_valid <= hit_valid && !hit_dead;
      broadcast_high_valid <= hit_valid && !hit_dead;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_low_info <= hit_info;
    broadcast_low_row_low <= row_low;
    broadcast_low_row_high <= row_high;
    broadcast_low_column_low <= column_low;
    broadcast_low_column_high <= column_high;
    broadcast_low_time_low <= time_low;
    broadcast_low_time_high <= time_high;

    broadcast_high_info <= hit_info;
    broadcast_high_row_low <= row_low;
    broadcast_high_row_high <= row_high;
    broadcast_high_column_low <= column_low;
    broadcast_high_column_high <= column_high;
    broadcast_high_time_low <= time_low;
    broadcast_high_time_high <= time_high;
  end

  // R4 slot bookkeeping
  logic       hit_present;
  logic       hit_present_dead;
  logic       hit_present_last;
  logic [4:0] hit_present_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_present <= 1'b0;
    end else begin
      hit_present <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_present_dead <= hit_dead;
    hit_present_last <= hit_last;
    hit_present_slot <= hit_slot;
  end

  // cells
  logic [CELLS_PER_ROW-1:0] match;
  logic [CELLS_PER_ROW-1:0] free;
  logic [CELLS_PER_ROW-1:0] take;
  logic                     seed_low;
  logic                     seed_high;
  logic                     clear;

  for (genvar i = 0; i < CELLS_PER_ROW; i++) begin : g_cell
    if (i < LOW_CELLS) begin : g_low
      clu_cell u_cell (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .bin_shift   (bin_shift),
        .hit_valid   (broadcast_low_valid),
        .hit_info    (broadcast_low_info),
        .row_low     (broadcast_low_row_low),
        .row_high    (broadcast_low_row_high),
        .column_low  (broadcast_low_column_low),
        .column_high (broadcast_low_column_high),
        .time_low    (broadcast_low_time_low),
        .time_high   (broadcast_low_time_high),
        .match       (match[i]),
        .free        (free[i]),
        .take        (take[i]),
        .clear       (clear),
        .state       (copy_state[i*CELL_STATE_WIDTH +: CELL_STATE_WIDTH])
      );
    end else begin : g_high
      clu_cell u_cell (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .bin_shift   (bin_shift),
        .hit_valid   (broadcast_high_valid),
        .hit_info    (broadcast_high_info),
        .row_low     (broadcast_high_row_low),
        .row_high    (broadcast_high_row_high),
        .column_low  (broadcast_high_column_low),
        .column_high (broadcast_high_column_high),
        .time_low    (broadcast_high_time_low),
        .time_high   (broadcast_high_time_high),
        .match       (match[i]),
        .free        (free[i]),
        .take        (take[i]),
        .clear       (clear),
        .state       (copy_state[i*CELL_STATE_WIDTH +: CELL_STATE_WIDTH])
      );
    end
  end

  // priority pick
  // Each cell sees an OR over the cells below it rather than a ripple through the
  // row, so the pick stays a balanced tree for any row length.
  logic [CELLS_PER_ROW-1:0] lowest_match;
  logic [CELLS_PER_ROW-1:0] lowest_free;
  logic                     any_match;
  logic                     any_free;

  always_comb begin
    for (int i = 0; i < CELLS_PER_ROW; i++) begin
      lowest_match[i] = match[i];
      lowest_free[i] = free[i];
      for (int j = 0; j < i; j++) begin
        if (match[j]) begin
          lowest_match[i] = 1'b0;
        end
        if (free[j]) begin
          lowest_free[i] = 1'b0;
        end
      end
    end
  end

  assign any_match = |match;
  assign any_free = |free;
  assign seed_low = broadcast_low_valid && !any_match;
  assign seed_high = broadcast_high_valid && !any_match;

  always_comb begin
    for (int i = 0; i < CELLS_PER_ROW; i++) begin
      if (i < LOW_CELLS) begin
        take[i] = lowest_match[i] || (seed_low && lowest_free[i]);
      end else begin
        take[i] = lowest_match[i] || (seed_high && lowest_free[i]);
      end
    end
  end

  // taking cell number
  logic [CELL_INDEX_WIDTH-1:0] match_index;
  logic [CELL_INDEX_WIDTH-1:0] free_index;
  logic [CELL_INDEX_WIDTH-1:0] take_index;

  always_comb begin
    match_index = '0;
    free_index = '0;
    for (int i = 0; i < CELLS_PER_ROW; i++) begin
      if (lowest_match[i]) begin
        match_index = match_index | CELL_INDEX_WIDTH'(i);
      end
      if (lowest_free[i]) begin
        free_index = free_index | CELL_INDEX_WIDTH'(i);
      end
    end
  end

  assign take_index = any_match ? match_index : free_index;

  // slot table
  logic                        hit_live;
  logic                        hit_taken;
  logic                        table_clk;
  logic [SLOT_ENTRY_WIDTH-1:0] slot_entry [SLOTS_PER_BUCKET];

  assign hit_live = hit_present && !hit_present_dead;
  assign hit_taken = hit_live && (any_match || any_free);

  clu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (hit_present),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    slot_entry[hit_present_slot] <= {hit_taken, hit_taken ? take_index : CELL_INDEX_WIDTH'(0)};
  end

  for (genvar s = 0; s < SLOTS_PER_BUCKET; s++) begin : g_slot
    assign copy_slots[s*SLOT_ENTRY_WIDTH +: SLOT_ENTRY_WIDTH] = slot_entry[s];
  end

  // bucket held in the row
  logic active;
  logic copy_pending;
  logic row_overflow;
  logic queue_overflow;

  assign clear = copy_pending && copy_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      copy_pending <= 1'b0;
      row_overflow <= 1'b0;
    end else begin
      if (clear) begin
        active <= 1'b0;
      end else if (hit_valid) begin
        active <= 1'b1;
      end

      if (clear) begin
        copy_pending <= 1'b0;
      end else if (hit_present && hit_present_last) begin
        copy_pending <= 1'b1;
      end

      if (clear) begin
        row_overflow <= 1'b0;
      end else if (hit_live && !any_match && !any_free) begin
        row_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid && hit_first) begin
      copy_bucket <= hit_bucket;
      queue_overflow <= hit_queue_overflow;
    end
    if (hit_present && hit_present_last) begin
      copy_slot_count <= {1'b0, hit_present_slot} + 6'd1;
    end
  end

  // The row counts as empty in the cycle it is copied out, so the reader can
  // take the next bucket for it at once.
  assign empty = !active || clear;
  assign copy_valid = copy_pending;
  assign copy_overflow = queue_overflow || row_overflow;

  // no cell holds a cluster, as when every hit of the bucket was dead
  logic [CELLS_PER_ROW-1:0] cell_valid;

  for (genvar i = 0; i < CELLS_PER_ROW; i++) begin : g_cell_valid
    assign cell_valid[i] = copy_state[i*CELL_STATE_WIDTH + STATE_VALID_BIT];
  end

  assign copy_empty = (cell_valid == '0);

  // drop pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_drop <= 1'b0;
      cell_drop <= 1'b0;
    end else begin
      dead_drop <= hit_present && hit_present_dead;
      cell_drop <= hit_live && !any_match && !any_free;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hit_valid && copy_pending));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hit_valid && hit_first && active));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(hit_valid && !hit_first && !active));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (take & (take - 1'b1)) == '0);

endmodule
