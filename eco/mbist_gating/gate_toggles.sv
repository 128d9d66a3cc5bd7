// Rouen-CHE memory-test gate toggles

module gate_toggles;
  timeunit 1ps;
  timeprecision 1ps;

  // Gated clocks of the 1.2 netlist
  wire controller_clock = rouen_che_tb.dut.\u_mbist.u_test_gate.u_cell .GCLK;
  wire sample0_clock = rouen_che_tb.dut.\u_sample_mem.u_smp_collar0.u_test_gate.u_cell .GCLK;
  wire sample1_clock = rouen_che_tb.dut.\u_sample_mem.u_smp_collar1.u_test_gate.u_cell .GCLK;
  wire response0_clock = rouen_che_tb.dut.\u_ir_collar0.u_test_gate.u_cell .GCLK;
  wire response1_clock = rouen_che_tb.dut.\u_ir_collar1.u_test_gate.u_cell .GCLK;
  wire combined_clock = rouen_che_tb.dut.\u_jd_port.u_comb_collar.u_test_gate.u_cell .GCLK;
  wire correlation_clock = rouen_che_tb.dut.\u_jd_port.u_corr_collar.u_test_gate.u_cell .GCLK;

  // Core-side register write of the crossing
  // The netlist has no net for acc_en, so the strobe is formed again here from the crossing's registers, as the RTL
  // forms it, and never taken from the controller's own enable logic.
  wire request_seen = rouen_che_tb.dut.\u_reg_cdc.u_request_sync.stage2_q$_DFF_PP0_ .Q;
  wire reg_up_seen = rouen_che_tb.dut.\u_reg_cdc.u_reg_up_sync.stage2_q$_DFF_PP0_ .Q;
  wire core_ack = rouen_che_tb.dut.\u_reg_cdc.core_ack$_DFFE_PP0P_ .Q;
  wire hold_write = rouen_che_tb.dut.\u_reg_cdc.hold_write$_DFFE_PP_ .Q;
  wire write_access = request_seen && reg_up_seen && !core_ack && hold_write;

  // Name the watched units
  initial begin
    $display("GATE watch u_mbist");
    $display("GATE watch u_sample_mem.u_smp_collar0");
    $display("GATE watch u_sample_mem.u_smp_collar1");
    $display("GATE watch u_ir_collar0");
    $display("GATE watch u_ir_collar1");
    $display("GATE watch u_jd_port.u_comb_collar");
    $display("GATE watch u_jd_port.u_corr_collar");
  end

  // Log each rising edge of a gated clock
  // A change from 0 to x or z counts as an edge too, so that an unknown enable is never passed over.
  always @(posedge controller_clock)
    $display("GATE edge u_mbist %b at %0d", controller_clock, $time);
  always @(posedge sample0_clock)
    $display("GATE edge u_sample_mem.u_smp_collar0 %b at %0d", sample0_clock, $time);
  always @(posedge sample1_clock)
    $display("GATE edge u_sample_mem.u_smp_collar1 %b at %0d", sample1_clock, $time);
  always @(posedge response0_clock)
    $display("GATE edge u_ir_collar0 %b at %0d", response0_clock, $time);
  always @(posedge response1_clock)
    $display("GATE edge u_ir_collar1 %b at %0d", response1_clock, $time);
  always @(posedge combined_clock)
    $display("GATE edge u_jd_port.u_comb_collar %b at %0d", combined_clock, $time);
  always @(posedge correlation_clock)
    $display("GATE edge u_jd_port.u_corr_collar %b at %0d", correlation_clock, $time);

  // Log each change of the write strobe
  always @(write_access) $display("GATE write %b at %0d", write_access, $time);

  final $display("GATE end at %0d", $time);

endmodule
