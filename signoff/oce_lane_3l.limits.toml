# Helmond-OCE three-lane derivative, lane partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[power]
macro_mw.fakeram7_256x32 = 2.5
macro_mw.fakeregfile_128x64 = 4.0
