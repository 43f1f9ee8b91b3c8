// Bucket queue on one 512 x 32 SRAM, written by the distributor and read on port 1.
// Writes are registered beside the macro, so a read request finds a word from the
// second cycle after its write_enable on. Read requests go straight to port 1. The macro
// drives dout1 after the falling edge and the capture register takes it on the next
// rising edge, so the word is on read_data two cycles after read_enable. test_mode holds
// both chip selects off, so a scan test neither writes nor reads the macro. Each port's clock
// goes through a clock gate enabled by the condition that selects the port, so a port that is
// not selected sees no clock edge; its chip select stays as it is.

module clu_queue_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_valid;
  logic [8:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic        read_pending;
  logic [31:0] macro_read_data;
  logic [31:0] unused_port0_data;
  logic        write_select;
  logic        read_select;
  logic        port0_clk;
  logic        port1_clk;

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_enable;
    end
  end

  // Address and data have no reset, so a reset edge never moves them under a write.
  always_ff @(posedge clk) begin
    sram_write_address <= write_address;
    sram_write_data <= write_data;
  end

  // read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

  // port selects and their clock gates
  // The gate latches its enable while clk is low, so a selected port gets the whole high phase and the
  // falling edge on which the macro writes or reads. scan_en opens the gates in shift, when test_mode
  // holds both chip selects off.
  assign write_select = write_valid && !test_mode;
  assign read_select = read_enable && !test_mode;

  clu_macro_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  clu_macro_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (read_select),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (port0_clk),
    .csb0   (!write_select),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (sram_write_address),
    .din0   (sram_write_data),
    .dout0  (unused_port0_data),
    .clk1   (port1_clk),
    .csb1   (!read_select),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // The macro samples its inputs on the rising edge, so they may change only at a rising clk edge and hold
  // through the low phase. A change in the low phase comes from an asynchronous path, such as a reset
  // assertion, and could fall inside the sampling window, which zero-delay simulation would never show.
  assert property (@(edge clk) !clk && !$isunknown($past({write_valid, sram_write_address, sram_write_data,
                                                          read_enable, read_address}))
                   |-> $stable({write_valid, sram_write_address, sram_write_data,
                                read_enable, read_address}));

endmodule
