# ===========================================================================
# eco_pilot_netlist.tcl: pilot-only tracking change on the synthesized slc_line
# ===========================================================================

source [file join [file dirname [info script]] .. common setup.tcl]
load_netlist

proc note {text} {
  puts $text
}

source [file join [file dirname [info script]] eco_pilot_logic.tcl]

write_verilog $::env(ECO_NETLIST_OUT)
