// Rouen-CHE register crossing

module che_reg_cdc (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        acc_en,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic        reg_up;
  logic        request;
  logic        reg_ack_q;
  logic        accept;
  logic        complete;
  logic        core_up_seen;
  logic        core_ack_seen;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] rdata_q;

  logic        core_up;
  logic        core_ack;
  logic        request_seen;
  logic        reg_up_seen;
  logic [31:0] core_rdata;

  // Synchronize each side's state into the other
  che_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  che_sync u_reg_up_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (reg_up),
    .q     (reg_up_seen)
  );

  che_sync u_core_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_ack),
    .q     (core_ack_seen)
  );

  che_sync u_core_up_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_up),
    .q     (core_up_seen)
  );

  // Take a request only when idle and the core has ended the last one
  assign accept = reg_req && !request && !reg_ack_q && core_up_seen && !core_ack_seen;

  // Finish only while the core is seen out of reset
  assign complete = request && core_ack_seen && core_up_seen;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_up <= 1'b0;
      request <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      reg_up <= 1'b1;
      if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      reg_ack_q <= reg_req && (complete || reg_ack_q);
    end
  end

  // Hold the request and the read data without reset
  // A reset of either side must never leave a transfer half written, so these hold their value through it.
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
    if (complete) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = rdata_q;

  // Carry out one access per request on the core side
  assign acc_en = request_seen && reg_up_seen && !core_ack;
  assign acc_write = hold_write;
  assign acc_addr = hold_addr;
  assign acc_wdata = hold_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_up <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (acc_en) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (acc_en) begin
      core_rdata <= acc_rdata;
    end
  end

endmodule
