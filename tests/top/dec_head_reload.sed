# Loads the decision head in every cycle, so a beat that the port holds is
# replaced before the decoder takes it.
s/!dec_valid | dec_ready/1'b1/
