# Descriptor macro of port 0 dropped onto the data macro of bank 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    switch -regexp -- [$inst getName] {
        {lookup\W+0\W+tlb_bank\W+data_memory} { set target [$inst getLocation] }
        {response\W+0\W+tracker} { set moved $inst }
    }
}
$moved setPlacementStatus PLACED
$moved setLocation {*}$target
$moved setPlacementStatus FIRM
