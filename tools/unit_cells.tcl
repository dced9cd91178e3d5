# Synthesis of one level with its modules kept as groups of cells, for the count of each unit
# The settings are those of synth.tcl, which this runs as it stands. Logic is still optimised
# across the module borders and only then grouped, so the count is that of the flat run.

set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
report_cell_usage > $out/units.txt
