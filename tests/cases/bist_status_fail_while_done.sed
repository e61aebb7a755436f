# The status copy takes new fail bits while done is still 1, so a start after a failing run clears them at the edge
# at which done falls.
s/^\(  wire copy_fail *= fail_differs\) & ~status_done\( & status_settled;\)$/\1\2/
