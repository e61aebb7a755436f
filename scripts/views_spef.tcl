# The slow and fast files come from the flow's own extraction script, which scales the kit's nominal
# capacitance as sign-off does. Typical is written after them at the nominal values.
source $::env(TPE_ROOT)/flow/scripts/extract_spef.tcl

adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
write_spef $::env(TPE_EXTRACT_SPEF)_typ.spef
puts "views_spef: [file tail $::env(TPE_EXTRACT_SPEF)] written at slow, typ and fast"
