r03: first placement of both levels
===================================

The first placement ran on the first complete RTL with ``TRACKER_ENTRIES`` at 32, with
scan flops swapped in, chains stitched by location and ideal clocks.

==========  ===================  ====================
figure      slice                top
==========  ===================  ====================
outline     95.008 x 95.008 um   201.184 x 273.184 um
utilization 52.4%                59.3% outside slices
WNS (clk)   +45.7 ps             -78.6 ps
TNS (clk)   0                    -1,151 ps
SLVT share  1.0%                 2.9%
==========  ===================  ====================

The top's worst path ran from ``u_h2d_queue`` snoop line registers to the snoop credit
counters, a path of RTL depth that synthesis had already estimated at -61 ps. The RTL of the
link queues was still being written at this point, and the next run (r04) was made on its
finished version. The placed-design check of the top first reported 794 unconstrained
endpoints because it read no timing view of the slice; with the slice's slow view added it
reported none.
