# Signals stop at M7, and M8 and M9 belong to the power mesh. The global
# router halves M6 over every slice (the slice obstructs M5 below it), so
# M6 and M7, which carry no straps in the top, keep only a 10% reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
