Supply straps of dcoh_top
=========================

Written by scripts/grid_straps.py (make grid-tables) from the special nets of the final DEF of dcoh_top in the layouts signed off in runs r19 and r20; the layouts of runs r27 and r29 give the same table.
The die is 223.328 x 294.688 um.
Coordinates are in um from the die's lower left corner. First and last are the centre lines of
the first and last strap, the extent runs along the straps, and a strap cut in pieces counts
once in count and once a piece in segments. Off pitch counts the straps that miss the grid
that the pitch starts at the first strap. Patches are fill shapes of the grid generator,
counted only.

===  =====  =====  ==========  =====  =====  ======  =========  =======  =======  ================  ========
net  layer  kind   direction   width  count  pitch   off pitch  first    last     extent            segments
===  =====  =====  ==========  =====  =====  ======  =========  =======  =======  ================  ========
VDD  M1     rail   horizontal  0.018  151    0.540   0          106.650  187.650  0.000 to 223.290  339
VSS  M1     rail   horizontal  0.018  151    0.540   0          106.920  187.920  0.000 to 223.290  341
VDD  M2     rail   horizontal  0.018  151    0.540   0          106.650  187.650  0.000 to 223.290  339
VSS  M2     rail   horizontal  0.018  151    0.540   0          106.920  187.920  0.000 to 223.290  341
VDD  M3     patch                     4794                                                          4794
VSS  M3     patch                     4781                                                          4781
VDD  M5     strap  vertical    0.120  43     5.376   1          1.020    221.436  0.896 to 289.184  43
VSS  M5     strap  vertical    0.120  43     5.376   1          1.212    221.628  4.096 to 292.384  43
VDD  M6     strap  horizontal  0.288  46     6.400   0          1.040    289.040  0.000 to 221.496  46
VSS  M6     strap  horizontal  0.288  46     6.400   0          4.240    292.240  0.000 to 221.688  46
VDD  M7     strap  vertical    0.544  22     10.240  0          1.040    216.080  0.000 to 294.688  22
VSS  M7     strap  vertical    0.544  22     10.240  0          6.160    221.200  0.000 to 294.688  22
VDD  M8     strap  horizontal  1.500  58     5.000   0          6.094    291.094  0.000 to 221.164  58
VSS  M8     strap  horizontal  1.500  58     5.000   0          8.594    293.594  0.000 to 221.472  58
VDD  M9     strap  vertical    1.500  44     5.000   0          5.414    220.414  5.344 to 291.844  44
VSS  M9     strap  vertical    1.500  43     5.000   0          7.914    217.914  7.844 to 294.344  43
===  =====  =====  ==========  =====  =====  ======  =========  =======  =======  ================  ========

Via arrays
----------

===  ======  ===================  =============  ====  ======  ===========
net  layers  cuts                 cut size       vias  placed  cuts placed
===  ======  ===================  =============  ====  ======  ===========
VDD  M1-M2   1 x 105 to 1 x 6202  0.018 x 0.018  5     339     691894
VSS  M1-M2   1 x 105 to 1 x 6202  0.018 x 0.018  5     341     689806
VDD  M2-M3   3 cuts               0.018 x 0.018  1     4794    14382
VSS  M2-M3   3 cuts               0.018 x 0.018  1     4781    14343
VDD  M3-M4   2 cuts               0.018 x 0.024  1     4794    9588
VSS  M3-M4   2 cuts               0.018 x 0.024  1     4781    9562
VDD  M4-M5   2 cuts               0.024 x 0.024  1     5526    11052
VSS  M4-M5   2 cuts               0.024 x 0.024  1     5513    11026
VDD  M5-M6   1 x 2                0.024 x 0.288  1     546     1092
VSS  M5-M6   1 x 2                0.024 x 0.288  1     546     1092
VDD  M6-M7   4 x 2, 4 x 7         0.032 x 0.032  2     1033    28244
VSS  M6-M7   4 x 7                0.032 x 0.032  1     970     27160
VDD  M7-M8   19 x 7               0.032 x 0.032  1     1276    169708
VSS  M7-M8   19 x 7               0.032 x 0.032  1     1276    169708
VDD  M8-M9   13 x 13              0.040 x 0.040  1     2552    431288
VSS  M8-M9   13 x 13              0.040 x 0.040  1     2494    421486
===  ======  ===================  =============  ====  ======  ===========

Vias onto the M6 straps of dcoh_slice
-------------------------------------

Each via of the top whose lower layer is M6 and that lies over an instance is taken back
into the block's own coordinates through the instance's orientation and must land on one of
the block's M6 straps of its own net.

==================  ===========  ================  ===  ====  =========  ==============
instance            orientation  origin            net  vias  on straps  straps reached
==================  ===========  ================  ===  ====  =========  ==============
g_slice[0].u_slice  N            0.576, 0.576      VDD  187   187        17 of 17
g_slice[0].u_slice  N            0.576, 0.576      VSS  160   160        16 of 16
g_slice[1].u_slice  N            116.736, 0.576    VDD  170   170        17 of 17
g_slice[1].u_slice  N            116.736, 0.576    VSS  176   176        16 of 16
g_slice[2].u_slice  FS           0.576, 188.096    VDD  187   187        17 of 17
g_slice[2].u_slice  FS           0.576, 188.096    VSS  160   160        16 of 16
g_slice[3].u_slice  FS           116.736, 188.096  VDD  170   170        17 of 17
g_slice[3].u_slice  FS           116.736, 188.096  VSS  176   176        16 of 16
==================  ===========  ================  ===  ====  =========  ==============
