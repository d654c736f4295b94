# One flop loses its clock, so its data pin is an unconstrained endpoint
set flop [lindex [get_cells -hierarchical *sync_stage2*] 0]
[[sta::sta_to_db_inst $flop] findITerm CLK] disconnect
