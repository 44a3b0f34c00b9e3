# Release 2.0 is the single-port derivative: release 1.1's function, pin for pin, with twelve single-port
# 512x32 line memories in place of the two-port ones, on a die at least 23% smaller than the 8.506 mm2 of
# releases 1.0 to 1.2. It draws no more than release 1.2 at the workload and keeps release 1.2's setup
# and hold margins at sign-off.
kind = "block"
kit = "ihp-sg13g2"

[[goal]]
figure = "die_area_um2"
max = 6500000

[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "setup_slack_ns"
min = 0.42

[[goal]]
figure = "hold_slack_ns"
min = 0.10
