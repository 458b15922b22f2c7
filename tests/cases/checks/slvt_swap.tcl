# Bad database for the SLVT check: every RVT logic cell takes its SLVT twin.

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "slvt case: $swapped cells swapped to SLVT"
