// Lomnica-CLU reference model, exact per bucket but not per cycle

package clu_model_pkg;

  import clu_pkg::*;

  class clu_model_word_queue;
    bit [LINK_WORD_WIDTH-1:0] words[$];
  endclass

  class clu_model_hit;
    int crystal;
    int hit_time;
    int tot;
    int owner;
  endclass

  class clu_model_bucket;
    int number;
    bit overflow;
    bit latest_valid;
    int latest;
    bit closed;
    clu_model_hit hits[$];
  endclass

  class clu_model_cell;
    bit valid;
    int seed_time;
    int row_min;
    int row_max;
    int column_min;
    int column_max;
    int count;
    int energy;
    int sum;
    int offset_min;
    int offset_max;
    int region;
    bit [7:0] mask;
    bit split;
    bit overflow;
  endclass

  class clu_model;

    // register settings
    int window = 30;
    int spread = 40;
    int bin_shift = 2;
    bit [3:0] link_enable = 4'hF;
    bit [15:0] map[1024];

    // results
    bit [63:0] clusters[$];
    int format_errors[LINKS];
    int sequence_errors[LINKS];
    int stale_words;
    int queue_drops;
    int dead_drops;
    int cell_drops;
    int split_drops;
    int hits;
    int splits;
    int cluster_total;

    // late hits aimed at a bucket that has already closed, which in-step links never send
    int anomalies;

    // link inputs
    // A lost link leaves the merge as a disabled one does, so its bit in link_enable is cleared and
    // lost_enable keeps the CTRL bit, which still decides whether its words are counted.
    bit link_lost[LINKS];
    local bit lost_enable[LINKS];
    local bit link_started[LINKS];
    local int link_last[LINKS];
    local bit gap_valid[LINKS];
    local bit gap_ahead[LINKS];
    local int gap_bucket[LINKS];
    local clu_model_word_queue link_queue[LINKS];

    // merge tree
    local clu_model_word_queue node_queue[2];
    local clu_model_word_queue root_queue;

    // distributor
    local bit started;
    local int newest;
    local int next_close;
    local clu_model_bucket table_entries[int];

    function new();
      for (int n = 0; n < LINKS; n++) begin
        link_queue[n] = new();
      end
      node_queue[0] = new();
      node_queue[1] = new();
      root_queue = new();
    endfunction

    function void set_map(int crystal, bit [15:0] entry);
      map[crystal] = entry;
    endfunction

    // Link input checks. A link whose enable is clear takes the word and follows its bucket by the same
    // rules, but passes nothing on and counts nothing.
    function void push(int link, bit [31:0] word);
      int fine;
      int bucket;
      bit marker;
      bit enabled;
      int step;
      bit follows_gap;

      fine = word[HIT_FINE_LSB +: 8];
      bucket = word[HIT_BUCKET_LSB +: 6];
      marker = (fine == FINE_MARKER);
      enabled = link_lost[link] ? lost_enable[link] : link_enable[link];
      if (fine >= 250 && fine <= 254) begin
        if (enabled)
          format_errors[link]++;
        return;
      end
      if (link_lost[link]) begin
        if (enabled)
          sequence_errors[link]++;
        return;
      end

      step = (bucket - link_last[link]) & 63;
      follows_gap = gap_valid[link] && ((bucket - gap_bucket[link]) & 63) <= 1;
      if (link_started[link] && step > 1 && !(follows_gap && gap_ahead[link])) begin
        if (follows_gap) begin
          link_lost[link] = 1;
          lost_enable[link] = link_enable[link];
          link_enable[link] = 0;
        end else begin
          gap_valid[link] = step != 63;
          gap_ahead[link] = step < 32;
          gap_bucket[link] = bucket;
        end
        if (enabled)
          sequence_errors[link]++;
        return;
      end

      link_started[link] = 1;
      link_last[link] = bucket;
      gap_valid[link] = 0;
      if (enabled)
        link_queue[link].words.push_back({marker, word[21:16], word[31:22], word[15:8], word[7:0]});
    endfunction

    function void push_list(int link, bit [31:0] words[$]);
      foreach (words[i])
        push(link, words[i]);
    endfunction

    // Enable changes take effect between pushes. Words already in the merge tree still take part.
    function void disable_link(int link);
      if (link_lost[link])
        lost_enable[link] = 0;
      else
        link_enable[link] = 0;
    endfunction

    function void enable_link(int link);
      if (link_lost[link])
        lost_enable[link] = 1;
      else
        link_enable[link] = 1;
    endfunction

    // Run the merge tree and the distributor as far as the words pushed so far allow.
    function void advance();
      merge(link_queue[0], link_queue[1], link_enable[0], link_enable[1], node_queue[0]);
      merge(link_queue[2], link_queue[3], link_enable[2], link_enable[3], node_queue[1]);
      merge(node_queue[0], node_queue[1], |link_enable[1:0], |link_enable[3:2], root_queue);
      while (root_queue.words.size() > 0)
        distribute(root_queue.words.pop_front());
    endfunction

    static function int merge_key(bit [LINK_WORD_WIDTH-1:0] word);
      return {word[31:26], word[32]};
    endfunction

    // A node waits while an input that takes part holds no word, as the hardware does. A marker on input 0
    // facing a hit of the next bucket on input 1 is dropped alone, so that input 0's hits of that bucket
    // still go first. The tree also drops markers that have a later word of their own stream behind them,
    // which changes no hit's place and is not modelled.
    local function void merge(clu_model_word_queue in0, clu_model_word_queue in1, bit enable0, bit enable1,
                              clu_model_word_queue out);
      forever begin
        bit part0;
        bit part1;
        bit [LINK_WORD_WIDTH-1:0] word0;
        bit [LINK_WORD_WIDTH-1:0] word1;
        int key0;
        int key1;

        part0 = enable0 || in0.words.size() > 0;
        part1 = enable1 || in1.words.size() > 0;
        if (!part0 && !part1)
          return;
        if (part0 && !part1) begin
          if (in0.words.size() == 0)
            return;
          out.words.push_back(in0.words.pop_front());
          continue;
        end
        if (part1 && !part0) begin
          if (in1.words.size() == 0)
            return;
          out.words.push_back(in1.words.pop_front());
          continue;
        end
        if (in0.words.size() == 0 || in1.words.size() == 0)
          return;

        word0 = in0.words[0];
        word1 = in1.words[0];
        key0 = merge_key(word0);
        key1 = merge_key(word1);
        if (word0[32] && word1[32] && key0 == key1) begin
          out.words.push_back(in0.words.pop_front());
          void'(in1.words.pop_front());
        end else if (word0[32] && !word1[32] && word1[31:26] == 6'(word0[31:26] + 1)) begin
          void'(in0.words.pop_front());
        end else if (word1[32] && !word0[32] && word0[31:26] == 6'(word1[31:26] + 1)) begin
          out.words.push_back(in0.words.pop_front());
          void'(in1.words.pop_front());
        end else if (key0 != key1 && ((key0 - key1) & 127) < 64) begin
          out.words.push_back(in1.words.pop_front());
        end else begin
          out.words.push_back(in0.words.pop_front());
        end
      end
    endfunction

    local function void open_bucket(int number);
      clu_model_bucket bucket = new();
      bucket.number = number;
      table_entries[number] = bucket;
    endfunction

    local function void close_through(int last);
      while (next_close <= last) begin
        if (table_entries.exists(next_close)) begin
          table_entries[next_close].closed = 1;
          read_bucket(table_entries[next_close]);
        end
        if (table_entries.exists(next_close - 2))
          table_entries.delete(next_close - 2);
        next_close++;
      end
    endfunction

    local function void store(clu_model_bucket bucket, int crystal, int hit_time, int tot);
      clu_model_hit hit = new();
      hit.crystal = crystal;
      hit.hit_time = hit_time;
      hit.tot = tot;
      hit.owner = -1;
      bucket.hits.push_back(hit);
      hits++;
    endfunction

    // Distributor: bucket extension, closing, late-hit rule
    local function void distribute(bit [LINK_WORD_WIDTH-1:0] word);
      bit marker;
      int bucket6;
      int crystal;
      int fine;
      int tot;
      int distance;
      int target;
      clu_model_bucket current;
      clu_model_bucket previous;

      marker = word[32];
      bucket6 = word[31:26];
      crystal = word[25:16];
      fine = word[15:8];
      tot = word[7:0];

      if (!started) begin
        started = 1;
        newest = bucket6;
        next_close = bucket6;
        open_bucket(newest);
      end

      distance = (bucket6 - newest) & 63;
      if (distance >= 32) begin
        if (!marker)
          stale_words++;
        return;
      end
      target = newest + distance;
      while (newest < target) begin
        newest++;
        open_bucket(newest);
      end

      close_through(marker ? target - 1 : target - 2);
      if (marker)
        return;

      current = table_entries[newest];
      previous = table_entries.exists(newest - 1) ? table_entries[newest - 1] : null;
      if (previous != null && previous.latest_valid && fine + BUCKET_TIME - previous.latest <= window &&
          previous.hits.size() < SLOTS_PER_BUCKET) begin
        if (previous.closed) begin
          $display("MODEL WARNING: late hit of bucket %0d aimed at closed bucket %0d", newest, newest - 1);
          anomalies++;
        end else begin
          store(previous, crystal, fine + BUCKET_TIME, tot);
          return;
        end
      end
      if (current.hits.size() < SLOTS_PER_BUCKET) begin
        store(current, crystal, fine, tot);
        if (!current.latest_valid || fine > current.latest)
          current.latest = fine;
        current.latest_valid = 1;
      end else begin
        current.overflow = 1;
        queue_drops++;
      end
    endfunction

    function int bin_of(int offset);
      int value = (offset >>> bin_shift) + 4;
      if (value < 0)
        value = 0;
      if (value > 7)
        value = 7;
      return value;
    endfunction

    static function bit mask_has_gap(bit [7:0] mask);
      int lowest = -1;
      int highest = -1;
      for (int i = 0; i < 8; i++) begin
        if (mask[i]) begin
          if (lowest < 0)
            lowest = i;
          highest = i;
        end
      end
      for (int i = lowest + 1; i < highest; i++)
        if (!mask[i])
          return 1;
      return 0;
    endfunction

    local function void add_to_cell(clu_model_cell target, int row, int column, int hit_time, int tot);
      int offset = hit_time - target.seed_time;
      if (row < target.row_min)
        target.row_min = row;
      if (row > target.row_max)
        target.row_max = row;
      if (column < target.column_min)
        target.column_min = column;
      if (column > target.column_max)
        target.column_max = column;
      target.count++;
      target.energy += tot;
      target.sum += offset;
      if (offset < target.offset_min)
        target.offset_min = offset;
      if (offset > target.offset_max)
        target.offset_max = offset;
      target.mask[bin_of(offset)] = 1;
    endfunction

    local function void seed_cell(clu_model_cell target, int seed_time, int row, int column, int region, int tot);
      target.valid = 1;
      target.seed_time = seed_time;
      target.row_min = row;
      target.row_max = row;
      target.column_min = column;
      target.column_max = column;
      target.count = 1;
      target.energy = tot;
      target.sum = 0;
      target.offset_min = 0;
      target.offset_max = 0;
      target.region = region;
      target.mask = 8'h00;
      target.mask[bin_of(0)] = 1;
    endfunction

    // A split part starts empty at the original seed time and takes the region of its first hit.
    local function void begin_part(clu_model_cell part, int seed_time, int row, int column, int region);
      part.valid = 1;
      part.seed_time = seed_time;
      part.row_min = row;
      part.row_max = row;
      part.column_min = column;
      part.column_max = column;
      part.count = 0;
      part.energy = 0;
      part.sum = 0;
      part.offset_min = 511;
      part.offset_max = -512;
      part.region = region;
      part.mask = 8'h00;
      part.split = 1;
    endfunction

    // Reader, row, splitter, averager and collector for one closed bucket
    local function void read_bucket(clu_model_bucket bucket);
      clu_model_cell cells[CELLS_PER_ROW];
      bit row_overflow;
      int examined;
      int order[$];
      int times[CELLS_PER_ROW];

      if (bucket.hits.size() == 0)
        return;
      foreach (cells[i])
        cells[i] = new();

      // row
      foreach (bucket.hits[slot]) begin
        clu_model_hit hit = bucket.hits[slot];
        bit [15:0] entry = map[hit.crystal];
        int row = entry[MAP_ROW_LSB +: 6];
        int column = entry[MAP_COLUMN_LSB +: 6];
        int region = entry[MAP_REGION_LSB +: 3];
        int taker = -1;

        if (entry[MAP_DEAD_BIT]) begin
          dead_drops++;
          continue;
        end
        for (int i = 0; i < CELLS_PER_ROW; i++) begin
          int distance = hit.hit_time - cells[i].seed_time;
          if (cells[i].valid && row >= cells[i].row_min - 1 && row <= cells[i].row_max + 1 &&
              column >= cells[i].column_min - 1 && column <= cells[i].column_max + 1 &&
              distance <= window && -distance <= window) begin
            taker = i;
            break;
          end
        end
        if (taker >= 0) begin
          add_to_cell(cells[taker], row, column, hit.hit_time, hit.tot);
        end else begin
          for (int i = 0; i < CELLS_PER_ROW; i++) begin
            if (!cells[i].valid) begin
              taker = i;
              break;
            end
          end
          if (taker < 0) begin
            cell_drops++;
            row_overflow = 1;
            continue;
          end
          seed_cell(cells[taker], hit.hit_time, row, column, region, hit.tot);
        end
        hit.owner = taker;
      end

      // splitter, over the entries valid at the copy
      examined = 0;
      foreach (cells[i])
        if (cells[i].valid)
          examined++;
      for (int e = 0; e < examined; e++) begin
        int free_entry = -1;
        bit gap = mask_has_gap(cells[e].mask);
        int split_bin = 0;
        int middle = 0;
        clu_model_cell parts[2];

        if (!(cells[e].offset_max - cells[e].offset_min > spread || gap))
          continue;
        for (int i = 0; i < CELLS_PER_ROW; i++) begin
          if (!cells[i].valid) begin
            free_entry = i;
            break;
          end
        end
        if (free_entry < 0) begin
          cells[e].overflow = 1;
          split_drops++;
          continue;
        end

        if (gap) begin
          int lowest = 0;
          while (!cells[e].mask[lowest])
            lowest++;
          split_bin = lowest + 1;
          while (cells[e].mask[split_bin])
            split_bin++;
        end else begin
          middle = (cells[e].offset_min + cells[e].offset_max) >>> 1;
        end

        // rebuild both parts from the queue words, with the map as it is now
        foreach (parts[p])
          parts[p] = new();
        foreach (bucket.hits[slot]) begin
          clu_model_hit hit = bucket.hits[slot];
          bit [15:0] entry;
          int offset;
          int part;

          if (hit.owner != e)
            continue;
          entry = map[hit.crystal];
          offset = hit.hit_time - cells[e].seed_time;
          part = gap ? (bin_of(offset) > split_bin) : (offset > middle);
          if (!parts[part].valid)
            begin_part(parts[part], cells[e].seed_time, entry[MAP_ROW_LSB +: 6], entry[MAP_COLUMN_LSB +: 6],
                       entry[MAP_REGION_LSB +: 3]);
          add_to_cell(parts[part], entry[MAP_ROW_LSB +: 6], entry[MAP_COLUMN_LSB +: 6], hit.hit_time, hit.tot);
          if (part == 1)
            hit.owner = free_entry;
        end
        cells[e] = parts[0];
        cells[free_entry] = parts[1];
        splits++;
      end

      // averager and collector: ranked by time, the lower entry first on a tie
      for (int i = 0; i < CELLS_PER_ROW; i++) begin
        int position = 0;
        if (!cells[i].valid)
          continue;
        times[i] = mean_time(cells[i].count, cells[i].seed_time, cells[i].sum);
        while (position < order.size() && times[order[position]] <= times[i])
          position++;
        order.insert(position, i);
      end
      foreach (order[k]) begin
        clu_model_cell entry = cells[order[k]];
        clusters.push_back(cluster_word(bucket.number, times[order[k]],
                                        entry.row_min, entry.row_max, entry.column_min, entry.column_max,
                                        entry.count, entry.energy, entry.region, entry.split,
                                        bucket.overflow | row_overflow | entry.overflow));
        cluster_total++;
      end
    endfunction

    // round half up of the mean hit time
    static function int mean_time(int count, int seed_time, int sum);
      return (2 * (count * seed_time + sum) + count) / (2 * count);
    endfunction

    static function bit [63:0] cluster_word(int bucket, int cluster_time, int row_min, int row_max,
                                            int column_min, int column_max, int count, int energy,
                                            int region, bit split, bit overflow);
      bit [63:0] word;
      word[CLUSTER_BUCKET_LSB +: 6] = bucket[5:0];
      word[CLUSTER_TIME_LSB +: 10] = cluster_time[9:0];
      word[CLUSTER_ROW_MIN_LSB +: 6] = row_min[5:0];
      word[CLUSTER_ROW_MAX_LSB +: 6] = row_max[5:0];
      word[CLUSTER_COLUMN_MIN_LSB +: 6] = column_min[5:0];
      word[CLUSTER_COLUMN_MAX_LSB +: 6] = column_max[5:0];
      word[CLUSTER_COUNT_LSB +: 6] = count[5:0];
      word[CLUSTER_ENERGY_LSB +: 13] = energy[12:0];
      word[CLUSTER_REGION_LSB +: 3] = region[2:0];
      word[CLUSTER_SPLIT_BIT] = split;
      word[CLUSTER_OVERFLOW_BIT] = overflow;
      return word;
    endfunction

    static function string describe(bit [63:0] word);
      return $sformatf({"bucket %0d time %0d rows %0d..%0d columns %0d..%0d count %0d energy %0d",
                        " region %0d split %0d overflow %0d"},
                       word[CLUSTER_BUCKET_LSB +: 6], word[CLUSTER_TIME_LSB +: 10],
                       word[CLUSTER_ROW_MIN_LSB +: 6], word[CLUSTER_ROW_MAX_LSB +: 6],
                       word[CLUSTER_COLUMN_MIN_LSB +: 6], word[CLUSTER_COLUMN_MAX_LSB +: 6],
                       word[CLUSTER_COUNT_LSB +: 6], word[CLUSTER_ENERGY_LSB +: 13],
                       word[CLUSTER_REGION_LSB +: 3], word[CLUSTER_SPLIT_BIT], word[CLUSTER_OVERFLOW_BIT]);
    endfunction

  endclass

endpackage
