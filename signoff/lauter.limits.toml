# Lauter-ULC sign-off limits, from the specification's targets

kind  = "block"
kit   = "asap7"
cells = 100000                      # planned size about 50,000 cells, ceiling at twice that

[limits]
ir_drop_pct = 2.0                   # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7, M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 3.0       # each SRAM taken at 3 mW for IR drop

[timing]
max_delay_ns = 0.8888               # reset inputs, bound to one core period

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.8888             # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["axil_clk"]
modes          = ["func"]
period_ns      = 1.7776             # 562.5 MHz, clk divided by two, synchronous
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Port budgets, functional mode

[[timing.port]]
name      = ["s_axis_smp_*"]        # sample input, west edge
modes     = ["func"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = ["m_axis_sum_*"]        # partial-sum output, east edge
modes     = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = ["s_axis_tap_*"]        # tap stream, north edge
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["s_axil_*"]            # AXI4-Lite on axil_clk, north edge
modes     = ["func"]
input_ns  = [0.0, 0.889]
output_ns = [0.0, 0.889]

[[timing.port]]
name       = ["scan_*"]             # scan ports where functional mode times them
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Port budgets, scan shift

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads, every mode

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the workload run of the testbench

[[goal]]
figure = "bench_subcarrier_cycles"  # mean cycles between accepted subcarriers in a symbol
max    = 12

[[goal]]
figure = "bench_symbol_cycles"      # cycles from one symbol's first accepted subcarrier to the next's
max    = 40178

[[goal]]
figure = "bench_latency_cycles"     # sample acceptance to partial-sum output, constant
max    = 24

# Outline, set at RTL freeze: 3:2, 191.16 x 127.44 um from 52% utilization, never grown

[[goal]]
figure = "die_area_um2"
max    = 24361.44
