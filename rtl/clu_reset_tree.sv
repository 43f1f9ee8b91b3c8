// Leaves of the clk reset: one register per unit or group of units that sit together, all taking the
// synchroniser's output on the same edge. Each leaf drives only its own units' clear pins, so no reset path
// crosses the die and fans out at once. test_mode hands every leaf's output to the pin, as the synchroniser
// does, so that scan controls the clear pins directly.

module clu_reset_tree (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic synced_n,
  output logic links_n,
  output logic merge_n,
  output logic distributor_n,
  output logic queue_a_n,
  output logic queue_b_n,
  output logic maps_n,
  output logic reader_n,
  output logic row0_n,
  output logic row1_n,
  output logic bank0_n,
  output logic bank1_n,
  output logic splitter_n,
  output logic averager_n,
  output logic collector_n,
  output logic regs_n
);

  logic leaf_links;
  logic leaf_merge;
  logic leaf_distributor;
  logic leaf_queue_a;
  logic leaf_queue_b;
  logic leaf_maps;
  logic leaf_reader;
  logic leaf_row0;
  logic leaf_row1;
  logic leaf_bank0;
  logic leaf_bank1;
  logic leaf_splitter;
  logic leaf_averager;
  logic leaf_collector;
  logic leaf_regs;

  // The leaves have no reset, like the synchroniser's stages. In test mode synced_n follows the pin, so the
  // leaves take an asserted reset at the first edge.
  always_ff @(posedge clk) begin
    leaf_links <= synced_n;
    leaf_merge <= synced_n;
    leaf_distributor <= synced_n;
    leaf_queue_a <= synced_n;
    leaf_queue_b <= synced_n;
    leaf_maps <= synced_n;
    leaf_reader <= synced_n;
    leaf_row0 <= synced_n;
    leaf_row1 <= synced_n;
    leaf_bank0 <= synced_n;
    leaf_bank1 <= synced_n;
    leaf_splitter <= synced_n;
    leaf_averager <= synced_n;
    leaf_collector <= synced_n;
    leaf_regs <= synced_n;
  end

  // test bypass
  assign links_n = test_mode ? reset_in_n : leaf_links;
  assign merge_n = test_mode ? reset_in_n : leaf_merge;
  assign distributor_n = test_mode ? reset_in_n : leaf_distributor;
  assign queue_a_n = test_mode ? reset_in_n : leaf_queue_a;
  assign queue_b_n = test_mode ? reset_in_n : leaf_queue_b;
  assign maps_n = test_mode ? reset_in_n : leaf_maps;
  assign reader_n = test_mode ? reset_in_n : leaf_reader;
  assign row0_n = test_mode ? reset_in_n : leaf_row0;
  assign row1_n = test_mode ? reset_in_n : leaf_row1;
  assign bank0_n = test_mode ? reset_in_n : leaf_bank0;
  assign bank1_n = test_mode ? reset_in_n : leaf_bank1;
  assign splitter_n = test_mode ? reset_in_n : leaf_splitter;
  assign averager_n = test_mode ? reset_in_n : leaf_averager;
  assign collector_n = test_mode ? reset_in_n : leaf_collector;
  assign regs_n = test_mode ? reset_in_n : leaf_regs;

endmodule
