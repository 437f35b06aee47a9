# Bad case for the floorplan check: the synthesized cell area that the floorplan kept is cut by a
# tenth, so that the outline starts below the plan's utilization
set property [odb::dbDoubleProperty_find [ord::get_db_block] synthesized_cell_area]
$property setValue [expr {[$property getValue] * 0.9}]
