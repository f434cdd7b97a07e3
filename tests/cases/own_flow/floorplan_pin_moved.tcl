# =============================================================================
# floorplan_pin_moved.tcl : placed lane with one pin on the north edge
# =============================================================================

# Generates the bad input on which the floorplan check must fail: a copy of
# the placed database with in_data[0] moved from the south to the north edge.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm "in_data\[0\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set depth [expr { [$box yMax] - [$box yMin] }]

odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x1 [expr { [$die yMax] - $depth }] $x2 [$die yMax]

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
