# Loads the report head in every cycle, so a beat that the port holds is
# replaced before the vectoring engine takes it.
s/!rpt_valid | rpt_ready/1'b1/
