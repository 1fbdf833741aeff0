# wiq_top layout picture

source [file join [file dirname [info script]] config.tcl]
set stage [setting PICTURE_STAGE 4_place]
set image [setting PICTURE_FILE [file join $results $stage.png]]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $tile_lef
read_def [file join $results $stage.def]

# Leave the supply wires and their pins out of the picture so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
set resolution [setting PICTURE_RESOLUTION 0.1]
save_image -resolution $resolution $image
puts "wrote $image"
