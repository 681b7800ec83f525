# Global routing capacity by layer. The SRAMs block Metal2 to Metal4 over
# their whole area, so every net that runs north or south crosses the macro
# rows in the spine, on Metal2 and Metal4 only. Both keep nearly all their
# tracks for that. Metal3 and Metal5 carry everything that leaves a channel
# at its mouth, and the west mouths also carry the core ports, so Metal3
# keeps only a small reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0

# Clock nets at default width and spacing. Where a clock net keeps the
# tree's wider rule, the router under congestion drops that rule one net at
# a time and repeats all its extra iterations after each, which kept one
# global route going for over half an hour.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
