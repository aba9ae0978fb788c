# Input bdict_data[0] is set one M4 track (48 nm) above its place in
# Release 1.3.
# expect: pins: FAIL, bdict_data[0] moved from (42 107580) to (42 107628)
/^ *- bdict_data\[0\] + NET/,/;$/s/\([A-Z]*\) ( [0-9]* [0-9]* ) N ;/\1 ( 42 107628 ) N ;/
