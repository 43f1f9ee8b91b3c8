// Two-level merge of the four links, with FIFOs between the levels. A word that
// enters a FIFO overwrites a marker at its tail when its key is not below the
// marker's, so markers cost the root and the distributor nothing while the tree
// is backed up. The keys are compared on both inputs of the node in front, in
// parallel with its choice. The tree follows the distributor's newest bucket, and
// the FIFOs and the link inputs overwrite a marker only while it is less than 16
// buckets ahead of it.

module clu_merge_tree
  import clu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [LINKS-1:0]             link_enable,

  input  logic [LINKS-1:0]             in_valid,
  input  logic [LINKS*LINK_WORD_WIDTH-1:0] in_word,
  output logic [LINKS-1:0]             in_ready,

  output logic                         out_valid,
  output logic [LINK_WORD_WIDTH-1:0]   out_word,
  input  logic                         out_ready,

  output logic                         newest_valid,
  output logic [5:0]                   newest_bucket
);

  // key a not below key b, modulo 128
  function automatic logic not_before(input logic [6:0] a, input logic [6:0] b);
    return 7'(a - b) < 7'd64;
  endfunction

  // key from the marker and bucket bits [32:26] of a word
  function automatic logic [6:0] key_of(input logic [6:0] head);
    return {head[5:0], head[6]};
  endfunction

  // newest bucket, as the distributor keeps it
  logic [5:0] out_step;

  assign out_step = out_word[31:26] - newest_bucket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest_bucket <= 6'd0;
    end else if (out_valid && out_ready && (!newest_valid || (!out_step[5] && out_step != 6'd0))) begin
      newest_valid <= 1'b1;
      newest_bucket <= out_word[31:26];
    end
  end

  // level one
  logic                       node0_valid;
  logic [LINK_WORD_WIDTH-1:0] node0_word;
  logic                       node0_from1;
  logic                       node0_ready;
  logic                       node1_valid;
  logic [LINK_WORD_WIDTH-1:0] node1_word;
  logic                       node1_from1;
  logic                       node1_ready;

  clu_merge_node u_node0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in0_enable (link_enable[0]),
    .in0_valid  (in_valid[0]),
    .in0_word   (in_word[0*LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .in0_ready  (in_ready[0]),
    .in1_enable (link_enable[1]),
    .in1_valid  (in_valid[1]),
    .in1_word   (in_word[1*LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .in1_ready  (in_ready[1]),
    .out_valid  (node0_valid),
    .out_word   (node0_word),
    .out_from1  (node0_from1),
    .out_ready  (node0_ready)
  );

  clu_merge_node u_node1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in0_enable (link_enable[2]),
    .in0_valid  (in_valid[2]),
    .in0_word   (in_word[2*LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .in0_ready  (in_ready[2]),
    .in1_enable (link_enable[3]),
    .in1_valid  (in_valid[3]),
    .in1_word   (in_word[3*LINK_WORD_WIDTH +: LINK_WORD_WIDTH]),
    .in1_ready  (in_ready[3]),
    .out_valid  (node1_valid),
    .out_word   (node1_word),
    .out_from1  (node1_from1),
    .out_ready  (node1_ready)
  );

  // level FIFOs
  logic                       fifo0_valid;
  logic [LINK_WORD_WIDTH-1:0] fifo0_word;
  logic                       fifo0_ready;
  logic                       fifo0_later;
  logic [6:0]                 fifo0_tail_key;
  logic                       fifo1_valid;
  logic [LINK_WORD_WIDTH-1:0] fifo1_word;
  logic                       fifo1_ready;
  logic                       fifo1_later;
  logic [6:0]                 fifo1_tail_key;

  assign fifo0_later = node0_from1 ? not_before(key_of(in_word[1*LINK_WORD_WIDTH + 26 +: 7]), fifo0_tail_key)
                                   : not_before(key_of(in_word[0*LINK_WORD_WIDTH + 26 +: 7]), fifo0_tail_key);
  assign fifo1_later = node1_from1 ? not_before(key_of(in_word[3*LINK_WORD_WIDTH + 26 +: 7]), fifo1_tail_key)
                                   : not_before(key_of(in_word[2*LINK_WORD_WIDTH + 26 +: 7]), fifo1_tail_key);

  clu_fifo #(
    .WIDTH       (LINK_WORD_WIDTH),
    .DEPTH       (4),
    .MARKER_SKIP (1'b1)
  ) u_fifo0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .newest_valid  (newest_valid),
    .newest_bucket (newest_bucket),
    .in_valid      (node0_valid),
    .in_data       (node0_word),
    .in_later      (fifo0_later),
    .in_ready      (node0_ready),
    .tail_key      (fifo0_tail_key),
    .out_valid     (fifo0_valid),
    .out_data      (fifo0_word),
    .out_ready     (fifo0_ready)
  );

  clu_fifo #(
    .WIDTH       (LINK_WORD_WIDTH),
    .DEPTH       (4),
    .MARKER_SKIP (1'b1)
  ) u_fifo1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .newest_valid  (newest_valid),
    .newest_bucket (newest_bucket),
    .in_valid      (node1_valid),
    .in_data       (node1_word),
    .in_later      (fifo1_later),
    .in_ready      (node1_ready),
    .tail_key      (fifo1_tail_key),
    .out_valid     (fifo1_valid),
    .out_data      (fifo1_word),
    .out_ready     (fifo1_ready)
  );

  // root
  logic                       root_valid;
  logic [LINK_WORD_WIDTH-1:0] root_word;
  logic                       root_from1;
  logic                       root_ready;
  logic                       out_later;
  logic [6:0]                 out_tail_key;

  assign out_later = root_from1 ? not_before(key_of(fifo1_word[32:26]), out_tail_key)
                                : not_before(key_of(fifo0_word[32:26]), out_tail_key);

  clu_merge_node u_root (
    .clk        (clk),
    .rst_n      (rst_n),
    .in0_enable (link_enable[0] || link_enable[1]),
    .in0_valid  (fifo0_valid),
    .in0_word   (fifo0_word),
    .in0_ready  (fifo0_ready),
    .in1_enable (link_enable[2] || link_enable[3]),
    .in1_valid  (fifo1_valid),
    .in1_word   (fifo1_word),
    .in1_ready  (fifo1_ready),
    .out_valid  (root_valid),
    .out_word   (root_word),
    .out_from1  (root_from1),
    .out_ready  (root_ready)
  );

  clu_fifo #(
    .WIDTH       (LINK_WORD_WIDTH),
    .DEPTH       (4),
    .MARKER_SKIP (1'b1)
  ) u_fifo_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .newest_valid  (newest_valid),
    .newest_bucket (newest_bucket),
    .in_valid      (root_valid),
    .in_data       (root_word),
    .in_later      (out_later),
    .in_ready      (root_ready),
    .tail_key      (out_tail_key),
    .out_valid     (out_valid),
    .out_data      (out_word),
    .out_ready     (out_ready)
  );

endmodule
