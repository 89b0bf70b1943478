# Power grid of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
read_constraints

# Supply connections
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net vccd1 -pin_pattern {^vccd1$} -power
add_global_connection -net vssd1 -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# Standard cell grid
# Rails follow the rows, which are cut at the keep-out, so it gets no met1 and no vias below met4.
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid
# The core met5 straps pass over the macros, and vias drop from them onto each macro's met4 supply rings.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -halo {2 2 2 2} -grid_over_boundary \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Supply checks
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.txt
}

write_db $build/3_pdn.odb
