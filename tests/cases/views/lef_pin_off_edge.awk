# Bad abstract: the pin of sched_valid is moved 10 um in from the west edge
$1 == "PIN" && $2 == "sched_valid" { inside = 1 }
inside && $1 == "RECT" { $2 += 10; $4 += 10; print "        " $0; next }
$1 == "END" && $2 == "sched_valid" { inside = 0 }
{ print }
