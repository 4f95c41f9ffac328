# Clock trunk on a closed centre channel

source flow/common.tcl
source flow/$level.tcl
source flow/checks.tcl
source flow/timing.tcl

set input [expr {[info exists ::env(TRIAL_INPUT)] ? $::env(TRIAL_INPUT) : "$build_dir/place.odb"}]
puts "closed_channel: reading $input"
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move one upper slice down across the middle of the core
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_names && [[$inst getBBox] yMin] >= $middle_y} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  flow_error "no slice above the middle of the core"
}
set box [$moved getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$box xMin] [expr {$middle_y - 10 * $dbu}]
$moved setPlacementStatus FIRM
puts "closed_channel: [$moved getName] moved down to close the centre channel"

# Build the trunk, which must refuse the layout
source flow/clock_trunk.tcl
puts "closed_channel: trunk built, the check missed the closed channel"
