# the full-chip decks and the gate-level workload run long on a 5 mm2 die
patience = 10

# the kit's models, with a stuck cell that the bist run plants in one SRAM of each kind
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "tb/sram_fault.sv",
]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "tb/sram_fault.sv",
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "tb/sram_fault.sv",
]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "tb/sram_fault.sv",
]

[[mode]]
name = "func"
sdc = ["constraints/ingleton_rar.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/ingleton_rar.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ingleton_rar.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ingleton_rar.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.request_toggle"]
reason = "the SPI request toggle crosses to core_clk through a two-stage synchronizer, and the core executes each request once"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data", "u_core.u_spi_slave.request_write"]
reason = "the held address, data and write flag are loaded with the request toggle and are read in core_clk only on a change of the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regfile.read_data"]
to = ["u_core.u_spi_slave.shift", "u_core.u_spi_slave.spi_miso"]
reason = "the core places the word in the read register within the dummy byte (400 ns) and the SPI side loads it on the last dummy bit's rising edge, a load timed by the bit count rather than by a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.fe_update_toggle"]
reason = "the front-end update toggle crosses to adc_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.fe_ctrl_core"]
to = ["u_core.u_fe_ctrl.fe_ctrl"]
reason = "fe_ctrl takes FE_CTRL from core_clk only on a change of the synchronized update toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_writer.block_flag"]
reason = "block_flag reaches core_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_ctrl.capture_reset_n"]
reason = "the RESET.capture level reaches the sample writer through a two-stage synchronizer in adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_scheduler.locked", "u_core.init_count[9]"]
to = ["u_core.u_fe_ctrl.u_status_sync.stage1"]
reason = "the locked and initialization-done levels reach fe_status through a two-stage synchronizer in adc_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.*", "u_core.u_adc_reset_sync.*"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in core_clk and in adc_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in capture the reset bypass puts rst_n straight on every register's reset pin, and the tester changes rst_n only while core_clk is stopped, so no reset edge meets a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.request_toggle", "u_core.u_spi_slave.request_address", "u_core.u_spi_slave.request_data", "u_core.u_spi_slave.request_write"]
reason = "the request toggle and its held address and data are cleared by rst_n alone, and spi_sck runs only during a transfer, so no reset synchronizer can serve them"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["u_core.scan_out"]
reason = "the scan_out stage is strobed only in shift, where the test clock muxes put every chain flop on core_clk, so what reaches it from another clock outside shift is never observed"

# the kit's extra rules take about an hour on this die, and they are kept because they hold the slit
# rule for wide metal, which the main rules leave out
[decks]
extra_rules = true
density = true

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# pad cells' timing views for the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000

# scan shift and capture, tester drives and strobes at 40% of the 40 ns period, inputs held 4 ns past the edge
[[timing.port]]
name = "*"
modes = ["scan", "capture"]
input_ns = [4.0, 16.0]
output_ns = [0.0, 16.0]

# scan ports outside shift
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 3.333]

# scan_out is strobed only in shift, so outside it the port is given the whole period
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

[[timing.macro_pin]]
name = ["fe_ctrl_pads*/pad", "fe_status_pads*/pad", "irq_pad/pad", "spi_miso_pad/pad", "scan_out_pads*/pad"]
reason = "the 5 pF board load of every output, stated with the pad drive of each output in the Ingleton-RAR interface (Ports), lies above the output pads' Liberty limits of 0.5 to 2.6 pF and inside their delay tables"
