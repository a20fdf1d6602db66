# =============================================================================
# scan_def_flops_swapped.awk: second and third flop of a scan DEF swapped
# =============================================================================
/\( IN SI \) \( OUT QN \)/ {
  flop++
  if (flop == 2) {
    held = $0
    next
  }
}
{ print }
flop == 3 && held != "" {
  print held
  held = ""
}
