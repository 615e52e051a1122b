# Every instance of a database with its cell and area (um2), one a line:
# the input of scripts/new_cells.py, which counts the cells a stage added.
#   STAGE_DB   database to read
#   OUT        list to write
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $file [format "%s %s %.3f" [$inst getName] [$master getName] \
    [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]]
}
close $file
