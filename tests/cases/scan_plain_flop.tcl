# A plain DFFHQN flop outside the synchronizers
set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set flop [odb::dbInst_create $block $master stray_flop]
$flop setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$flop setPlacementStatus PLACED
