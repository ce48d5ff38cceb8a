foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# about a thousand pixels across the die
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 1000.0}] $::env(PICTURE_PNG)
