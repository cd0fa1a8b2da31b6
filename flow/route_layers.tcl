# the nets that cross the bank rows have only vertical tracks in the column gap, the corridor and
# the ring spaces, and the reset trees and repair buffers add to them. With 0.2 on Metal2, 0.15 on
# Metal4 and 0.3 on Metal3 and Metal5, the corridor placement routed with no overflow (first
# pass, 22% of Metal2 and 29% of Metal3 used) but the placement with reset trees kept 529 (26% and
# 35% used, the overflow on Metal3 and over the upper bank row). The detailed router uses every
# track, so global routing now derates every layer less than the placer's uniform 0.3
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.2
