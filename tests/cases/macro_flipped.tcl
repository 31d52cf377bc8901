# Tag macro of bank 2 turned to R0, its read data facing away from the central channel
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {lookup\W+2\W+tlb_bank\W+tag_memory} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
