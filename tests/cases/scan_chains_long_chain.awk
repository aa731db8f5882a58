# Bad chain definitions: chain 5 gets one flop more than the layout has, placed after its last
# flop, so its length is off by one and its output polarity flips.
$1 == "chain" && $2 == 5 { $5 = $5 + 1 }
$1 == "5" && $3 == "flop" { last_position = $2; last_inverted = $5 }
$1 != "5" && last_position && !added {
  print "5", last_position + 1, "flop", "clk", 1 - last_inverted, "SDFHx1_ASAP7_75t_L", "extra_flop"
  added = 1
}
{ print }
