# ----------------------------------------------------------------------
# settings.mk                  Flow settings of the 1 GHz grade
# ----------------------------------------------------------------------

# Partition
# The outline is the base's, which the top's floorplan and the eight
# placements assume. Derived from the grade's netlist it would be one
# site wider (26.028 um).
GRADE_STRIP_FLOW   = SDC_FILE=$(abspath $(GRADE_STRIP_SDC)) \
                     DIE_AREA='0 0 25.920 324.000' CORE_AREA='0.540 0.540 25.920 323.460' \
                     SETUP_SLACK_MARGIN=20

# Top
# The emitter command pins stand on the east edge, and the grade's
# partition is merged into the GDS.
GRADE_TOP_FLOW     = PRE_TAPCELL_TCL=$(abspath flow/grade_1ghz/pins.tcl) \
                     STRIP_GDS=$(abspath $(GRADE_STRIP_BUILD))/final.gds \
                     SETUP_SLACK_MARGIN=20
