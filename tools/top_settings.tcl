# =============================================================================
# top_settings.tcl: laypnr settings of the top's layout stages
# =============================================================================

# laypnr buffers nets among hardened blocks to sharpen edges against
# crosstalk (RSZ-9972, RSZ-9976), at about 40 um a repeater on every layer.
# No sign-off limit asks for it, and at this top it put 9,600 repeaters on
# the channel buses where about 1,100 would serve slew and delay.
set_signoff_parts -noise_cures 0
