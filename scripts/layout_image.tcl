# ----------------------------------------------------------------------
# layout_image.tcl   PNG picture of a layout DEF
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(IMAGE_DEF)
set png_file     $::env(IMAGE_PNG)
set extra_lefs   [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef $extra_lefs { read_lef $lef }
read_def $def_file

# Supply nets and tap cells hide the placement, so they are shown only
# where IMAGE_SUPPLY asks for the grid.
set options {}
if {![info exists ::env(IMAGE_SUPPLY)] || !$::env(IMAGE_SUPPLY)} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
  lappend options -display_option {Instances/Physical/* false}
}

# With IMAGE_DIE_AREA the picture spans the die exactly, so that a pixel
# maps back to a place of the layout for marks drawn afterwards.
if {[info exists ::env(IMAGE_DIE_AREA)] && $::env(IMAGE_DIE_AREA)} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set dbu   [$block getDbUnitsPerMicron]
  lappend options -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $png_file
