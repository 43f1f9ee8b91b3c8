// Register file on clk, reached from the APB bridge by a four-phase request and
// acknowledge. A synchronised request performs one register access in a single cycle,
// or a map access through map port 0, and the response is held while acknowledge is
// high. Map port 0 is shared with the splitter, which always wins. Its request goes
// through a register beside the map, so the macro samples it one cycle after the grant,
// and an APB map write also waits for a grant whose sampling edge has no port 1 lookup,
// which the reader makes room for.

module clu_regs
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // bridge
  input  logic        request,
  input  logic        request_write,
  input  logic [12:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready,

  // settings
  // link_setting is CTRL.link_enable as written, link_enable the links that the
  // merge waits for, which leaves out the lost ones.
  output logic        enable,
  output logic [3:0]  link_setting,
  output logic [3:0]  link_enable,
  output logic [7:0]  window,
  output logic [9:0]  split_spread,
  output logic [2:0]  bin_shift,

  // status and events
  input  logic [3:0]  format_error,
  input  logic [3:0]  sequence_error,
  input  logic [3:0]  link_silent,
  input  logic [3:0]  link_lost,
  input  logic        stale_word,
  input  logic        queue_drop,
  input  logic        hit_stored,
  input  logic [1:0]  dead_drop,
  input  logic [1:0]  cell_drop,
  input  logic        split_done,
  input  logic        split_drop,
  input  logic        cluster_sent,
  input  logic [6:0]  buckets_used,

  // map port 0
  input  logic        split_map_enable,
  input  logic [9:0]  split_map_address,
  input  logic        map_lookup_next,
  output logic        map_write_waiting,
  output logic        map_port0_enable,
  output logic        map_port0_write,
  output logic [9:0]  map_port0_address,
  output logic [15:0] map_port0_write_data,
  input  logic [15:0] map_port0_read_data
);

  localparam int COUNTERS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4C43_0100 + 32'(CELLS_PER_ROW);

  typedef enum logic [2:0] {
    IDLE,
    MAP_ISSUE,
    MAP_SAMPLE,
    MAP_WAIT,
    MAP_READ,
    DONE
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic [2:0]    settle;
  logic          stale_request;
  logic          access;
  logic          register_write;
  logic          map_space;
  logic [9:0]    word;

  logic [15:0]   counter [COUNTERS];
  logic [1:0]    increment [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic [6:0]    peak;
  logic [3:0]    link_lost_seen;

  logic          register_hit;
  logic [31:0]   register_data;

  logic          map_write;
  logic [9:0]    map_address;
  logic [15:0]   map_data;
  logic          grant_write;
  logic [9:0]    grant_address;
  logic          map_conflict;
  logic          direct_grant;
  logic          map_grant;
  logic          map_write_done;
  logic          unused_request_bits;

  // request synchroniser
  clu_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The request is taken once per handshake, in the idle state. Address and data come
  // from the bridge's held registers, which are stable while request is high.
  assign access = (state == IDLE) && settle[2] && request_seen;
  assign map_space = request_address[12];
  assign word = request_address[11:2];
  assign register_write = access && !map_space && request_write;

  // byte offset and unassigned write data bits
  assign unused_request_bits = ^{request_address[1:0], request_wdata[31:19]};

  // core ready, set one cycle after reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // The request synchroniser shows a valid level two cycles after reset. A request seen
  // high in that first cycle was raised before the bridge could know that the core was
  // ready again, so it is answered with an error and not performed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'b000;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign stale_request = (state == IDLE) && settle[1] && !settle[2] && request_seen;

  // read decode
  always_comb begin
    register_hit = 1'b1;
    register_data = 32'h0;
    if (word >= 10'd8 && word <= 10'd23) begin
      register_data = {16'h0, counter[word[3:0] - 4'd8]};
    end else begin
      case (word)
        10'd0: register_data = {24'h0, link_setting, 3'b000, enable};
        10'd1: register_data = {24'h0, window};
        10'd2: register_data = {13'h0, bin_shift, 6'h0, split_spread};
        10'd3: register_data = {17'h0, buckets_used, link_lost_seen, link_silent};
        10'd4: register_data = {25'h0, peak};
        10'd63: register_data = ID_VALUE;
        default: register_hit = 1'b0;
      endcase
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      link_setting <= 4'hF;
      window <= 8'd30;
      split_spread <= 10'd40;
      bin_shift <= 3'd2;
    end else if (register_write) begin
      case (word)
        10'd0: begin
          enable <= request_wdata[0];
          link_setting <= request_wdata[7:4];
        end
        10'd1: window <= request_wdata[7:0];
        10'd2: begin
          split_spread <= request_wdata[9:0];
          bin_shift <= request_wdata[18:16];
        end
        default: begin
        end
      endcase
    end
  end

  // occupancy high-water mark, a write restarts it from the current value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 7'd0;
    end else if (register_write && word == 10'd4) begin
      peak <= buckets_used;
    end else if (buckets_used > peak) begin
      peak <= buckets_used;
    end
  end

  // event pulses
  // Every pulse is registered once on its way in, because the sources sit across
  // the die and cluster_sent comes straight from the cluster_ready port.
  logic [3:0] format_error_seen;
  logic [3:0] sequence_error_seen;
  logic       stale_word_seen;
  logic       queue_drop_seen;
  logic       hit_stored_seen;
  logic [1:0] dead_drop_seen;
  logic [1:0] cell_drop_seen;
  logic       split_done_seen;
  logic       split_drop_seen;
  logic       cluster_sent_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      format_error_seen <= '0;
      sequence_error_seen <= '0;
      stale_word_seen <= 1'b0;
      queue_drop_seen <= 1'b0;
      hit_stored_seen <= 1'b0;
      dead_drop_seen <= '0;
      cell_drop_seen <= '0;
      split_done_seen <= 1'b0;
      split_drop_seen <= 1'b0;
      cluster_sent_seen <= 1'b0;
      link_lost_seen <= '0;
    end else begin
      format_error_seen <= format_error;
      sequence_error_seen <= sequence_error;
      stale_word_seen <= stale_word;
      queue_drop_seen <= queue_drop;
      hit_stored_seen <= hit_stored;
      dead_drop_seen <= dead_drop;
      cell_drop_seen <= cell_drop;
      split_done_seen <= split_done;
      split_drop_seen <= split_drop;
      cluster_sent_seen <= cluster_sent;
      link_lost_seen <= link_lost;
    end
  end

  assign link_enable = link_setting & ~link_lost_seen;

  // event counters
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      increment[n] = {1'b0, format_error_seen[n]};
      increment[4 + n] = {1'b0, sequence_error_seen[n]};
    end
    increment[8] = {1'b0, stale_word_seen};
    increment[9] = {1'b0, queue_drop_seen};
    increment[10] = {1'b0, dead_drop_seen[0]} + {1'b0, dead_drop_seen[1]};
    increment[11] = {1'b0, cell_drop_seen[0]} + {1'b0, cell_drop_seen[1]};
    increment[12] = {1'b0, split_drop_seen};
    increment[13] = {1'b0, hit_stored_seen};
    increment[14] = {1'b0, cluster_sent_seen};
    increment[15] = {1'b0, split_done_seen};
  end

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      counter_clear[n] = register_write && word == 10'(8 + n);
    end
  end

  // saturating counters, cleared by a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < COUNTERS; n++) begin
        counter[n] <= 16'h0;
      end
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (counter_clear[n]) begin
          counter[n] <= 16'h0;
        end else if ({1'b0, counter[n]} + {15'h0, increment[n]} > 17'hFFFF) begin
          counter[n] <= 16'hFFFF;
        end else begin
          counter[n] <= counter[n] + {14'h0, increment[n]};
        end
      end
    end
  end

  // map access, held in clk registers so that no pclk flop reaches a macro pin
  always_ff @(posedge clk) begin
    if (access) begin
      map_write <= request_write;
      map_address <= word;
      map_data <= request_wdata[15:0];
    end
  end

  // The macro leaves a write and a read of one address on the same edge undefined. A
  // grant is sampled one edge later, on the edge that samples the reader's next lookup,
  // whose crystal is still inside the queue macro during the grant cycle. So the write
  // waits while any lookup is due on that edge.
  // An access is granted in its first cycle when port 0 is free, from the bridge's held
  // words, which are stable while request is high, and otherwise from the clk registers
  // in MAP_ISSUE. A write is acknowledged on its grant's edge; map_data holds its data
  // until the next access, long after the request register has performed it.
  assign grant_write = (state == IDLE) ? request_write : map_write;
  assign grant_address = (state == IDLE) ? word : map_address;
  assign map_conflict = grant_write && map_lookup_next;
  assign map_write_waiting = (state == MAP_ISSUE) && map_write;
  assign direct_grant = access && map_space && !split_map_enable && !map_conflict;
  assign map_grant = direct_grant || ((state == MAP_ISSUE) && !split_map_enable && !map_conflict);
  assign map_write_done = map_grant && grant_write;

  assign map_port0_enable = split_map_enable || map_grant;
  assign map_port0_write = !split_map_enable && map_write_done;
  assign map_port0_address = split_map_enable ? split_map_address : grant_address;
  assign map_port0_write_data = map_data;

  // access sequence
  // Every state returns to idle when the request falls. Before the acknowledge that happens only at a pclk
  // reset, and the access then ends without one, because the bridge raises its next request as soon as it
  // sees acknowledge low and a late acknowledge of the old access would complete the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (stale_request) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (access) begin
            if (map_write_done) begin
              state <= DONE;
              acknowledge <= 1'b1;
            end else if (direct_grant) begin
              state <= MAP_SAMPLE;
            end else if (map_space) begin
              state <= MAP_ISSUE;
            end else begin
              state <= DONE;
              acknowledge <= 1'b1;
            end
          end
        end
        MAP_ISSUE: begin
          if (map_write_done) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (map_grant) begin
            state <= MAP_SAMPLE;
          end
        end
        MAP_SAMPLE: begin
          state <= MAP_WAIT;
        end
        MAP_WAIT: begin
          state <= MAP_READ;
        end
        MAP_READ: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // response, held while acknowledge is high
  always_ff @(posedge clk) begin
    if (stale_request) begin
      response_rdata <= 32'h0;
      response_error <= 1'b1;
    end else if (access && !map_space) begin
      response_rdata <= (register_hit && !request_write) ? register_data : 32'h0;
      response_error <= !register_hit;
    end else if (map_write_done) begin
      response_rdata <= 32'h0;
      response_error <= 1'b0;
    end else if (state == MAP_READ) begin
      response_rdata <= {16'h0, map_port0_read_data};
      response_error <= 1'b0;
    end
  end

  // The response words cross to the pclk side as held words, so they may change only at a rising clk edge and
  // hold through the low phase. An asynchronous reset on them would change them while the pclk side may be
  // sampling them, and a zero-delay run would show no harm.
  assert property (@(edge clk) !clk && !$isunknown($past({response_rdata, response_error}))
                   |-> $stable({response_rdata, response_error}));

endmodule
