r12: whole sign-off runs of both levels on the resized outlines
================================================================

Both levels were built again from commit 952fb4a with the larger growth allowances, from the
floorplan on. The slice is 103.2 um square, placed at 51.5% and routed at 54.0%; the top is
routed with its spine at 60.1%. The layout reports gave +70.0 ps and +11.7 ps (slice) and
+64.2 ps and +7.8 ps (top) of setup at the slow corner and hold at the fast one.

The slice's whole run (``signoff run signoff/dcoh_slice.toml``, 43 minutes on five threads
beside other work) passed 25 checks: slack with setup +83.7 ps and hold +11.6 ps in every
mode and corner, clocks (skew 33.5 ps, insertion 278 ps), power 18.77 mW, ir 0.557% against
0.6%, drc, lvs, equiv, rtl, gatesim, coverage. It failed:

- ``crossings``: one crossing was left unlisted, the wrapper port's synchronized reset into
  the MBIST request's synchronizer, which the configuration now lists (commit f4d0d34);
- ``mutants``: 14 of 30 (bar 26) and 15 of 20 in control logic (bar 14), before the bench's
  new runs.

The top's whole run (``signoff run signoff/dcoh_top.toml``, four threads) passed crossings
(15 of 15), lvs, equiv, rtl, bench, coverage, power, electrical, corners and routing, and
slack in every mode and corner. The path from ``rst_n`` to the ready outputs that failed in
r09 now has 425 ps to spare. It failed:

- ``structure``: the 32 bits of ``axil_wdata`` are read by nothing, since a write of any value
  clears a counter. The configuration now lists them with that reason;
- ``ir``: the static drop at peak power was far over the top's share of 1.8%::

      fail drop/VDD: 3.7889 % (at most 1.8), 26.5 mV at g_slice[1].u_slice (165.453, 52.176)
      fail drop/VSS: 4.2066 % (at most 1.8), 29.4 mV at g_slice[0].u_slice (52.173, 52.176)

  The agent draws about 88 mW at peak (four slices at 18.77 mW and 13.0 mW in the top), 30%
  more than the plan's 49 mW estimate with its macros. Cells right under a bump already saw
  4.8 mV, and the worst points were the slices' centres, 20 to 35 um from the nearest bump of
  their net. The M8 and M9 mesh had one 1.6 um stripe of each net every 25 um, about 6 ohm a
  square for each net at 0.401 ohm a square of metal, so every bump's 12.6 mA spread through
  a few ohms. The mesh now has 1.5 um stripes of alternating nets every 2.5 um on both layers,
  about 1.3 ohm a square for each net, and each bump feeds the three stripes of its net under
  its pad (commit da10b5f);
- ``macros`` and ``slack``: the pending rows written for the routed trial of the last session
  no longer held anything that failed, and must go.
