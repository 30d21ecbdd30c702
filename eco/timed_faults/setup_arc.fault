# The ingress's message flag takes 1,990 ps from its clock pin to its output,
# past the clock period, so that its change reaches the scan input that it
# drives on the same clock leaf 10 ps before the edge after next.
corner ss
sdf top
instance u_ingress.message_valid$_SDFF_PP0_
iopath CLK QN
delay 1990
limit 1
expect VIOLATION setup at u_control.reset
