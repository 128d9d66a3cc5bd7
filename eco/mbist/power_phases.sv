// Rouen-CHE power phases with the memory test

module power_phases;
  timeunit 1ps;
  timeprecision 1ps;

  // Sequencer and memory-test registers of the 1.1 netlist
  // The busy register's output net lost its name in the ECO, so the flop's Q pin is read instead.
  wire clk_core = rouen_che_tb.clk_core;
  wire [2:0] state = {rouen_che_tb.dut.\u_sequencer.state_q[2] , rouen_che_tb.dut.\u_sequencer.state_q[1] ,
                      rouen_che_tb.dut.\u_sequencer.state_q[0] };
  wire [2:0] step = {rouen_che_tb.dut.\u_sequencer.step[2] , rouen_che_tb.dut.\u_sequencer.step[1] ,
                     rouen_che_tb.dut.\u_sequencer.step[0] };
  wire busy = rouen_che_tb.dut.\u_mbist.busy$_DFFE_PN0P_ .Q;
  wire gate_enable = rouen_che_tb.dut.\u_engine_gate.u_cell .GATE;

  longint edges = 0;
  string phase = "";

  // Name the phase after the test's busy flag, the sequencer state and the engine step
  // The matrix wait takes one cycle before matrix preparation and counts with it. The test runs only in IDLE, so a
  // busy flag in any other state is reported as unknown.
  function automatic string phase_name(logic busy, logic [2:0] state, logic [2:0] step);
    if ($isunknown(busy) || $isunknown(state) || $isunknown(step)) return "unknown";
    if (busy) return state == 3'd0 ? "mbist" : "unknown";
    case (state)
      3'd0: return "idle";
      3'd1: return "drx_capture";
      3'd2: return "wake";
      3'd3:
        case (step)
          3'd0: return "warm_wait";
          3'd1: return "warm_correlation";
          3'd2: return "warm_tracking";
          3'd3, 3'd4: return "warm_matrix";
          default: return "unknown";
        endcase
      3'd4: return "live";
      default: return "unknown";
    endcase
  endfunction

  // Hold the engine gate on when asked
  // Only the gate cell's enable pin is forced, so the sequencer's own engine_on and the test's busy flag still
  // drive their other loads.
  initial begin
    if ($test$plusargs("power_gate_on")) begin
      force rouen_che_tb.dut.\u_engine_gate.u_cell .GATE = 1'b1;
      $display("POWER gate forced on at %0d", $time);
    end
  end

  // Count core edges
  always @(posedge clk_core) edges++;

  // Report each phase change
  // The registers change at a core edge, so the time printed is that edge's, and the count includes it.
  always @(busy or state or step) begin
    string name;
    name = phase_name(busy, state, step);
    if (name != phase) begin
      $display("POWER phase %s from %0d edge %0d", name, $time, edges);
      phase = name;
    end
  end

  // Report each change of the gate enable
  always @(gate_enable) $display("POWER gate %b at %0d edge %0d", gate_enable, $time, edges);

  final $display("POWER end %0d edge %0d", $time, edges);

endmodule
