# Bank clock slew at the typical corner

# Sign-off holds clock-pin slew to 60 ps at TT on ASAP7, a corner that no other stage times. In bank run 16
# one register 32 um from its balancing buffer read 60.07 ps. A clock driver with a register pin near the
# limit takes the SLVT flavour of its cell, which keeps the footprint and every wire, so the extracted
# parasitics stay valid and nothing is routed again.
source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
set limit_ps 60
set near_ps 57
read_db $bank_build/final.odb
read_bank_liberty TT
set ::clock_tree_built 1
read_bank_sdc $project_root/constraints/hiz_bank_func.sdc
set_propagated_clock [all_clocks]
read_spef $bank_build/final.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Find the worst clock-pin slew and the drivers of pins near the limit
proc clock_pin_slews {near_ps} {
  set worst 0
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew < $near_ps} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [list $worst [dict keys $drivers]]
}
lassign [clock_pin_slews $near_ps] worst_before drivers

# Swap each driver to the SLVT flavour of its cell
set swapped 0
foreach name $drivers {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  set fast_name [regsub {_(L|R)$} $master_name _SL]
  set fast [$db findMaster $fast_name]
  if {$fast_name eq $master_name || $fast eq "NULL"} {
    puts "Clock slew: $name ($master_name) has no faster flavour"
    continue
  }
  $inst swapMaster $fast
  puts "Clock slew: $name $master_name to $fast_name"
  incr swapped
}
lassign [clock_pin_slews $near_ps] worst_after drivers_after

# Write the database, the DEF and the netlist again if a cell changed
if {$swapped} {
  write_db $bank_build/final.odb
  write_def $bank_build/final.def
  write_verilog -remove_cells [physical_only_masters] $bank_build/final.v
}
if {$worst_after > $limit_ps} {
  puts "Clock slew: [format {%.2f} $worst_after] ps at TT is still over the limit of $limit_ps ps"
}
bank_status [format "clock slew at TT %.2f ps, %d drivers swapped to SLVT, %.2f ps after" $worst_before $swapped \
  $worst_after]
