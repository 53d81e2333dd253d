// Credit sender for one target's configuration link.
module isar_cfg_sender
  import isar_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        send_valid,
  input  logic        send_start,
  input  logic [11:0] send_addr,
  input  logic [31:0] send_data,
  output logic        has_credit,

  output logic        cfg_valid,
  output logic        cfg_start,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data,
  input  logic        cfg_credit
);

  localparam int CREDIT_BITS = $clog2(CFG_CREDITS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDITS_AT_RESET = CREDIT_BITS'(CFG_CREDITS);

  logic                   credit_return;   // port register of cfg_credit
  logic [CREDIT_BITS-1:0] credits;

  assign has_credit = credits != '0;

  // Credit count
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDITS_AT_RESET;
    end else begin
      credit_return <= cfg_credit;
      credits <= credits - CREDIT_BITS'(send_valid) + CREDIT_BITS'(credit_return);
    end
  end

  // Link word
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_start <= 1'b0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= send_valid;
      cfg_start <= send_valid & send_start;
      if (send_valid) begin
        cfg_addr <= send_addr;
        cfg_data <= send_data;
      end
    end
  end

endmodule
