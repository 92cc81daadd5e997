# Turns a good log of the routed mode-switch run into a bad one. That run is
# shorter than the RTL run, so the edits come earlier: the 10,000th falling
# edge of clk_core comes 300 ps early, which leaves a high phase under
# 555.5 ps on either source, and the 2,000th retire line is sent twice.
$1 == "MS" && $2 == "clock" && $4 == "0" && ++falls == 10000 { $3 = $3 - 300000 }
{ print }
$1 == "MS" && $2 == "retire" && ++retires == 2000 { print }
