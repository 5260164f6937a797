# Floorplan, placement and routed-layout pictures from the flow's DEF files.
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The placement picture leaves out the grid so that the cells show.
if { $::env(PICTURE_GRID) == 0 } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}

# The strip is drawn PICTURE_PIXELS wide, 1,200 unless set.
set pixels 1200
if { [info exists ::env(PICTURE_PIXELS)] } {
  set pixels $::env(PICTURE_PIXELS)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr { $width / double($pixels) }] $::env(PICTURE_PNG)
