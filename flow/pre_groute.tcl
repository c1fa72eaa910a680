# ROUTING RESOURCES
# Every net between the west column and the band crosses the column's east edge, partly
# over the ends of the macros, where only Metal5 is free. With the placement's derating
# (Metal3 0.5, Metal5 0.15) that edge overflowed by one to three tracks a gcell after the
# tree, so global routing takes a little more of Metal3 and the upper layers. Metal2
# keeps its derating, which protects pin access.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
