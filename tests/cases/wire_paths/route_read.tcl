# Detailed routing of a routed database, for the wire re-encoding's
# self-test: the router reads every wire and routes what lacks one
read_db $::env(ROUTE_ODB)
remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
global_route -allow_congestion
set failed [catch {detailed_route -droute_end_iter 1 -verbose 1} message]
if {$failed} {
  puts "route_read: detailed routing stopped: $message"
  exit 1
}
puts "route_read: detailed routing ended"
write_db $::env(ROUTE_OUT)
