r01, r02: first synthesis and the tracker size
==============================================

The first synthesis of the slice (``TRACKER_ENTRIES`` = 32, RTL of the first complete
version) gave 14,475 cells, 4,618 of them flops, with 1.9% SLVT. The top, with the slice
as a black box, gave 28,925 cells and 9,924 flops. Both counts are by the synthesis tool's
own report at the slow corner.

The wrapper clock missed by 2,098 ps in the slice. The path ran from ``wsp_selectwir``
through the output multiplexer to ``wsp_wso``, a path from port to port. The wrapper port
has 10 ns outside on each side of its 20 ns period, so no logic fits between the two ports.
The output select became a register (``select_wir`` in ``test_port``), and the
specification now says that a shift starts one edge after the selection. The wrapper clock
then met with over 8 ns to spare.

The sweep of ``TRACKER_ENTRIES`` (synthesis only, in a scratch folder):

=======  ======  =======  ============
entries  cells   flops    clk slack
=======  ======  =======  ============
24       12,857  4,141    +5 ps
32       14,475  4,618    +16 to +61 ps
40       16,020  5,090    not recorded
48       17,485  5,557    +1 to +54 ps
=======  ======  =======  ============

No value in the allowed range of 24 to 48 reaches the planned 24,000 cells a slice, and
reaching it would take about 83 entries. We set 48, the value nearest the plan, and added
no logic to reach a size. The slice is therefore about 27% smaller than planned, and the
top's own logic is about 80% larger than its estimate of 16,000 cells, mostly in the recall
buffer (64 lines of 28-bit addresses and the snoop compare) and the crossbar queues.
