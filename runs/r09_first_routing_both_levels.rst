r09: both levels routed from the current RTL
=============================================

The build cache was empty, so both levels were built again from commit 22f1617 with the
ready gate of commit 326c271. The slice went from synthesis to GDS and its three timing views
in about ten minutes on eight threads. Its layout reports gave:

=========  ===========  ===========
corner     setup        hold
=========  ===========  ===========
slow       +51.6 ps     +30.5 ps
fast       +482.8 ps    +11.6 ps
=========  ===========  ===========

The top stopped at global routing, where the routing stage refuses to go on more than 60 ps
short::

    Error: route.tcl, 47 setup misses by 222.7 ps on the global routes, over the limit of 60 ps

All 47 ran from ``rst_n`` to ``acc_req_ready`` and ``h2d_*_ready``. The gate after commit
326c271 takes ``rst_n`` itself, so the synchronizer's buffer tree was gone, and the path
inside the top was only 176 ps::

    572.2   v input external delay
    748.7   v h2d_req_ready (out)
    526.0     data required time (1176 max_delay - 650 output external delay)

The reset inputs were given their clock with the registers' mean arrival as reference pin,
which ``set_max_delay -ignore_clock_latency`` does not remove, so 572 ps of clock latency
counted against the budget of the output. The reset inputs now take their clock without it
(commit 68606d8), and the bound counts from the pin.

A first sign-off run of the slice failed every netlist check, because the buffer that hangs
an SRAM clock pin on the register tree had the name of its own net::

    ERROR: Cannot add cell `\u_bias_lookup_u_bank0_u_ram_clk_clock' because a signal with the
    same name was already created

The buffers are now named apart (commit a206af8). The run was stopped after lvs (passed).
