# ----------------------------------------------------------------------------
# cell_counts.awk
# Cell counts of a flat structural netlist by kind
# ----------------------------------------------------------------------------

# An instance line starts with a cell name that ends in the kit's suffix or
# names an SRAM macro.
$1 ~ /_ASAP7_75t_(R|L|SL)$/ || $1 ~ /^fakeram/ {
    cell = $1
    all++
    if (cell ~ /^fakeram/) { macros++; next }
    flavour = cell
    sub(/.*_ASAP7_75t_/, "", flavour)
    flavours[flavour]++
    cells++
    if (cell ~ /^(BUF|HB|CKBUF)/) { buffers++; next }
    if (cell ~ /^TIE/) { ties++; next }
    if (cell ~ /^(DFF|SDF|DHL|DLL)/) { flops++ }
    if (cell ~ /^ICG/) { gates++ }
    logic++
}

END {
    printf "all_cells      %7d\n", all
    printf "logic_cells    %7d  (buffers, ties and macros aside)\n", logic
    printf "buffers        %7d\n", buffers
    printf "ties           %7d\n", ties
    printf "macros         %7d\n", macros
    printf "flops          %7d\n", flops
    printf "clock_gates    %7d\n", gates
    for (f in flavours) printf "flavour_%-6s %7d  %5.1f%% of standard cells\n", f, flavours[f], 100.0 * flavours[f] / cells
}
