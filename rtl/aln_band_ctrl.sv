// Band controller: job and chunk sequencing, band move, best cell, Z-drop and chunk end.
module aln_band_ctrl #(
  parameter int TILES = 12,
  parameter int PES_PER_TILE = 24
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // Waiting job from the feed station
  input  logic                  job_ready,
  input  logic                  job_bank,
  input  logic [7:0]            job_tag,
  input  logic [12:0]           job_query_length,
  input  logic [12:0]           job_reference_length,
  input  logic [23:0]           job_start_score,
  input  logic [4:0]            job_engine_id,
  input  logic [4:0]            job_match,
  input  logic [4:0]            job_mismatch,
  input  logic [4:0]            job_ambiguous,
  input  logic [4:0]            job_gap_open,
  input  logic [4:0]            job_gap_extend,
  input  logic [15:0]           job_zdrop,
  output logic                  job_start,
  output logic                  job_done,

  // Running job
  output logic                  running,
  output logic                  running_bank,
  output logic [7:0]            running_tag,
  output logic [4:0]            running_engine_id,
  output logic [12:0]           running_query_length,
  output logic [12:0]           running_reference_length,
  output logic [4:0]            score_match,
  output logic [4:0]            score_mismatch,
  output logic [4:0]            score_ambiguous,
  output logic [4:0]            score_gap_open,
  output logic [4:0]            score_gap_extend,
  output logic [31:0]           jobs_done,

  // Band controls, the same to every tile
  output logic                  band_enable,
  output logic [1:0]            band_mode,
  output logic                  band_move,
  output logic                  band_preload_first,
  output logic [23:0]           band_boundary_score,

  // Band ends: first PE of tile 0 and last PE of the last tile
  input  logic [23:0]           edge_first_score,
  input  logic                  edge_first_valid,
  input  logic [23:0]           edge_last_score,
  input  logic                  edge_last_valid,

  // Best cells of the tiles
  input  logic [TILES*24-1:0]   tile_best_score,
  input  logic [TILES*5-1:0]    tile_best_index,
  input  logic [TILES-1:0]      tile_best_valid,

  // Traceback writes, anti-diagonal d in bank d[0] at address d[8:1]
  output logic                  tb_write,
  output logic                  tb_bank,
  output logic [7:0]            tb_address,

  // Base streamer
  output logic                  stream_prepare,
  output logic [12:0]           stream_query_origin,
  output logic [12:0]           stream_reference_origin,
  input  logic                  stream_ready,
  output logic                  stream_start,
  output logic                  stream_enable,

  // Traceback walker
  output logic                  history_write,
  output logic [9:0]            history_diagonal,
  output logic                  history_down,
  output logic                  walk_start,
  output logic [9:0]            walk_diagonal,
  output logic [8:0]            walk_index,
  output logic                  walk_branch,
  output logic [9:0]            walk_branch_diagonal,
  output logic [8:0]            walk_branch_index,
  input  logic                  walk_done,
  output logic                  walker_enable,

  // Status and maximum words
  output logic                  status_valid,
  output logic                  status_maximum,
  output logic [2:0]            status_reason,
  output logic [12:0]           status_query_position,
  output logic [12:0]           status_reference_position,
  output logic [23:0]           status_score,
  input  logic                  status_ready
);

  localparam int WIDTH = TILES * PES_PER_TILE;
  localparam int CHUNK_DIAGONALS = 512;
  localparam int MOVE_LAG = 5;

  // Cycles from the band controls of anti-diagonal d to the tile's traceback word and best cell of d
  localparam int TB_LATENCY = 3;
  localparam int BEST_LATENCY = 5;

  // The reduction adds three stages, and the Z-drop test works in the cycle after
  localparam int ZDROP_STAGE = BEST_LATENCY + 3;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PRELOAD = 2'd1;
  localparam logic [1:0] MODE_SWEEP = 2'd2;
  localparam logic RIGHT = 1'b0;
  localparam logic DOWN = 1'b1;
  localparam logic [2:0] REASON_CUT = 3'd0;
  localparam logic [2:0] REASON_TARGET = 3'd1;
  localparam logic [2:0] REASON_ZDROP = 3'd2;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    WAIT_STREAM,
    SETUP,
    PRELOAD,
    SWEEP,
    DRAIN,
    CLOSE,
    WALK,
    STATUS,
    MAXIMUM
  } state_t;

  state_t state;
  state_t state_next;

  logic [8:0]  preload_count;
  logic [9:0]  diagonal;
  logic [9:0]  top;
  logic [9:0]  rights;
  logic        move_next;
  logic        zdrop_seen;
  logic        in_flight;
  logic [2:0]  reason;
  logic        walk_begin;
  logic        prepare_after_cut;

  // JOB REGISTERS
  logic [5:0]  gap_sum;
  logic [15:0] zdrop_limit;
  logic [12:0] query_origin;
  logic [12:0] reference_origin;
  logic [23:0] chunk_score;
  logic [12:0] query_span;
  logic [12:0] reference_span;
  logic [13:0] target_diagonal;
  logic [9:0]  last_diagonal;
  logic [23:0] end_score;
  logic [12:0] end_query;
  logic [12:0] end_reference;

  assign job_start = state == IDLE && job_ready;

  always_ff @(posedge clk) begin
    if (job_start) begin
      running_bank <= job_bank;
      running_tag <= job_tag;
      running_engine_id <= job_engine_id;
      running_query_length <= job_query_length;
      running_reference_length <= job_reference_length;
      score_match <= job_match;
      score_mismatch <= job_mismatch;
      score_ambiguous <= job_ambiguous;
      score_gap_open <= job_gap_open;
      score_gap_extend <= job_gap_extend;
      gap_sum <= {1'b0, job_gap_open} + {1'b0, job_gap_extend};
      zdrop_limit <= job_zdrop;
    end
  end

  // SEQUENCING
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (job_ready) begin
          state_next = PREPARE;
        end
      end
      PREPARE: begin
        state_next = WAIT_STREAM;
      end
      WAIT_STREAM: begin
        if (stream_ready) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = PRELOAD;
      end
      PRELOAD: begin
        if (preload_count == 9'(WIDTH - 1)) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (diagonal == last_diagonal || zdrop_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!in_flight) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        state_next = WALK;
      end
      WALK: begin
        if (walk_done) begin
          state_next = STATUS;
        end
      end
      STATUS: begin
        if (status_ready) begin
          if (reason == REASON_ZDROP) begin
            state_next = MAXIMUM;
          end else if (reason == REASON_CUT) begin
            state_next = WAIT_STREAM;
          end else begin
            state_next = IDLE;
          end
        end
      end
      MAXIMUM: begin
        if (status_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      preload_count <= 9'd0;
      walk_begin <= 1'b0;
      prepare_after_cut <= 1'b0;
    end else begin
      state <= state_next;
      if (state == PRELOAD) begin
        preload_count <= preload_count + 9'd1;
      end else begin
        preload_count <= 9'd0;
      end
      walk_begin <= state == CLOSE;
      prepare_after_cut <= walk_begin && reason == REASON_CUT;
    end
  end

  assign running = state != IDLE;
  assign stream_prepare = state == PREPARE || prepare_after_cut;
  assign stream_query_origin = query_origin;
  assign stream_reference_origin = reference_origin;
  assign stream_start = state == SETUP;
  assign stream_enable = state == PREPARE || state == WAIT_STREAM || state == SETUP || state == PRELOAD || state == SWEEP;
  assign walker_enable = state == SWEEP || state == DRAIN || state == CLOSE || state == WALK || state == STATUS;

  // CHUNK ORIGIN AND SPAN
  always_ff @(posedge clk) begin
    if (job_start) begin
      query_origin <= 13'd0;
      reference_origin <= 13'd0;
      chunk_score <= job_start_score;
    end else if (walk_begin && reason == REASON_CUT) begin
      query_origin <= end_query;
      reference_origin <= end_reference;
      chunk_score <= end_score;
    end
    if (state == PREPARE || prepare_after_cut) begin
      query_span <= running_query_length - query_origin;
      reference_span <= running_reference_length - reference_origin;
    end
    if (state == WAIT_STREAM) begin
      target_diagonal <= {1'b0, query_span} + {1'b0, reference_span};
    end
  end

  assign last_diagonal = target_diagonal >= 14'(CHUNK_DIAGONALS) ? 10'(CHUNK_DIAGONALS) : target_diagonal[9:0];

  // MOVE RULE
  // The move into anti-diagonal d+1 is formed while d is presented, from top(d), the right moves so far and
  // the tiles' edge registers, which hold anti-diagonal d-4 in this cycle. With the PE score register, the
  // edge register, the move register and the PEs' own move registers, this is the lag of five.
  logic        query_end;
  logic        reference_end;
  logic        lag_open;

  assign query_end = {3'd0, top} + 13'(WIDTH - 1) >= query_span;
  assign reference_end = {3'd0, rights} >= reference_span;
  assign lag_open = diagonal >= 10'(MOVE_LAG) && edge_first_valid && edge_last_valid;

  always_comb begin
    if (query_end) begin
      move_next = RIGHT;
    end else if (reference_end) begin
      move_next = DOWN;
    end else if (!lag_open) begin
      move_next = RIGHT;
    end else if ($signed(edge_first_score) > $signed(edge_last_score)) begin
      move_next = RIGHT;
    end else begin
      move_next = DOWN;
    end
  end

  // BAND CONTROLS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_enable <= 1'b0;
      band_mode <= MODE_IDLE;
      band_move <= RIGHT;
      band_preload_first <= 1'b0;
      diagonal <= 10'd0;
      top <= 10'd0;
      rights <= 10'd0;
    end else begin
      band_enable <= state_next == PRELOAD || state_next == SWEEP || state_next == DRAIN;
      band_preload_first <= state_next == PRELOAD && state != PRELOAD;
      if (state_next == SWEEP) begin
        band_mode <= MODE_SWEEP;
        band_move <= move_next;
        diagonal <= diagonal + 10'd1;
        top <= top + {9'd0, move_next};
        rights <= rights + {9'd0, ~move_next};
      end else begin
        band_move <= RIGHT;
        if (state_next == PRELOAD) begin
          band_mode <= MODE_PRELOAD;
        end else begin
          band_mode <= MODE_IDLE;
        end
        if (state == SETUP) begin
          diagonal <= 10'd0;
          top <= 10'd0;
          rights <= 10'd0;
        end
      end
    end
  end

  // The boundary score of anti-diagonal d is presented one cycle after its band controls
  always_ff @(posedge clk) begin
    if (band_mode == MODE_SWEEP) begin
      if (diagonal == 10'd1) begin
        band_boundary_score <= chunk_score - {18'd0, gap_sum};
      end else begin
        band_boundary_score <= band_boundary_score - {19'd0, score_gap_extend};
      end
    end else begin
      band_boundary_score <= chunk_score;
    end
  end

  assign history_write = band_mode == MODE_SWEEP;
  assign history_diagonal = diagonal;
  assign history_down = band_move;

  // ANTI-DIAGONAL PIPELINE
  // One valid bit and the move of each presented anti-diagonal, up to the Z-drop stage
  logic [ZDROP_STAGE:1] stage_valid;
  logic [ZDROP_STAGE:1] stage_move;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ZDROP_STAGE-1:1], band_mode == MODE_SWEEP};
    end
  end

  always_ff @(posedge clk) begin
    stage_move <= {stage_move[ZDROP_STAGE-1:1], band_move};
  end

  assign in_flight = |stage_valid[ZDROP_STAGE-1:1];

  // TRACEBACK WRITES
  // Anti-diagonal 512 takes bank 0 at address 0, which no other anti-diagonal of the chunk uses.
  logic [8:0] tb_diagonal;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      tb_diagonal <= 9'd0;
    end else if (stage_valid[TB_LATENCY-1]) begin
      tb_diagonal <= tb_diagonal + 9'd1;
    end
  end

  assign tb_write = stage_valid[TB_LATENCY];
  assign tb_bank = tb_diagonal[0];
  assign tb_address = tb_diagonal[8:1];

  // BEST CELL OF THE BAND
  logic [23:0] best_score;
  logic [8:0]  best_index;
  logic        best_valid;

  aln_best_reduce #(
    .TILES        (TILES),
    .PES_PER_TILE (PES_PER_TILE)
  ) best_reduce (
    .clk        (clk),
    .tile_score (tile_best_score),
    .tile_index (tile_best_index),
    .tile_valid (tile_best_valid),
    .best_score (best_score),
    .best_index (best_index),
    .best_valid (best_valid)
  );

  // Anti-diagonal and top of the cell in the Z-drop stage
  logic [9:0] zdrop_diagonal;
  logic [9:0] zdrop_top;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      zdrop_diagonal <= 10'd0;
      zdrop_top <= 10'd0;
    end else if (stage_valid[ZDROP_STAGE-1]) begin
      zdrop_diagonal <= zdrop_diagonal + 10'd1;
      zdrop_top <= zdrop_top + {9'd0, stage_move[ZDROP_STAGE-1]};
    end
  end

  // Z-DROP TEST, RUNNING MAXIMUM AND CHUNK BEST
  // Cells are kept in job coordinates, except the anti-diagonal and PE index that the walker starts from.
  logic [23:0] maximum_score;
  logic [12:0] maximum_query;
  logic [12:0] maximum_reference;
  logic        maximum_raised;                 // the running maximum lies in this chunk
  logic [23:0] chunk_best_score;
  logic [9:0]  chunk_best_diagonal;
  logic [8:0]  chunk_best_index;
  logic [12:0] chunk_best_query;
  logic [12:0] chunk_best_reference;
  logic [23:0] last_best_score;
  logic [8:0]  last_best_index;
  logic [12:0] last_best_query;
  logic [12:0] last_best_reference;
  logic [24:0] drop_margin;
  logic        drop;
  logic        zdrop_test;
  logic [9:0]  best_row;
  logic [12:0] best_query;
  logic [12:0] best_reference;

  assign zdrop_test = stage_valid[ZDROP_STAGE] && best_valid && !zdrop_seen;
  assign drop_margin = {maximum_score[23], maximum_score} - {best_score[23], best_score};
  assign drop = $signed(drop_margin) > $signed({9'd0, zdrop_limit});
  assign best_row = zdrop_top + {1'b0, best_index};
  assign best_query = query_origin + {3'd0, best_row};
  assign best_reference = reference_origin + {3'd0, zdrop_diagonal} - {3'd0, best_row};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      zdrop_seen <= 1'b0;
    end else if (state == SETUP) begin
      zdrop_seen <= 1'b0;
    end else if (zdrop_test && drop) begin
      zdrop_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      maximum_raised <= 1'b0;
    end else if (zdrop_test && !drop && $signed(best_score) > $signed(maximum_score)) begin
      maximum_raised <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      maximum_score <= job_start_score;
      maximum_query <= 13'd0;
      maximum_reference <= 13'd0;
    end else if (zdrop_test && !drop && $signed(best_score) > $signed(maximum_score)) begin
      maximum_score <= best_score;
      maximum_query <= best_query;
      maximum_reference <= best_reference;
    end
    if (state == SETUP) begin
      chunk_best_score <= chunk_score;
      chunk_best_diagonal <= 10'd0;
      chunk_best_index <= 9'd0;
      chunk_best_query <= query_origin;
      chunk_best_reference <= reference_origin;
    end else if (zdrop_test && !drop && $signed(best_score) > $signed(chunk_best_score)) begin
      chunk_best_score <= best_score;
      chunk_best_diagonal <= zdrop_diagonal;
      chunk_best_index <= best_index;
      chunk_best_query <= best_query;
      chunk_best_reference <= best_reference;
    end
    if (zdrop_test && zdrop_diagonal == last_diagonal) begin
      last_best_score <= best_score;
      last_best_index <= best_index;
      last_best_query <= best_query;
      last_best_reference <= best_reference;
    end
  end

  // CHUNK END
  // A Z-drop is walked from the chunk best, a target or a cut from the best cell of the last anti-diagonal.
  // The selection holds from the drain to the next chunk's setup.
  always_comb begin
    if (zdrop_seen) begin
      walk_diagonal = chunk_best_diagonal;
      walk_index = chunk_best_index;
      end_score = chunk_best_score;
      end_query = chunk_best_query;
      end_reference = chunk_best_reference;
    end else begin
      walk_diagonal = last_diagonal;
      walk_index = last_best_index;
      end_score = last_best_score;
      end_query = last_best_query;
      end_reference = last_best_reference;
    end
  end

  assign walk_start = state == CLOSE;

  // A cut chunk that raised the running maximum also walks the branch from it. The maximum and the chunk best
  // rise together once the maximum is passed, so the branch starts at the chunk best.
  assign walk_branch = maximum_raised && !zdrop_seen && target_diagonal != {4'd0, last_diagonal};
  assign walk_branch_diagonal = chunk_best_diagonal;
  assign walk_branch_index = chunk_best_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reason <= REASON_CUT;
    end else if (state == CLOSE) begin
      if (zdrop_seen) begin
        reason <= REASON_ZDROP;
      end else if (target_diagonal == {4'd0, last_diagonal}) begin
        reason <= REASON_TARGET;
      end else begin
        reason <= REASON_CUT;
      end
    end
  end

  // STATUS WORDS
  assign status_valid = state == STATUS || state == MAXIMUM;
  assign status_maximum = state == MAXIMUM;
  assign status_reason = reason;
  assign status_query_position = status_maximum ? maximum_query : end_query;
  assign status_reference_position = status_maximum ? maximum_reference : end_reference;
  assign status_score = status_maximum ? maximum_score : end_score;

  assign job_done = status_ready && ((state == STATUS && reason == REASON_TARGET) || state == MAXIMUM);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jobs_done <= 32'd0;
    end else if (job_done) begin
      jobs_done <= jobs_done + 32'd1;
    end
  end

endmodule
