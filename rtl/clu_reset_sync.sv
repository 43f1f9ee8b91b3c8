// Reset synchroniser: asynchronous assertion, release after two clock edges

module clu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan controls the reset directly from the pin
  assign reset_out_n = test_mode ? reset_in_n : stages[1];

endmodule
