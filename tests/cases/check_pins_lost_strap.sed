# The VSS pin loses its strap at the pin origin.
# expect: pins: FAIL, VSS shapes differ (51 then, 50 now), lost M9 -800 -75069 800 75069
/^ *- VSS + NET VSS/,/;$/{/+ LAYER M9 ( -800 -75069 ) ( 800 75069 )/d}
