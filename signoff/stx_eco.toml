# stx, production stepping ECO on the routed database of the base stepping
include = "signoff/stx_eco.limits.toml"
design = "design.json"
patience = 4

# clk_ctrl is clk_core divided by two outside the block, with aligned edges
related_clocks = [["clk_core", "clk_ctrl"]]

# The base's build folder and the ECO's own, which make passes on
[vars]
build = "build/stx"
eco = "build/stx/eco"

# The synthesised netlist stays the base's, because the ECO changes no RTL.
[files]
synth = "$build/1_synth.v"
odb = "$eco/eco.odb"
gds = "$eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_stepping.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_stepping.sdc"]

# Frozen design
# The ECO adds buffers and diodes and resizes cells, and legalization moves the resized cells,
# so placement and the netlist are left out. No kind names the macros alone, and they are placed
# FIRM, which legalization leaves alone. The grid's met5 straps and the vias under them carry no
# signal, so those two layers stand for the power grid.
[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["met5", "via4"]
reason = "the production stepping may add buffers and resize or move cells, while outline, pins, macros, power grid and clock tree stay as delivered for the engineering samples"

# Change allowance
# The locked limits hold the ECO to at most 3% of the instances (eco_changed_pct). placed_cells
# counts the ECO's cells, which differ from the base's by the added ones, and a resized cell that
# legalization moved counts twice, so the share errs on the safe side.

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy with antenna gate areas on the inputs, written by flow/kit_views.py
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy with antenna gate areas on the inputs, written by flow/kit_views.py
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# run-time copy with antenna gate areas on the inputs, written by flow/kit_views.py
lef = "$build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain"

# Tied and unused port bits
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the control port answers only OKAY (0) or SLVERR (2), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a whole 32-bit word, so the byte offset within it is not decoded"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[power]
mode = "func"
workload = "test=workload"

# Port drivers outside the specification's port list
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

# Scan ports in functional mode
# The functional SDC gives scan_in and scan_out the input stream's budgets (scan_in[7] and
# scan_out[7], on clk_ctrl, the control port's), although scan_en and test_mode hold them idle there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 6.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan shift: the tester drives and strobes every port with 16 ns on each side of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The kit's SRAM views limit address and mask slew to 0.04 ns, which no cell meets;
# the SDC's maximum transition holds these pins instead.
[[timing.macro_pin]]
name = ["prefix.profile.macro/addr0*", "prefix.profile.macro/wmask0*", "prefix.profile.macro/addr1*",
        "dp_best.bank[0].memory.macro/addr0*", "dp_best.bank[0].memory.macro/wmask0*", "dp_best.bank[0].memory.macro/addr1*",
        "dp_best.bank[1].memory.macro/addr0*", "dp_best.bank[1].memory.macro/wmask0*", "dp_best.bank[1].memory.macro/addr1*",
        "merge.list[0].sram.macro/addr0*", "merge.list[0].sram.macro/wmask0*", "merge.list[0].sram.macro/addr1*",
        "merge.list[1].sram.macro/addr0*", "merge.list[1].sram.macro/wmask0*", "merge.list[1].sram.macro/addr1*",
        "merge.parent_low.macro/addr0*", "merge.parent_low.macro/wmask0*", "merge.parent_low.macro/addr1*",
        "merge.parent_high.macro/addr0*", "merge.parent_high.macro/wmask0*", "merge.parent_high.macro/addr1*",
        "objacc.table_low.macro/addr0*", "objacc.table_low.macro/wmask0*", "objacc.table_low.macro/addr1*",
        "objacc.table_high.macro/addr0*", "objacc.table_high.macro/wmask0*", "objacc.table_high.macro/addr1*"]
reason = "the kit's typical-only SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no sky130hd cell can drive"

# Release views
# The committed abstracts are written by flow/views.tcl and flow/abstract_lef.py from the ECO database.
[[rebuilt]]
committed = "views/stx_eco/stx.lef"
built = "$eco/views/stx.lef"

[[rebuilt]]
committed = "views/stx_eco/stx_slow.lib"
built = "$eco/views/stx_slow.lib"

[[rebuilt]]
committed = "views/stx_eco/stx_fast.lib"
built = "$eco/views/stx_fast.lib"
