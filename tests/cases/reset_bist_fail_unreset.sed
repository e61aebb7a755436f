# BIST fail flags with their reset removed: the four-state reset simulation must find them unknown.
/compare_ones <= 3'd0;/{
n
/bist_fail <= 4'd0;/d
}
