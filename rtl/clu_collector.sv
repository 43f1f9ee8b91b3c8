// The collector ranks each bucket's clusters by time, and by entry on equal time,
// in one of two sort buffers and sends them out in that order, one bucket after
// the other. Each arriving cluster is inserted behind those that rank before it,
// so the order in which the averager reads a bank's entries does not matter. A
// buffer keeps the bucket field once, from the bucket's first cluster, and each
// entry the rest of the word with the cluster's entry in the bank.
// Once the bucket's last cluster is in, the buffer drains through the output
// register. The two buffers together act as the output FIFO, so one bucket can
// fill while the one before it drains. A bucket's first cluster waits at the
// averager's output until its buffer has drained.

module clu_collector
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sort_valid,
  output logic        sort_ready,
  input  logic        sort_first,
  input  logic        sort_last,
  input  logic [CELL_INDEX_WIDTH-1:0] sort_index,
  input  logic [63:0] sort_data,

  output logic        cluster_valid,
  output logic [63:0] cluster_data,
  input  logic        cluster_ready,
  output logic        cluster_sent
);

  localparam int COUNT_WIDTH = $clog2(CELLS_PER_ROW + 1);
  localparam int INDEX_WIDTH = $clog2(CELLS_PER_ROW);

  logic [1:0]             buffer_complete;
  logic [COUNT_WIDTH-1:0] buffer_count [2];
  logic [63:0]            buffer_head [2];
  logic                   fill_pointer;
  logic                   drain_pointer;
  logic [INDEX_WIDTH-1:0] drain_index;

  assign sort_ready = !sort_first || !buffer_complete[fill_pointer];

  // drain
  logic                   take;
  logic                   drain_last;

  assign take = buffer_complete[drain_pointer] && (!cluster_valid || cluster_ready);
  assign drain_last = (COUNT_WIDTH'(drain_index) == buffer_count[drain_pointer] - COUNT_WIDTH'(1));

  // sort buffers
  // The rank is the time with the entry below it. Entries of one bank differ.
  logic [9+CELL_INDEX_WIDTH:0] new_rank;

  assign new_rank = {sort_data[CLUSTER_TIME_LSB +: 10], sort_index};

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                     insert;
    logic                     buffer_clk;
    logic [5:0]               bucket;
    logic [57:0]              entry [CELLS_PER_ROW];
    logic [57:0]              previous [CELLS_PER_ROW];
    logic [CELL_INDEX_WIDTH-1:0] index [CELLS_PER_ROW];
    logic [CELL_INDEX_WIDTH-1:0] previous_index [CELLS_PER_ROW];
    logic [CELLS_PER_ROW-1:0] later;
    logic [CELLS_PER_ROW-1:0] shift;
    logic [CELLS_PER_ROW-1:0] place;

    assign insert = sort_valid && sort_ready && (fill_pointer == 1'(b));

    clu_clock_gate u_gate (
      .clk         (clk),
      .enable      (insert),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // Entries that rank behind the new cluster move up one place, and the new
    // cluster goes into the first of them, or behind the last entry.
    for (genvar p = 0; p < CELLS_PER_ROW; p++) begin : g_rank
      assign later[p] = (COUNT_WIDTH'(p) < buffer_count[b])
                     && ({entry[p][CLUSTER_TIME_LSB +: 10], index[p]} > new_rank);

      if (p == 0) begin : g_head
        assign previous[p] = sort_data[57:0];
        assign previous_index[p] = sort_index;
        assign shift[p] = 1'b0;
        assign place[p] = later[0] || (buffer_count[b] == '0);
      end else begin : g_tail
        assign previous[p] = entry[p-1];
        assign previous_index[p] = index[p-1];
        assign shift[p] = later[p-1];
        assign place[p] = !later[p-1] && (later[p] || (buffer_count[b] == COUNT_WIDTH'(p)));
      end
    end

    always_ff @(posedge buffer_clk) begin
      for (int p = 0; p < CELLS_PER_ROW; p++) begin
        if (shift[p]) begin
          entry[p] <= previous[p];
          index[p] <= previous_index[p];
        end else if (place[p]) begin
          entry[p] <= sort_data[57:0];
          index[p] <= sort_index;
        end
      end
      if (sort_first) begin
        bucket <= sort_data[63:58];
      end
    end

    // An index past the last entry reads zero, so no read runs off the array.
    always_comb begin
      buffer_head[b] = '0;
      for (int p = 0; p < CELLS_PER_ROW; p++) begin
        if (drain_index == INDEX_WIDTH'(p)) begin
          buffer_head[b] = {bucket, entry[p]};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_complete[b] <= 1'b0;
        buffer_count[b] <= '0;
      end else begin
        if (insert) begin
          buffer_count[b] <= buffer_count[b] + COUNT_WIDTH'(1);
          if (sort_last) begin
            buffer_complete[b] <= 1'b1;
          end
        end

        if (take && drain_last && (drain_pointer == 1'(b))) begin
          buffer_complete[b] <= 1'b0;
          buffer_count[b] <= '0;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= 1'b0;
      drain_pointer <= 1'b0;
      drain_index <= '0;
    end else begin
      if (sort_valid && sort_ready && sort_last) begin
        fill_pointer <= !fill_pointer;
      end

      if (take) begin
        if (drain_last) begin
          drain_index <= '0;
          drain_pointer <= !drain_pointer;
        end else begin
          drain_index <= drain_index + INDEX_WIDTH'(1);
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
    end else if (take) begin
      cluster_valid <= 1'b1;
    end else if (cluster_ready) begin
      cluster_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cluster_data <= buffer_head[drain_pointer];
    end
  end

  assign cluster_sent = cluster_valid && cluster_ready;

  // A bucket's first cluster finds its buffer empty, and the others find room left.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(sort_valid && sort_ready) || (sort_first ? (buffer_count[fill_pointer] == '0)
                                              : ((buffer_count[fill_pointer] != '0)
                                                 && (buffer_count[fill_pointer] < COUNT_WIDTH'(CELLS_PER_ROW)))));

endmodule
