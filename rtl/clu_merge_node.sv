// Two-input merge in bucket order, combinational between the input registers
// and the FIFO behind it. Each word has the key 2 x bucket + marker, compared
// modulo 128. When both inputs take part, the node waits until both hold a word
// and passes the lower key, input 0 on a tie. Equal markers leave as one. A
// marker on input 1 facing a hit of the next bucket on input 0 is dropped as
// the hit leaves, while a marker on input 0 in the same place is dropped alone,
// so that input 0's next word meets the hit first.

module clu_merge_node
  import clu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in0_enable,
  input  logic                       in0_valid,
  input  logic [LINK_WORD_WIDTH-1:0] in0_word,
  output logic                       in0_ready,

  input  logic                       in1_enable,
  input  logic                       in1_valid,
  input  logic [LINK_WORD_WIDTH-1:0] in1_word,
  output logic                       in1_ready,

  output logic                       out_valid,
  output logic [LINK_WORD_WIDTH-1:0] out_word,
  output logic                       out_from1,
  input  logic                       out_ready
);

  // keys
  logic       marker0;
  logic       marker1;
  logic [5:0] bucket0;
  logic [5:0] bucket1;
  logic [6:0] key0;
  logic [6:0] key1;
  logic [6:0] key_difference;

  assign marker0 = in0_word[32];
  assign marker1 = in1_word[32];
  assign bucket0 = in0_word[31:26];
  assign bucket1 = in1_word[31:26];
  assign key0 = {bucket0, marker0};
  assign key1 = {bucket1, marker1};
  assign key_difference = key1 - key0;

  // decision
  logic join0;
  logic join1;
  logic both_markers_equal;
  logic marker0_dropped;
  logic marker1_dropped;
  logic pick1;
  logic take0;
  logic take1;
  logic emit;

  assign join0 = in0_enable || in0_valid;
  assign join1 = in1_enable || in1_valid;

  assign both_markers_equal = marker0 && marker1 && (key0 == key1);
  assign marker0_dropped = marker0 && !marker1 && (bucket1 == bucket0 + 6'd1);
  assign marker1_dropped = marker1 && !marker0 && (bucket0 == bucket1 + 6'd1);

  // key1 before key0 when the difference is negative modulo 128
  // Input 0's marker for b says only that link 0 (or links 0 and 1) is done with
  // b. Its next word may be a hit of b+1, which must leave ahead of input 1's hit
  // of b+1, so the marker goes alone and the hit waits for that word.
  always_comb begin
    emit = 1'b1;
    if (both_markers_equal) begin
      pick1 = 1'b0;
      take0 = 1'b1;
      take1 = 1'b1;
    end else if (marker0_dropped) begin
      pick1 = 1'b0;
      take0 = 1'b1;
      take1 = 1'b0;
      emit = 1'b0;
    end else if (marker1_dropped) begin
      pick1 = 1'b0;
      take0 = 1'b1;
      take1 = 1'b1;
    end else begin
      pick1 = key_difference[6];
      take0 = !key_difference[6];
      take1 = key_difference[6];
    end
  end

  // outputs
  always_comb begin
    if (join0 && join1) begin
      out_valid = in0_valid && in1_valid && emit;
      out_word = pick1 ? in1_word : in0_word;
      out_from1 = pick1;
      in0_ready = in1_valid && take0 && (out_ready || !emit);
      in1_ready = in0_valid && take1 && out_ready;
    end else if (join1) begin
      out_valid = in1_valid;
      out_word = in1_word;
      out_from1 = 1'b1;
      in0_ready = 1'b0;
      in1_ready = out_ready;
    end else begin
      out_valid = in0_valid;
      out_word = in0_word;
      out_from1 = 1'b0;
      in0_ready = out_ready;
      in1_ready = 1'b0;
    end
  end

  // order check
  logic stay_key_before;

  assign stay_key_before = pick1 ? !key_difference[6] && (key_difference != 7'd0)
                                 : key_difference[6];

  always_comb begin
    if (rst_n && join0 && join1 && out_valid && out_ready && !(take0 && take1)) begin
      assert final (!stay_key_before);
    end
  end

  // The node is combinational, so its clock is not used.
  logic unused_clock;

  assign unused_clock = clk;

endmodule
