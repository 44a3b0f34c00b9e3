# Release 2.1 is release 2.0 with its scan pins timed at the pins: the same function, pads, bond pad
# positions and die, drawing no more than release 2.0 at the workload within the spread of its layouts,
# with the setup and hold margins of the releases before it.
kind = "block"
kit = "ihp-sg13g2"

[[goal]]
figure = "die_area_um2"
max = 6300000

[[goal]]
figure = "power_mw"
max = 53.5

[[goal]]
figure = "setup_slack_ns"
min = 0.42

[[goal]]
figure = "hold_slack_ns"
min = 0.10
