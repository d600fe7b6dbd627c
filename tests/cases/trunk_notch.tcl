# ---------------------------------------------------------------------------
# trunk_notch.tcl   The ECO's Metal2 notch finder on good and bad wires
# ---------------------------------------------------------------------------
# Run: openroad -no_init -no_splash -exit tests/cases/trunk_notch.tcl
# Rectangles (dbu, 1000 a um) of the Metal2 wires of two clock-gate output
# nets as the router left them: a taper jog of 0.055 um beside a
# double-width segment (third-round probe on b0c1672), and a taper that
# turns into a double-width segment (pass at 5dff0ff). Sign-off's routing
# check found a Metal2 spacing violation at each. The good wire is the first
# one without its jog. Spacing is Metal2's 0.21 um.
source [file join [file dirname [info script]] .. .. flow trunk_wires.tcl]

set jog {
  {689560 302620 689960 304280}
  {689560 302200 689960 303020}
  {689660 301880 689860 302500}
  {689660 301880 689915 302080}
  {689715 301460 689915 302080}
  {689660 301460 689915 301660}
  {689660 300620 689860 301660}
}
set turn {
  {894040 404260 894440 405500}
  {894040 403000 894440 404660}
  {893660 403100 894340 403300}
  {893660 402260 893860 403300}
}
set straight {
  {689560 302620 689960 304280}
  {689560 302200 689960 303020}
  {689660 300620 689860 302500}
}

set failures 0
foreach {name rects expected} [list jog $jog {{689660 302080 689915 302200} {689715 302080 689915 302200}} \
                                    turn $turn {{893860 403000 894040 403300}} \
                                    straight $straight {}] {
  set found [notches $rects 210]
  if {$found ne $expected} {
    puts "FAIL $name: found {$found}, expected {$expected}"
    incr failures
  } else {
    puts "ok $name: {$found}"
  }
}
if {$failures} {
  puts "TRUNK NOTCH FAIL"
  exit 1
}
puts "TRUNK NOTCH PASS"
