# Synthesis of stx to sky130hd
yosys -import

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [glob $::env(KIT)/sky130_sram_*.lib]
set period_ps 12660

# Cells and macros as black boxes
read_liberty -lib $liberty
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# The macros' Liberty has no VERBOSE parameter, so slang is told to drop the override
# that the wrappers pass for the behavioural model.
read_slang --keep-hierarchy -Wno-undefined-param-override --top stx {*}$::env(STX_FILES)
hierarchy -check -top stx

# Macros and clock gates are kept even where a unit leaves an output unread.
setattr -set keep 1 t:sky130_sram_* t:sky130_fd_sc_hd__sdlclkp_*

# Units keep their own module until mapping
foreach unit [tee -q -s result.string select -list-mod stx/c:* %M] {
  if {[string match sky130_* $unit]} continue
  setattr -mod -set keep_hierarchy 1 $unit
}
flatten
hierarchy -top stx
tee -o $reports/synth_units.txt ls

# The window's shift-register arrays become one flop per entry before the generic script,
# without widening. opt_mem_widen would otherwise store two entries in one word, so that the
# netlist's flops (entry_gr[0..12], 34 bits) no longer matched the RTL's registers
# (entry_gr[0..24], 17 bits) in the sign-off comparison with the RTL.
# -nordff leaves the lanes' select_top_* registers as flops of their own: memory_dff would fold
# them into the array's read ports, and the three lanes' equal ports then became one, so that
# lanes 1 and 2 had no registers of their own in the netlist.
yosys proc
opt_clean
memory -nowiden -nordff stx_window*

# The trailer's record type bits are written with a constant and never reset, so opt_dff
# would fold the written-1 bit into a constant on the strength of its undefined start value.
# The RTL comparison cannot follow that (object_record[63] then has no partner), so the
# register starts from 0 in synthesis, which keeps it a flop as in the RTL.
setattr -set init 64'd0 stx_merge*/w:cmd_trailer

# Generic synthesis: the steps of Yosys's synth script (-booth -noabc, Kogge-Stone adders),
# written out so that every register of the RTL stays a flop of its own, under its RTL name
# and encoding, for the sign-off comparison with the RTL. With the stock script that
# comparison depended on the proof effort to pair renamed and merged registers (it failed at
# 100 conflicts and passed at 3,000 on the same netlist):
# - every opt step takes -keepdc, under which opt_merge leaves flops without a start value
#   apart; otherwise equal registers became one (prefix.sky into the upper bits of
#   prefix.disparity, and the memories' read_pending flags into others);
# - memory -nordff keeps read registers out of the read ports; otherwise memory_map rebuilt
#   them as unnamed flops (seven in axis_out, two in dp_best);
# - no fsm pass, so state machines keep the RTL's encoding.
hierarchy -check -top stx
check
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
booth
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
hierarchy -check
check
opt -purge -keepdc
# Flops whose next state is a constant from reset on still become that constant, as they did
# under the stock script: the low response bits, whose constant outputs the sign-off
# configuration lists. opt_dff merges nothing.
opt_dff
opt_clean -purge

# Flops
# Only plain D flops are allowed so that each one has a scan twin (sdfxtp) for the later swap.
dfflibmap -liberty $liberty \
  -dont_use sky130_fd_sc_hd__df\[brs\]* \
  -dont_use sky130_fd_sc_hd__dfxbp* \
  -dont_use sky130_fd_sc_hd__edf* \
  -dont_use sky130_fd_sc_hd__sdf* \
  -dont_use sky130_fd_sc_hd__sedf* \
  -dont_use sky130_fd_sc_hd__dl*
opt
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__dfxtp*
setundef -zero

# Logic mapping at the slow corner
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $constraints "set_load 10"
close $constraints
# The stock "area" script is used because it maps for delay under -D.
abc -D $period_ps -liberty $liberty -constr $build/abc.constr \
  -dont_use sky130_fd_sc_hd__probe* \
  -dont_use sky130_fd_sc_hd__lpflow* \
  -dont_use sky130_fd_sc_hd__clkdly* \
  -dont_use sky130_fd_sc_hd__dlygate* \
  -dont_use sky130_fd_sc_hd__dlymetal* \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Unit reports
tee -o $reports/synth_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]] -top stx
tee -o $reports/synth_check.txt check -mapped -assert

# Flat netlist with unit prefixes
# Private names are made public first, because write_verilog would otherwise number them
# and drop the unit prefix that flatten gives.
yosys rename -enumerate -pattern cell_% t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $reports/synth_flat_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
