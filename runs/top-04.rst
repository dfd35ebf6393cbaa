top-04: first placed top, and what bound it
===========================================

The first full placement (global placement, repair_design, detailed
placement, then setup repair at both corners) ended at -175.6 ps at SS with
ideal clocks::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: fill_ready (output port clocked by clk)
      333.0  333.0 v input external delay
      ...
     -175.6   slack (VIOLATED)

The flow's SDC left test_mode free, so the reset bypass in the reset
synchronizer put test_mode (and rst_n) in front of every output that the
reset clears. test_mode is held by case analysis in every sign-off mode, so
this path is never timed at sign-off, and repair spent its effort on it. The
flow now reads the func mode file. The shift paths stay timed, because the
scan flops' SI arcs ignore SE.

Read with the func constraints, the same database has 522 failing
endpoints, all in the fill port:

==================================  =========
endpoint group                      failing
==================================  =========
u_fill_port.head_ops                255
u_fill_port.skid_q                  195
u_fill_port.head_tag, _ppn, other   72
everything else                     0
==================================  =========

The worst path (-95.9 ps) runs from fill_valid (500 ps budget) through the
head register's load enable, a 45-load buffer tree, to head_tag[32]. The
placer had pulled the head and skid registers east toward the eight banks
they feed, while their inputs and fill_valid enter at the west edge. The
floorplan puts the fill buffer at the west end of the spine, and these paths
show why, so the next run holds the fill port's registers in an inclusive
region there (regions.tcl).

=================================  ===========  ============
figure                             flow SDC     func SDC
=================================  ===========  ============
setup WNS at SS (ps)               -175.6       -95.9
setup TNS at SS (ns)               -80.69       -11.07
hold WNS at FF (ps)                -0.2         not read
cells                              15,873       15,873
cell area (um2)                    2,150.1      2,150.1
SLVT share                         1.7%         1.7%
=================================  ===========  ============
