# Drops the reset of the decision merge's phase counter, which then stays
# unknown and makes dec_valid unknown.
/if (!rst_n) begin/,/end else begin/{/phase <= 2'd0;/d}
