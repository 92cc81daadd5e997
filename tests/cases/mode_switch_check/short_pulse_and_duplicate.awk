# Turns a good mode-switch log into a bad one. The 20,000th falling edge of
# clk_core comes 300 ps early, which leaves a high phase under 555.5 ps on
# either source, and the 5,000th retire line is sent twice.
$1 == "MS" && $2 == "clock" && $4 == "0" && ++falls == 20000 { $3 = $3 - 300000 }
{ print }
$1 == "MS" && $2 == "retire" && ++retires == 5000 { print }
