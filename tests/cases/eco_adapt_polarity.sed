# The ECO's data-tone gate reads po in place of its complement, so that data
# tones would adapt only while pilot-only tracking is on: the equivalence
# proof of the ECO'd netlist must fail on this copy.
/eco_pilot_data_adapt_and (/{n;s/\.B(eco_pilot_n)/.B(eco_pilot)/}
