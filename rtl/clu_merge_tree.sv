// Two-level merge of the four links, with FIFOs between the levels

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
  input  logic                         out_ready
);

  // level one
  logic                       node0_valid;
  logic [LINK_WORD_WIDTH-1:0] node0_word;
  logic                       node0_ready;
  logic                       node1_valid;
  logic [LINK_WORD_WIDTH-1:0] node1_word;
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
    .out_ready  (node1_ready)
  );

  // level FIFOs
  logic                       fifo0_valid;
  logic [LINK_WORD_WIDTH-1:0] fifo0_word;
  logic                       fifo0_ready;
  logic                       fifo1_valid;
  logic [LINK_WORD_WIDTH-1:0] fifo1_word;
  logic                       fifo1_ready;

  clu_fifo #(
    .WIDTH (LINK_WORD_WIDTH),
    .DEPTH (4)
  ) u_fifo0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (node0_valid),
    .in_data   (node0_word),
    .in_ready  (node0_ready),
    .out_valid (fifo0_valid),
    .out_data  (fifo0_word),
    .out_ready (fifo0_ready)
  );

  clu_fifo #(
    .WIDTH (LINK_WORD_WIDTH),
    .DEPTH (4)
  ) u_fifo1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (node1_valid),
    .in_data   (node1_word),
    .in_ready  (node1_ready),
    .out_valid (fifo1_valid),
    .out_data  (fifo1_word),
    .out_ready (fifo1_ready)
  );

  // root
  logic                       root_valid;
  logic [LINK_WORD_WIDTH-1:0] root_word;
  logic                       root_ready;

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
    .out_ready  (root_ready)
  );

  clu_fifo #(
    .WIDTH (LINK_WORD_WIDTH),
    .DEPTH (4)
  ) u_fifo_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (root_valid),
    .in_data   (root_word),
    .in_ready  (root_ready),
    .out_valid (out_valid),
    .out_data  (out_word),
    .out_ready (out_ready)
  );

endmodule
