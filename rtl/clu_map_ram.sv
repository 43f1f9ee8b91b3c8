// One byte of the geometry map, a 1024 x 8 SRAM. Port 1 is driven directly by the reader.
// Port 0 takes its request through a register beside the macro, so the macro samples a
// port 0 request one cycle after it is made, and its pins and clock gate see flop outputs
// only. Each port has a capture register that loads on the rising edge after the macro
// sampled a read, so port 0 read data appears three cycles after the request and port 1
// read data two, and each holds until the next read on that port. test_mode holds both
// chip selects off, so a scan test keeps the map. Each port's clock goes through a clock
// gate enabled by the condition that selects the port, so a port that is not selected sees
// no clock edge; its chip select stays as it is.

module clu_map_ram (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       port0_enable,
  input  logic       port0_write,
  input  logic [9:0] port0_address,
  input  logic [7:0] port0_write_data,
  output logic [7:0] port0_read_data,
  input  logic       port1_enable,
  input  logic [9:0] port1_address,
  output logic [7:0] port1_read_data
);

  logic       request_enable;
  logic       request_write;
  logic [9:0] request_address;
  logic       port0_pending;
  logic       port1_pending;
  logic [7:0] macro_port0_data;
  logic [7:0] macro_port1_data;
  logic       port0_select;
  logic       port1_select;
  logic       port0_clk;
  logic       port1_clk;

  // port 0 request register
  // Write data is not copied, because the register file holds it from the request until
  // the access is acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
    end else begin
      request_enable <= port0_enable;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= port0_write;
    request_address <= port0_address;
  end

  // read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_pending <= 1'b0;
      port1_pending <= 1'b0;
    end else begin
      port0_pending <= request_enable && !request_write;
      port1_pending <= port1_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (port0_pending) begin
      port0_read_data <= macro_port0_data;
    end
    if (port1_pending) begin
      port1_read_data <= macro_port1_data;
    end
  end

  // port selects and their clock gates
  // The gate latches its enable while clk is low, so a selected port gets the whole high phase and the
  // falling edge on which the macro writes or reads. scan_en opens the gates in shift, when test_mode
  // holds both chip selects off.
  assign port0_select = request_enable && !test_mode;
  assign port1_select = port1_enable && !test_mode;

  clu_macro_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_select),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  clu_macro_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_select),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (port0_clk),
    .csb0   (!port0_select),
    .web0   (!request_write),
    .wmask0 (1'b1),
    .addr0  (request_address),
    .din0   (port0_write_data),
    .dout0  (macro_port0_data),
    .clk1   (port1_clk),
    .csb1   (!port1_select),
    .addr1  (port1_address),
    .dout1  (macro_port1_data)
  );

  // The macro samples its inputs on the rising edge, so they may change only at a rising clk edge and hold
  // through the low phase. A change in the low phase comes from an asynchronous path, such as a reset
  // assertion, and could fall inside the sampling window, which zero-delay simulation would never show.
  assert property (@(edge clk) !clk && !$isunknown($past({request_enable, request_write, request_address,
                                                          port0_write_data, port1_enable, port1_address}))
                   |-> $stable({request_enable, request_write, request_address,
                                port0_write_data, port1_enable, port1_address}));

  // The macro leaves a write and a read of one address on the same edge undefined. The arbiter in the
  // register file keeps them apart, and this fails any edge on which both are sampled.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(port0_select && request_write && port1_select && (request_address == port1_address)))
    else $error("map port 0 write and port 1 read of address %0d on one edge", request_address);

endmodule
