# Placed layout picture

read_db $::env(IMAGE_ODB)

# Hide the supply nets and the cells' own M1 and M2 shapes
# The straps and rails would otherwise cover every cell, and the cells then show as outlines.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/V1 Layers/M2} {
  lappend hidden -display_option [list $control false]
}

# Draw at 0.1 um a pixel and scale to 1200 pixels wide
# The renderer leaves out cells that are narrower than about a pixel, which at 1200 pixels
# across the top would drop all of them.
set full [file rootname $::env(IMAGE_FILE)]_full.png
save_image -resolution 0.1 {*}$hidden $full
exec convert $full -resize 1200x $::env(IMAGE_FILE)
file delete $full
puts "Wrote $::env(IMAGE_FILE)"
