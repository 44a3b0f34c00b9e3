`timescale 1ns / 1ps

module tbc_macro_fault_tb;

  tbc_tb bench ();

  bind RM_IHPSG13_2P_512x32_c2_bm_bist tbc_macro_fault u_fault (.clk(A_CLK));

endmodule

// Bit 17 of word 300 of macro 7 is stuck at 1 while bist_mode is high. The bit is set again at every
// falling clock edge, after the macro's own writes at the rising edge, so that every read of the word
// returns it. The macro is found by its instance path, which is the same in the RTL and in a flat
// netlist. Run with +fault_macro=7.
module tbc_macro_fault (
  input logic clk
);

  localparam string MACRO = "g_pair[3].g_macro[1]";

  bit planted = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + MACRO.len() <= path.len(); i++)
      if (path.substr(i, i + MACRO.len() - 1) == MACRO)
        planted = 1'b1;
    if (planted)
      $display("fault planted in %s", path);
  end

  always @(negedge clk)
    if (planted && tbc_macro_fault_tb.bench.bist_mode)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[300][17] = 1'b1;

endmodule
