# One arc changed in a copy of the top's timing model: the first value of
# the rising setup table of eq_data[95] is raised to 40 ps.
/pin("eq_data\[95\]")/,/pin("eq_data\[94\]")/{
  /timing_type : setup_rising/,/}/s/values("-\{0,1\}[0-9.]*,/values("40,/
}
