# Bad floorplan for the channel check: u_pipe0 moves 10 um towards the
# spine, which widens its channel to the north edge to 15 um.

set pipe [$block findInst u_pipe0]
lassign [$pipe getLocation] x y
$pipe setPlacementStatus PLACED
$pipe setLocation $x [expr {$y - 10 * [$block getDbUnitsPerMicron]}]
