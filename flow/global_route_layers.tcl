# Metal2 gets a little more room than at placement: at 0.65 one gcell edge
# beside the south bank register strips stayed one track over.
set_global_routing_layer_adjustment Metal2 0.6
