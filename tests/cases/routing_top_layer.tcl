# Routing layers raised to M9
[ord::get_db_block] setMaxRoutingLayer 9
