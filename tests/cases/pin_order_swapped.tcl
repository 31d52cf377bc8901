# Valid pins of DMA ports 0 and 3 swapped on the west edge
set block [ord::get_db_block]
proc pin_box {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set first [pin_box dma0_req_valid]
set second [pin_box dma3_req_valid]
foreach {pin other} [list $first $second $second $first] {
    set bpin [lindex $pin 0]
    foreach box [$bpin getBoxes] {
        odb::dbBox_destroy $box
    }
    odb::dbBox_create $bpin {*}[lrange $other 1 end]
}
