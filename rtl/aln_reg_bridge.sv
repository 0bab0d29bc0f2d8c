// Compute-clock side of the configuration and status crossings, with the intake arming state.
module aln_reg_bridge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        config_request,
  input  logic [48:0] config_data,
  output logic        config_acknowledge,
  output logic        status_request,
  output logic [73:0] status_data,
  input  logic        status_acknowledge,
  output logic        config_unlocked,
  output logic        config_enable,
  output logic        config_armed,
  output logic [4:0]  config_engine_id,
  output logic [4:0]  config_match,
  output logic [4:0]  config_mismatch,
  output logic [4:0]  config_ambiguous,
  output logic [4:0]  config_gap_open,
  output logic [4:0]  config_gap_extend,
  output logic [15:0] config_zdrop,
  input  logic        status_busy,
  input  logic [1:0]  status_jobs_held,
  input  logic [7:0]  status_overflow_count,
  input  logic [7:0]  status_descriptor_error_count,
  input  logic [31:0] status_jobs_done,
  input  logic [31:0] status_words_dropped
);

  // enable, ID, scoring and Z-drop defaults; arm request 0, epoch 0
  localparam logic [48:0] CONFIG_DEFAULT = {1'b0, 1'b0, 16'd400, 5'd2, 5'd4, 5'd1, 5'd4, 5'd2, 5'd0, 1'b0};

  // CONFIGURATION RECEIVER
  logic [48:0] config_word;
  logic        config_received;
  logic        config_valid;
  logic        arm_request;
  logic        epoch;

  aln_handshake_rx #(
    .WIDTH(49),
    .RESET_VALUE(CONFIG_DEFAULT)
  ) config_receiver (
    .clk(clk),
    .reset_n(reset_n),
    .request(config_request),
    .data_in(config_data),
    .acknowledge(config_acknowledge),
    .data_out(config_word),
    .received(config_received)
  );

  assign config_enable = config_word[0];
  assign config_engine_id = config_word[5:1];
  assign config_match = config_word[10:6];
  assign config_mismatch = config_word[15:11];
  assign config_ambiguous = config_word[20:16];
  assign config_gap_open = config_word[25:21];
  assign config_gap_extend = config_word[30:26];
  assign config_zdrop = config_word[46:31];
  assign arm_request = config_word[47];
  assign epoch = config_word[48];

  // ARMING
  // After a reset the epoch of the first transfer is recorded and arm requests are ignored until the epoch changes.
  // The register file changes it only after it has seen this reset in a status transfer, and cancels every arm
  // request written before, so an ARM written before or during the reset cannot arm the engine after it. The
  // reset word waits for the unlock, so an ARM written after it always counts.
  logic locked;
  logic recorded_epoch;
  logic epoch_changed;

  assign epoch_changed = config_valid & (epoch != recorded_epoch);
  assign config_unlocked = ~locked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_valid <= 1'b0;
      locked <= 1'b1;
      recorded_epoch <= 1'b0;
      config_armed <= 1'b0;
    end else if (config_received) begin
      config_valid <= 1'b1;
      if (!config_valid) begin
        recorded_epoch <= epoch;
      end
      if (epoch_changed) begin
        locked <= 1'b0;
      end
      if (arm_request && (!locked || epoch_changed)) begin
        config_armed <= 1'b1;
      end
    end
  end

  // STATUS EVENTS
  logic [7:0] overflow_previous;
  logic [7:0] error_previous;
  logic       overflow_seen;
  logic       error_seen;
  logic       reset_seen;
  logic       overflow_event;
  logic       error_event;
  logic       reset_event;
  logic       status_launch;

  // Count changes are kept until a transfer carries them, so no event is lost when a counter wraps.
  assign overflow_event = overflow_seen | (status_overflow_count != overflow_previous);
  assign error_event = error_seen | (status_descriptor_error_count != error_previous);
  assign reset_event = reset_seen & config_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_previous <= 8'd0;
      error_previous <= 8'd0;
      overflow_seen <= 1'b0;
      error_seen <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      overflow_previous <= status_overflow_count;
      error_previous <= status_descriptor_error_count;
      overflow_seen <= overflow_event & ~status_launch;
      error_seen <= error_event & ~status_launch;
      reset_seen <= reset_seen & ~(status_launch & config_valid);
    end
  end

  // STATUS SENDER
  logic [73:0] status_word;

  assign status_word = {status_words_dropped, status_jobs_done, recorded_epoch, config_valid, locked, reset_event,
                        config_armed, error_event, overflow_event, status_jobs_held, status_busy};

  // The hold-off of 63 cycles covers three configuration clock cycles, the receiver's reaction to a cut request.
  aln_handshake_tx #(
    .WIDTH(74),
    .HOLD_BITS(6)
  ) status_sender (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(status_word),
    .request(status_request),
    .data_out(status_data),
    .acknowledge(status_acknowledge),
    .launch(status_launch),
    .complete()
  );

endmodule
