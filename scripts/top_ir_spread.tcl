# Static drop of the routed top with each partition drawn as a current load
#
# Reads the top's final DEF with the partition's abstract named by IR_BANK_LEF, which
# top_ir_spread.py writes either as the flow wrote it or with its M6 supply pins cut into
# pieces. The analysis draws an instance's current at the centre of each of its supply
# pin shapes, so the pieces spread a partition's current along its pins, where the top's
# M7 straps meet them. Sources are the top's M9 straps over their full length.

foreach var {IR_LEFS IR_BANK_LEF IR_DEF IR_LIBS IR_SDC IR_SPEF IR_BANK_MW IR_OUT PLATFORM_DIR IR_RC_TCL} {
  if { ![info exists ::env($var)] || $::env($var) eq "" } {
    error "top_ir_spread: $var is not set"
  }
}

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $::env(IR_BANK_LEF)
read_def $::env(IR_DEF)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# Layer and via resistances of the flow, M8 and M9 from the extraction rules
source $::env(IR_RC_TCL)

set block [ord::get_db_block]
set watts [expr { $::env(IR_BANK_MW) / 1000.0 }]
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "slc_bank" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    lappend banks [$inst getName]
  }
}
if { [llength $banks] != 4 } {
  error "top_ir_spread: [llength $banks] partition instances, not 4"
}
puts "top_ir_spread: [join [lsort $banks] {, }] draw $::env(IR_BANK_MW) mW each"

# Count the supply pin shapes of the partition that the analysis draws the current from
set master [[ord::get_db] findMaster slc_bank]
foreach net {VDD VSS} {
  set shapes 0
  foreach pin [[$master findMTerm $net] getMPins] {
    incr shapes [llength [$pin getGeometry]]
  }
  puts "top_ir_spread: slc_bank $net has $shapes pin shapes"
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
puts "top_ir_spread: analysis done"
