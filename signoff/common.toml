# Settings that every variant and speed grade of lomnica_clu shares: macros, ports, scan, crossings and supplies

# The modes are each speed grade's own (signoff/lomnica_clu.toml, signoff/lomnica_clu_100.toml); the functional
# mode's name is the variable func, which names it in the entries below.

# kit macros
# The layout reads run-time copies of the SRAM LEFs that give each input pin an antenna gate area, which
# the kit's LEFs lack. The SRAMs are timed with the specification's SRAM timing model at every corner:
# read delay and input setup at three times typical, input hold 0.1 ns longer, and read data that may
# change from the rising edge of the macro's clock. scripts/sram_timing_model.py writes it from the kit's
# typical view. The build makes all copies.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.model.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.model.lib"

# ports that the specification's budgets leave out
# Scan data ports carry the chains' budgets in both modes (5 ns on clk, 18 and 20 ns on pclk), and the
# clock, reset and test ports need only their driver and load.
[[timing.port]]
name = "scan_in*"
modes = ["$func", "shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["$func", "shift"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "clk"
modes = ["$func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "pclk"
modes = ["$func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["$func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "presetn"
modes = ["$func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["$func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["$func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "hit*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cluster*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_queue*.u_sram/addr0*", "u_queue*.u_sram/addr1*", "u_queue*.u_sram/wmask0*",
        "u_map_*.u_sram/addr0*", "u_map_*.u_sram/addr1*", "u_map_*.u_sram/wmask0*"]
reason = "the SRAM views ask for a 0.04 ns transition on these pins, which no cell of the kit can drive; the SDC holds them to 0.75 ns like every other net"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins after the floorplan and stitched into nine chains after placement"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
to = ["u_regs.u_request_sync.first_stage"]
reason = "APB request, from pclk into the clk side's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
to = ["u_bridge.u_acknowledge_sync.first_stage"]
reason = "APB acknowledge, from clk into the bridge's two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready"]
to = ["u_bridge.u_core_ready_sync.first_stage"]
reason = "core-ready flag, from clk into the bridge's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_wdata"]
reason = "held by the bridge while request is high and taken only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "held by the register file while acknowledge is high and taken only after the acknowledge synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["$func"]
reason = "clk reset, sampled for both edges by the two-flop synchroniser u_clk_reset, so that no macro pin moves between clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["$func"]
reason = "pclk reset, asserted asynchronously and released through u_pclk_reset"

# APB bits that no register holds
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]",
         "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]",
         "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word aligned, so the byte offset is not decoded, and no register or map entry has write data above bit 18"

# supply feed points
# The chip's met5 straps feed the block at their west and east ends. The points follow the outline, and
# make power-sources STAGE=6_final prints them again from the layout.
[power]
sources.VPWR = [["met5", 2.00, 1005.38], ["met5", 2581.50, 1005.38], ["met5", 2.00, 903.38], ["met5", 2581.50, 903.38], ["met5", 2.00, 801.38], ["met5", 2581.50, 801.38], ["met5", 2.00, 699.38], ["met5", 2581.50, 699.38], ["met5", 2.00, 597.38], ["met5", 2581.50, 597.38], ["met5", 2.00, 495.38], ["met5", 2581.50, 495.38], ["met5", 2.00, 393.38], ["met5", 2581.50, 393.38], ["met5", 2.00, 291.38], ["met5", 2581.50, 291.38], ["met5", 2.00, 189.38], ["met5", 2581.50, 189.38], ["met5", 2.00, 87.38], ["met5", 2581.50, 87.38]]
sources.VGND = [["met5", 2.00, 954.38], ["met5", 2581.50, 954.38], ["met5", 2.00, 852.38], ["met5", 2581.50, 852.38], ["met5", 2.00, 750.38], ["met5", 2581.50, 750.38], ["met5", 2.00, 648.38], ["met5", 2581.50, 648.38], ["met5", 2.00, 546.38], ["met5", 2581.50, 546.38], ["met5", 2.00, 444.38], ["met5", 2581.50, 444.38], ["met5", 2.00, 342.38], ["met5", 2581.50, 342.38], ["met5", 2.00, 240.38], ["met5", 2581.50, 240.38], ["met5", 2.00, 138.38], ["met5", 2581.50, 138.38], ["met5", 2.00, 36.38], ["met5", 2581.50, 36.38]]
