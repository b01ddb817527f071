.. =============================================================================
.. runs.rst : table of flow runs and their figures
.. =============================================================================

###########
Flow Runs
###########

1 Run table
===========

Every run that reached a stage worth recording is listed below. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty,
and before the clock tree it uses ideal clocks. Hold is not judged before the
clock tree. No run has reached global or detailed routing yet, so overflow and
DRC counts are not available. Cell counts exclude taps and fill.

=====  ==========  =========  ================  ========  ===========  ======  ========  =====  ===============
run    level       RTL        stage reached     WNS (ps)  TNS (ns)     hold    overflow  DRC    area
=====  ==========  =========  ================  ========  ===========  ======  ========  =====  ===============
S1     l2_slice    9c1ef53    synthesis         n/a       n/a          n/a     n/a       n/a    48,947 cells
T1     nettle_l2   9c1ef53    synthesis         n/a       n/a          n/a     n/a       n/a    33,571 cells
S2     l2_slice    9c1ef53    detailed place    -51.9     -0.769       n/a     n/a       n/a    57% utilization
S3     l2_slice    9c1ef53+   detailed place    0.0       0.000        n/a     n/a       n/a    56.4% utilization
T2     nettle_l2   6813272    detailed place    -674      -267         n/a     n/a       n/a    65% utilization
T3     nettle_l2   61c82e6    detailed place    -879      -5.69        n/a     n/a       n/a    65% utilization
=====  ==========  =========  ================  ========  ===========  ======  ========  =====  ===============

The RTL column names the commit the run was made from. A plus sign marks a
working tree with slice RTL changes that were committed afterwards.

2 Records
=========

* :doc:`slice_place_first` covers S1 and S2, the first slice placement.
* :doc:`slice_place_regions` covers S3, the slice after the logic regions were
  rebalanced.
* :doc:`top_place_trial` covers T1 to T3, the first top placements.
