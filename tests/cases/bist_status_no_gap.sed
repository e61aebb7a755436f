# The status copy loads the fail bits whenever they differ and takes the flags at once, so done rises one core_clk
# cycle before the fail bits of its run arrive and falls one cycle before their clear.
s/^\(  wire copy_flags *= \).*;$/\1flags_differ;/
s/^\(  wire copy_fail *= \).*;$/\1copy_fresh | fail_differs;/
