Supply straps of dcoh_slice
===========================

Written by scripts/grid_straps.py (make grid-tables) from the special nets of the final DEF of dcoh_slice in the layouts signed off in runs r19 and r20; the layouts of runs r27 and r29 give the same table.
The die is 106.016 x 106.016 um.
Coordinates are in um from the die's lower left corner. First and last are the centre lines of
the first and last strap, the extent runs along the straps, and a strap cut in pieces counts
once in count and once a piece in segments. Off pitch counts the straps that miss the grid
that the pitch starts at the first strap. Patches are fill shapes of the grid generator,
counted only.

===  =====  =====  ==========  =====  =====  =====  =========  =====  =======  ================  ========
net  layer  kind   direction   width  count  pitch  off pitch  first  last     extent            segments
===  =====  =====  ==========  =====  =====  =====  =========  =====  =======  ================  ========
VDD  M1     rail   horizontal  0.018  194    0.540  0          0.810  105.030  0.540 to 105.462  435
VSS  M1     rail   horizontal  0.018  195    0.540  0          0.540  105.300  0.540 to 105.462  435
VDD  M2     rail   horizontal  0.018  194    0.540  0          0.810  105.030  0.540 to 105.462  435
VSS  M2     rail   horizontal  0.018  195    0.540  0          0.540  105.300  0.540 to 105.462  435
VDD  M3     patch                     3054                                                       3054
VSS  M3     patch                     3080                                                       3080
VDD  M5     strap  vertical    0.120  20     5.376  0          1.548  103.692  0.787 to 105.053  20
VSS  M5     strap  vertical    0.120  20     5.376  0          1.740  103.884  0.517 to 105.323  20
VDD  M6     strap  horizontal  0.288  17     6.400  0          1.808  104.208  0.540 to 105.462  17
VSS  M6     strap  horizontal  0.288  16     6.400  0          5.008  101.008  0.540 to 105.462  16
===  =====  =====  ==========  =====  =====  =====  =========  =====  =======  ================  ========

Via arrays
----------

===  ======  ==================  =============  ====  ======  ===========
net  layers  cuts                cut size       vias  placed  cuts placed
===  ======  ==================  =============  ====  ======  ===========
VDD  M1-M2   1 x 85 to 1 x 2914  0.018 x 0.018  7     435     440339
VSS  M1-M2   1 x 85 to 1 x 2914  0.018 x 0.018  7     435     444070
VDD  M2-M3   3 cuts              0.018 x 0.018  1     3054    9162
VSS  M2-M3   3 cuts              0.018 x 0.018  1     3080    9240
VDD  M3-M4   2 cuts              0.018 x 0.024  1     3054    6108
VSS  M3-M4   2 cuts              0.018 x 0.024  1     3080    6160
VDD  M4-M5   2 cuts              0.024 x 0.024  1     3472    6944
VSS  M4-M5   2 cuts              0.024 x 0.024  1     3498    6996
VDD  M5-M6   1 x 2               0.024 x 0.288  1     340     680
VSS  M5-M6   1 x 2               0.024 x 0.288  1     320     640
===  ======  ==================  =============  ====  ======  ===========
