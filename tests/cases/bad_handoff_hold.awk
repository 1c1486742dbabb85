# atu_part model with every hold check against clk 10 ps lower, so that the
# model reads 10 ps more hold slack on the clk inputs than the layout has
/timing *\( *\) *\{/ { related = ""; kind = "" }
/related_pin *:/ { related = $0 }
/timing_type *:/ { kind = $0 }
related ~ /"clk"/ && kind ~ /hold_rising/ && /values *\(/ {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%.4f", substr(line, RSTART, RLENGTH) - 10)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
  lowered++
}
{ print }
END {
  if (!lowered) {
    print "bad_handoff_hold.awk: no hold check against clk" > "/dev/stderr"
    exit 1
  }
}
