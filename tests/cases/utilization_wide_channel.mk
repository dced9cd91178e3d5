# Settings of the wide channel case: two SRAMs stand for the hardened blocks of a row
export UTILIZATION_EXCLUDES = fakeram7_64x256
