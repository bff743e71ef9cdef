// Gated clock edge check

`timescale 1ns/1ps

package rxe_engine_gate_tally;
  int gates = 0;
endpackage

// Bind the check to the gate cell rather than to rxe_clock_gate, because the
// mutant check simulates a flattened copy of the RTL that keeps the cells but
// drops the wrapper. Judge the time of a rise only at the next falling edge of
// clk, since the simulator may run the two events of a rising edge in either
// order.
module rxe_engine_gate_check (
  input logic gated_clk
);

  realtime clock_rise = 0.0;
  realtime gated_rise = 0.0;
  bit      risen = 1'b0;
  longint  rises = 0;

  initial
    rxe_engine_gate_tally::gates++;

  always @(posedge rxe_engine_tb.clk)
    clock_rise = $realtime;

  // Check that clk is high at each rise
  always @(posedge gated_clk) begin
    if (rises++ == 0)
      $display("%m: checking the rises of the gated clock");
    if (rxe_engine_tb.clk !== 1'b1)
      $error("%m: gated clock rose at %0.3f ns while clk was low", $realtime);
    gated_rise = $realtime;
    risen = 1'b1;
  end

  // Check the time of the rise at the next falling edge
  always @(negedge rxe_engine_tb.clk) begin
    if (risen && gated_rise != clock_rise)
      $error("%m: gated clock rose at %0.3f ns, after the rising edge of clk at %0.3f ns",
             gated_rise, clock_rise);
    risen = 1'b0;
  end

  // Fail a gate that never opened
  final
    if (rises == 0)
      $error("%m: the gated clock never rose");

endmodule

// Fail a run in which the check was bound to no gate
module rxe_engine_gate_count;
  final
    if (rxe_engine_gate_tally::gates == 0)
      $error("no clock gate cell was found to check");
endmodule

bind ICGx1_ASAP7_75t_L rxe_engine_gate_check u_gate_check (.gated_clk(GCLK));
bind rxe_engine rxe_engine_gate_count u_gate_count ();
