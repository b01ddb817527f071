# nettle_l2: the specification's limits for the cluster top
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of 2.4% at peak power (3.0% at 1.25x peak, slice 0.4%)

[routing]
top_layer = "M7"                   # the top routes signals on M1-M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz core clock
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0                   # APB3 at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# crossbar request port, west edge (ready faces the same crossbar's capture)
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# crossbar response port, east edge (ready faces the same crossbar's launch)
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

# coherent link port, north edge
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# APB3, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port during scan shift, south-edge scan pins included
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# any other functional port takes the tightest interface budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# read hit on an owned or shared sector, west pin to first beat at the east pin
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# one sector read every two cycles in each slice
[[goal]]
figure = "bench_read_interval_cycles"
max = 2.0

# one sector write every two cycles in each slice
[[goal]]
figure = "bench_write_interval_cycles"
max = 2.0

# one far atomic every two cycles to distinct sectors in each slice
[[goal]]
figure = "bench_atomic_interval_cycles"
max = 2.0
