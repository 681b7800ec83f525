# The router's session of eco/held_route.py, on its copy in DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
detailed_route {*}$::env(HELD_ROUTE_ARGS)
write_db $::env(HELD_OUTPUT)
