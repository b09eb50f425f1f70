source flow/lib/common.tcl
set stage $::env(MIRROR_STAGE)
open_stage $stage
set block [ord::get_db_block]
set orients [dict create]
foreach inst [$block getInsts] {
  dict set orients [$inst getName] [$inst getOrient]
}

optimize_mirroring

# the cells that it turned, for the session that called it
set mirrored [open $build_dir/${stage}_mirrored.txt w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $orients [$inst getName]]} {
    puts $mirrored [list [$inst getName] [$inst getOrient]]
  }
}
close $mirrored
