# One VSS strap cut 2 um short of the north edge, and M3 left unblocked
# expect: abstract: FAIL
# expect: has no pin shape
# expect: is no strap
# expect: no obstruction on M3

set source [open $::env(CASE_LEF)]
set lines [split [read $source] \n]
close $source

set pin ""
set block ""
set layer ""
set cut 0
set dropped 0
set spoiled {}
foreach line $lines {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set block pin
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set block obs
  }
  regexp {^\s*LAYER (\S+)} $line -> layer
  set rect [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]
  if {$block eq "pin" && $pin eq "VSS" && $rect && !$cut} {
    set line [format "%s%s %s %s %.3f%s" $head $x1 $y1 $x2 [expr {$y2 - 2.0}] $tail]
    set cut 1
  }
  if {$block eq "obs" && $layer eq "M3"} {
    set dropped 1
    continue
  }
  lappend spoiled $line
}
if {!$cut || !$dropped} {
  error "no VSS strap or no M3 obstruction in $::env(CASE_LEF)"
}

set out [open $::env(CASE_OUT) w]
puts -nonewline $out [join $spoiled \n]
close $out
