# Routed layout picture

read_db $::env(ODB)

# Frame the whole die, since the offscreen window has no size of its own
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show the signal wiring over the cells, without fill and the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width $::env(WIDTH) $::env(OUT)
puts "Routed picture written to $::env(OUT)"
