# Row added under the halo of the tag macro of bank 1
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {lookup\W+1\W+tlb_bank\W+tag_memory} [$inst getName]]} {
        set box [$inst getBBox]
    }
}
set row [lindex [$block getRows] 0]
set site [$row getSite]
set y [expr {[$box yMin] + 10 * [$site getHeight]}]
odb::dbRow_create $block intruding_row $site [expr {[$box xMax] + 270}] $y R0 HORIZONTAL 20 [$site getWidth]
