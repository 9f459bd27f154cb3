# Verilog netlist of a layout database, without the physical-only cells

read_db $::env(DATABASE)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_FILE)
