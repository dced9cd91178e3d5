# Settings of the turned case: the top's sides and orientations for its recall SRAMs
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ORIENTATION = fakeram7_64x256:west:MY fakeram7_64x256:east:R0
export PIN_SIDES = left:acc_* right:h2d_* bottom:*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
