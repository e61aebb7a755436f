# The status copy takes the flags and the fail bits at the same core_clk edge, so done rises together with the fail
# bits of its run and falls together with their clear.
s/^\(  wire copy_flags *= \).*;$/\1flags_differ;/
s/^\(  wire copy_fail *= \).*;$/\1fail_differs;/
