# Signals stop at M7, and M8 and M9 belong to the power mesh. M6 and M7
# carry no straps in the top, so they keep only a 10% reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
