bank-03: bottom rail without vias
=================================

With the core on the die's bottom edge, pdngen dropped the vias of the
bottom VSS rail, which is half outside the die::

  [WARNING PDN-0195] Removing 2631 via(s) between M1 and M2 at (55.4580 um, 0.0010 um) for VSS
  [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (12.0480 um, 0.0010 um) for VSS

The first row's VSS rail would then reach the grid through nothing. We
moved the core up by one row height (0.27 um), which keeps the M2 track
pattern aligned with the rows. The warnings went away, the M5 straps now
stop 0.05 um above the signal pins, and the pins need no keep-out at the
die edge.

========================  ============  ===========
figure                    before        after
========================  ============  ===========
CORE_AREA y range (um)    0 to 73.952   0.27 to 73.952
PDN-0195 warnings         18            0
starting utilization      52.0%         52.2%
========================  ============  ===========
