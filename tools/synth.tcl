# Synthesis script

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $out] $reports

set_thread_count [setting SYNTH_THREADS 8]

# Read the slow corner
# The first library sets the time unit, so the cells' libraries come before the macros' (ns).
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# Keep registers as written
# Signoff's RTL check pairs registers by name, and cannot follow constant, equal or complementary
# registers that would otherwise be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros -keep_cells
set_flatten_separator /

# Tie and port cells
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Read sources
set rtl_args [list -top $top -ignore_assertions]
foreach dir [setting SYNTH_INCLUDES " "] { lappend rtl_args -include $dir }
foreach module [setting SYNTH_BLACKBOXES " "] { lappend rtl_args -blackbox $module }
read_rtl {*}$rtl_args {*}[setting SYNTH_SOURCES]
link_design $top

# Hold the clock gates
# An instantiated gate whose enable is constant would otherwise be folded away.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] } { set_dont_touch $gates }
puts "synth: [llength $gates] clock gate instances held"

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Build the netlist, with the stages for the equivalence checker where asked
# The stages guide the checker and leave the netlist as it is, byte for byte.
set build_args [list -effort [setting SYNTH_EFFORT medium]]
set stages [string trim [setting SYNTH_STAGES " "]]
if { $stages ne "" } {
  file delete -force $stages
  lappend build_args -stages $stages
}
synthesize {*}$build_args

report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_netlist $out
report_results
