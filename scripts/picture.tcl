# ---------------------------------------------------------------------------
# picture.tcl  Instance boxes of a placed database for picture.py
# ---------------------------------------------------------------------------

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set stream [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $stream "die,die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream "[$inst getName],[[$inst getMaster] getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
close $stream
