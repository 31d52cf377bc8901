# AHB select pin moved to the south edge
set block [ord::get_db_block]
set term [$block findBTerm ahb_hsel]
set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
foreach bpin [$term getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $term]
odb::dbBox_create $bpin $layer 60000 0 [expr {60000 + $width}] $height
$bpin setPlacementStatus PLACED
