# Layout picture of a level at a stage, drawn by klayout from a DEF
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb
write_def $build_dir/$stage.image.def

set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
foreach {name lef libs} $block_views {
  lappend lefs [file normalize $lef]
}
set ::env(IMAGE_LEFS) [join $lefs]
set ::env(IMAGE_DEF) $build_dir/$stage.image.def
set ::env(IMAGE_PNG) $build_dir/$stage.png
exec klayout -zz -r $flow_dir/common/image.py
file delete $build_dir/$stage.image.def
