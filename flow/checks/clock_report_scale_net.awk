# Copy of a SPEF with the wire resistance of one net multiplied: -v net=NAME -v scale=FACTOR

$1 == "*NAME_MAP" { in_map = 1 }
$1 == "*PORTS" || $1 == "*D_NET" { in_map = 0 }
in_map && $1 ~ /^\*[0-9]+$/ && $2 == net { mapped = $1 }

$1 == "*D_NET" { in_net = ($2 == net || $2 == mapped); in_res = 0 }
in_net && $1 == "*RES" { in_res = 1; print; next }
$1 == "*END" { in_res = 0 }
in_res && NF == 4 { $4 = $4 * scale; changed++ }

{ print }

END {
  if (!changed) {
    print "no resistance of net " net " found" > "/dev/stderr"
    exit 1
  }
}
