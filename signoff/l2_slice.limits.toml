# l2_slice: the specification's limits for one slice partition
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.4                  # slice share of 2.4% at peak power (3.0% at 1.25x peak, top 2.0%)

[routing]
top_layer = "M6"                   # partitions route signals on M1-M6
top_supply_layer = "M6"            # M7 and above belong to the top

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 2.0, fakeregfile_64x64 = 1.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz core clock
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]
