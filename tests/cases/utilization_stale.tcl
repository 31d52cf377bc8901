# Floorplan that was sized for a netlist of twice the cell area
set record [odb::dbDoubleProperty_find [ord::get_db_block] floorplan_cell_area]
$record setValue [expr {2 * [$record getValue]}]
