s/^([[:space:]]*ihp_(dff|latch)[a-z0-9_]*) \(int_fwire_IQ,/\1 #(0.1) (int_fwire_IQ,/
