Margarite-DCOH power grid
=========================

The agent has one supply, VDD, and its ground, VSS. Current enters at a 50 um array of
bumps over the top. The top spreads it in a dense mesh of M9 and M8 stripes and takes it down
to M7 stripes, which run over the slices and the spine alike. Over a slice the M7 stripes
drop onto the slice's M6 straps, which are the slice's supply pins. Inside the slice the M6
straps feed M5 strap pairs, and these reach the M1 and M2 rails of the cell rows through via
stacks and the SRAMs' M4 supply bars through single vias. The spine has M6 and M5 straps of
its own under the same M7 stripes.

Coordinates below are in micrometres from the lower left corner of each level's own die.
They are those of the layouts of release 1.2, which run r29 signed off, the slice 106.016 um
square and the top 223.328 x 294.688 um. Releases 1.1 and 1.2 changed the cells and signal
wiring but not the grid, so their straps, vias and bumps are those of release 1.0 (run r24,
whose layouts are those of runs r19 and r20).


Layers
------

Every supply layer of both levels is listed below. The pitch is the step between two straps
of the same net, the first figure is the centre line of the lowest or westmost strap, and the
count is the number of straps of that net in the r29 layouts, the same as in the r19 and r20
layouts. The check of the grid (section Checks) compares this table with the straps built.

==========  ===  =====  ==========  ==========  ==========  ==========  =====  ==============================
level       net  layer  direction   width (um)  pitch (um)  first (um)  count  connects to
==========  ===  =====  ==========  ==========  ==========  ==========  =====  ==============================
dcoh_slice  VDD  M1     horizontal  0.018       0.540       0.810       194    M2 rail, one row of cuts
dcoh_slice  VSS  M1     horizontal  0.018       0.540       0.540       195    M2 rail, one row of cuts
dcoh_slice  VDD  M2     horizontal  0.018       0.540       0.810       194    M5 through V2, V3 and V4
dcoh_slice  VSS  M2     horizontal  0.018       0.540       0.540       195    M5 through V2, V3 and V4
dcoh_slice  VDD  M5     vertical    0.120       5.376       1.548       20     M6, SRAM M4 bars
dcoh_slice  VSS  M5     vertical    0.120       5.376       1.740       20     M6, SRAM M4 bars
dcoh_slice  VDD  M6     horizontal  0.288       6.400       1.808       17     the top's M7 (slice pins)
dcoh_slice  VSS  M6     horizontal  0.288       6.400       5.008       16     the top's M7 (slice pins)
dcoh_top    VDD  M1     horizontal  0.018       0.540       106.650     151    M2 rail, one row of cuts
dcoh_top    VSS  M1     horizontal  0.018       0.540       106.920     151    M2 rail, one row of cuts
dcoh_top    VDD  M2     horizontal  0.018       0.540       106.650     151    M5 through V2, V3 and V4
dcoh_top    VSS  M2     horizontal  0.018       0.540       106.920     151    M5 through V2, V3 and V4
dcoh_top    VDD  M5     vertical    0.120       5.376       1.020       43     M6, recall SRAM M4 bars
dcoh_top    VSS  M5     vertical    0.120       5.376       1.212       43     M6, recall SRAM M4 bars
dcoh_top    VDD  M6     horizontal  0.288       6.400       1.040       46     M7
dcoh_top    VSS  M6     horizontal  0.288       6.400       4.240       46     M7
dcoh_top    VDD  M7     vertical    0.544       10.240      1.040       22     M8, the slices' M6
dcoh_top    VSS  M7     vertical    0.544       10.240      6.160       22     M8, the slices' M6
dcoh_top    VDD  M8     horizontal  1.500       5.000       6.094       58     M9
dcoh_top    VSS  M8     horizontal  1.500       5.000       8.594       58     M9
dcoh_top    VDD  M9     vertical    1.500       5.000       5.414       44     bumps
dcoh_top    VSS  M9     vertical    1.500       5.000       7.914       43     bumps
==========  ===  =====  ==========  ==========  ==========  ==========  =====  ==============================

The M1 and M2 rails follow the cell rows, which are 0.270 um tall, so VDD and VSS alternate
every 0.270 um. The top has cell rows in the spine only, and its rails run from y = 106.650
to 187.920. Its M5 and M6 straps are kept off the slices while the grid is built, so they
cover the spine and the channels between the slices. The grid generator adds one M5 pair off
the 5.376 um pitch, VDD at x = 111.564 and VSS at 111.756, in the channel between the recall
SRAMs (y = 121.747 to 173.093). It is counted in the table.

The M5 straps of both levels are centred on M5 tracks, 1 um or more inside the core, and
come in pairs with the VSS strap 0.192 um east of its VDD strap. The top's M6 and M7 straps
are centred on their tracks in the same way. The M8 and M9 stripes alternate every 2.5 um
with a VDD and VSS pair centred on every bump row and column.

The vias between the layers are arrays sized by the grid generator to the overlap of the
two shapes. Above M6 the cuts are spread to the cut spacing of the design rules.

===========  =====================  ================  =======================================
layers       cuts                   cut (um)          where
===========  =====================  ================  =======================================
M1 to M2     one row along the      0.018 x 0.018     every rail, both levels
             rail
M2 to M5     3, 2 and 2 cuts        0.018 to 0.024    every crossing of an M5 strap and an M2
             (V2, V3, V4)                             rail, with an M3 patch
M4 to M5     2                      0.024 x 0.024     also every crossing of an M5 strap and
                                                      an SRAM supply bar
M5 to M6     1 x 2                  0.024 x 0.288     every crossing, both levels
M6 to M7     4 x 7                  0.032, 0.078      every crossing in the top, and onto the
                                    pitch             slices' straps
M7 to M8     19 x 7                 0.032, 0.078      every crossing
                                    pitch
M8 to M9     13 x 13                0.040, 0.114      every crossing
                                    pitch
===========  =====================  ================  =======================================

The generated tables (section Checks) give the count of each array in the r19 and r20
layouts, which the r27 and r29 layouts match.


Bumps
-----

The bumps sit on a 50 um array centred on the die, in four columns and five rows, with VDD
and VSS alternating along both. That gives 10 bumps of each net, and the middle row lies on
the spine. The positions are those of the r29 layout's grid stage, unchanged since r20.

==============  ===========  ===========  ============  ============
row (y, um)     x = 36.664   x = 86.664   x = 136.664   x = 186.664
==============  ===========  ===========  ============  ============
247.344         VDD          VSS          VDD           VSS
197.344         VSS          VDD          VSS           VDD
147.344         VDD          VSS          VDD           VSS
97.344          VSS          VDD          VSS           VDD
47.344          VDD          VSS          VDD           VSS
==============  ===========  ===========  ============  ============

Each pad is 16 um square and covers three M9 stripes of each net. For example, the VDD bump
at (36.664, 47.344) covers the VDD stripes at x = 30.414, 35.414 and 40.414. The sign-off
feeds every such stripe of the bump's own net at five points over the pad's height, here at
y = 41.344, 44.344, 47.344, 50.344 and 53.344, which makes 150 feed points a net. The top's
grid stage writes these points, and ``make power-sources`` copies them into the top's
sign-off configuration. At the r29 peak power of 90.2 mW the agent draws 129 mA at 0.7 V,
about 13 mA for each VDD bump (an estimate, see section IR drop).


Slices in the top
-----------------

Slices 0 and 1 are placed as drawn, and slices 2 and 3 are mirrored about the x axis (DEF
orientation FS), so every slice's pin edge faces the spine.

================  ================  ===========  ==================  ==================  ==============
slice             origin            orientation  VDD M6 straps (y)   VSS M6 straps (y)   M6 to M7 vias
                                                                                         (VDD, VSS)
================  ================  ===========  ==================  ==================  ==============
0                 0.576, 0.576      N            2.384 to 104.784    5.584 to 101.584    187, 160
1                 116.736, 0.576    N            2.384 to 104.784    5.584 to 101.584    170, 176
2                 0.576, 188.096    FS           189.904 to 292.304  193.104 to 289.104  187, 160
3                 116.736, 188.096  FS           189.904 to 292.304  193.104 to 289.104  170, 176
================  ================  ===========  ==================  ==================  ==============

Within the slice the VDD straps lie at y = 1.808 + 6.4 k (k from 0 to 16) and the VSS straps
at y = 5.008 + 6.4 k (k from 0 to 15). The VDD strap for k = 8 lies at 53.008, on the
horizontal centre line of the 106.016 um slice. Mirroring about that line takes y to
106.016 − y, so the VDD strap at 1.808 goes to 104.208, which is the VDD strap for k = 16,
and the VSS strap at 5.008 goes to 101.008, the VSS strap for k = 15. Every strap lands on a
strap of its own net, and the mirrored set is the drawn set. The grid script counts each
net's straps from the first strap below the centre line to keep it so, because the core's top
row can leave room for one more strap above the centre line than below it.

In the top, a slice strap at y lies at y + 0.576 in slices 0 and 1, and at
188.096 + 106.016 − y = 294.112 − y in slices 2 and 3. The slice's straps sit on M6 tracks,
which lie at 0.016 + 0.064 n in both levels (1.808 = 0.016 + 28 × 0.064). The shift of
0.576 = 9 × 0.064 keeps them on tracks. The mirror does too, because the slice's side is
snapped to 0.032 um plus a multiple of 0.128 um (106.016 = 0.032 + 828 × 0.128) and the
north row's origin is a multiple of 0.064 um (188.096 = 2939 × 0.064). Together they give
294.112 = 0.032 + 4595 × 0.064, which takes the track 0.016 + 0.064 n to the track
0.016 + 0.064 (4595 − n).

The mirror changes no x coordinate, so slices 2 and 3 lie under the same M7 stripes as
slices 0 and 1, VDD at x = 1.040 + 10.24 k and VSS at 6.160 + 10.24 k. Each stripe crosses
every M6 strap of its net in the slice below it and joins it with a via array. Slice 0 lies
under 11 VDD and 10 VSS stripes, which gives 11 × 17 = 187 VDD and 10 × 16 = 160 VSS arrays,
and slice 2 has the same. The first VDD stripe, at x = 1.040, overlaps the straps of slices
0 and 2, which begin at x = 1.116 in the top, by 0.196 um only, so its 34 arrays have 4 x 2
cuts instead of 4 x 7.

The slice's M5 straps never meet the top's metal. They run in the same direction as M7, at
x = 1.548 + 5.376 k (VDD) and 1.740 + 5.376 k (VSS) in the slice, and take their current
from the slice's M6 straps through 1 x 2 arrays at every crossing. The mirror leaves them
where they are in x. The slices' x origins, 0.576 and 116.736, are multiples of 0.192 um,
which is four M5 tracks and three M7 tracks, so the slice's M5 straps also stay on the top's
M5 tracks (slice 0's first VDD strap lies at x = 2.124 = 0.012 + 44 × 0.048).

The check of the grid takes each of the 1,386 M6 to M7 arrays that the r29 top places over a
slice back into the slice's coordinates through that slice's orientation. Every one lands on
an r29 slice strap of its own net, and every strap of every slice is reached.


IR drop
-------

Static drop is held to 3% of the supply on each rail at 1.25 times peak power. Static drop
scales with the current, so that is 2.4% at peak power. The drops of the two levels add on
the way from a bump to a cell in a slice, and we share the 2.4% as 1.8% in the top and 0.6%
in the slice. The figures are the sign-off runs' static drops at peak power in the typical
corner at 0.7 V. They are estimates, because the SRAMs' power comes from their Liberty views.
At peak power a slice draws 18.3 mW and the agent 90.2 mW (r29).

==================  ==========  ==========  ==========  ========================================
level               budget      VDD         VSS         run
==================  ==========  ==========  ==========  ========================================
slice               0.6%        0.534%      0.550%      r29
top                 1.8%        1.53%       1.63%       r29, at the feed point of slice 1 (VDD)
                                                        and slice 0 (VSS)
flat, peak          2.4%        2.06%       2.18%       r29, ``make check-flat-ir``
flat, 1.25 x peak   3%          2.58%       2.72%       r29, ``make check-flat-ir``
==================  ==========  ==========  ==========  ========================================

The slice's worst drop, 3.74 mV on VDD and 3.85 mV on VSS, lies at the queue SRAM
(``u_request_queue.u_payload.u_regfile``) in the south-east corner, which two M5 strap pairs
cross. The top's analysis gives each slice a single voltage at its centre, its feed point.
The flat drop of a slice is that feed point's drop plus the slice's own worst drop, and the
top's own cells see at most 4.52 mV (VDD) and 5.32 mV (VSS). By slice, r29 gives these drops,
the same as r27's:

=====  ==============  ==============  ==============  ==============
slice  top, VDD        top, VSS        flat, VDD       flat, VSS
=====  ==============  ==============  ==============  ==============
0      1.04%           1.63%           1.57%           2.18%
1      1.53%           0.83%           2.06%           1.38%
2      1.03%           1.57%           1.56%           2.12%
3      1.52%           0.80%           2.06%           1.35%
=====  ==============  ==============  ==============  ==============

The pictures below show the worst drop in each pixel at peak power, from the sign-off runs of
r29 (``make ir-maps``). The slice's colour bar ends at 0.6% and the top's at 1.8%.

.. image:: images/dcoh_slice_ir.png
   :alt: static drop of the slice, VDD and VSS, run r29

.. image:: images/dcoh_top_ir.png
   :alt: static drop of the top, VDD and VSS, run r29

The agent's picture combines the two runs of r29, the top's and the slice's, and its
colour bar ends at the flat limit of 2.4%. Each slice's own map is placed where the top
places the slice, mirrored for slices 2 and 3, and raised by the top's drop at that slice's
feed point. The top's own map fills the spine and the channels. Note that the picture takes
one drop of the top for the whole of a slice, so it does not show how the top's drop varies
across a slice's straps.

.. image:: images/dcoh_agent_ir.png
   :alt: flat static drop of the agent, VDD and VSS, run r29


Checks
------

The grid is checked and pictured by the following targets. Each fails when an input is
missing or can't be read.

====================  ==============================  ========================================
target                reads                           writes, or fails on
====================  ==============================  ========================================
``grid-tables``       ``final.def`` of both levels    ``$(BUILD)/grid/dcoh_slice_straps.rst``
                      under ``GRID_LAYOUTS``          and ``dcoh_top_straps.rst``
                      (``$(BUILD)`` by default)
``check-grid-plan``   the same, and the Layers        a row of the table that differs from the
                      table above                     straps built, a top via over a slice
                                                      that misses a strap of its net, or a
                                                      slice strap that no via reaches
``ir-maps``           ``ir/`` and ``layout/`` of the  ``$(BUILD)/checks/dcoh_slice_ir.png``,
                      runs in ``FLAT_SLICE_RUN`` and  ``dcoh_top_ir.png`` and
                      ``FLAT_TOP_RUN``                ``dcoh_agent_ir.png``
``check-flat-ir``     ``ir/`` of the same runs        a flat drop over 2.4% at peak power
====================  ==============================  ========================================

The check of the grid fails on both of its bad cases in ``tests/cases/grid_straps``
(``make check-grid-plan-bad``): a planned VSS pitch of 3.2 um against the built 4.4 um, and
a top whose vias over a mirrored block sit where the drawn block has its straps.

The tables are read from the special nets of each level's final DEF, which holds the
database's coordinates exactly, in steps of 1 nm. The generated tables of the r19 and r20
layouts, which the r27 and r29 layouts match, are committed as the documents Supply straps of
dcoh_slice and Supply straps of dcoh_top, written by ``make grid-tables`` with
``GRID_LAYOUTS`` set to the build that holds those layouts and ``GRID_OUT=doc/grid``. The
pictures above were written by ``make ir-maps`` on the build of run r29, whose sign-off
folders are the default ``FLAT_SLICE_RUN`` and ``FLAT_TOP_RUN``.
