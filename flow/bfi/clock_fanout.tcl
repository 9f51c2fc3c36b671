# Third base round: clock nets over the Liberty fanout limit. The rounds
# before it halve clock gates (for their edge, and the latest for the skew
# repair), and each copy adds a load to the net that clocks the gate; they
# split such nets themselves right after halving (lib/clock_fanout.tcl), so
# that their skew repair and timing repair see the copies. This round checks
# that none is left on the second round's routed database, splits any that
# is, and routes what changed. ECO_SOURCE names the variant that is read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc

source [file join $::env(DESIGN_DIR) .. lib round.tcl]
source [file join $::env(DESIGN_DIR) .. lib clock_fanout.tcl]
set block [ord::get_db_block]
set before [::round::net_pins]

set limit [::clock_fanout_limit]
puts "clock_fanout: [llength [::clock_fanout::over $limit]] clock nets over the fanout limit of $limit"

set locked [::round::begin]
set copies [::split_clock_fanout $limit]
puts "clock_fanout: $copies buffer copies"
global_connect

::round::unlock $locked
detailed_placement
check_placement

set touched [::round::release_changed $before]
puts "clock_fanout: $touched nets to route again"
lassign [::round::finish $touched $::env(REPORTS_DIR)/6_eco_drc.rpt] new_diodes violations
puts "clock_fanout: $new_diodes antenna diodes after routing, $violations antenna violations left"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
