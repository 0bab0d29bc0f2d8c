// Aligner engine: twelve tiles, band controller, base streamer, traceback walker, memories and ring ports.
module aln_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Feed ring
  input  logic         feed_in_valid,
  input  logic [4:0]   feed_in_engine,
  input  logic [127:0] feed_in_data,
  output logic         feed_out_valid,
  output logic [4:0]   feed_out_engine,
  output logic [127:0] feed_out_data,

  // Result ring
  input  logic         result_in_valid,
  input  logic [4:0]   result_in_engine,
  input  logic [63:0]  result_in_data,
  output logic         result_out_valid,
  output logic [4:0]   result_out_engine,
  output logic [63:0]  result_out_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,            // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int TILES = 12;
  localparam int PES_PER_TILE = 24;

  assign scan_out = 17'd0;

  // RESETS
  logic reset_n;
  logic cfg_reset_n;

  aln_reset_sync reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .reset_n       (reset_n)
  );

  // reg_ack falls with the pin in a cfg_clk reset (interface, Register port)
  aln_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) cfg_reset_sync (
    .clk           (cfg_clk),
    .test_mode     (test_mode),
    .async_reset_n (cfg_rst_n),
    .reset_n       (cfg_reset_n)
  );

  // REGISTER FILE AND CROSSINGS
  logic        config_request;
  logic [48:0] config_data;
  logic        config_acknowledge;
  logic        status_request;
  logic [73:0] status_data;
  logic        status_acknowledge;
  logic        config_unlocked;
  logic        config_enable;
  logic        config_armed;
  logic [4:0]  config_engine_id;
  logic [4:0]  config_match;
  logic [4:0]  config_mismatch;
  logic [4:0]  config_ambiguous;
  logic [4:0]  config_gap_open;
  logic [4:0]  config_gap_extend;
  logic [15:0] config_zdrop;
  logic        status_busy;
  logic [1:0]  jobs_held;
  logic [7:0]  overflow_count;
  logic [7:0]  descriptor_error_count;
  logic [31:0] jobs_done;
  logic [31:0] words_dropped;

  aln_reg_file reg_file (
    .cfg_clk            (cfg_clk),
    .cfg_reset_n        (cfg_reset_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  aln_reg_bridge reg_bridge (
    .clk                           (clk),
    .reset_n                       (reset_n),
    .config_request                (config_request),
    .config_data                   (config_data),
    .config_acknowledge            (config_acknowledge),
    .status_request                (status_request),
    .status_data                   (status_data),
    .status_acknowledge            (status_acknowledge),
    .config_unlocked               (config_unlocked),
    .config_enable                 (config_enable),
    .config_armed                  (config_armed),
    .config_engine_id              (config_engine_id),
    .config_match                  (config_match),
    .config_mismatch               (config_mismatch),
    .config_ambiguous              (config_ambiguous),
    .config_gap_open               (config_gap_open),
    .config_gap_extend             (config_gap_extend),
    .config_zdrop                  (config_zdrop),
    .status_busy                   (status_busy),
    .status_jobs_held              (jobs_held),
    .status_overflow_count         (overflow_count),
    .status_descriptor_error_count (descriptor_error_count),
    .status_jobs_done              (jobs_done),
    .status_words_dropped          (words_dropped)
  );

  // FEED STATION
  logic         buffer_write;
  logic         buffer_bank;
  logic [7:0]   buffer_address;
  logic [62:0]  buffer_query_data;
  logic [62:0]  buffer_reference_data;
  logic         job_ready;
  logic         job_bank;
  logic [7:0]   job_tag;
  logic [12:0]  job_query_length;
  logic [12:0]  job_reference_length;
  logic [23:0]  job_start_score;
  logic [4:0]   job_engine_id;
  logic [4:0]   job_match;
  logic [4:0]   job_mismatch;
  logic [4:0]   job_ambiguous;
  logic [4:0]   job_gap_open;
  logic [4:0]   job_gap_extend;
  logic [15:0]  job_zdrop;
  logic         job_start;
  logic         job_done;

  aln_feed_station feed_station (
    .clk                    (clk),
    .reset_n                (reset_n),
    .feed_in_valid          (feed_in_valid),
    .feed_in_engine         (feed_in_engine),
    .feed_in_data           (feed_in_data),
    .feed_out_valid         (feed_out_valid),
    .feed_out_engine        (feed_out_engine),
    .feed_out_data          (feed_out_data),
    .config_enable          (config_enable),
    .config_armed           (config_armed),
    .config_engine_id       (config_engine_id),
    .config_match           (config_match),
    .config_mismatch        (config_mismatch),
    .config_ambiguous       (config_ambiguous),
    .config_gap_open        (config_gap_open),
    .config_gap_extend      (config_gap_extend),
    .config_zdrop           (config_zdrop),
    .buffer_write           (buffer_write),
    .buffer_bank            (buffer_bank),
    .buffer_address         (buffer_address),
    .buffer_query_data      (buffer_query_data),
    .buffer_reference_data  (buffer_reference_data),
    .job_ready              (job_ready),
    .job_bank               (job_bank),
    .job_tag                (job_tag),
    .job_query_length       (job_query_length),
    .job_reference_length   (job_reference_length),
    .job_start_score        (job_start_score),
    .job_engine_id          (job_engine_id),
    .job_match              (job_match),
    .job_mismatch           (job_mismatch),
    .job_ambiguous          (job_ambiguous),
    .job_gap_open           (job_gap_open),
    .job_gap_extend         (job_gap_extend),
    .job_zdrop              (job_zdrop),
    .job_start              (job_start),
    .job_done               (job_done),
    .jobs_held              (jobs_held),
    .overflow_count         (overflow_count),
    .descriptor_error_count (descriptor_error_count),
    .words_dropped          (words_dropped)
  );

  // BAND CONTROLLER
  logic                  running;
  logic                  running_bank;
  logic [7:0]            running_tag;
  logic [4:0]            running_engine_id;
  logic [12:0]           running_query_length;
  logic [12:0]           running_reference_length;
  logic [4:0]            score_match;
  logic [4:0]            score_mismatch;
  logic [4:0]            score_ambiguous;
  logic [4:0]            score_gap_open;
  logic [4:0]            score_gap_extend;
  logic                  band_enable;
  logic [1:0]            band_mode;
  logic                  band_move;
  logic                  band_preload_first;
  logic [23:0]           band_boundary_score;
  logic [TILES*24-1:0]   tile_best_score;
  logic [TILES*5-1:0]    tile_best_index;
  logic [TILES-1:0]      tile_best_valid;
  // Only the band's own ends are used: the first PE of tile 0 and the last PE of the last tile
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES*24-1:0]   tile_edge_first_score;
  logic [TILES-1:0]      tile_edge_first_valid;
  logic [TILES*24-1:0]   tile_edge_last_score;
  logic [TILES-1:0]      tile_edge_last_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  tb_write;
  logic                  tb_bank;
  logic [7:0]            tb_address;
  logic                  stream_prepare;
  logic [12:0]           stream_query_origin;
  logic [12:0]           stream_reference_origin;
  logic                  stream_ready;
  logic                  stream_start;
  logic                  stream_enable;
  logic                  history_write;
  logic [9:0]            history_diagonal;
  logic                  history_down;
  logic                  walk_start;
  logic [9:0]            walk_diagonal;
  logic [8:0]            walk_index;
  logic                  walk_branch;
  logic [9:0]            walk_branch_diagonal;
  logic [8:0]            walk_branch_index;
  logic                  walk_done;
  logic                  walker_enable;
  logic                  status_valid;
  logic                  status_maximum;
  logic [2:0]            status_reason;
  logic [12:0]           status_query_position;
  logic [12:0]           status_reference_position;
  logic [23:0]           status_score;
  logic                  status_ready;

  aln_band_ctrl #(
    .TILES        (TILES),
    .PES_PER_TILE (PES_PER_TILE)
  ) band_ctrl (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .job_ready                 (job_ready),
    .job_bank                  (job_bank),
    .job_tag                   (job_tag),
    .job_query_length          (job_query_length),
    .job_reference_length      (job_reference_length),
    .job_start_score           (job_start_score),
    .job_engine_id             (job_engine_id),
    .job_match                 (job_match),
    .job_mismatch              (job_mismatch),
    .job_ambiguous             (job_ambiguous),
    .job_gap_open              (job_gap_open),
    .job_gap_extend            (job_gap_extend),
    .job_zdrop                 (job_zdrop),
    .job_start                 (job_start),
    .job_done                  (job_done),
    .running                   (running),
    .running_bank              (running_bank),
    .running_tag               (running_tag),
    .running_engine_id         (running_engine_id),
    .running_query_length      (running_query_length),
    .running_reference_length  (running_reference_length),
    .score_match               (score_match),
    .score_mismatch            (score_mismatch),
    .score_ambiguous           (score_ambiguous),
    .score_gap_open            (score_gap_open),
    .score_gap_extend          (score_gap_extend),
    .jobs_done                 (jobs_done),
    .band_enable               (band_enable),
    .band_mode                 (band_mode),
    .band_move                 (band_move),
    .band_preload_first        (band_preload_first),
    .band_boundary_score       (band_boundary_score),
    .edge_first_score          (tile_edge_first_score[23:0]),
    .edge_first_valid          (tile_edge_first_valid[0]),
    .edge_last_score           (tile_edge_last_score[24*(TILES-1) +: 24]),
    .edge_last_valid           (tile_edge_last_valid[TILES-1]),
    .tile_best_score           (tile_best_score),
    .tile_best_index           (tile_best_index),
    .tile_best_valid           (tile_best_valid),
    .tb_write                  (tb_write),
    .tb_bank                   (tb_bank),
    .tb_address                (tb_address),
    .stream_prepare            (stream_prepare),
    .stream_query_origin       (stream_query_origin),
    .stream_reference_origin   (stream_reference_origin),
    .stream_ready              (stream_ready),
    .stream_start              (stream_start),
    .stream_enable             (stream_enable),
    .history_write             (history_write),
    .history_diagonal          (history_diagonal),
    .history_down              (history_down),
    .walk_start                (walk_start),
    .walk_diagonal             (walk_diagonal),
    .walk_index                (walk_index),
    .walk_branch               (walk_branch),
    .walk_branch_diagonal      (walk_branch_diagonal),
    .walk_branch_index         (walk_branch_index),
    .walk_done                 (walk_done),
    .walker_enable             (walker_enable),
    .status_valid              (status_valid),
    .status_maximum            (status_maximum),
    .status_reason             (status_reason),
    .status_query_position     (status_query_position),
    .status_reference_position (status_reference_position),
    .status_score              (status_score),
    .status_ready              (status_ready)
  );

  assign status_busy = running | (jobs_held != 2'd0);

  // BASE STREAMER
  // Its clock runs from the prepare of a chunk to the end of its sweep, and while its domain is in reset.
  logic        streamer_clk;
  logic        stream_query_read;
  logic [7:0]  stream_query_address;
  logic [62:0] stream_query_data;
  logic        stream_reference_read;
  logic [7:0]  stream_reference_address;
  logic [62:0] stream_reference_data;
  logic [2:0]  stream_query_code;
  logic [2:0]  stream_reference_code;

  aln_clock_gate streamer_clock_gate (
    .clk         (clk),
    .enable      (stream_enable | stream_prepare | ~stream_ready | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (streamer_clk)
  );

  aln_base_streamer streamer (
    .clk               (streamer_clk),
    .reset_n           (reset_n),
    .query_length      (running_query_length),
    .reference_length  (running_reference_length),
    .prepare           (stream_prepare),
    .query_origin      (stream_query_origin),
    .reference_origin  (stream_reference_origin),
    .ready             (stream_ready),
    .start             (stream_start),
    .band_mode         (band_mode),
    .band_move         (band_move),
    .preload_first     (band_preload_first),
    .query_read        (stream_query_read),
    .query_address     (stream_query_address),
    .query_data        (stream_query_data),
    .reference_read    (stream_reference_read),
    .reference_address (stream_reference_address),
    .reference_data    (stream_reference_data),
    .query_code        (stream_query_code),
    .reference_code    (stream_reference_code)
  );

  // BASE BUFFERS
  // The feed station writes the loading bank and the streamer reads the running bank, never the same one.
  logic [1:0]       query_chip_enable;
  logic [1:0]       reference_chip_enable;
  logic [1:0]       buffer_write_enable;
  logic [1:0][7:0]  query_buffer_address;
  logic [1:0][7:0]  reference_buffer_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0] query_buffer_data;     // bit 63 is written 0
  logic [1:0][63:0] reference_buffer_data;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar b = 0; b < 2; b++) begin : buffer
    logic [63:0] query_read_data;
    logic [63:0] reference_read_data;

    assign buffer_write_enable[b] = buffer_write && buffer_bank == 1'(b);
    assign query_chip_enable[b] = buffer_write_enable[b] || (stream_query_read && running_bank == 1'(b));
    assign reference_chip_enable[b] = buffer_write_enable[b] || (stream_reference_read && running_bank == 1'(b));
    assign query_buffer_address[b] = buffer_write_enable[b] ? buffer_address : stream_query_address;
    assign reference_buffer_address[b] = buffer_write_enable[b] ? buffer_address : stream_reference_address;

    aln_sram_256x64 query_buffer (
      .clk          (clk),
      .chip_enable  (query_chip_enable[b]),
      .write_enable (buffer_write_enable[b]),
      .address      (query_buffer_address[b]),
      .write_data   ({1'b0, buffer_query_data}),
      .read_data    (query_read_data)
    );

    aln_sram_256x64 reference_buffer (
      .clk          (clk),
      .chip_enable  (reference_chip_enable[b]),
      .write_enable (buffer_write_enable[b]),
      .address      (reference_buffer_address[b]),
      .write_data   ({1'b0, buffer_reference_data}),
      .read_data    (reference_read_data)
    );

    assign query_buffer_data[b] = query_read_data;
    assign reference_buffer_data[b] = reference_read_data;
  end

  assign stream_query_data = running_bank ? query_buffer_data[1][62:0] : query_buffer_data[0][62:0];
  assign stream_reference_data = running_bank ? reference_buffer_data[1][62:0] : reference_buffer_data[0][62:0];

  // TILES
  // The chain outputs at the two band ends and the tiles' scan outputs are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][5:0]   chain_v;
  logic [TILES-1:0][5:0]   chain_x;
  logic [TILES-1:0][2:0]   chain_reference;
  logic [TILES-1:0][5:0]   chain_u;
  logic [TILES-1:0][5:0]   chain_y;
  logic [TILES-1:0][2:0]   chain_query;
  logic [TILES-1:0][3:0]   tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0][127:0] tile_traceback;

  for (genvar t = 0; t < TILES; t++) begin : tiles
    localparam logic FIRST = t == 0;
    localparam logic LAST = t == TILES - 1;

    logic [5:0] west_v;
    logic [5:0] west_x;
    logic [2:0] west_reference;
    logic [5:0] east_u;
    logic [5:0] east_y;
    logic [2:0] east_query;

    // Band ends: the missing neighbour's candidates are excluded, so its differences are tied to 0
    if (FIRST) begin : west_end
      assign west_v = 6'd0;
      assign west_x = 6'd0;
      assign west_reference = stream_reference_code;
    end else begin : west_link
      assign west_v = chain_v[t-1];
      assign west_x = chain_x[t-1];
      assign west_reference = chain_reference[t-1];
    end

    if (LAST) begin : east_end
      assign east_u = 6'd0;
      assign east_y = 6'd0;
      assign east_query = stream_query_code;
    end else begin : east_link
      assign east_u = chain_u[t+1];
      assign east_y = chain_y[t+1];
      assign east_query = chain_query[t+1];
    end

    logic [5:0]   west_u_out;
    logic [5:0]   west_y_out;
    logic [2:0]   west_query_out;
    logic [5:0]   east_v_out;
    logic [5:0]   east_x_out;
    logic [2:0]   east_ref_out;
    logic [127:0] tb_data;
    logic [23:0]  edge_first_score;
    logic         edge_first_valid;
    logic [23:0]  edge_last_score;
    logic         edge_last_valid;
    logic [23:0]  best_score;
    logic [4:0]   best_index;
    logic         best_valid;
    logic [3:0]   tile_scan;

    aln_tile tile (
      .clk                 (clk),
      .west_v_in           (west_v),
      .west_x_in           (west_x),
      .west_ref_in         (west_reference),
      .west_u_out          (west_u_out),
      .west_y_out          (west_y_out),
      .west_query_out      (west_query_out),
      .east_v_out          (east_v_out),
      .east_x_out          (east_x_out),
      .east_ref_out        (east_ref_out),
      .east_u_in           (east_u),
      .east_y_in           (east_y),
      .east_query_in       (east_query),
      .band_enable         (band_enable),
      .band_mode           (band_mode),
      .band_move           (band_move),
      .band_first          (FIRST),
      .band_last           (LAST),
      .band_boundary_score (band_boundary_score),
      .score_match         (score_match),
      .score_mismatch      (score_mismatch),
      .score_ambiguous     (score_ambiguous),
      .score_gap_open      (score_gap_open),
      .score_gap_extend    (score_gap_extend),
      .tb_data             (tb_data),
      .edge_first_score    (edge_first_score),
      .edge_first_valid    (edge_first_valid),
      .edge_last_score     (edge_last_score),
      .edge_last_valid     (edge_last_valid),
      .best_score          (best_score),
      .best_index          (best_index),
      .best_valid          (best_valid),
      .scan_en             (scan_en),
      .scan_in             (4'd0),
      .scan_out            (tile_scan)
    );

    assign chain_u[t] = west_u_out;
    assign chain_y[t] = west_y_out;
    assign chain_query[t] = west_query_out;
    assign chain_v[t] = east_v_out;
    assign chain_x[t] = east_x_out;
    assign chain_reference[t] = east_ref_out;
    assign tile_traceback[t] = tb_data;
    assign tile_edge_first_score[24*t +: 24] = edge_first_score;
    assign tile_edge_first_valid[t] = edge_first_valid;
    assign tile_edge_last_score[24*t +: 24] = edge_last_score;
    assign tile_edge_last_valid[t] = edge_last_valid;
    assign tile_best_score[24*t +: 24] = best_score;
    assign tile_best_index[5*t +: 5] = best_index;
    assign tile_best_valid[t] = best_valid;
    assign tile_scan_out[t] = tile_scan;
  end

  // TRACEBACK MEMORIES
  // The sweep writes anti-diagonal d into bank d[0] at address d[8:1] of every tile, and the walk reads
  // one bank of every tile a cycle. The two never overlap in time.
  logic                  walker_clk;
  logic                  walker_read_enable;
  logic                  walker_read_bank;
  logic [7:0]            walker_read_address;
  logic [7:0]            traceback_address;
  logic [1:0]            traceback_write;
  logic [1:0]            traceback_chip_enable;
  logic [TILES*128-1:0]  traceback_even;
  logic [TILES*128-1:0]  traceback_odd;

  assign traceback_address = tb_write ? tb_address : walker_read_address;
  assign traceback_write[0] = tb_write && !tb_bank;
  assign traceback_write[1] = tb_write && tb_bank;
  assign traceback_chip_enable[0] = traceback_write[0] || (walker_read_enable && !walker_read_bank);
  assign traceback_chip_enable[1] = traceback_write[1] || (walker_read_enable && walker_read_bank);

  for (genvar t = 0; t < TILES; t++) begin : traceback
    logic [127:0] even_data;
    logic [127:0] odd_data;

    aln_sram_256x128 even_bank (
      .clk          (clk),
      .chip_enable  (traceback_chip_enable[0]),
      .write_enable (traceback_write[0]),
      .address      (traceback_address),
      .write_data   (tile_traceback[t]),
      .read_data    (even_data)
    );

    aln_sram_256x128 odd_bank (
      .clk          (clk),
      .chip_enable  (traceback_chip_enable[1]),
      .write_enable (traceback_write[1]),
      .address      (traceback_address),
      .write_data   (tile_traceback[t]),
      .read_data    (odd_data)
    );

    assign traceback_even[128*t +: 128] = even_data;
    assign traceback_odd[128*t +: 128] = odd_data;
  end

  // TRACEBACK WALKER
  // Its clock runs from the first move of a sweep, which writes the move history, to the chunk's status word.
  logic       run_valid;
  logic [1:0] run_operation;
  logic [9:0] run_length;
  logic       run_branch;
  logic [1:0] second_operation;
  logic [9:0] second_length;
  logic       second_branch;
  logic       run_ready;

  aln_clock_gate walker_clock_gate (
    .clk         (clk),
    .enable      (walker_enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (walker_clk)
  );

  aln_tb_walker #(
    .TILES        (TILES),
    .PES_PER_TILE (PES_PER_TILE)
  ) walker (
    .clk              (walker_clk),
    .reset_n          (reset_n),
    .history_write    (history_write),
    .history_diagonal (history_diagonal),
    .history_down     (history_down),
    .start            (walk_start),
    .start_diagonal   (walk_diagonal),
    .start_index      (walk_index),
    .branch_enable    (walk_branch),
    .branch_diagonal  (walk_branch_diagonal),
    .branch_index     (walk_branch_index),
    .read_enable      (walker_read_enable),
    .read_bank        (walker_read_bank),
    .read_address     (walker_read_address),
    .read_data_even   (traceback_even),
    .read_data_odd    (traceback_odd),
    .run_valid        (run_valid),
    .run_operation    (run_operation),
    .run_length       (run_length),
    .run_branch       (run_branch),
    .second_operation (second_operation),
    .second_length    (second_length),
    .second_branch    (second_branch),
    .run_ready        (run_ready),
    .done             (walk_done)
  );

  // RESULT WORDS
  logic        word_valid;
  logic [4:0]  word_engine;
  logic [63:0] word_data;
  logic        word_ready;

  aln_result_format result_format (
    .tag                       (running_tag),
    .engine_id                 (running_engine_id),
    .run_valid                 (run_valid),
    .run_operation             (run_operation),
    .run_length                (run_length),
    .run_branch                (run_branch),
    .second_operation          (second_operation),
    .second_length             (second_length),
    .second_branch             (second_branch),
    .run_ready                 (run_ready),
    .status_valid              (status_valid),
    .status_maximum            (status_maximum),
    .status_reason             (status_reason),
    .status_query_position     (status_query_position),
    .status_reference_position (status_reference_position),
    .status_score              (status_score),
    .status_ready              (status_ready),
    .word_valid                (word_valid),
    .word_engine               (word_engine),
    .word_data                 (word_data),
    .word_ready                (word_ready)
  );

  aln_result_station result_station (
    .clk               (clk),
    .reset_n           (reset_n),
    .result_in_valid   (result_in_valid),
    .result_in_engine  (result_in_engine),
    .result_in_data    (result_in_data),
    .result_out_valid  (result_out_valid),
    .result_out_engine (result_out_engine),
    .result_out_data   (result_out_data),
    .word_valid        (word_valid),
    .word_engine       (word_engine),
    .word_data         (word_data),
    .word_ready        (word_ready),
    .config_unlocked   (config_unlocked),
    .config_engine_id  (config_engine_id)
  );

endmodule
