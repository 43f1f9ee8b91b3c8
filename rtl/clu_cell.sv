// One cluster cell of a row. A hit matches when it lies within one crystal of the
// box and within the window of the seed time; the row picks the lowest matching
// cell, or the lowest free one to seed a new cluster. The row hands in the hit's
// box and time limits already computed and registered, so match is a set of
// parallel compares against the state. The state loads only through the cell's
// clock gate, and take is the one signal that depends on the other cells.

module clu_cell
  import clu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  bin_shift,

  input  logic                        hit_valid,
  input  logic [HIT_INFO_WIDTH-1:0]   hit_info,
  input  logic [5:0]                  row_low,
  input  logic [5:0]                  row_high,
  input  logic [5:0]                  column_low,
  input  logic [5:0]                  column_high,
  input  logic [8:0]                  time_low,
  input  logic [8:0]                  time_high,

  output logic                        match,
  output logic                        free,
  input  logic                        take,
  input  logic                        clear,
  output logic [CELL_STATE_WIDTH-1:0] state
);

  // hit fields
  logic [5:0] hit_row;
  logic [5:0] hit_column;
  logic [2:0] hit_region;
  logic [8:0] hit_time;
  logic [7:0] hit_tot;

  assign hit_row = hit_info[31:26];
  assign hit_column = hit_info[25:20];
  assign hit_region = hit_info[19:17];
  assign hit_time = hit_info[16:8];
  assign hit_tot = hit_info[7:0];

  // state
  logic               valid;
  logic [8:0]         seed_time;
  logic [5:0]         row_min;
  logic [5:0]         row_max;
  logic [5:0]         column_min;
  logic [5:0]         column_max;
  logic [5:0]         count;
  logic [12:0]        energy;
  logic signed [14:0] offset_sum;
  logic signed [9:0]  offset_min;
  logic signed [9:0]  offset_max;
  logic [2:0]         region;
  logic [7:0]         mask;

  assign state = {mask, region, offset_max, offset_min, offset_sum, energy, count,
                  column_max, column_min, row_max, row_min, seed_time, valid};

  // match
  logic in_box;
  logic in_window;

  assign in_box = (row_min <= row_high) && (row_low <= row_max) &&
                  (column_min <= column_high) && (column_low <= column_max);
  assign in_window = (time_low <= seed_time) && (seed_time <= time_high);
  assign match = hit_valid && valid && in_box && in_window;
  assign free = !valid;

  // offset of the hit from the seed
  logic signed [9:0]  offset;
  logic               below_min;
  logic               above_max;

  // One subtractor gives the offset to the limit compares, the bin and the sum.
  assign offset = $signed({1'b0, hit_time}) - $signed({1'b0, seed_time});
  assign below_min = offset < offset_min;
  assign above_max = offset > offset_max;

  // occupancy bin, clamped to 0..7
  logic signed [9:0] shifted;
  logic              bin_in_range;
  logic [2:0]        bin;
  logic [7:0]        bin_bit;

  assign shifted = offset >>> bin_shift;
  assign bin_in_range = (shifted[9:2] == 8'h00) || (shifted[9:2] == 8'hFF);

  always_comb begin
    if (bin_in_range) begin
      bin = {!shifted[2], shifted[1:0]};
    end else if (shifted[9]) begin
      bin = 3'd0;
    end else begin
      bin = 3'd7;
    end
  end

  assign bin_bit = 8'd1 << bin;

  // next state
  logic               next_valid;
  logic [8:0]         next_seed_time;
  logic [5:0]         next_row_min;
  logic [5:0]         next_row_max;
  logic [5:0]         next_column_min;
  logic [5:0]         next_column_max;
  logic [5:0]         next_count;
  logic [12:0]        next_energy;
  logic signed [14:0] next_offset_sum;
  logic signed [9:0]  next_offset_min;
  logic signed [9:0]  next_offset_max;
  logic [2:0]         next_region;
  logic [7:0]         next_mask;

  // A cell only ever seeds while it is free, so its own valid bit chooses between
  // seed and update. This keeps the row's pick off the select of every state bit.
  always_comb begin
    next_valid = !clear;
    if (!valid) begin
      next_seed_time = hit_time;
      next_row_min = hit_row;
      next_row_max = hit_row;
      next_column_min = hit_column;
      next_column_max = hit_column;
      next_count = 6'd1;
      next_energy = {5'd0, hit_tot};
      next_offset_sum = '0;
      next_offset_min = '0;
      next_offset_max = '0;
      next_region = hit_region;
      next_mask = 8'b0001_0000;
    end else begin
      next_seed_time = seed_time;
      next_row_min = (hit_row < row_min) ? hit_row : row_min;
      next_row_max = (hit_row > row_max) ? hit_row : row_max;
      next_column_min = (hit_column < column_min) ? hit_column : column_min;
      next_column_max = (hit_column > column_max) ? hit_column : column_max;
      next_count = count + 6'd1;
      next_energy = energy + {5'd0, hit_tot};
      next_offset_sum = offset_sum + 15'(offset);
      next_offset_min = below_min ? offset : offset_min;
      next_offset_max = above_max ? offset : offset_max;
      next_region = region;
      next_mask = mask | bin_bit;
    end
  end

  // state register
  logic gated_clk;

  clu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (take || clear),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= next_valid;
    end
  end

  // Only the valid bit is reset, the fields are written by the seed.
  always_ff @(posedge gated_clk) begin
    seed_time <= next_seed_time;
    row_min <= next_row_min;
    row_max <= next_row_max;
    column_min <= next_column_min;
    column_max <= next_column_max;
    count <= next_count;
    energy <= next_energy;
    offset_sum <= next_offset_sum;
    offset_min <= next_offset_min;
    offset_max <= next_offset_max;
    region <= next_region;
    mask <= next_mask;
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take && clear));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take && valid && !match));

endmodule
