# Picture of a layout from its DEF, in OpenROAD's viewer without a display

source flow/$::env(BLOCK)/setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view [concat [lmap macro $sram_masters { string cat $platform/lef/$macro.lef }] $block_lefs] {
  read_lef $view
}
read_def $::env(LAYOUT_DEF)

# About 1,200 pixels across, whatever the level's width
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max(0.1, [ord::dbu_to_microns [$die dx]] / 1200.0)}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(LAYOUT_IMAGE)
