source flow/lib/platform.tcl
source flow/koper_fma/setup.tcl

foreach lef [kit_lefs {LVT SLVT RVT}] { read_lef $lef }
foreach lef [block_lefs] { read_lef $lef }
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc block_at {master proc index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "u_proc${proc}_(slot|bank)${index}\\y" [$inst getName]]} { return $inst }
    }
    error "no $master of processor $proc at $index"
}

# die 10 um wider than the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $dbu}] [$die yMax]]

# tile 2 of the north row 10 um further east
set tile [block_at $tile_master 0 2]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 10 * $dbu}] $y

# tile 3 of the south row not mirrored
set tile [block_at $tile_master 1 3]
$tile setPlacementStatus PLACED
$tile setOrient R0

# bank 0 of processor 0 with its pins towards the die edge
set bank [block_at $bank_master 0 0]
$bank setPlacementStatus PLACED
$bank setOrient R0

# one cell on a tile
set box [[block_at $tile_master 1 1] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        puts "damage: [$inst getName] moved onto a tile"
        break
    }
}

# the load valid pin on the south edge
set bterm [$block findBTerm load_valid]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
set width [expr {[$shape xMax] - $x}]
set height [expr {[$shape yMax] - [$shape yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED

# a spare set that has lost a gate, and a spare gate's input taken off its tie
set spare [$block findInst spare_0_xor2]
if {$spare eq "NULL" || $spare eq ""} { error "no spare_0_xor2 to remove" }
odb::dbInst_destroy $spare
set spare [$block findInst spare_1_nand2_0]
if {$spare eq "NULL" || $spare eq ""} { error "no spare_1_nand2_0 to untie" }
[$spare findITerm A] disconnect
puts "damage: spare_0_xor2 removed, spare_1_nand2_0/A untied"
write_def $::env(DAMAGED_DEF)

# the first flop of the ctl_clk chain listed in chain 5 as well
set input [open $::env(DAMAGE_CHAINS)]
set lines [split [string trimright [read $input] \n] \n]
close $input
set last_chain [lindex [lsort -integer [lmap line $lines { expr {[regexp {^chain (\d+)} $line -> index] ? $index : [continue]} }]] end]
set moved ""
set current -1
foreach line $lines {
    if {[regexp {^chain (\d+)} $line -> current]} continue
    if {$current == $last_chain && [regexp {^flop } $line]} { set moved $line; break }
}
set output [open $::env(DAMAGED_CHAINS) w]
set current -1
foreach line $lines {
    if {$line eq $moved} continue
    puts $output $line
    if {[regexp {^chain (\d+)} $line -> current] && $current == 5} { puts $output $moved }
}
close $output
puts "damage: [lindex $moved 1] moved from chain $last_chain into chain 5"
