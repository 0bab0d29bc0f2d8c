// Result ring station: pass-through, result FIFO and insertion into empty slots.
module aln_result_station (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        result_in_valid,
  input  logic [4:0]  result_in_engine,
  input  logic [63:0] result_in_data,
  output logic        result_out_valid,
  output logic [4:0]  result_out_engine,
  output logic [63:0] result_out_data,
  input  logic        word_valid,
  input  logic [4:0]  word_engine,
  input  logic [63:0] word_data,
  output logic        word_ready,
  input  logic        config_unlocked,
  input  logic [4:0]  config_engine_id
);

  // status word, reason 3 (reset), tag 0, positions and score 0, last
  localparam logic [63:0] RESET_WORD = 64'h8018_0000_0100_0000;

  logic        in_valid;
  logic [4:0]  in_engine;
  logic [63:0] in_data;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    in_valid <= result_in_valid;
    in_engine <= result_in_engine;
    in_data <= result_in_data;
  end

  // RESULT FIFO
  logic        reset_word_pending;
  logic        push_reset_word;
  logic        push;
  logic [68:0] push_data;
  logic        insert;
  logic [68:0] head_data;
  logic        empty;
  logic        full;

  // The reset word waits until arm requests count again, and so also for ENGINE_ID.
  assign push_reset_word = reset_n & reset_word_pending & config_unlocked;
  assign word_ready = reset_n & ~reset_word_pending & ~full;
  assign push = push_reset_word | (word_valid & word_ready);
  assign push_data = push_reset_word ? {config_engine_id, RESET_WORD} : {word_engine, word_data};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_word_pending <= 1'b1;
    end else if (push_reset_word) begin
      reset_word_pending <= 1'b0;
    end
  end

  aln_result_fifo #(
    .WIDTH(69),
    .DEPTH_BITS(4)
  ) fifo (
    .clk(clk),
    .reset_n(reset_n),
    .push(push),
    .push_data(push_data),
    .pop(insert),
    .head_data(head_data),
    .empty(empty),
    .full(full)
  );

  // OUTPUT REGISTERS
  assign insert = reset_n & ~in_valid & ~empty;

  always_ff @(posedge clk) begin
    result_out_valid <= in_valid | insert;
    result_out_engine <= insert ? head_data[68:64] : in_engine;
    result_out_data <= insert ? head_data[63:0] : in_data;
  end

endmodule
