# stx, one flat level
include = "signoff/stx.limits.toml"
design = "design.json"
patience = 4

# clk_ctrl is clk_core divided by two outside the block, with aligned edges
related_clocks = [["clk_core", "clk_ctrl"]]

[files]
synth = "build/stx/1_synth.v"
odb = "build/stx/final.odb"
gds = "build/stx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester holds both pins inactive during shift"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[power]
mode = "func"
workload = "test=workload"
