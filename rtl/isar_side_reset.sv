// Reset of one side of the link crossing. This domain's reset pin asserts it
// at once. The other domain's pin reaches it through a two-flop synchronizer,
// so that it takes effect at the second or third edge of this clock after
// that pin falls, and every register of this clock sees it at an edge of its
// own. It is released at the second edge after both pins are high as seen
// here.
module isar_side_reset (
  input  logic clk,
  input  logic own_rst_n,     // reset pin of this clock's domain
  input  logic other_rst_n,   // reset pin of the other domain, asynchronous here
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;   // may go metastable, feeds only stage2
  logic stage2;

  // After "Sequential Logic Timing, CDC and Reset", sections "Metastability
  // and Synchronizers" and "Reset De-assertion Also Requires Timing"
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= other_rst_n;
      stage2 <= stage1;
    end
  end

  // Scan bypass: both raw pins
  assign rst_out_n = test_mode ? (own_rst_n & other_rst_n) : stage2;

endmodule
