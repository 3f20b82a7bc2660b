# Floorplan hook

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
if { [info exists ::env(PORT_LIMITS)] && $::env(PORT_LIMITS) } {
  source $::env(FLOW_SCRIPTS)/port_limits.tcl
}
