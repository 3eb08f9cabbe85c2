# A hardened block inside the level is timed by its hand-off views, the
# ones written from its own routed database.
set handoff_blocks {}
foreach {name lef libs} $block_views {
  set handoff_libs [dict create]
  foreach view_corner {slow fast typical} {
    dict set handoff_libs $view_corner $::env(HANDOFF_DIR)/${name}_$view_corner.lib
  }
  lappend handoff_blocks $name $::env(HANDOFF_DIR)/$name.lef $handoff_libs
}
set block_views $handoff_blocks
