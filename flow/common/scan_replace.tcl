# Scan replacement

# Swap every flop for its scan twin now: on IHP scan_replace crashes once the
# power grid is built. The chains are stitched after global placement.
set flops_before [llength [sta::all_registers]]
scan_replace
puts "Scan replacement: $flops_before registers"
