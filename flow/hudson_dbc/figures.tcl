# Top layout pictures

set figures $::env(TOP_FIGURES)
file mkdir $figures
read_db $::env(TOP_ODB)

# Save the layout with the supply mesh, then the placement without it
save_image -width 2000 $figures/hudson_dbc_placed_grid.png
# Display options stay set for later images, so the view without supplies comes last.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $figures/hudson_dbc_placed.png
puts "Layout pictures written to $figures"
