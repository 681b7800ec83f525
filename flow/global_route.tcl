# Global routing capacity by layer. The SRAMs block Metal2 to Metal4 over
# their whole area, so the nets that run north or south stay in the two
# logic strips beside the bank columns (geometry.tcl), on Metal2 and Metal4,
# and the nets between the strips cross in the gaps between bank rows on
# Metal3 or over the columns on Metal5. GRT_ADJUSTMENTS gives the reduction
# on Metal2 to Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets at default width and spacing. Where a clock net keeps the
# tree's wider rule, the router under congestion drops that rule one net at
# a time and repeats all its extra iterations after each, which kept one
# global route going for over half an hour.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
