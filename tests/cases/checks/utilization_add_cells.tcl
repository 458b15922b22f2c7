# Bad database for the utilization check: flops worth 15% of the core and
# 500 fillers are placed at the core's corner. The fillers must not count.

set core [$block getCoreArea]
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
set flop_area [expr {double([$flop getWidth]) * [$flop getHeight]}]
set added 0
while {$added * $flop_area < 0.15 * [$core dx] * [$core dy]} {
  set inst [odb::dbInst_create $block $flop utilization_case_flop_$added]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  incr added
}
for {set index 0} {$index < 500} {incr index} {
  set inst [odb::dbInst_create $block $filler utilization_case_fill_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "utilization case: $added flops and 500 fillers added"
