source $::env(FLOW_DIR)/open.tcl
read_db $::env(IN_DB)

# Abstract of the branch for the top, with pins, supply straps and blockages
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
