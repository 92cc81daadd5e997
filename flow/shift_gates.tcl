# Shift mode with the clock gates' scan enable free
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# the registers behind the gates would be untimed in shift, where sign-off
# times them. The case on scan_en moves from the port to the scan flops' SE
# pins, and the gates' SE is left free.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
