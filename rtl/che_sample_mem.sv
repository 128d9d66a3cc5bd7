// Rouen-CHE sample memory

module che_sample_mem #(
  parameter int NSTALL = 6
) (
  input  logic              clk,
  input  logic              clk_engine,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic              wr_req,
  input  logic              wr_bank,
  input  logic [8:0]        wr_addr,
  input  logic [63:0]       wr_data,
  input  logic              rd_en,
  input  logic              rd_bank,
  input  logic [8:0]        rd_addr,
  input  logic              rd_en_next,
  input  logic              rd_bank_next,
  output logic [NSTALL-1:0] stall,
  output logic [63:0]       dout0,
  output logic [63:0]       dout1
);

  logic              port_clk;
  logic              dout_clk;
  logic              port_valid_q;
  logic              port_bank_q;
  logic [8:0]        port_addr_q;
  logic [63:0]       port_data_q;
  logic [NSTALL-1:0] stall_q;
  logic              conflict;
  logic [1:0]        write;
  logic [1:0]        read;
  logic [1:0]        enable;
  logic [8:0]        addr [2];
  logic [63:0]       dout [2];
  logic [63:0]       dout_q [2];

  // Register the write port
  che_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (wr_req),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= wr_req;
    end
  end

  always_ff @(posedge port_clk) begin
    port_bank_q <= wr_bank;
    port_addr_q <= wr_addr;
    port_data_q <= wr_data;
  end

  // Stall when the write will meet the read that R0 presents in the next cycle.
  assign conflict = wr_req & rd_en_next & (rd_bank_next == wr_bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_q <= '0;
    end else begin
      stall_q <= {NSTALL{conflict}};
    end
  end

  assign stall = stall_q;

  // Give the write the port first
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign write[bank] = port_valid_q & (port_bank_q == 1'(bank));
    assign read[bank] = rd_en & (rd_bank == 1'(bank)) & ~write[bank];
    assign enable[bank] = (write[bank] | read[bank]) & ~scan_mode;
    assign addr[bank] = write[bank] ? port_addr_q : rd_addr;
  end

  che_sram_512x64 u_smp_bank0 (
    .clk  (clk),
    .men  (enable[0]),
    .wen  (write[0]),
    .ren  (read[0]),
    .addr (addr[0]),
    .din  (port_data_q),
    .dout (dout[0])
  );

  che_sram_512x64 u_smp_bank1 (
    .clk  (clk),
    .men  (enable[1]),
    .wen  (write[1]),
    .ren  (read[1]),
    .addr (addr[1]),
    .din  (port_data_q),
    .dout (dout[1])
  );

  // The data-out registers hold while stalled, because the bank reads nothing then.
  che_clock_gate u_dout_gate (
    .clk         (clk_engine),
    .enable      (~stall_q[NSTALL-1]),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_q[0] <= dout[0];
    dout_q[1] <= dout[1];
  end

  assign dout0 = dout_q[0];
  assign dout1 = dout_q[1];

endmodule
