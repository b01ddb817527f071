# =============================================================================
# outline.mk : nettle_l2 outline, written by flow/floorplan/plan.py outline
# =============================================================================
# Slice standard cells at synthesis     6153.9 um2
# Slice macros                         13260.1 um2
# Slice outline                     410.832 x 91.800 um
# North and south regions together       151.9 um

export DIE_AREA  = 0 0 489.024 978.480
export CORE_AREA = 1.080 1.080 487.944 977.400
