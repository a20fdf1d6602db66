# =============================================================================
# spare_gated_clock.sed: spare flop clocked behind a stage clock gate
# =============================================================================
s/ ( spare_s1a_ff0 CLK )//
/( u_apply\.u_gate_p3\.u_icg GCLK )/s/( u_apply\.u_gate_p3\.u_icg GCLK )/& ( spare_s1a_ff0 CLK )/
