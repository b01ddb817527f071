# =============================================================================
# outline.mk : l2_slice outline, written by flow/floorplan/plan.py outline
# =============================================================================
# Slice standard cells at synthesis     6208.5 um2
# Slice macros                         13260.1 um2
# Core utilization                        53.0 %

export DIE_AREA  = 0 0 368.064 102.600
export CORE_AREA = 1.080 1.080 366.984 101.520
