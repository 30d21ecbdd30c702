# A row's message count bit switches at its own clock edge, with no delay
# from its clock pin, and the scan input that it drives on the same clock leaf
# sees the change inside its hold window.
corner ff
sdf top
instance u_ingress.row_message[1]$_DFFE_PP_
iopath CLK QN
delay 0
limit 1
expect VIOLATION hold at u_drain.read_count
