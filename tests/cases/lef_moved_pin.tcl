# rst_n moved 0.48 um north along the west edge, still on M4
# expect: abstract: FAIL
# expect: rst_n is at M4

set source [open $::env(CASE_LEF)]
set lines [split [read $source] \n]
close $source

set pin ""
set moved 0
set spoiled {}
foreach line $lines {
  regexp {^\s*PIN (\S+)} $line -> pin
  if {$pin eq "rst_n" && !$moved &&
      [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.3f %s %.3f%s" $head $x1 [expr {$y1 + 0.48}] $x2 [expr {$y2 + 0.48}] $tail]
    set moved 1
  }
  lappend spoiled $line
}
if {!$moved} {
  error "no RECT of rst_n in $::env(CASE_LEF)"
}

set out [open $::env(CASE_OUT) w]
puts -nonewline $out [join $spoiled \n]
close $out
