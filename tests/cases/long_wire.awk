# one net of a spef made longer: its resistances and capacitances scaled by stretch
$1 == "*D_NET" {
  inside = ($2 == net)
  if (inside) {
    $3 = $3 * stretch
    found = 1
  }
}
inside && ($0 ~ /^[0-9]+ /) && (section == "*CAP" || section == "*RES") {
  $NF = $NF * stretch
}
/^\*(CAP|RES|CONN|END)/ {
  section = $1
}
{
  print
}
END {
  if (!found) {
    print "net " net " not found" > "/dev/stderr"
    exit 1
  }
}
