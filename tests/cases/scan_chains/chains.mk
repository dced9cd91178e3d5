# Scan settings of the chain cases
export SCAN_CHAINS = clk:2:0
export SCAN_SYNC_FIRST_STAGE = */meta* *.meta*
