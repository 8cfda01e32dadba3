// ===========================================================================
// enable_activity.sv : share of clock cycles in which each clock gate opens
// ===========================================================================

// Compiled with the RTL and the testbench, top pfl_linker_tb, unchanged. It
// binds a counter into every pfl_clock_gate, which counts the cycles of the
// gate's clock during the traffic (pin cycles 0 to stim_lines - 1) and those
// with the enable high, sampled at the falling edge. At the end of the run
// each prints one line:
//
//   ENABLE <instance> <cycles> <enabled cycles> <fraction>

module pfl_enable_count (
  input logic clk,
  input logic enable
);

  int cycles  = 0;
  int enabled = 0;

  always @(negedge clk) begin
    if (pfl_linker_tb.pin_cycle >= 0 && pfl_linker_tb.pin_cycle < pfl_linker_tb.stim_lines) begin
      cycles++;
      if (enable === 1'b1) begin
        enabled++;
      end
    end
  end

  final begin
    $display("ENABLE %m %0d %0d %.4f", cycles, enabled,
             cycles > 0 ? real'(enabled) / real'(cycles) : 0.0);
  end

endmodule

bind pfl_clock_gate pfl_enable_count u_enable_count (
  .clk    (clk),
  .enable (enable)
);
