# Layout picture of a saved stage

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and pins, without the supply wires that cover them
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
puts "picture: wrote $::env(PNG)"
