# The status copy loads new fail bits whatever done and the flags do, so a start after a failing run clears them one
# core_clk cycle after done falls.
s/^\(  wire copy_fail *= \)~status_done & \(status_settled & ~copy_load & \)~copy_flags & \(.*;\)$/\1\2\3/
