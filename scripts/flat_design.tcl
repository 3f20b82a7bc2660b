# Flat design of both levels

proc flat_setting { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

proc flat_fail { message } {
  puts "$::flat_tag: FAIL $message"
  exit 1
}

proc flat_read { what command } {
  if { [catch { uplevel #0 $command } message] } {
    flat_fail "$what was not read: $message"
  }
}

set project [file normalize [file dirname [info script]]/..]
set bank_results $project/build/slc_bank/results/asap7/slc_bank/base
set top_results $project/build/slc_top/results/asap7/slc_top/base
set top_netlist [flat_setting FLAT_TOP_NETLIST $top_results/6_final.v]
set bank_netlist [flat_setting FLAT_BANK_NETLIST $bank_results/6_final.v]
set top_spef [flat_setting FLAT_TOP_SPEF $top_results/6_final.spef]
set bank_spef [flat_setting FLAT_BANK_SPEF $bank_results/6_final.spef]
set corner [string toupper [flat_setting FLAT_CORNER SS]]
set mode [flat_setting FLAT_MODE func]
set sdc [flat_setting FLAT_SDC $project/constraints/slc_top.$mode.sdc]
set platform_dir [flat_setting FLAT_PLATFORM_DIR [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set library_dir $platform_dir/lib/NLDM
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Check the inputs
if { $corner ni {SS TT FF} } {
  flat_fail "corner $corner is none of SS, TT and FF"
}
foreach { what path } [list "top netlist" $top_netlist "bank netlist" $bank_netlist "top SPEF" $top_spef \
                         "bank SPEF" $bank_spef "constraints" $sdc] {
  if { ![file isfile $path] || [file size $path] == 0 } {
    flat_fail "$what $path is missing or empty"
  }
  puts "$::flat_tag: $what $path"
}

# Read every cell family of the corner in each flavor that the flow may place
# The top may place SLVT logic, flops and clock gates (flow/slc_top/config.mk).
set vts [flat_setting FLAT_VTS {LVT RVT SLVT}]
foreach vt $vts {
  foreach { family version } {AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz INVBUF 220122.lib.gz SEQ 220123.lib} {
    flat_read "Liberty ${family}_$vt $corner" \
      [list read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$version]
  }
}

# Read the memories
# Their Liberty has one view for every corner, and the constraints derate the regfile for it.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  flat_read "Liberty $macro" [list read_liberty $library_dir/$macro.lib]
}

# Read the technology and cell views, which the database needs to link
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128
             fakeram7_64x256 fakeregfile_128x64} {
  flat_read "LEF $lef" [list read_lef $platform_dir/lef/$lef.lef]
}

# Link both levels
flat_read "bank netlist" [list read_verilog $bank_netlist]
flat_read "top netlist" [list read_verilog $top_netlist]
flat_read "the linked design" [list link_design -hier slc_top]
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  # The hierarchical link gives each copy after the first a module of its own (slc_bank_u_bank1).
  if { [llength $instance] != 1 || ![string match slc_bank* [get_property $instance ref_name]] } {
    flat_fail "$bank is not an instance of slc_bank in $top_netlist"
  }
  if { [llength [get_cells -quiet $bank/*]] == 0 } {
    flat_fail "$bank holds no cells, so the bank netlist did not link"
  }
}
puts "$::flat_tag: linked slc_top with [llength [get_cells -hierarchical *]] instances at $corner"

# Fail on a cell without Liberty
# The link only warns (ORD-2011), and the timer then passes no path or clock through the cell.
# Tap, fill and decap cells have no signal pin and need none.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set unread {}
set unread_count 0
dict for { master count } $masters {
  if { [llength [get_lib_cells -quiet */$master]] > 0 } {
    continue
  }
  set signal_pins 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signal_pins
    }
  }
  if { $signal_pins > 0 } {
    lappend unread "$master ($count)"
    incr unread_count $count
  }
}
if { [llength $unread] > 0 } {
  flat_fail "$unread_count instances of [llength $unread] masters have no Liberty at $corner, such as [join [lrange $unread 0 4] {, }]"
}
puts "$::flat_tag: every one of [dict size $masters] masters with signal pins has Liberty at $corner ([join $vts {, }])"

# Read the parasitics, the bank's at each copy
flat_read "top SPEF" [list read_spef $top_spef]
foreach bank $banks {
  flat_read "bank SPEF at $bank" [list read_spef -path $bank $bank_spef]
}

# Count drivers with loads that no SPEF reached
# Tie cells and drivers without loads carry no parasitics and are left out.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unread {}
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {Found (\d+) unannotated drivers} $line -> count] } {
    set section unannotated
    continue
  }
  if { [regexp {Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    set partial $count
    continue
  }
  set name [string trim $line]
  if { $section ne "unannotated" || $name eq "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set net [get_nets -quiet $name]
  } elseif { [string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { [llength $net] == 0 } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] > 0 } {
    lappend unread $name
  }
}
if { [llength $unread] > 0 } {
  flat_fail "[llength $unread] drivers with loads have no parasitics, such as [join [lrange $unread 0 4] {, }]"
}
puts "$::flat_tag: every loaded net has parasitics ($partial drivers reach loads of another level through its SPEF)"

# Read the constraints of the mode
# SIGNOFF_MODE holds the test controls low in func, as sign-off does. The tree is built, so
# the port budgets count from the registers' mean clock arrival, as in the routed top.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
flat_read "constraints $sdc" [list read_sdc $sdc]
if { [llength [get_clocks -quiet clk]] != 1 } {
  flat_fail "$sdc creates no clock clk"
}
set_propagated_clock [all_clocks]
