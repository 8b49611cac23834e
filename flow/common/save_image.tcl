# Placed layout picture

read_db $::env(IMAGE_ODB)
save_image -width 1200 $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
