# Bank power grid

source $::env(PROJECT_ROOT)/flow/scripts/bank_setup.tcl
open_bank_stage $bank_build/2_2_scan_swap.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with rails on M1 and M2, straps on M5 and M6, and supply pins on M6
# The top joins the M6 straps from M7, so they keep the kit's 0.288 um width for a two-cut via row.
# The M5 straps stand 2.7 um apart. At 5.4 um the rows at the end of a pin channel hung on one M2 to M5 via
# stack, 4 um away, which fed the channel's clock buffers alone and dropped VSS by 0.54%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check that every supply pin is on its net and every net reaches its pins
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} { error "$unconnected supply pins are unconnected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $bank_build/2_3_pdn.odb
bank_status "power grid written"
