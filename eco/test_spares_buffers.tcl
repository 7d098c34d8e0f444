# Test of the spare stage's check that every added buffer stands on a net that the change created or altered
# A buffer is put on a net of the start database that no change touched. The check must name it when the
# altered nets leave that net out, and must pass when they hold it.

read_db $::env(SPARES_START)/5_eco.odb
source eco/qfloor_lib.tcl
source eco/spares_lib.tcl
set block [ord::get_db_block]

set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
set former [net_connections]
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getFirstOutput] ne "NULL" && [llength [$net getITerms]] == 2} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  error "spares buffers test: no two-pin signal net in the start database"
}
set load [lindex [lmap iterm [$chosen getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] test_buffer]
$buffer setLocation {*}[[$load getInst] getLocation]
$buffer setPlacementStatus PLACED
set branch [odb::dbNet_create $block test_buffer_net]
$load disconnect
$load connect $branch
[$buffer findITerm A] connect $chosen
[$buffer findITerm Y] connect $branch

set offending [buffers_off_change $known {} $former]
if {[llength $offending] != 1 || ![string match "test_buffer *" [lindex $offending 0]]} {
  error "spares buffers test: the check did not name the buffer on [$chosen getName]: $offending"
}
puts "spares buffers test: the check names [lindex $offending 0] when the change altered no net"
set offending [buffers_off_change $known [list [$chosen getName]] $former]
if {[llength $offending] != 0} {
  error "spares buffers test: the check named a buffer on an altered net: $offending"
}
puts "spares buffers test: the check passes when [$chosen getName] is among the altered nets"
