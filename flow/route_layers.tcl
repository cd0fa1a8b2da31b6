# the nets that cross the bank rows have only Metal2 and Metal4 tracks in the column gap, the
# corridor and the ring spaces; both layers carry little elsewhere (26% and 9% of their tracks
# after the tree), so global routing derates them less than the uniform figure the placer used
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal4 0.15
