# Faults for the spare check's own test

# Take one logic input off its tie net
# The spare and its tie net are kept from changes, so they are released for the edit and kept again.
set victim [$block findInst spare_r0c0_nand2_0]
set tie [[$victim findITerm A] getNet]
$victim setDoNotTouch 0
$tie setDoNotTouch 0
[$victim findITerm A] disconnect
$victim setDoNotTouch 1
$tie setDoNotTouch 1
puts "spares break: spare_r0c0_nand2_0/A left open"

# Clock one spare flop from a clock gate
set gated ""
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
set flop [$block findInst spare_r0c0_sdf_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gated
puts "spares break: spare_r0c0_sdf_0/CLK moved to [$gated getName]"

# Resize one spare and move another
set resized [$block findInst spare_r0c0_inv_0]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
$resized setDoNotTouch 1
set moved [$block findInst spare_r0c0_xor2_0]
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 2160}] $y
$moved setPlacementStatus FIRM
$moved setDoNotTouch 1
puts "spares break: spare_r0c0_inv_0 resized, spare_r0c0_xor2_0 moved by 2.16 um"
