read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set wires [info exists ::env(PICTURE_WIRES)]
gui::set_display_controls "Layers/*" visible $wires
gui::set_display_controls "Nets/*" visible $wires
# signal and clock wires only, since the supply mesh would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# at a coarse resolution single cells vanish, so show their density in 2 um bins
if {$::env(PICTURE_DENSITY)} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowNumbers 0
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)

# note the generator in a text chunk behind the PNG header, which save_image cannot write
if {[info exists ::env(PICTURE_NOTE)]} {
  set file [open $::env(PICTURE_PNG) rb]
  set image [read $file]
  close $file
  set text "Comment\0$::env(PICTURE_NOTE)"
  set chunk [binary format I [string length $text]]tEXt$text[binary format I [zlib crc32 tEXt$text]]
  set file [open $::env(PICTURE_PNG) wb]
  puts -nonewline $file [string range $image 0 32]$chunk[string range $image 33 end]
  close $file
}
exit
