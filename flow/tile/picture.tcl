# Tile picture

source flow/tile/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply nets out, so that the cells show
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
