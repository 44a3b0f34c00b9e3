kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.474

[[timing.clock]]
name = ["yc_clk"]
modes = ["func", "bist"]
period_ns = 16.948

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 18.518

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["yc_*"]
modes = ["func", "bist"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["adc_*", "yc_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_yc_mpairs_per_s"
min = 54.0

[[goal]]
figure = "bench_max_read_to_pin_cycles"
max = 12

[[goal]]
figure = "read_to_pin_spread_cycles"
value = "bench_max_read_to_pin_cycles - bench_min_read_to_pin_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 8506000
