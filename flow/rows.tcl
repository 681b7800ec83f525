# Rows and keep-outs around the banks

source [file join $::env(FLOW_DIR) geometry.tcl]

# Rows stop 10 um short of every macro, which keeps cells off the macros'
# pin edges and leaves room for the pin escapes.
set keep_out 10.0
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out

# The placer piles logic into the channel mouths at the spine, where the
# bank buses leave the channels. Soft blockages keep global placement out
# of the last 40 um of each channel, while repair buffers may still go there.
set mouth_depth 40.0
for {set pair 0} {$pair < 4} {incr pair} {
  set bottom [expr {$channel_bottom($pair) + $keep_out}]
  set top [expr {$channel_top($pair) - $keep_out}]
  create_blockage -soft -region [list [expr {$spine_left - $mouth_depth}] $bottom $spine_left $top]
  create_blockage -soft -region [list $spine_right $bottom [expr {$spine_right + $mouth_depth}] $top]
}

# Routing corridor in the spine: a hard blockage, so that neither global
# placement nor the repair steps put cells on its Metal2 tracks
if {$corridor_width > 0} {
  create_blockage -region [list $corridor_left $corridor_bottom $corridor_right $corridor_top]
  puts [format "corridor: x %.2f to %.2f, y %.2f to %.2f um" $corridor_left $corridor_right $corridor_bottom $corridor_top]
}
