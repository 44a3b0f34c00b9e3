# the two-port line memories of releases 1.0 to 1.2
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# A faulty macro cannot be made from the pins, so this bench plants a stuck bit in the kit's model of
# macro 7 and expects the BIST to report that macro. Reaching into the model keeps it out of the
# design's own bench.
[[extra_bench]]
top = "tbc_macro_fault_tb"
files = ["tb/tbc_tb.sv", "tb/tbc_macro_fault_tb.sv"]
plusargs = ["+test=bist +fault_macro=7"]
timescale = "1ns/1ps"
