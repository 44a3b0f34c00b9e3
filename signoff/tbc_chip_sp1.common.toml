# build folder of the layout; -D build=FOLDER judges another
[vars]
build = "build"

# the pad ring: I/O cells, corners and fillers, and a bond pad on every pad. The pads are timed with the
# kit's pad library of each corner's core supply alone (1.08, 1.2 and 1.32 V, with 3.0, 3.3 and 3.6 V at
# the pads); the libraries for a 1.35, 1.5 or 1.65 V core define the same cells and are not read.
[[macro]]
name = "sg13g2_io"
[macro.lib]
slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "bondpad_70x70"
lib = { slow = "tests/models/bondpad_70x70.lib", typical = "tests/models/bondpad_70x70.lib", fast = "tests/models/bondpad_70x70.lib" }
model = ["tests/models/bondpad_70x70.v"]


# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release-2.1/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/release-2.1/capture.sdc"]

# the scan clock generator runs on test_clk in every mode
[[timing.clock]]
name = ["test_clk"]
modes = ["func", "bist"]
period_ns = 10.0

# bist status, one clk period to the pin
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]

# ring and status pins in test modes, which are no scan pins: the constraints give the ring inputs 8 ns
# and the outputs, whose 4 mA pads take 7.05 to 7.27 ns at the slow corner, 6 ns from the test_clk pin.
# Counted from group 3's clock at its mux, as the sign-off counts, up to 2.1 ns later, the inputs keep 5.5 ns.
[[timing.port]]
name = ["ring_*", "bist_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 6.0]

# board
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 7000

[[timing.port]]
name = ["yc_clk"]
load_ff = 15000

# The board's 7 pF data and 15 pF clock loads lie above the output pads' Liberty limits (0.66 pF for
# the 4 mA pads, 2.1 pF for the 16 mA pads) and inside their tables (10 and 15 pF).
[[timing.macro_pin]]
name = ["u_pad_yc_clk/pad", "u_pad_yc_valid/pad", "g_pad_yc_chan*.u_pad/pad", "g_pad_yc_y*.u_pad/pad",
        "g_pad_yc_c*.u_pad/pad", "u_pad_ring_dout/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "board loads of the specification, driven by the output pads within their characterized tables"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, chain wiring and lockup latches are added by the layout scripts; with test_mode low the scan-out muxes of the RTL pass the functional outputs"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers; the tester moves rst_n only while the scan clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["ref_hsync", "ref_vsync"]
reason = "reference syncs from the house timing, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.write_gray*", "u_core.u_adc_capture.read_gray*", "u_core.u_adc_capture.reader_ready*"]
reason = "input FIFO Gray pointers and the read side's release"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.overflow_toggle*", "u_core.u_adc_capture.sel_error_toggle*"]
reason = "dropped-word events cross as toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.entry*"]
reason = "input FIFO entries, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_ring.config_ring[1]*", "u_core.u_register_ring.config_ring[2]*",
        "u_core.u_register_ring.input_reset*"]
to = ["u_core.u_test_control.u_*_request.meta"]
reason = "the ring's capture, core and input-chain reset requests, each taken through a two-stage synchronizer in the domain it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_ring.update_toggle*"]
reason = "ring update strobe, crossing as a toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_ring.config_ring*"]
reason = "configuration word, held in the ring domain while its update toggle is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_ring.sticky*", "u_core.u_register_ring.locked*", "u_core.u_register_ring.reading*",
        "u_core.u_register_ring.field*", "u_core.u_register_ring.bist_result*"]
reason = "status bits, each synchronized alone into the ring domain and captured by the next update"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at every group or domain change along a chain"
