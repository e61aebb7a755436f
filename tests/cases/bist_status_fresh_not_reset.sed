# The status copy's flag for the first load after a reset is never set by the reset, so after power-up the fail bits
# are loaded only when they differ from the engines' bits, and an unknown copy stays unknown.
/^      copy_fresh  <= 1'b1;$/d
