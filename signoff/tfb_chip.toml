include = "signoff/tfb_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
output_ns = [0.0, 0.0]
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
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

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
