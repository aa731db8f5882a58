# Bad parasitics: the net of the input sched_valid is left out
$1 == "*NAME_MAP" { in_map = 1 }
$1 == "*PORTS" { in_map = 0 }
in_map && $2 == "sched_valid" { target = $1 }
$1 == "*D_NET" { skip = ($2 == target || $2 == "sched_valid") }
!skip { print }
$1 == "*END" { skip = 0 }
