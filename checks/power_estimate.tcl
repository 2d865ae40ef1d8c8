# ============================================================================
# power_estimate.tcl
# Workload power before routing, placement parasitics
# ============================================================================

# Run with openroad -exit. POWER_DB is a placed or clock-tree database,
# POWER_ACTIVITY the activity that 'signoff run --only power' simulated for
# that database's netlist (activity/activity.tcl of its output folder; the
# run itself then stops at extraction, since nothing is routed), POWER_LIBS
# the TT Liberty and POWER_MACRO_MW the stated SRAM power to add. The
# estimate uses placement parasitics, so it is a guide for judging a
# measure before routing, not a sign-off figure.

source [file join [file dirname [info script]] check_common.tcl]

set database [env_file POWER_DB]
set activity [env_file POWER_ACTIVITY]
if {[catch {
  foreach library [env_value POWER_LIBS] {
    read_liberty $library
  }
  read_db $database
} message]} {
  fail "could not load the design: $message"
}

source [env_value FLOW_HOME]/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm

namespace eval ::so {}
if {[catch {source $activity} message]} {
  fail "could not read the activity $activity: $message"
}

# Totals by group
set groups [dict create macro 0.0 clock 0.0 register 0.0 other 0.0]
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  if {[llength $values] != 4} {
    fail "no power for [get_full_name $inst]"
  }
  set watts [lindex $values 3]
  set total [expr {$total + $watts}]
  set cell [$inst liberty_cell]
  set cell_name [expr {$cell eq "NULL" ? "" : [$cell name]}]
  if {[string match fakeram* $cell_name]} {
    set group macro
  } elseif {[string match ICG* $cell_name] || [string match clk* [get_full_name $inst]]} {
    set group clock
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell_name]} {
    set group register
  } else {
    set group other
  }
  dict set groups $group [expr {[dict get $groups $group] + $watts}]
}
set stated [env_value POWER_MACRO_MW]

puts "Power estimate, workload activity, placement parasitics, TT"
puts "Database  $database"
puts "Activity  $activity"
dict for {group watts} $groups {
  puts [format "  %-10s %8.3f mW" $group [expr {$watts * 1e3}]]
}
puts [format "  %-10s %8.3f mW" stated $stated]
puts [format "Total %.3f mW, without the SRAMs %.3f mW" \
        [expr {$total * 1e3 + $stated}] [expr {($total - [dict get $groups macro]) * 1e3}]]
exit 0
