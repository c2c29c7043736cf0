include = "signoff/tfb_chip_t16.limits.toml"
patience = 4
design = "t16/design.json"

[files]
synth = "build/t16/synth.v"
odb = "build/t16/final.odb"
gds = "build/t16/final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# NORTH OUTPUTS
[[timing.port]]
name = "irq"
modes = ["func"]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func"]
load_ff = 10000

# SCAN SHIFT
# The tester drives inputs 10 ns after its clock edge and strobes outputs 10 ns before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

# BOARD LOADS
# The output pads' Liberty limits lie below the board's 10 pF, though their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_e*_dac_data*/pad", "u_pad_e*_dac_clk/pad", "u_pad_e*_kick_blank/pad", "u_pad_n*_spi_miso/pad", "u_pad_n*_irq/pad"]
reason = "each output pad drives the board's 10 pF, inside its Liberty tables but above the pad's own capacitance limit"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "no spi_sck edge comes within 100 ns of the rst_n release, so every spi_sck register keeps its reset value at the release; those that rst_n alone resets (request_toggle, held_write, held_address, held_write_data and the acknowledge synchronizer) feed only requests that the core drops until it has seen spi_cs_n high, and the others are also cleared while spi_cs_n is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_chip_select_sync.stage1"]
reason = "the core sees the SPI frame's chip select through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.write_pointer[3]", "u_core.u_spi.acknowledge_toggle", "u_core.u_spi.request_toggle"]
reason = "Gray-coded FIFO write pointer (its top bit merged with the binary pointer's by synthesis) and the SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.memory"]
to = ["u_core.u_fifo.sample_word"]
reason = "a FIFO word is read two core cycles at least after its write pointer has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_write_data", "u_core.u_spi.held_write", "u_core.u_spi.held_address"]
to = ["u_core.u_spi.bus_write_data", "u_core.u_spi.bus_read", "u_core.u_spi.bus_write", "u_core.u_spi.bus_address"]
reason = "the SPI request is held in the spi_sck domain until the synchronized request toggle has moved it onto the register bus"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_word"]
to = ["u_core.u_spi.shift_out"]
reason = "the read word is held in the core domain and loaded into the shift register only after the synchronized acknowledge toggle"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[power]
workload = "test=workload"
# One point on each strip of each supply pad's strap, and on each I/O bus wire inside the I/O supply pads, as
# scripts/power_sources.tcl prints them on the derivative's floorplan (DB=build/t16/pdn.odb).
sources.VDD = [["TopMetal2", 1603.25, 2502.25], ["TopMetal2", 1603.25, 2469.75], ["TopMetal2", 1603.25, 662.25], ["TopMetal2", 1603.25, 629.75], ["TopMetal2", 1424.25, 2739.25], ["TopMetal2", 1391.75, 2739.25], ["TopMetal2", 1282.25, 300.75], ["TopMetal2", 1249.75, 300.75], ["TopMetal2", 300.75, 1736.25], ["TopMetal2", 300.75, 1703.75]]
sources.VSS = [["TopMetal2", 1593.50, 2420.64], ["TopMetal2", 1593.50, 2398.91], ["TopMetal2", 1593.50, 558.46], ["TopMetal2", 1593.50, 530.49], ["TopMetal1", 1534.55, 2729.50], ["TopMetal1", 1502.05, 2729.50], ["TopMetal1", 1492.25, 310.50], ["TopMetal1", 1459.75, 310.50], ["TopMetal2", 310.50, 1666.13], ["TopMetal2", 310.50, 1643.40]]
sources.IOVDD = [["TopMetal1", 1685.25, 2670.00], ["TopMetal1", 1657.75, 2670.00], ["TopMetal1", 1685.25, 462.00], ["TopMetal1", 1657.75, 462.00], ["TopMetal1", 382.00, 2821.25], ["TopMetal1", 382.00, 2793.75], ["TopMetal1", 426.00, 218.75], ["TopMetal1", 426.00, 246.25], ["TopMetal1", 218.75, 2680.00], ["TopMetal1", 246.25, 2680.00]]
sources.IOVSS = [["TopMetal1", 1716.75, 2578.00], ["TopMetal1", 1634.00, 2578.00], ["TopMetal1", 1744.25, 2578.00], ["TopMetal1", 1716.75, 370.00], ["TopMetal1", 1634.00, 370.00], ["TopMetal1", 1744.25, 370.00], ["TopMetal1", 496.00, 2852.75], ["TopMetal1", 496.00, 2770.00], ["TopMetal1", 496.00, 2880.25], ["TopMetal1", 636.00, 187.25], ["TopMetal1", 636.00, 270.00], ["TopMetal1", 636.00, 159.75], ["TopMetal1", 187.25, 2600.00], ["TopMetal1", 270.00, 2600.00], ["TopMetal1", 159.75, 2600.00]]
