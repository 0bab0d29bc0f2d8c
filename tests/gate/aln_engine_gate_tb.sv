`timescale 1ns/1ps

module aln_engine_gate_tb;

  import fakeram_monitor::enabled;

  // REGISTER MAP
  localparam logic [11:0] CONTROL       = 12'h000;
  localparam logic [11:0] ENGINE_ID     = 12'h004;
  localparam logic [11:0] SCORE         = 12'h008;
  localparam logic [11:0] AMBIGUOUS     = 12'h00C;
  localparam logic [11:0] ZDROP         = 12'h010;
  localparam logic [11:0] STATUS        = 12'h014;
  localparam logic [11:0] JOBS_DONE     = 12'h018;
  localparam logic [11:0] WORDS_DROPPED = 12'h01C;

  localparam logic [31:0] PENDING       = 32'h0000_0008;
  localparam logic [31:0] ARMED         = 32'h0000_0010;
  localparam logic [31:0] COMPUTE_RESET = 32'h0000_0040;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_037F;

  localparam logic [63:0] RESET_WORD = 64'h8018_0000_0100_0000;
  localparam logic [4:0]  ENGINE     = 5'd9;
  localparam int          TILES      = 12;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         feed_in_valid = 1'b0;
  logic [4:0]   feed_in_engine = '0;
  logic [127:0] feed_in_data = '0;
  logic         feed_out_valid;
  logic [4:0]   feed_out_engine;
  logic [127:0] feed_out_data;
  logic         result_in_valid = 1'b0;
  logic [4:0]   result_in_engine = '0;
  logic [63:0]  result_in_data = '0;
  logic         result_out_valid;
  logic [4:0]   result_out_engine;
  logic [63:0]  result_out_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  aln_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .feed_in_valid     (feed_in_valid),
    .feed_in_engine    (feed_in_engine),
    .feed_in_data      (feed_in_data),
    .feed_out_valid    (feed_out_valid),
    .feed_out_engine   (feed_out_engine),
    .feed_out_data     (feed_out_data),
    .result_in_valid   (result_in_valid),
    .result_in_engine  (result_in_engine),
    .result_in_data    (result_in_data),
    .result_out_valid  (result_out_valid),
    .result_out_engine (result_out_engine),
    .result_out_data   (result_out_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #0.555 clk = 1'b1;
      #0.556 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 cfg_clk = ~cfg_clk;
    end
  end

  // VERDICT
  string phase = "from the start state, resets released";
  bit    finished = 0;
  int    cycle = 0;
  int    watchdog_cycles = 30000;

  task automatic fail(input string reason);
    if (!finished) $display("GATE FAIL %s (%s, clk cycle %0d, %0.3f ns)", reason, phase, cycle, $realtime);
    finished = 1;
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) fail("watchdog");
  end

  // RING TRAFFIC
  // Words for other engines fill about one slot in eight on both rings, and every slot is checked two cycles later.
  // Only the job's words are sent to this engine, once it is armed, and each must be taken.
  logic         feed_valid_sent[4];
  logic [4:0]   feed_engine_sent[4];
  logic [127:0] feed_data_sent[4];
  logic         result_valid_sent[4];
  logic [4:0]   result_engine_sent[4];
  logic [63:0]  result_data_sent[4];
  bit           check_rings = 0;
  string        start;
  logic [127:0] job_feed[$];
  logic [63:0]  results[$];
  int           slots_checked = 0;
  int           slot;
  bit           taken;

  function automatic logic [4:0] other_engine();
    logic [4:0] engine;
    engine = 5'($urandom);
    while (engine == ENGINE || engine == 5'd0) engine = 5'($urandom);
    return engine;
  endfunction

  always @(negedge clk) begin
    slot = (cycle - 2) & 3;

    // CONTROL OUTPUTS
    // scan_out shows the last flop of each chain, which has no reset, so it is known only from a known start
    if (check_rings) begin
      slots_checked++;
      if ($isunknown(feed_out_valid)) fail("feed_out_valid unknown");
      if ($isunknown(result_out_valid)) fail("result_out_valid unknown");
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (start != "unknown" && $isunknown(scan_out)) fail("scan_out unknown");
      if ($isunknown(feed_out_engine) || $isunknown(feed_out_data)) fail("feed_out_engine or feed_out_data unknown");
      if ($isunknown(result_out_engine) || $isunknown(result_out_data)) fail("result_out_engine or result_out_data unknown");

      taken = feed_valid_sent[slot] && feed_engine_sent[slot] == ENGINE;
      if (feed_out_valid !== (feed_valid_sent[slot] && !taken))
        fail($sformatf("feed_out_valid %b for a slot sent with valid %b engine %0d", feed_out_valid, feed_valid_sent[slot],
                       feed_engine_sent[slot]));
      if (feed_out_valid && (feed_out_engine !== feed_engine_sent[slot] || feed_out_data !== feed_data_sent[slot]))
        fail($sformatf("feed slot changed: engine %0d data %h sent, engine %0d data %h out", feed_engine_sent[slot],
                       feed_data_sent[slot], feed_out_engine, feed_out_data));

      if (result_valid_sent[slot]) begin
        if (result_out_valid !== 1'b1 || result_out_engine !== result_engine_sent[slot] ||
            result_out_data !== result_data_sent[slot])
          fail($sformatf("result slot changed: engine %0d data %h sent, valid %b engine %0d data %h out",
                         result_engine_sent[slot], result_data_sent[slot], result_out_valid, result_out_engine,
                         result_out_data));
      end
      else if (result_out_valid) begin
        results.push_back(result_out_data);
        $display("note: result word %h engine %0d at clk cycle %0d", result_out_data, result_out_engine, cycle);
      end
    end

    // NEXT SLOTS
    slot = cycle & 3;
    if (job_feed.size() != 0) begin
      feed_in_valid = 1'b1;
      feed_in_engine = ENGINE;
      feed_in_data = job_feed.pop_front();
    end
    else begin
      feed_in_valid = $urandom_range(7) == 0;
      feed_in_engine = other_engine();
      feed_in_data = {$urandom, $urandom, $urandom, $urandom};
    end
    feed_valid_sent[slot] = feed_in_valid;
    feed_engine_sent[slot] = feed_in_engine;
    feed_data_sent[slot] = feed_in_data;
    result_in_valid = $urandom_range(7) == 0;
    result_in_engine = other_engine();
    result_in_data = {$urandom, $urandom};
    result_valid_sent[slot] = result_in_valid;
    result_engine_sent[slot] = result_in_engine;
    result_data_sent[slot] = result_in_data;
  end

  // REGISTER PORT
  bit check_ack_low = 0;

  always @(negedge cfg_clk) begin
    if (check_ack_low && reg_ack !== 1'b0) fail($sformatf("reg_ack %b with no request", reg_ack));
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    check_ack_low = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 10);
    if (reg_ack !== 1'b1) fail($sformatf("reg_ack %b after the %s of %03h", reg_ack, write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 10);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays %b after the %s of %03h", reg_ack, write ? "write" : "read", address));
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    check_ack_low = 1;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    if ((data & mask) !== value) fail($sformatf("register %03h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      register_access(1'b0, STATUS, 32'd0, data);
      reads++;
      if (reads > 100) fail($sformatf("STATUS reads %h, waited for %s", data, what));
    end while ((data & mask) !== value);
  endtask

  // CASE FILES
  // The first job of the case file, and its traceback words from the model
  logic [31:0]  setting_score;
  logic [31:0]  setting_ambiguous;
  logic [31:0]  setting_zdrop;
  logic [127:0] feed_words[$];
  logic [63:0]  expected_results[$];
  logic [95:0]  traceback_words[$];
  int           sweep_diagonals = 0;

  task automatic read_first_job(input string path);
    string        line;
    int           file;
    int           fields;
    bit           in_job;
    logic [7:0]   tag;
    int           feed_count;
    int           result_count;
    logic [127:0] feed_word;
    logic [63:0]  result_word;

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    in_job = 0;
    fields = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] == "C" && !in_job) fields = $sscanf(line, "C %h %h %h", setting_score, setting_ambiguous, setting_zdrop);
      if (line[0] == "J") begin
        if (in_job) break;
        if ($sscanf(line, "J %h %d %d", tag, feed_count, result_count) != 3) fail($sformatf("bad J line in %s", path));
        in_job = 1;
      end
      if (line[0] == "F" && in_job && $sscanf(line, "F %h", feed_word) == 1) feed_words.push_back(feed_word);
      if (line[0] == "R" && in_job && $sscanf(line, "R %h", result_word) == 1) expected_results.push_back(result_word);
    end
    $fclose(file);
    if (fields != 3 || !in_job || feed_words.size() != feed_count || expected_results.size() != result_count)
      fail($sformatf("cannot read the first job of %s", path));
    $display("note: job %h of %s, %0d feed words, %0d result words", tag, path, feed_count, result_count);
  endtask

  task automatic read_first_sweep(input string path);
    string       line;
    int          file;
    logic [7:0]  tag;
    int          chunks;
    int          words;
    logic [95:0] word [TILES];

    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    words = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] == "J" && sweep_diagonals != 0) break;
      if (line[0] == "J" && ($sscanf(line, "J %h %d", tag, chunks) != 2 || chunks != 1))
        fail($sformatf("the first job of %s must have one chunk", path));
      if (line[0] == "K" && $sscanf(line, "K %d %d", sweep_diagonals, words) != 2) fail($sformatf("bad K line in %s", path));
      if (line[0] == "T") begin
        if ($sscanf(line, "T %h %h %h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5],
                    word[6], word[7], word[8], word[9], word[10], word[11]) != TILES)
          fail($sformatf("bad T line in %s", path));
        foreach (word[tile]) traceback_words.push_back(word[tile]);
      end
    end
    $fclose(file);
    if (sweep_diagonals == 0 || words != sweep_diagonals || traceback_words.size() != TILES * words)
      fail($sformatf("cannot read the first sweep of %s", path));
  endtask

  // TRACEBACK WRITES
  // Each tile writes d = 1 up to the chunk's last anti-diagonal once, in order, and the words must equal the model's
  int tile_diagonal[TILES];
  int traceback_writes = 0;

  task automatic check_traceback_writes();
    string        name;
    int           tile;
    int           start;
    int           diagonal;
    logic [7:0]   address;
    logic [127:0] data;
    while (fakeram_monitor::writer.size() != 0) begin
      name = fakeram_monitor::names[fakeram_monitor::writer.pop_front()];
      address = fakeram_monitor::address.pop_front();
      data = fakeram_monitor::data.pop_front();
      start = -1;
      for (int position = 0; position + 10 <= name.len(); position++)
        if (name.substr(position, position + 9) == "traceback[") start = position + 10;
      tile = 0;
      while (start >= 0 && start < name.len() && name[start] >= "0" && name[start] <= "9") begin
        tile = 10 * tile + int'(name[start]) - int'("0");
        start++;
      end
      if (start < 0 || tile >= TILES) fail($sformatf("write to %s, which is no traceback bank", name));
      diagonal = 2 * int'(address);
      for (int position = start; position + 8 <= name.len(); position++)
        if (name.substr(position, position + 7) == "odd_bank") diagonal++;
      if (diagonal == 0) diagonal = 512;
      if (diagonal != tile_diagonal[tile] + 1 || diagonal > sweep_diagonals)
        fail($sformatf("tile %0d wrote d = %0d after d = %0d", tile, diagonal, tile_diagonal[tile]));
      if (data !== {32'd0, traceback_words[TILES * (diagonal - 1) + tile]})
        fail($sformatf("tile %0d traceback word of d = %0d: expected %h, got %h", tile, diagonal,
                       traceback_words[TILES * (diagonal - 1) + tile], data));
      tile_diagonal[tile] = diagonal;
      traceback_writes++;
    end
  endtask

  always @(negedge clk) check_traceback_writes();

  // RESULT WORDS
  task automatic expect_results(input int first, input int count, input bit job, input string what);
    int waited;
    waited = 0;
    while (results.size() < first + count && waited < 8000) begin
      @(negedge clk);
      waited++;
    end
    if (results.size() < first + count)
      fail($sformatf("%s: %0d of %0d result words after %0d cycles", what, results.size() - first, count, waited));
    for (int i = 0; i < count; i++) begin
      if (results[first + i] !== (job ? expected_results[i] : RESET_WORD))
        fail($sformatf("%s: result word %0d is %h, expected %h", what, i, results[first + i],
                       job ? expected_results[i] : RESET_WORD));
    end
    repeat (100) @(negedge clk);
    if (results.size() != first + count) fail($sformatf("%s: %0d result words, expected %0d", what, results.size() - first, count));
  endtask

  // SEQUENCE
  string vec_path;
  string tbw_path;
  int    first;

  initial begin
    if (!$value$plusargs("vec=%s", vec_path)) vec_path = "tests/cases/misc.vec";
    if (!$value$plusargs("tbw=%s", tbw_path)) tbw_path = "tests/cases/misc.tbw";
    if (!$value$plusargs("start=%s", start)) start = "unknown";
    read_first_job(vec_path);
    read_first_sweep(tbw_path);
    foreach (tile_diagonal[tile]) tile_diagonal[tile] = 0;
    $display("note: flops, clock gates and SRAMs start %s", start);

    // The start state runs for a while with both resets released and idle inputs
    repeat (200) @(negedge clk);

    // POWER-UP RESET
    // Both resets are asserted together; cfg_rst_n sees four rising edges of cfg_clk and is released first, and rst_n
    // three clk cycles after it.
    phase = "power-up reset";
    @(posedge cfg_clk);
    #2.0;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check_rings = 1;
    check_ack_low = 1;
    repeat (4) @(posedge cfg_clk);
    #2.0;
    @(posedge clk);
    #0.3;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.4;
    rst_n = 1'b1;

    // STATE AFTER RESET
    // The first result word is the reset word, the registers hold their defaults and the engine is disarmed
    phase = "after the power-up reset";
    expect_results(0, 1, 0, "reset word");
    wait_status(COMPUTE_RESET | PENDING, COMPUTE_RESET, "COMPUTE_RESET with PENDING 0");
    register_expect(STATUS, STATUS_FIELDS, COMPUTE_RESET);
    register_expect(CONTROL, 32'hFFFF_FFFF, 32'd0);
    register_expect(ENGINE_ID, 32'hFFFF_FFFF, 32'd0);
    register_expect(SCORE, 32'hFFFF_FFFF, 32'h0204_0402);
    register_expect(AMBIGUOUS, 32'hFFFF_FFFF, 32'd1);
    register_expect(ZDROP, 32'hFFFF_FFFF, 32'd400);
    register_expect(JOBS_DONE, 32'hFFFF_FFFF, 32'd0);
    register_expect(WORDS_DROPPED, 32'hFFFF_FFFF, 32'd0);

    // ONE JOB
    phase = "first job of the case";
    register_write(STATUS, COMPUTE_RESET);
    register_write(ENGINE_ID, {27'd0, ENGINE});
    register_write(SCORE, setting_score);
    register_write(AMBIGUOUS, setting_ambiguous);
    register_write(ZDROP, setting_zdrop);
    register_write(CONTROL, 32'h0000_0003);
    wait_status(PENDING | ARMED, ARMED, "ARMED with PENDING 0");
    enabled = 1'b1;
    first = results.size();
    @(negedge clk);
    foreach (feed_words[i]) job_feed.push_back(feed_words[i]);
    expect_results(first, expected_results.size(), 1, "job");
    foreach (tile_diagonal[tile])
      if (tile_diagonal[tile] != sweep_diagonals)
        fail($sformatf("tile %0d wrote d = 1 to %0d of %0d", tile, tile_diagonal[tile], sweep_diagonals));
    wait_status(32'h0000_0020, 32'd0, "BUSY 0");
    repeat (40) @(negedge cfg_clk);
    register_expect(JOBS_DONE, 32'hFFFF_FFFF, 32'd1);
    register_expect(STATUS, STATUS_FIELDS & ~PENDING, ARMED);

    $display("note: %0d ring slots, %0d result words and %0d traceback words checked", slots_checked, results.size(),
             traceback_writes);
    if (!finished) $display("GATE PASS");
    finished = 1;
    $finish;
  end

endmodule
