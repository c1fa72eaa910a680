# ROUTING RESOURCES
# Every net between the west column and the band crosses the column's east edge, partly
# over the ends of the macros, where only Metal5 is free. With the placement's derating
# (Metal3 0.5, Metal5 0.15) that edge overflowed by one to three tracks a gcell after the
# tree, so global routing takes a little more of Metal3 and the upper layers. Metal2
# keeps its derating, which protects pin access.
# The repeaters that keep every data net under 400 um add about 2,600 cells, and in run 23
# the east edge of the column (x = 817 um) and the strip north of REF 3's band (x = 1,270
# um) overflowed by one track each, with Metal5 at 23% over the die. Metal5 carries no
# cell pin, so it gets no derating, and Metal3 a little less.
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0
