# Drives acc_rdata[16] through a buffer, so that its register seems to hold
# the complement: the ECO's logic script must refuse the netlist.
s/^  INVx2_ASAP7_75t_L _43568_ (/  BUFx2_ASAP7_75t_L _43568_ (/
