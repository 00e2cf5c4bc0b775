# Turn one wall macro's pin edge away from its channel, in the same place
# fails: macro_orientation

set macro [$block findInst {u_strip_store.g_hlane[0].u_hbank1.u_ram}]
set before [$macro getBBox]
set left [$before xMin]
set bottom [$before yMin]
$macro setPlacementStatus PLACED
$macro setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$macro getOrient]]
lassign [$macro getLocation] x y
set after [$macro getBBox]
$macro setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
$macro setPlacementStatus FIRM
