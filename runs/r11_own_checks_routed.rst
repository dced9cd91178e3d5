r11: both levels routed with the kept reset bypass, and the project's checks
=============================================================================

Both levels were built again from commit 543ddcf (about 20 minutes on eight threads). The
layout reports gave:

=========  =====================  =====================
level      slow setup, fast hold  cells
=========  =====================  =====================
slice      +87.8 ps, +14.2 ps     23,875
top        +81.5 ps, +8.1 ps      46,690
=========  =====================  =====================

The project's checks (``make checks``, but for flat IR, which needs the sign-off runs) were
run on this layout:

================  ======  =================================================================
check             result  figures
================  ======  =================================================================
slvt              pass    1.5% (slice), 1.2% (top), 1.4% for the agent
skew              pass    top ``clk`` 23.4 ps over 10,143 flops at the fast corner; ``csr_clk``
                          14.0 to 16.1 ps earlier than ``clk`` on average (bound 50 ps)
scan              pass    all 9 chains of the slice and 19 of the top shift; 32,969 flops
reset-x           pass    15 control outputs known 100 ns after the resets, RTL and netlist
flat-timing       pass    setup +81.5 ps (slow), hold +8.1 ps (fast), four slices flat
utilization       fail    slice 55.6% (53 +- 2.5), spine 64.4% (55 +- 8)
================  ======  =================================================================

The floorplans had allowed 10% for repair and the clock tree on top of the scan netlist.
The routed slice had grown by 14.9% and the spine by 25%. At the top 8,474 of the 9,900 new
cells are hold buffers, most of them in front of scan inputs (1,233 in the crossbar and 869
in the recall buffer), where a flop's output meets the next flop's scan input over a short
wire after a clock insertion of about 480 ps. The outlines now allow for 14% (slice) and 22%
(spine), so that the routed levels land within their utilization targets, and the placed ones
stay inside the floorplan check's band.
