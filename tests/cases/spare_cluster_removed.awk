# =============================================================================
# spare_cluster_removed.awk: cluster c2 taken out of a DEF
# =============================================================================
# Run over the DEF twice: the first pass counts the components and nets that
# go, so that the section counts of the second pass stay true.

function entry_start(line) {
  return line ~ /^ *- spare_c2_[A-Za-z0-9_]+ /
}

NR == FNR {
  if ($1 == "COMPONENTS" || $1 == "NETS") {
    section = $1
  } else if ($1 == "END") {
    section = ""
  } else if (section != "" && entry_start($0)) {
    removed[section]++
  }
  next
}

$1 == "COMPONENTS" || $1 == "NETS" {
  section = $1
  print $1, $2 - removed[$1], ";"
  next
}

$1 == "SPECIALNETS" {
  section = $1
}

$1 == "END" {
  section = ""
}

section != "" && entry_start($0) {
  dropping = 1
}

dropping {
  if ($0 ~ /;[ \t]*$/) {
    dropping = 0
  }
  next
}

section != "" {
  gsub(/\( spare_c2_[A-Za-z0-9_]+ [A-Za-z0-9_]+ \) ?/, "")
}

{ print }
