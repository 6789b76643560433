# ----------------------------------------------------------------------------
# patch_synth.tcl
# Patch cones mapped onto the spare cell types
# ----------------------------------------------------------------------------
# Run by tools/tools.mk, which passes every input in the environment.

set_thread_count 1

read_liberty {*}$::env(PATCH_LIBERTY)

# Only the spare gates' types may be used, since the patch moves no cell.
set_dont_use [get_lib_cells *]
unset_dont_use $::env(PATCH_CELLS)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

read_rtl -top tfoe_patch $::env(PATCH_RTL)
synthesize -effort high -goal area
report_cell_usage -flat > $::env(PATCH_OUT_DIR)/patch_cells.txt
write_netlist -flat -noattr $::env(PATCH_OUT_DIR)/patch_mapped.v
