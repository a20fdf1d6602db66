# Leaves STEP[16] stored and read back but takes it out of the update flag, so
# data tones keep adapting the line with pilot-only tracking on.
s/^    update_p7 <= sync_p4 || (loading_p6 != 4'd0 \&\& !pilot_only);$/    update_p7 <= sync_p4 || loading_p6 != 4'd0;/
