# Polcalock-NLS chip: sign-off settings of every release

# Timing modes, the main one first
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# Scan capture runs every domain on the 50 ns tester clock
[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# Pad views of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit views with the pads and bond pads of the ring
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# SRAM access power at the power corner, each master's mean per instance
# in the workload run. Each macro's clock is gated by its request, and the
# analysis weighs the Liberty's read and write energies by the enables'
# probabilities over the whole run, which counts about 0.5% of them.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.426
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.00191
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.00296

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and each scan_out is gated low by scan_en"

# Board load on the output pads
[[timing.macro_pin]]
name   = ["u_pad_dac_data_*/pad", "u_pad_dac_load/pad", "u_pad_frame_pulse/pad", "u_pad_pps/pad",
          "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF lies above the pads' 2.1 pF limit but inside their delay tables, which reach 15 pF"

# Clock, reset and static pins, driven by the board
[[timing.port]]
name   = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rx_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "spi_sclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "scan_in*"
driver = "sg13g2_buf_4"

# Outputs that the functional budgets leave without a load
[[timing.port]]
name    = "irq"
load_ff = 10000

[[timing.port]]
name    = "spi_miso"
load_ff = 10000

[[timing.port]]
name    = "scan_out*"
load_ff = 10000

# Tester budgets on the 50 ns core_clk
[[timing.port]]
name     = "rx_data*"
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "rx_frame"
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "spi_mosi"
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "spi_cs_n"
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = "dac_data*"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "dac_load"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "frame_pulse"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "pps"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name      = "spi_miso"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]

# Crossings between the asynchronous clocks
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray"]
reason = "Gray pointers of the sample FIFO, each bit on a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.read_ready", "u_core.u_sample_fifo.write_acknowledge"]
reason = "request and acknowledge that start and stop the FIFO write side after a receive-path reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.drop_toggle"]
reason = "toggle for each dropped sample, counted in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_slave.request_toggle_q", "u_core.u_register_file.response_toggle_q"]
reason = "SPI request and response toggles between spi_sclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_kalman_filter.held_toggle"]
reason = "toggle that announces a new held DAC word and timer step to the output timer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.storage"]
to     = ["u_core.u_sample_fifo.fifo_word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_slave.request_write_q", "u_core.u_spi_slave.request_addr_q", "u_core.u_spi_slave.request_wdata_q"]
reason = "held SPI request, taken by the core after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_register_file.response_rdata_q", "u_core.u_register_file.response_status_q"]
reason = "held read data and status, loaded into the SPI shift register after the synchronized response toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_kalman_filter.held_dac", "u_core.u_kalman_filter.held_step"]
reason = "held DAC word and timer step, loaded by the output timer after the synchronized toggle"

# Resets
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_slave.*"]
modes  = ["func", "bist"]
reason = "rst_n only asserts the SPI slave's resets. Its shift and command logic is released by spi_cs_n falling or by the core's ready flag, never by the pin, so a frame whose clocks began before the release is ignored whole. The held request and the response synchronizer leave reset with the pin, but while that frame runs the shift logic is held, so at each spi_sclk edge they load the values they already hold"

[[crossing]]
scheme = "other"
from   = ["rst_n", "u_core.u_reset.spi_ready_q"]
to     = ["u_core.u_reset.spi_ready_q", "u_core.u_spi_slave.*"]
modes  = ["func", "bist"]
reason = "the SPI slave's ready flag, cleared by rst_n and set at the first core_clk edge after the release at which the sampled spi_cs_n reads high. It rises at most three core_clk cycles after spi_cs_n was last high, and a frame's first spi_sclk edge comes at least 60 ns after spi_cs_n falls, so its release of the shift logic never meets a clock edge. Where the pin's release meets a core_clk edge, the flag settles long before a frame can start"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_reset.u_cs_sync.stage1_q"]
modes  = ["func", "bist"]
reason = "chip select into the core's two-stage sampler, which sets the SPI slave's ready flag"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_register_file.ctrl_q"]
to     = ["u_core.u_reset.u_core_reset_sync.*", "u_core.u_reset.u_engine_reset_sync.*",
          "u_core.u_reset.u_rxpath_core_reset_sync.*", "u_core.u_reset.u_rxpath_reset_sync.*",
          "u_core.u_reset.u_timer_reset_sync.*"]
modes  = ["func", "bist"]
reason = "chip reset and the soft resets into the five reset synchronizers, each asserted at once and released through its domain's two stages. The constraints time through the clears (constraints/resets.tcl), so every path from these sources through the synchronizers' clears to a register outside their resets, and to the memories, is checked for setup and hold in every mode and corner"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed, so the tester drives every domain's reset from the pin"

# Lockup latches of the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches stand where a scan chain passes between clock trees, holding the launched bit for half a period"

# Release 1.1: the hold multiplexers give way to clock gates (specification
# section 2.4). Release 1.0 counted 49,312 cells and drew 46.09 mW in its
# clock tree and registers in the workload run. Release 1.2 keeps both bounds.
[[goal]]
figure = "synth_cells"
max    = 44000

[[goal]]
figure = "clock_sequential_power_mw"
value  = "clock_power_mw + sequential_power_mw"
max    = 30.0
