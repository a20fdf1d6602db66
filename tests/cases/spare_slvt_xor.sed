# =============================================================================
# spare_slvt_xor.sed: spare XOR2 gates on SLVT in recipe and DEF
# =============================================================================
/^xor0 /s/XOR2x1_ASAP7_75t_L /XOR2x1_ASAP7_75t_SL/
/^ *- spare_[A-Za-z0-9]*_xor0 XOR2x1_ASAP7_75t_L /s/XOR2x1_ASAP7_75t_L /XOR2x1_ASAP7_75t_SL /
