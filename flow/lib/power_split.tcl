foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_DESIGN)

# parasitics and activity as sign-off reads them
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

proc plain {name} { string map {\\ {}} $name }

# power with the workload's activity
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [[$inst getMaster] getName] 1 }
}
set registers {}
foreach inst [all_registers -cells -edge_triggered] {
  if {[dict exists $macros [get_property $inst ref_name]]} continue
  dict set registers [plain [get_full_name $inst]] $inst
}
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  set full($inst) [sta::instance_power $inst [sta::cmd_scene]]
}

# The registers' data pins and outputs are stopped with their duty kept, so
# the when conditions of the clock pin's power tables weigh as before and the
# internal power left is the clock pin's own. Every duty is read before the
# first change, since each read after a change propagates the whole design.
set stopped {}
dict for {name inst} $registers {
  set clock_pins 0
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      incr clock_pins
      continue
    }
    lappend stopped $pin [lindex [get_property $pin activity] 1]
  }
  if {$clock_pins != 1} { error "register $name has $clock_pins pins named CLK" }
}
foreach {pin duty} $stopped { sta::set_power_pin_activity $pin 0 $duty }
puts "stopped [expr {[llength $stopped] / 2}] register pins of [dict size $registers] registers"

# instances
set table [open $::env(POWER_SPLIT) w]
set count 0
foreach inst $leaves {
  set name [plain [get_full_name $inst]]
  set clock_internal ""
  if {[dict exists $registers $name]} {
    set clock_internal [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  }
  puts $table [join [list I $name [get_property $inst ref_name] {*}[lrange $full($inst) 0 2] $clock_internal] \t]
  incr count
}

# connectivity from the database
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $table [join [list P $name [[$iterm getMTerm] getName] [$iterm getIoType] [plain [$net getName]]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $table [join [list T [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]] \t]
}
puts $table "END\t$count"
close $table
puts "POWER SPLIT $count instances"
