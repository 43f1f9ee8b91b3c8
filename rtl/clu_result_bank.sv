// A result bank holds one bucket's closed row, copied from the row in one cycle.
// The splitter works on it first, reading entries by index and writing back the
// two parts of every split, and then hands it to the averager, which reads every
// valid entry once and frees the bank. A bank that the splitter passes while the
// averager reads its only entry, or finds it empty, goes from the split phase
// straight to free. Each entry and the slot table have a gated clock, so a loaded
// bank costs no clock power while it waits.

module clu_result_bank
  import clu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic [9:0]                                split_spread,

  input  logic                                      load_valid,
  output logic                                      load_ready,
  input  logic [CELLS_PER_ROW*CELL_STATE_WIDTH-1:0] load_state,
  input  logic [32*SLOT_ENTRY_WIDTH-1:0]            load_slots,
  input  logic [7:0]                                load_bucket,
  input  logic [5:0]                                load_slot_count,
  input  logic                                      load_overflow,

  output logic                                      split_pending,
  output logic                                      average_pending,
  output logic [7:0]                                bucket,
  output logic [5:0]                                slot_count,
  output logic                                      overflow,
  output logic [CELLS_PER_ROW-1:0]                  entry_valid,
  output logic [CELLS_PER_ROW-1:0]                  entry_flagged,
  output logic [32*SLOT_ENTRY_WIDTH-1:0]            slots,

  input  logic                                      split_finish,
  input  logic [CELL_INDEX_WIDTH-1:0]               split_read_index,
  output logic [CELL_STATE_WIDTH-1:0]               split_read_state,
  input  logic                                      split_write_valid,
  input  logic [CELL_INDEX_WIDTH-1:0]               split_write_index,
  input  logic [CELL_STATE_WIDTH-1:0]               split_write_state,
  input  logic                                      split_drop_valid,
  input  logic [CELL_INDEX_WIDTH-1:0]               split_drop_index,
  input  logic                                      slot_write_valid,
  input  logic [4:0]                                slot_write_index,
  input  logic [SLOT_ENTRY_WIDTH-1:0]               slot_write_entry,

  input  logic                                      average_finish,
  input  logic [CELL_INDEX_WIDTH-1:0]               average_read_index,
  output logic [CELL_STATE_WIDTH-1:0]               average_read_state,
  output logic                                      average_read_split,
  output logic                                      average_read_overflow
);

  // bank phase
  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_SPLIT,
    BANK_AVERAGE
  } bank_phase_t;

  bank_phase_t phase;
  logic        load;

  assign load_ready = (phase == BANK_FREE);
  assign load = load_valid && load_ready;
  assign split_pending = (phase == BANK_SPLIT);
  assign average_pending = (phase == BANK_AVERAGE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= BANK_FREE;
    end else begin
      case (phase)
        BANK_FREE: begin
          if (load_valid) begin
            phase <= BANK_SPLIT;
          end
        end
        BANK_SPLIT: begin
          if (split_finish && average_finish) begin
            phase <= BANK_FREE;
          end else if (split_finish) begin
            phase <= BANK_AVERAGE;
          end
        end
        BANK_AVERAGE: begin
          if (average_finish) begin
            phase <= BANK_FREE;
          end
        end
        default: begin
          phase <= BANK_FREE;
        end
      endcase
    end
  end

  // bucket fields
  always_ff @(posedge clk) begin
    if (load) begin
      bucket <= load_bucket;
      slot_count <= load_slot_count;
      overflow <= load_overflow;
    end
  end

  // entries
  logic [CELL_STATE_WIDTH-1:0] entry_state [CELLS_PER_ROW];
  logic [CELLS_PER_ROW-1:0]    entry_split;
  logic [CELLS_PER_ROW-1:0]    entry_overflow;

  for (genvar i = 0; i < CELLS_PER_ROW; i++) begin : g_entry
    logic                      write_here;
    logic                      entry_clk;
    logic [CELL_STATE_WIDTH-1:0] state;

    assign write_here = split_write_valid && (split_write_index == CELL_INDEX_WIDTH'(i));

    clu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        state <= load_state[i*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];
      end else begin
        state <= split_write_state;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_split[i] <= 1'b0;
        entry_overflow[i] <= 1'b0;
      end else if (load) begin
        entry_split[i] <= 1'b0;
        entry_overflow[i] <= 1'b0;
      end else begin
        if (write_here) begin
          entry_split[i] <= 1'b1;
        end
        if (split_drop_valid && (split_drop_index == CELL_INDEX_WIDTH'(i))) begin
          entry_overflow[i] <= 1'b1;
        end
      end
    end

    assign entry_state[i] = state;
    assign entry_valid[i] = state[STATE_VALID_BIT];

    // split test on the loaded state: offset range wider than the spread, or a
    // hole in the mask
    // The result is kept in a register, so that the splitter's pass of the bank
    // starts at flops. A written part is never flagged, since its offset range and
    // mask are zero.
    logic [CELL_STATE_WIDTH-1:0] loaded;
    logic signed [10:0]          range_wide;
    logic [7:0]                  mask;
    logic [7:0]                  occupied_below;
    logic [7:0]                  occupied_above;
    logic                        hole;
    logic                        flagged;

    assign loaded = load_state[i*CELL_STATE_WIDTH +: CELL_STATE_WIDTH];
    assign range_wide = $signed({loaded[STATE_OFFSET_MAX_LSB + 9], loaded[STATE_OFFSET_MAX_LSB +: 10]})
                      - $signed({loaded[STATE_OFFSET_MIN_LSB + 9], loaded[STATE_OFFSET_MIN_LSB +: 10]});
    assign mask = loaded[STATE_MASK_LSB +: 8];

    for (genvar b = 0; b < 8; b++) begin : g_bin
      localparam logic [7:0] BELOW = 8'((1 << b) - 1);
      localparam logic [7:0] ABOVE = 8'(~((2 << b) - 1));

      assign occupied_below[b] = |(mask & BELOW);
      assign occupied_above[b] = |(mask & ABOVE);
    end

    assign hole = |(~mask & occupied_below & occupied_above);

    always_ff @(posedge entry_clk) begin
      flagged <= load && loaded[STATE_VALID_BIT] && ((range_wide > $signed({1'b0, split_spread})) || hole);
    end

    assign entry_flagged[i] = flagged;
  end

  // slot table
  logic                        table_clk;
  logic [SLOT_ENTRY_WIDTH-1:0] slot_entry [SLOTS_PER_BUCKET];

  clu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (load || slot_write_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar s = 0; s < SLOTS_PER_BUCKET; s++) begin : g_slot
    always_ff @(posedge table_clk) begin
      if (load) begin
        slot_entry[s] <= load_slots[s*SLOT_ENTRY_WIDTH +: SLOT_ENTRY_WIDTH];
      end else if (slot_write_index == 5'(s)) begin
        slot_entry[s] <= slot_write_entry;
      end
    end

    assign slots[s*SLOT_ENTRY_WIDTH +: SLOT_ENTRY_WIDTH] = slot_entry[s];
  end

  // read ports
  always_comb begin
    split_read_state = '0;
    average_read_state = '0;
    average_read_split = 1'b0;
    average_read_overflow = 1'b0;
    for (int i = 0; i < CELLS_PER_ROW; i++) begin
      if (split_read_index == CELL_INDEX_WIDTH'(i)) begin
        split_read_state = entry_state[i];
      end
      if (average_read_index == CELL_INDEX_WIDTH'(i)) begin
        average_read_state = entry_state[i];
        average_read_split = entry_split[i];
        average_read_overflow = entry_overflow[i];
      end
    end
  end

  // The splitter and averager never touch a bank outside their own phase.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(split_write_valid || split_drop_valid || slot_write_valid || split_finish) || split_pending);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !average_finish || average_pending || (split_pending && split_finish));

endmodule
