source [file join [file dirname [info script]] plan.tcl]

# The die follows the partition outline, so it is set up again here once the views are loaded.
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "floorplan: die %.3f x %.3f um, lane pitch %.3f um, channel %.3f um, partitions at y %.3f, strip from y %.3f" \
  $die_width $die_height $lane_pitch [expr {$lane_pitch - $lane_width}] $lane_y $strip_y]
