// Rouen-CHE port monitor

module che_port_monitor
  import che_tb_pkg::*;
(
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        slot_strobe,
  input logic [10:0] jd_addr,
  input logic        jd_valid,
  input logic        jd_matrix_done,
  input logic        jd_ready,
  input logic [63:0] jd_rdata,
  input logic        jd_rvalid,
  input logic        jd_matrix_ready,
  input logic [15:0] tc_value,
  input logic        tc_valid,
  input logic        clk_reg,
  input logic        rst_reg_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  // Reads in flight
  typedef struct packed {
    logic [31:0] due;
    logic [10:0] address;
    logic [63:0] expected;
    logic        check;
  } read_t;

  read_t pending [$];

  // Core samples of the previous edges
  logic core_reset_q = 1'b0;
  logic core_reset_qq = 1'b0;
  logic strobe_q = 1'b0;
  logic strobe_qq = 1'b0;
  logic done_q = 1'b0;
  logic ready_q = 1'b0;
  logic tc_valid_q = 1'b0;
  logic [63:0] rdata_q = '0;
  logic [15:0] tc_value_q = '0;

  // Register-port samples of the previous edge
  logic reg_reset_q = 1'b0;
  logic req_q = 1'b0;
  logic write_q = 1'b0;
  logic ack_q = 1'b0;
  logic [31:0] reg_rdata_q = '0;

  // Core port rules
  always @(posedge clk_core) begin
    read_t head;
    read_t entry;
    logic in_reset;

    core_edge++;
    in_reset = !rst_core_n;

    if (!monitor_armed) begin
      pending.delete();
    end else if (in_reset) begin
      // Drop the reads in flight and check the outputs low
      reads_dropped += pending.size();
      pending.delete();
      if (core_reset_q) begin
        if (jd_ready || jd_matrix_ready || jd_rvalid || tc_valid)
          fail("a JD or timing output is high during rst_core_n");
        if (tc_value != '0) fail($sformatf("tc_value is 0x%04h during rst_core_n", tc_value));
      end
    end else begin

      // Check read data against the due read
      if (pending.size() > 0 && int'(pending[0].due) == core_edge) begin
        head = pending.pop_front();
        if (!jd_rvalid) begin
          fail($sformatf("read of 0x%03h accepted at edge %0d gave no jd_rvalid at its fourth edge",
                         head.address, int'(head.due) - 4));
        end else begin
          reads_returned++;
          if (head.check) begin
            reads_checked++;
            if (jd_rdata != head.expected)
              fail($sformatf("set %0d address 0x%03h read 0x%016h, model 0x%016h",
                             expect_set, head.address, jd_rdata, head.expected));
          end
        end
      end else if (jd_rvalid) begin
        fail("jd_rvalid without a read due at this edge (latency is not four)");
      end

      if (!jd_rvalid && !core_reset_q && !core_reset_qq && jd_rdata != rdata_q)
        fail("jd_rdata changed without jd_rvalid");

      // Accept a read
      if (jd_valid && jd_ready) begin
        entry.due = 32'(core_edge + 4);
        entry.address = jd_addr;
        entry.check = (expect_set >= 0) && jd_defined(int'(jd_addr), case_codes);
        entry.expected = (expect_set >= 0) ? jd_expected(expect_set, int'(jd_addr)) : '0;
        pending.push_back(entry);
        reads_accepted++;
      end

      // Check the matrix handshake
      if (jd_ready != jd_matrix_ready) fail("jd_ready differs from jd_matrix_ready");
      if (!core_reset_q && jd_matrix_ready && !ready_q) begin
        presents++;
        last_present_edge = core_edge - 1;
        if (!strobe_qq) fail("jd_matrix_ready rose other than one cycle after the registered strobe");
      end
      if (!core_reset_q && ready_q && done_q) begin
        last_retire_edge = core_edge - 1;
        if (jd_matrix_ready) fail("jd_matrix_ready did not fall at the edge that sampled jd_matrix_done");
      end
      if (!core_reset_q && ready_q && !jd_matrix_ready && !done_q && !drx_entry_allowed)
        fail("jd_matrix_ready fell without jd_matrix_done or DRX entry");

      // Check the timing correction
      if (tc_valid) begin
        if (tc_valid_q) fail("tc_valid is longer than one cycle");
        tc_pulses++;
        if (tc_next < tc_end) begin
          if (tc_value != expect_tc[tc_next])
            fail($sformatf("tracking run %0d gave tc_value 0x%04h, expected 0x%04h",
                           tc_next, tc_value, expect_tc[tc_next]));
          else
            note($sformatf("tracking run %0d: tc_value 0x%04h matches", tc_next, tc_value));
        end else if (tc_spare > 0) begin
          tc_spare--;
          note($sformatf("tracking run %0d: tc_value 0x%04h, not in the case", tc_next, tc_value));
        end else begin
          fail($sformatf("unexpected tc_valid with tc_value 0x%04h", tc_value));
        end
        tc_next++;
      end else if (!core_reset_q && tc_value != tc_value_q) begin
        fail("tc_value changed without tc_valid");
      end
    end

    core_reset_qq = core_reset_q;
    core_reset_q = in_reset || !monitor_armed;
    strobe_qq = strobe_q;
    strobe_q = slot_strobe;
    done_q = jd_matrix_done;
    ready_q = jd_matrix_ready;
    tc_valid_q = tc_valid;
    rdata_q = jd_rdata;
    tc_value_q = tc_value;
  end

  // Register port rules
  always @(posedge clk_reg) begin
    reg_edge++;
    if (monitor_armed) begin
      if (!rst_reg_n) begin
        if (reg_reset_q && reg_ack) fail("reg_ack is high during rst_reg_n");
      end else begin
        if (reg_ack && !req_q) fail("reg_ack is high after an edge that sampled reg_req low");
        if (reg_ack && ack_q && !write_q && reg_rdata != reg_rdata_q)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_reset_q = !rst_reg_n;
    req_q = reg_req;
    write_q = reg_write;
    ack_q = reg_ack;
    reg_rdata_q = reg_rdata;
  end

endmodule
