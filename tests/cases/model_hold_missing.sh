#!/bin/sh
# The hold arc of result_ready is left out.
# expect: result_ready: no hold (rise) in the model
# expect: result_ready: no hold (fall) in the model
# expect: FAIL,

awk -v pin=result_ready '
  /^ *pin\("/ { inside = index($0, "pin(\"" pin "\")") > 0 }
  inside && /^ *timing\(\) *\{/ { group = ""; depth = 0; holding = 1 }
  holding {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      holding = 0
      if (group !~ /timing_type : hold_rising;/) printf "%s", group
    }
    next
  }
  { print }
' "$1" > "$2"
