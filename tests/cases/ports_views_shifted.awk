# Views 5 ps short on the tone inputs at SS
$1 == "PORTS" && $3 == "SS" && $4 == "tone" && $5 == "input" && $6 == "max" { $7 = sprintf("%.2f", $7 - 5) }
{ print }
