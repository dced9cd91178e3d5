r04 to r07: placement with 48 tracker entries, and the top's scan enable and reset paths
=====================================================================================

With ``TRACKER_ENTRIES`` at 48 the slice synthesized to 17,643 cells (5,558 flops) and the
top to 30,042 cells of its own (10,234 flops). The slice grew to 101.152 um square at 52.9%,
and the top to 213.472 x 282.592 um with a 10.016 um channel between the slices of a row.

r04. The slice met with +29.9 ps. The top missed by 502 ps, on paths from ``scan_en`` to
the scan enable pins of flops across the spine::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_h2d_queue.data_payload[116]$_DFF_P_
  ...
  scan_enable_tree_0_330/Y (BUFx16f_ASAP7_75t_L)   1192.5
  data_payload[116]/SE (SDFHx1_ASAP7_75t_R)        1454.8
  slack (VIOLATED)                                 -502.0

The flow's own mode leaves ``scan_en`` free, so that the enable gets a buffer tree and hold
repair sees the shift paths, and it timed ``scan_en`` at 40% of the 1.176 ns core period
through a 12-level tree. ``scan_en`` only changes while the clocks run at the 10 ns shift
period, so the flow now bounds it by eight core periods. The sign-off modes are unchanged,
since they hold ``scan_en`` by case analysis.

r05. The top then missed by 61.8 ps, from ``rst_n`` through the reset gate at the outputs
to ``mc_cmd_valid[1]``, against a bound of one core period less the 470 ps output budget.
Valid outputs are now plain registers cleared at the first edge of the reset, and only the
ready outputs keep the gate, so that no transfer is accepted during a reset. The
specification says so.

r06. The top missed by 56.9 ps on ``scan_en`` into the slices' wrapper-clock flops, a
crossing that the clock-to-clock bound of one core period still covered. The flow's bound on
``scan_en`` became a maximum delay from the port, which takes precedence.

r07. Both levels meet at placement with ideal clocks (commit 7ad1c63).

==================  ===========  ============
figure              slice        top
==================  ===========  ============
WNS (clk)           +53.7 ps     +7.5 ps
worst group         clk          path delay
SLVT share          2.1%         2.0%
placed cells        20,348       41,905
core chains         8 x 689-690  8 x 1,269-1,270
other chains        wrck 37      csr_clk 51, wrck 24
==================  ===========  ============

Not run at this stage: clock trees, hold, routing, parasitics, and every sign-off check but
the early one.
