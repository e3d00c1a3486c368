# The top's parasitics read into every lane instance annotate none of the lanes' nets
FLAT_LANE_SPEF = $(FLAT_TOP_SPEF)
