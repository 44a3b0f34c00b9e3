# Release 1.2 is release 1.1's function laid out again for power. Its functional power at the
# workload must come at least 10% below release 1.1's 69.8 mW, with 5% of the period kept as setup
# margin and the hold margin of the releases before it.
kind = "block"
kit = "ihp-sg13g2"

[[goal]]
figure = "power_mw"
max = 62.8

[[goal]]
figure = "setup_slack_ns"
min = 0.42

[[goal]]
figure = "hold_slack_ns"
min = 0.10
