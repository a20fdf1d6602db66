# =============================================================================
# spare_output_on_net.sed: spare NAND output hung on tone_valid
# =============================================================================
/^ *- tone_valid ( PIN tone_valid )/s/( PIN tone_valid )/& ( spare_s3a_nand0 Y )/
