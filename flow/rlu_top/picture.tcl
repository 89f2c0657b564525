# Top layout picture

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

# Hide the grid and the taps so that the spine cells show
set options {}
foreach {control visible} {
  "Nets/Power" false
  "Nets/Ground" false
  "Layers/M6" false
  "Layers/M7" false
  "Layers/M8" false
  "Layers/M9" false
  "Instances/Physical/*" false
  "Misc/Instances/Names" false
} {
  lappend options -display_option [list $control $visible]
}

# Draw large, since cells narrower than a pixel are left out
save_image -width 4000 {*}$options $::env(TOP_IMAGE)
puts "picture: wrote $::env(TOP_IMAGE)"
