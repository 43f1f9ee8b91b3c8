// Small valid/ready FIFO, shifting towards entry 0, with every output taken from a flop

module clu_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // entry i is valid only if every entry below it is
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

  logic             push;
  logic             pop;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] landing;

  assign push = in_valid && in_ready;
  assign pop = valid[0] && out_ready;

  // A pushed word lands on the first free entry after the shift.
  always_comb begin
    shifted = pop ? (valid >> 1) : valid;
    for (int i = 0; i < DEPTH; i++) begin
      landing[i] = push && !shifted[i] && (i == 0 || shifted[(i + DEPTH - 1) % DEPTH]);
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
