// Small valid/ready FIFO, shifting towards entry 0, with every output taken from
// a flop. With MARKER_SKIP it holds link words, and a pushed word whose key is not
// below the tail's (in_later, worked out by the writer against tail_key)
// overwrites a marker at the tail. A marker then never waits behind another word,
// so it costs the reader of the FIFO no cycle while the FIFO is backed up. As in
// the link inputs, a tail marker is overwritten only while it is less than 16
// buckets ahead of the distributor's newest bucket. Later words then queue behind
// it and hold the tree back, so no marker climbs to where the distributor would
// take it as stale, however long the output is held.

module clu_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 4,
  parameter bit MARKER_SKIP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             newest_valid,
  input  logic [5:0]       newest_bucket,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_later,
  output logic             in_ready,
  output logic [6:0]       tail_key,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // entry i is valid only if every entry below it is
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

  logic             push;
  logic             pop;
  logic             overwrite;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] landing;

  assign push = in_valid && in_ready;
  assign pop = valid[0] && out_ready;

  // marker overwrite
  if (MARKER_SKIP) begin : g_skip
    logic [WIDTH-1:0] tail;
    logic             fresh;

    always_comb begin
      tail = data[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (valid[i]) begin
          tail = data[i];
        end
      end
    end

    assign tail_key = {tail[WIDTH-2 -: 6], tail[WIDTH-1]};
    assign fresh = newest_valid && (6'(tail[WIDTH-2 -: 6] - newest_bucket) < 6'd16);

    // A tail in entry 0 that leaves in this cycle is not overwritten, since the
    // word then lands behind it as usual.
    assign overwrite = valid[0] && tail[WIDTH-1] && !(pop && !valid[1]) && in_later && fresh;
  end else begin : g_plain
    logic unused_inputs;

    assign unused_inputs = newest_valid ^ (^newest_bucket) ^ in_later;
    assign tail_key = '0;
    assign overwrite = 1'b0;
  end

  // A pushed word lands on the first free entry after the shift, or on the last
  // valid one when it overwrites a marker.
  always_comb begin
    shifted = pop ? (valid >> 1) : valid;
    for (int i = 0; i < DEPTH; i++) begin
      if (overwrite) begin
        landing[i] = push && shifted[i] && (i == DEPTH - 1 || !shifted[(i + 1) % DEPTH]);
      end else begin
        landing[i] = push && !shifted[i] && (i == 0 || shifted[(i + DEPTH - 1) % DEPTH]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (push || pop) begin
      valid <= shifted | landing;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (landing[i]) begin
        data[i] <= in_data;
      end else if (pop && i < DEPTH - 1) begin
        data[i] <= data[(i + 1) % DEPTH];
      end
    end
  end

  // A full FIFO refuses a word even in a cycle that pops, to keep in_ready on a flop.
  assign in_ready = !valid[DEPTH-1];
  assign out_valid = valid[0];
  assign out_data = data[0];

endmodule
