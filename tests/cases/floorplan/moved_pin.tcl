# Move an ingress pin of core 0 to the east edge
# fails: pins

place_pin -pin_name in0_valid -layer M4 -location [list [um [$die xMax]] [um [expr {[$die yMax] / 2}]]] -force_to_die_boundary
