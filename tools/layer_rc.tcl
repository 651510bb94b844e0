# ----------------------------------------------------------------------
# layer_rc.tcl                 Wire estimates from the extraction rules
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# laypnr prices estimated wires by the extraction rules once it has them.
# The platform's layer values alone read the top's M6 spine 28 ps slower
# than extraction, and the clock balance is set on the estimates.
set_extraction_rules_file $::env(RCX_RULES)
