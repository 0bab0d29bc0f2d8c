// Result word formatting: CIGAR runs from the walker, status and maximum words from the band controller.
module aln_result_format (
  // Running job
  input  logic [7:0]  tag,
  input  logic [4:0]  engine_id,

  // CIGAR runs from the walker, one or two a word
  input  logic        run_valid,
  input  logic [1:0]  run_operation,
  input  logic [9:0]  run_length,
  input  logic        run_branch,
  input  logic [1:0]  second_operation,
  input  logic [9:0]  second_length,
  input  logic        second_branch,
  output logic        run_ready,

  // Status and maximum words from the band controller
  input  logic        status_valid,
  input  logic        status_maximum,
  input  logic [2:0]  status_reason,
  input  logic [12:0] status_query_position,
  input  logic [12:0] status_reference_position,
  input  logic [23:0] status_score,
  output logic        status_ready,

  // Result station
  output logic        word_valid,
  output logic [4:0]  word_engine,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  localparam logic [1:0] KIND_CIGAR = 2'b01;
  localparam logic [1:0] KIND_STATUS = 2'b10;
  localparam logic [1:0] KIND_MAXIMUM = 2'b11;
  localparam logic [2:0] REASON_CUT = 3'd0;

  // WORD SELECT
  // The walker's runs and the controller's words never overlap, because the status word waits for the walk to end.
  logic [63:0] cigar_word;
  logic [63:0] status_word;
  logic [63:0] maximum_word;
  logic        last_chunk;

  assign last_chunk = status_reason != REASON_CUT;
  assign cigar_word = {KIND_CIGAR, tag, run_operation, run_length, run_branch, second_operation, second_length, second_branch, 28'd0};
  assign status_word = {KIND_STATUS, tag, status_reason, status_query_position, status_reference_position, last_chunk, status_score};
  assign maximum_word = {KIND_MAXIMUM, tag, 3'd0, status_query_position, status_reference_position, 1'b0, status_score};

  always_comb begin
    if (run_valid) begin
      word_data = cigar_word;
    end else if (status_maximum) begin
      word_data = maximum_word;
    end else begin
      word_data = status_word;
    end
  end

  assign word_valid = run_valid | status_valid;
  assign word_engine = engine_id;
  assign run_ready = word_ready;
  assign status_ready = word_ready & ~run_valid;

endmodule
