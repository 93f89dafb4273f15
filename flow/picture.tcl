# Layout picture of a stage database, cells and macros without the grid
read_db $::env(PICTURE_INPUT)

set options {}
foreach control {Nets/Power Nets/Ground Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}

# At coarser steps than this the standard cells are not drawn
save_image -resolution 0.25 {*}$options $::env(PICTURE_OUTPUT)
