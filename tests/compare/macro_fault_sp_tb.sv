`timescale 1ns / 1ps

module macro_fault_sp_tb;

  tbc_tb bench ();

  bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_fault_sp u_fault (
    .clk      (A_CLK),
    .bist_clk (A_BIST_CLK)
  );

endmodule

// Bit 17 of word 300 of macro 7 is stuck at 1 while bist_mode is high. The single-port model has one
// array (memory) behind one port, written at the rising edge of the functional or the BIST clock,
// so the bit is set again at every falling edge of either, and every later read of the word returns
// it. Macro 7 is channel 2, macro 1, and is found by its instance path, the same in the RTL and in a
// flat netlist; +fault_instance=TEXT names another path. Run with +fault_macro=7.
module macro_fault_sp (
  input logic clk,
  input logic bist_clk
);

  string instance_path = "g_pair[3].g_macro[1]";
  bit planted = 1'b0;

  initial begin
    string path;
    void'($value$plusargs("fault_instance=%s", instance_path));
    path = $sformatf("%m");
    for (int i = 0; i + instance_path.len() <= path.len(); i++)
      if (path.substr(i, i + instance_path.len() - 1) == instance_path)
        planted = 1'b1;
    if (planted)
      $display("fault planted in %s", path);
  end

  always @(negedge clk or negedge bist_clk)
    if (planted && macro_fault_sp_tb.bench.bist_mode)
      i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b1;

endmodule
