#!/bin/sh
# The setup arc of bdict_valid asks for the data 25 ps earlier, on both edges.
# expect: bdict_valid: setup (rise) differs by -2
# expect: bdict_valid: setup (fall) differs by -2
# expect: model-check ss func: 956 ports
# expect: FAIL,

awk -v pin=bdict_valid -v shift=25 '
  /^ *pin\("/ { inside = index($0, "pin(\"" pin "\")") > 0 }
  inside && /timing_type : / { setup = /setup_rising/ }
  inside && setup && /^ *values\(/ { table = 1 }
  table {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
      out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + shift)
      line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
    if (/\);/) table = 0
  }
  { print }
' "$1" > "$2"
