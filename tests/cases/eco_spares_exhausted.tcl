# Bad input for the metal-only ECO stage: a change that needs more spare NOR3 gates beside the
# seg_ready register than the clusters within reach hold.
lassign [pins_centre [list [pin_net [register u_ingress.seg_ready] D]]] x y
for {set gate 1} {$gate <= 8} {incr gate} {
    take_spare NOR3x1_ASAP7_75t_L $x $y $eco_reach "gate $gate of the bad input"
}
