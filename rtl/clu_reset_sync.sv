// Reset synchroniser: release after two clock edges, assertion either at once or, with SYNC_ASSERT, after two
// clock edges as well

module clu_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  if (SYNC_ASSERT) begin : g_sync_assert
    // The reset pin is sampled like any other asynchronous input, so the domain's reset net changes only
    // just after a clock edge and every path through a clear pin is timed.
    always_ff @(posedge clk) begin
      stages <= {stages[0], reset_in_n};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        stages <= 2'b00;
      end else begin
        stages <= {stages[0], 1'b1};
      end
    end
  end

  // scan controls the reset directly from the pin
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
