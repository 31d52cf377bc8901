# Tag macro of bank 3 with its VDD pin left open
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {lookup\W+3\W+tlb_bank\W+tag_memory} [$inst getName]]} {
        [$inst findITerm VDD] disconnect
    }
}
