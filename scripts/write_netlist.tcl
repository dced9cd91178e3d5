# Netlist of a saved layout, without taps and fill

read_db $::env(EQUIV_DB)
write_verilog -remove_cells $::env(EQUIV_REMOVE_CELLS) $::env(EQUIV_NETLIST)
