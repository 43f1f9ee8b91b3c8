// One front-end link: a skid buffer on the port, then the format and sequence
// checks, then an output register towards the merge tree. A word that jumps ahead
// is dropped and held as a gap, and the next word rejoins the link if it is in step
// with it. A jump backwards that the next word confirms marks the link lost until
// reset. A disabled link still takes its words and follows its bucket, but passes
// none on. A word's fate and counts follow the enable in force when it was taken,
// however long it then waits. A held marker is overwritten by the link's next word
// only while it is less than 16 buckets ahead of the newest bucket that the merge
// has passed on.

module clu_link_input
  import clu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       enable,
  input  logic                       link_enable,

  input  logic                       hit_valid,
  input  logic [31:0]                hit_data,
  output logic                       hit_ready,

  output logic                       word_valid,
  output logic [LINK_WORD_WIDTH-1:0] word,
  input  logic                       word_ready,
  input  logic                       newest_valid,
  input  logic [5:0]                 newest_bucket,

  output logic                       format_error,
  output logic                       sequence_error,
  output logic                       holding,
  output logic                       silent,
  output logic                       lost
);

  // skid buffer
  logic        main_valid;
  logic [31:0] main_data;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        ready_q;
  logic        taken_enabled;
  logic        main_enabled;

  // sequence state
  logic        started;
  logic [5:0]  last_bucket;
  logic        gap_valid;
  logic        gap_ahead;
  logic [5:0]  gap_bucket;

  // silence
  logic [8:0]  quiet_cycles;

  // decode of the word in the main register
  logic [7:0]  fine;
  logic [5:0]  bucket;
  logic        is_marker;
  logic        is_format_error;
  logic [5:0]  step;
  logic        in_sequence;
  logic        follows_gap;
  logic        accept;
  logic        lose;
  logic        pass;
  logic        drop;
  logic        advance;
  logic [5:0]  marker_lead;
  logic        overwrite;
  logic        main_free;
  logic        incoming;
  logic        skid_valid_next;

  assign fine = main_data[HIT_FINE_LSB +: 8];
  assign bucket = main_data[HIT_BUCKET_LSB +: 6];
  assign is_marker = (fine == FINE_MARKER);
  assign is_format_error = (fine > FINE_LAST_VALID) && !is_marker;

  // sequence checks, all modulo 64
  // The compares that decide acceptance take the increments from the state
  // flops, which keeps main_data off a subtractor on its way to advance.
  assign in_sequence = !started || (bucket == last_bucket) || (bucket == last_bucket + 6'd1);
  assign follows_gap = gap_valid && ((bucket == gap_bucket) || (bucket == gap_bucket + 6'd1));
  assign step = bucket - last_bucket;
  assign accept = !lost && (in_sequence || (follows_gap && gap_ahead));
  assign lose = !lost && !in_sequence && follows_gap && !gap_ahead;

  // enable at the take
  // taken_enabled is the bit of the newest word taken. A full skid sits only behind
  // a word that passes, so the word in the main register then was taken enabled.
  assign main_enabled = skid_valid || taken_enabled;

  assign pass = main_enabled && !is_format_error && accept;
  assign drop = !pass;
  // A marker that the merge has not taken yet is overwritten by the next word,
  // which says the same and more, so a marker costs the merge no cycle when
  // the link is backed up. Past the lead limit the link waits instead. A link
  // that sends only markers would otherwise never be held back, and would run
  // ahead of a link whose hits are held until the modulo-64 compares fail.
  assign marker_lead = word[31:26] - newest_bucket;
  assign overwrite = word[32] && newest_valid && (marker_lead < 6'd16);
  assign advance = main_valid && (drop || !word_valid || word_ready || overwrite);

  // skid control
  assign main_free = !main_valid || advance;
  assign incoming = hit_valid && ready_q;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || incoming);

  // hit_ready follows enable one cycle late, because it must come straight
  // from a flop to meet the port budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || incoming;
      end
      skid_valid <= skid_valid_next;
      ready_q <= enable && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_data <= skid_data;
    end else if (main_free && incoming) begin
      main_data <= hit_data;
    end
    if (!main_free && incoming) begin
      skid_data <= hit_data;
    end
    if (incoming) begin
      taken_enabled <= link_enable;
    end
  end

  assign hit_ready = ready_q;

  // last bucket, gap and lost
  // A disabled link follows its bucket by the same rules, so that it is in step
  // when it is enabled again. Format errors never touch this state. A word one
  // bucket behind holds no gap. Such words follow a hit whose bucket field was
  // raised by one, and two of them must not lose the link.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      last_bucket <= 6'd0;
      gap_valid <= 1'b0;
      lost <= 1'b0;
    end else if (advance && !is_format_error && !lost) begin
      if (accept) begin
        started <= 1'b1;
        last_bucket <= bucket;
        gap_valid <= 1'b0;
      end else begin
        gap_valid <= (step != 6'd63);
        lost <= lose;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !is_format_error && !accept) begin
      gap_bucket <= bucket;
      gap_ahead <= !step[5];
    end
  end

  // error pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_error <= 1'b0;
      sequence_error <= 1'b0;
    end else begin
      format_error <= advance && main_enabled && is_format_error;
      sequence_error <= advance && main_enabled && !is_format_error && !accept;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (advance && pass) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && pass) begin
      word <= {is_marker,
               bucket,
               main_data[HIT_CRYSTAL_LSB +: 10],
               fine,
               main_data[HIT_TOT_LSB +: 8]};
    end
  end

  // The merge waits for a disabled link while a word that it took enabled is still here.
  assign holding = word_valid || (main_valid && taken_enabled && !lost);

  // silence counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 9'd0;
    end else if (hit_valid) begin
      quiet_cycles <= 9'd0;
    end else if (!quiet_cycles[8]) begin
      quiet_cycles <= quiet_cycles + 9'd1;
    end
  end

  assign silent = quiet_cycles[8];

endmodule
