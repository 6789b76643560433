# ----------------------------------------------------------------------------
# damage_layout.tcl
# A fault script applied to a built DEF
# ----------------------------------------------------------------------------

foreach name {FAULT_DEF FAULT_SCRIPT FLOW_TECH_LEF FLOW_CELL_LEF FLOW_MACRO_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEF) $::env(FLOW_MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(FAULT_DEF)

source $::env(FAULT_SCRIPT)

# The damaged layout replaces the file, so that a link to a shared build is
# never written through.
write_def $::env(FAULT_DEF).fault
file rename -force $::env(FAULT_DEF).fault $::env(FAULT_DEF)
puts "fault $::env(FAULT_SCRIPT) written into $::env(FAULT_DEF)"
