# Bad timing view: the input sched_valid keeps its pin but loses its setup and hold arcs
/pin\("sched_valid"\)/ { in_pin = 1 }
in_pin && /timing\(\)/ { skip = 1; depth = 0 }
skip {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) skip = 0
  next
}
in_pin && /^    \}/ { in_pin = 0 }
{ print }
