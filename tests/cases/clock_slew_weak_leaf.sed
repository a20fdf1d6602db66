# Swaps every leaf buffer of the partition's clock tree for HB1xp67, the
# kit's weakest buffer, so that the register clock pins behind each leaf
# see a slow edge at every corner.
s/^ BUF[A-Za-z0-9]*_ASAP7_75t_[LRS]* \(clkbuf_leaf_[0-9]*_clk_core\) (/ HB1xp67_ASAP7_75t_L \1 (/
