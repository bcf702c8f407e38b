# deliberate fault: the reset's first register moved to mid-height
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_reset_pipe.rst_pipe[0]$_DFF_P_}]
if {$inst eq "NULL"} {
  error "no reset register to move"
}
set core [$block getCoreArea]
$inst setLocation [[$inst getBBox] xMin] [expr {([$core yMin] + [$core yMax]) / 2}]
write_db $::env(FAULTS_ODB)
