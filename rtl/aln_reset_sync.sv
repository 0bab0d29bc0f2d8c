// Reset synchronizer: asynchronous assertion into the first stages, release after two clock edges.
module aln_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;
  logic domain_reset_n;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // ASSERTION STAGE
  // The domain's registers reset synchronously, so a reset that fell between edges could reach some of them before an
  // edge and others after it, and tear a multi-bit decision such as a ring slot. This stage has no clear, so the
  // domain's reset asserts and releases at a clock edge, and only this register samples the pin's assertion.
  if (SYNC_ASSERT) begin : assertion
    logic third_stage;

    always_ff @(posedge clk) begin
      third_stage <= second_stage;
    end

    assign domain_reset_n = third_stage;
  end else begin : no_assertion
    assign domain_reset_n = second_stage;
  end

  // Scan controls the reset directly from the pin.
  assign reset_n = test_mode ? async_reset_n : domain_reset_n;

endmodule
