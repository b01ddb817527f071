# =============================================================================
# outline.mk : nettle_l2 outline, written by flow/floorplan/plan.py outline
# =============================================================================
# Slice standard cells at synthesis     6208.5 um2
# Slice macros                         13260.1 um2
# Slice outline                     368.064 x 102.600 um
# North and south regions together        62.3 um
# Strips                                  58.5 um each

export DIE_AREA  = 0 0 487.296 975.240
export CORE_AREA = 1.080 1.080 486.216 974.160
