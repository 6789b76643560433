# ----------------------------------------------------------------------------
# netlist_layout.tcl
# Unplaced layout of a synthesized netlist, for logic checks
# ----------------------------------------------------------------------------
# Stands in for the final layout where a fault is planted in the RTL and only
# the logic checks (crossings, structure) need to see its netlist.

source flow/libraries.tcl

read_verilog $::env(FAULT_NETLIST)
link_design $::env(FLOW_TOP)

initialize_floorplan -die_area {0 0 398.52 265.68} -core_area {2.16 2.16 396.36 263.52} -site $floorplan(site)

write_def $::env(FAULT_LAYOUT)
