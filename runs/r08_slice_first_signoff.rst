r08: first whole sign-off run of the routed slice
=================================================

The slice went through clock tree, routing, the routed-database repair stage, fill and GDS
in about three minutes of layout on eight threads, on the RTL before the snoop fix (commit
82faf85 for the scan naming fix, with the layout stages then still being written). The
layout gave, by its own reports:

=========================  ===========  ==========
stage                      slow setup   fast hold
=========================  ===========  ==========
after the tree             +46.6 ps     +10.0 ps
global route               -54.4 ps     -10.5 ps
detailed route             +60.8 ps     +5.4 ps
final                      +43.4 ps     +10.2 ps
=========================  ===========  ==========

Global route had no overflow and the router ended with no violation. A copy of the final
database, DEF, GDS and netlist was signed off whole (``signoff run
signoff/dcoh_slice.toml``, 30 minutes on six cores). It passed lock, size, placement,
grid, routing, macros, lvs, drc, corners, slack (84 of 84: setup +52 ps, hold +9 ps in
every mode and corner), sdc, constrained and exceptions. It failed:

- the netlist checks (rtl, structure, crossings, equiv, gatesim, power, ir) could not read the
  final netlist, because the scan enable tree's buffers and their nets had the same names::

    ERROR: Cannot add cell `\scan_enable_tree_0_0' because a signal with the same name
    was already created

  The nets are now named apart from their buffers, and the same fault explained the 257
  nets that ``parasitics`` found without parasitics;
- the bench-based checks could not build, because the slice's configuration lacked the recall
  SRAM's model that the top-level bench needs. It has it now;
- ``clocks``: 16 of 5,558 clock pins had a slew of up to 128.66 ps at the typical corner,
  against 60 ps, all behind clock gates (for example
  ``u_conflict_tracker.match[4]$_SDFF_PP0_/CLK``);
- ``electrical``: 15 input ports met logic with no buffer between (``cmd_credit``,
  ``done_rsp_valid``, ``done_wb_valid``, ``in_valid``, ``own_credit`` and 10 more);
- ``record``: ``runs/signoff.csv`` had no row yet.

Not judged in this run for the reasons above: power, static IR, coverage and mutants of the
slice. The drc check ran on 36 of the die's 121 windows, and 18,360 markers lay in 13 rules
that stock blocks break too.
