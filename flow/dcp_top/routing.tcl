# Signals stop at M7, and M8 and M9 belong to the power mesh. Note that the
# global router halves M6 over every slice, because the slice obstructs M5
# and M6 counts as a layer of fat vias, so its overflow over the slices is
# overstated.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
