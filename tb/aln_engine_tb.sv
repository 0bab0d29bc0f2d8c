`timescale 1ns/1ps

module aln_engine_tb;

  // REGISTER MAP
  localparam logic [11:0] CONTROL       = 12'h000;
  localparam logic [11:0] ENGINE_ID     = 12'h004;
  localparam logic [11:0] SCORE         = 12'h008;
  localparam logic [11:0] AMBIGUOUS     = 12'h00C;
  localparam logic [11:0] ZDROP         = 12'h010;
  localparam logic [11:0] STATUS        = 12'h014;
  localparam logic [11:0] JOBS_DONE     = 12'h018;
  localparam logic [11:0] WORDS_DROPPED = 12'h01C;

  // STATUS fields
  localparam logic [31:0] OVERFLOW      = 32'h0000_0001;
  localparam logic [31:0] DESC_ERROR    = 32'h0000_0002;
  localparam logic [31:0] REFUSED       = 32'h0000_0004;
  localparam logic [31:0] PENDING       = 32'h0000_0008;
  localparam logic [31:0] ARMED         = 32'h0000_0010;
  localparam logic [31:0] BUSY          = 32'h0000_0020;
  localparam logic [31:0] COMPUTE_RESET = 32'h0000_0040;
  localparam logic [31:0] JOBS_HELD     = 32'h0000_0300;
  localparam logic [31:0] STICKY_FLAGS  = 32'h0000_0047;

  localparam logic [31:0] SCORE_DEFAULT = 32'h0204_0402;

  localparam int TILES = 12;

  // Status word with reason "reset", tag 0, positions 0, last set and score 0
  localparam logic [63:0] RESET_WORD = 64'h8018_0000_0100_0000;

  // Feed slot expectations; DECIDE records whether a descriptor was taken and SAME holds its base words to it
  localparam int PASS   = 0;
  localparam int TAKE   = 1;
  localparam int DECIDE = 2;
  localparam int SAME   = 3;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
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

  // RUN SETTINGS
  string test_name = "";
  string case_folder = "tests/cases";
  real   clk_period_ns = 1.111;
  real   cfg_period_ns = 10.0;
  real   cfg_phase_ns = 0.0;
  int    watchdog_cycles = 40000;
  int    progress_cycles = 10000;

  int cycle = 0;
  int cfg_cycle = 0;

  // FAILURE REPORT
  bit failed = 0;

  // Only the first failure is printed, because $finish lets the current time step complete
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s", test_name, reason);
    failed = 1;
    $finish;
  endtask

  function automatic string describe(input logic [63:0] word);
    string text;
    case (word[63:62])
      2'b01: begin
        text = $sformatf("CIGAR tag %02h op %0d length %0d", word[61:54], word[53:52], word[51:42]);
        if (word[41]) text = {text, " branch"};
        if (word[40:28] != 13'd0) begin
          text = {text, $sformatf(", op %0d length %0d", word[40:39], word[38:29])};
          if (word[28]) text = {text, " branch"};
        end
        if (word[27:0] != 28'd0) text = {text, $sformatf(", bits 27:0 %h", word[27:0])};
      end
      2'b10: text = $sformatf("status tag %02h reason %0d end (%0d, %0d) last %0d score %0d", word[61:54], word[53:51],
                              word[50:38], word[37:25], word[24], $signed(word[23:0]));
      2'b11: text = $sformatf("maximum tag %02h at (%0d, %0d) score %0d", word[61:54], word[50:38], word[37:25],
                              $signed(word[23:0]));
      default: text = "word of kind 0";
    endcase
    return text;
  endfunction

  // A CIGAR word holds a first run and, unless its length is 0, a second one. Only the last CIGAR word of a chunk
  // may hold one run, so a CIGAR word may not follow it. Returns a failure text, or an empty string.
  function automatic string cigar_error(input logic [63:0] word, input logic [63:0] previous);
    if (word[53:52] == 2'd3 || word[51:42] == 10'd0 || word[51:42] > 10'd512)
      return "its first run has no legal operation and length";
    if (word[38:29] == 10'd0 && word[40:39] != 2'd0)
      return "its second run has length 0 and operation bits set";
    if (word[38:29] == 10'd0 && word[28])
      return "its second run has length 0 and the branch bit set";
    if (word[40:39] == 2'd3 || word[38:29] > 10'd512)
      return "its second run has no legal operation and length";
    if (word[27:0] != 28'd0) return "bits 27:0 are not 0";
    if (previous[63:62] == 2'b01 && previous[38:29] == 10'd0)
      return $sformatf("it follows %h, which holds one run, and only the chunk's last CIGAR word may hold one", previous);
    return "";
  endfunction

  // CASE FILES
  typedef struct packed {
    int          feed_first;
    int          feed_count;
    int          result_first;
    int          result_count;
    int          config_index;
    logic [7:0]  tag;
  } job_t;

  typedef struct packed {
    logic [31:0] score;
    logic [31:0] ambiguous;
    logic [31:0] zdrop;
  } config_t;

  job_t          jobs[$];
  config_t       configs[$];
  logic [127:0]  feed_words[$];
  logic [63:0]   result_words[$];
  int            case_first[string];
  int            case_count[string];

  // Model traceback words of each job, its chunks in order, and of each chunk the anti-diagonals that its sweep
  // must write and the words given, which run further after a Z-drop
  logic [95:0]   traceback_words[$];
  int            chunk_first_word[$];
  int            chunk_diagonals[$];
  int            chunk_word_count[$];
  int            job_first_chunk[$];
  int            job_chunk_count[$];
  bit            traceback_check = 1;

  // Z-drop jobs by the place of the maximum's cell, counted from the case files and from the RTL's words
  localparam int CLASS_NONE   = -1;
  localparam int CLASS_DROP   = 0;
  localparam int CLASS_ANCHOR = 1;
  localparam int CLASS_BRANCH = 2;
  localparam int CLASS_PASSED = 3;
  localparam int CLASSES      = 4;

  string class_names[CLASSES] = '{"in the dropping chunk", "at the anchor", "in an earlier chunk, reached by branch runs",
                                  "in an earlier chunk, on its main path"};
  int    case_classes[string];          // jobs of each class in a case file, keyed by name and class
  int    classes_required[CLASSES];     // held by the case files run whole
  int    classes_checked[CLASSES];      // checked on the RTL's words

  task automatic load_case(input string name, input bit traced = 1);
    string        path;
    string        line;
    int           file;
    int           line_number;
    int           fields;
    int           feed_left;
    int           result_left;
    bit           ended;
    job_t         job;
    config_t      setting;
    logic [7:0]   tag;
    int           feed_count;
    int           result_count;
    logic [127:0] feed_word;
    logic [63:0]  result_word;

    path = {case_folder, "/", name, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    case_first[name] = jobs.size();
    line_number = 0;
    feed_left = 0;
    result_left = 0;
    ended = 0;
    while (!ended && $fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") continue;
      case (line.getc(0))
        "C": begin
          fields = $sscanf(line, "C %h %h %h", setting.score, setting.ambiguous, setting.zdrop);
          if (fields != 3 || feed_left != 0 || result_left != 0) fail($sformatf("%s line %0d: bad C line", path, line_number));
          configs.push_back(setting);
        end
        "J": begin
          fields = $sscanf(line, "J %h %d %d", tag, feed_count, result_count);
          if (fields != 3 || feed_left != 0 || result_left != 0 || configs.size() == 0 || feed_count < 1)
            fail($sformatf("%s line %0d: bad J line", path, line_number));
          job.feed_first = feed_words.size();
          job.feed_count = feed_count;
          job.result_first = result_words.size();
          job.result_count = result_count;
          job.config_index = configs.size() - 1;
          job.tag = tag;
          jobs.push_back(job);
          job_first_chunk.push_back(-1);
          job_chunk_count.push_back(0);
          feed_left = feed_count;
          result_left = result_count;
        end
        "F": begin
          fields = $sscanf(line, "F %h", feed_word);
          if (fields != 1 || feed_left == 0) fail($sformatf("%s line %0d: bad F line", path, line_number));
          feed_words.push_back(feed_word);
          feed_left--;
        end
        "R": begin
          fields = $sscanf(line, "R %h", result_word);
          if (fields != 1 || feed_left != 0 || result_left == 0) fail($sformatf("%s line %0d: bad R line", path, line_number));
          result_words.push_back(result_word);
          result_left--;
        end
        "X": ended = 1;
        default: fail($sformatf("%s line %0d: unknown line", path, line_number));
      endcase
    end
    $fclose(file);
    if (!ended || feed_left != 0 || result_left != 0) fail($sformatf("%s ends early", path));
    case_count[name] = jobs.size() - case_first[name];
    if (case_count[name] == 0) fail($sformatf("%s holds no job", path));
    if (traceback_check && traced) load_traceback(name);
    check_case_file(name);
  endtask

  // The collector check on the expected words of every job, so that the case file is judged apart from the RTL
  task automatic check_case_file(input string name);
    logic [63:0] words[$];
    string       failure;
    int          kind;
    int          count[CLASSES];
    foreach (count[index]) count[index] = 0;
    for (int job = case_first[name]; job < case_first[name] + case_count[name]; job++) begin
      words.delete();
      for (int index = 0; index < jobs[job].result_count; index++) words.push_back(result_words[jobs[job].result_first + index]);
      failure = check_alignment(job, $sformatf("job tag %02h", jobs[job].tag), words, kind);
      if (failure != "") fail($sformatf("case file %s: %s", name, failure));
      if (kind != CLASS_NONE) count[kind]++;
    end
    foreach (count[index]) case_classes[$sformatf("%s %0d", name, index)] = count[index];
    $display("case %s: %0d jobs, Z-drop with the maximum %s %0d, %s %0d, %s %0d, %s %0d", name, case_count[name],
             class_names[0], count[0], class_names[1], count[1], class_names[2], count[2], class_names[3], count[3]);
  endtask

  // Each job of the case gives its chunks, each chunk a line of TILES words per anti-diagonal from d = 1
  task automatic load_traceback(input string name);
    string        path;
    string        line;
    int           file;
    int           line_number;
    int           job;
    int           fields;
    int           chunks_left;
    int           words_left;
    int           status_words;
    bit           ended;
    logic [7:0]   tag;
    int           chunk_count;
    int           diagonals;
    int           word_count;
    logic [95:0]  word [TILES];

    path = {case_folder, "/", name, ".tbw"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    line_number = 0;
    job = case_first[name] - 1;
    chunks_left = 0;
    words_left = 0;
    ended = 0;
    while (!ended && $fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") continue;
      case (line.getc(0))
        "J": begin
          fields = $sscanf(line, "J %h %d", tag, chunk_count);
          job++;
          if (fields != 2 || chunks_left != 0 || words_left != 0 || chunk_count < 1 || job >= case_first[name] + case_count[name]
              || tag != jobs[job].tag)
            fail($sformatf("%s line %0d: bad J line", path, line_number));
          status_words = 0;
          for (int index = 0; index < jobs[job].result_count; index++)
            if (result_words[jobs[job].result_first + index][63:62] == 2'b10) status_words++;
          if (status_words != chunk_count)
            fail($sformatf("%s line %0d: %0d chunks, the case file has %0d status words", path, line_number, chunk_count,
                           status_words));
          job_first_chunk[job] = chunk_first_word.size();
          job_chunk_count[job] = chunk_count;
          chunks_left = chunk_count;
        end
        "K": begin
          fields = $sscanf(line, "K %d %d", diagonals, word_count);
          if (fields != 2 || chunks_left == 0 || words_left != 0 || diagonals < 1 || word_count < diagonals || word_count > 512)
            fail($sformatf("%s line %0d: bad K line", path, line_number));
          chunk_first_word.push_back(traceback_words.size());
          chunk_diagonals.push_back(diagonals);
          chunk_word_count.push_back(word_count);
          chunks_left--;
          words_left = word_count;
        end
        "T": begin
          fields = $sscanf(line, "T %h %h %h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5],
                           word[6], word[7], word[8], word[9], word[10], word[11]);
          if (fields != TILES || words_left == 0) fail($sformatf("%s line %0d: bad T line", path, line_number));
          foreach (word[tile]) traceback_words.push_back(word[tile]);
          words_left--;
        end
        "X": ended = 1;
        default: fail($sformatf("%s line %0d: unknown line", path, line_number));
      endcase
    end
    $fclose(file);
    if (!ended || chunks_left != 0 || words_left != 0 || job != case_first[name] + case_count[name] - 1)
      fail($sformatf("%s ends early", path));
  endtask

  // JOB INSTANCES
  // Every job sent gets an instance, so that one job of a case file can be sent more than once
  int          instance_job[$];
  logic [4:0]  instance_engine[$];
  int          instance_take_cycle[$];
  int          instance_chunks[$];
  int          instance_bound[$];
  int          instance_words[$];
  bit          instance_done[$];

  function automatic int create_instance(input int job, input logic [4:0] engine);
    logic [127:0] descriptor;
    descriptor = feed_words[jobs[job].feed_first];
    instance_job.push_back(job);
    instance_engine.push_back(engine);
    instance_take_cycle.push_back(-1);
    instance_chunks.push_back(0);
    instance_bound.push_back((int'(descriptor[117:105]) + int'(descriptor[104:92]) + 511) / 512);
    instance_words.push_back(0);
    instance_done.push_back(0);
    return instance_job.size() - 1;
  endfunction

  // EXPECTED RESULT WORDS
  // The instances whose results are due, in order; the words are read from the case file as they arrive
  int expected_ids[$];
  int sweep_chunks[$];    // model chunk of every sweep due, in order
  int expected_index = 0;
  int expected_words = 0;
  int aborted_ids[$];
  int aborted_index = 0;

  int credits = 2;
  int last_result_cycle = 0;
  int jobs_completed = 0;
  int jobs_since_base = 0;    // jobs ended since the JOBS_DONE base was read
  int words_checked = 0;
  int worst_chunk_cycles = 0;
  localparam int CHUNK_LIMIT_CYCLES = 1700;     // specification, Throughput: one chunk with no ring contention
  localparam int CHUNK_TABLE_CYCLES = 1346;     // specification, Throughput: any run count, no ring contention
  int previous_job_end_cycle = -1;
  int last_chunk_end_cycle = 0;
  bit chunk_notes = 0;
  bit chunk_table_check = 0;
  string slow_chunk = "";      // first chunk over CHUNK_TABLE_CYCLES
  int slow_chunks = 0;
  int chunk_main_runs = 0;
  int chunk_branch_runs = 0;

  function automatic void expect_results(input int id);
    if (expected_words == 0) last_result_cycle = cycle;
    expected_ids.push_back(id);
    expected_words += jobs[instance_job[id]].result_count;
    for (int chunk = 0; chunk < job_chunk_count[instance_job[id]]; chunk++)
      sweep_chunks.push_back(job_first_chunk[instance_job[id]] + chunk);
  endfunction

  function automatic logic [63:0] expected_word(input int id, input int index);
    return result_words[jobs[instance_job[id]].result_first + index];
  endfunction

  // FEED RING DRIVER AND PASS-THROUGH CHECK
  // The queue holds runs of feed words of one instance, or single words when id is -1
  typedef struct packed {
    int           id;
    int           first;
    int           last;
    logic [1:0]   expectation;
    logic         urgent;
    logic [4:0]   engine;
    logic [127:0] data;
  } feed_item_t;

  typedef struct packed {
    logic         valid;
    logic [4:0]   engine;
    logic [127:0] data;
    logic [1:0]   expectation;
    logic         last;
    int           id;
  } feed_slot_t;

  // DISARM WINDOW
  // From each rst_n assertion until a CONTROL write with ARM, requested after the release, is acknowledged, the
  // engine is disarmed (Interface, Arming). Descriptors for it are sent in the gaps and must pass untaken.
  bit          disarm_window = 1;
  int          reset_pulses = 0;
  int          probe_percent = 3;
  logic [4:0]  probe_engine = 5'd0;
  int          probe_descriptors = 0;
  bit          probe_hold = 0;
  bit          early_arm = 0;     // a CONTROL write whose outcome a STATUS read decides

  feed_item_t  feed_items[$];
  int          feed_item_position = 0;
  feed_slot_t  feed_history[4];
  int          feed_history_cycle[4] = '{-9, -9, -9, -9};
  int          feed_traffic_percent = 0;
  bit          empty_slot_junk = 0;
  bit          decided_taken = 0;
  bit          decided = 0;
  int          feed_slots_checked = 0;
  int          feed_words_taken = 0;
  logic [31:0] avoided_engines = 32'h0000_0001;

  function automatic logic [4:0] other_engine();
    logic [4:0] engine;
    engine = 5'($urandom);
    while (avoided_engines[engine]) engine = 5'($urandom);
    return engine;
  endfunction

  function automatic logic [127:0] random_feed_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic feed_slot_t next_feed_slot();
    feed_slot_t slot;
    feed_item_t item;
    int         job;
    bit         traffic;
    if (disarm_window && !probe_hold && probe_percent != 0 && feed_items.size() == 0 && $urandom_range(99) < probe_percent) begin
      slot.valid = 1;
      slot.engine = probe_engine;
      slot.data = descriptor(8'hD5, 10, 10, 1);
      slot.expectation = 2'(PASS);
      slot.last = 0;
      slot.id = -2;    // a probe while disarmed
      probe_descriptors++;
      return slot;
    end
    traffic = $urandom_range(99) < feed_traffic_percent;
    if (feed_items.size() != 0 && (feed_items[0].urgent || !traffic)) begin
      item = feed_items[0];
      slot.valid = 1;
      slot.expectation = item.expectation;
      slot.id = item.id;
      if (item.id < 0) begin
        slot.engine = item.engine;
        slot.data = item.data;
        slot.last = 0;
        void'(feed_items.pop_front());
      end
      else begin
        job = instance_job[item.id];
        slot.engine = instance_engine[item.id];
        slot.data = feed_words[jobs[job].feed_first + item.first + feed_item_position];
        slot.last = item.first + feed_item_position == jobs[job].feed_count - 1;
        feed_item_position++;
        if (item.first + feed_item_position >= item.last) begin
          feed_item_position = 0;
          void'(feed_items.pop_front());
        end
      end
    end
    else begin
      slot.valid = traffic;
      slot.engine = traffic || empty_slot_junk ? other_engine() : 5'd0;
      slot.data = traffic || empty_slot_junk ? random_feed_data() : 128'd0;
      slot.expectation = 2'(PASS);
      slot.last = 0;
      slot.id = -1;
    end
    return slot;
  endfunction

  function automatic void push_feed(input int id, input int first, input int last, input int expectation, input bit urgent);
    feed_item_t item;
    item.id = id;
    item.first = first;
    item.last = last;
    item.expectation = 2'(expectation);
    item.urgent = urgent;
    item.engine = '0;
    item.data = '0;
    feed_items.push_back(item);
  endfunction

  function automatic void push_word(input logic [4:0] engine, input logic [127:0] data, input int expectation);
    feed_item_t item;
    item.id = -1;
    item.first = 0;
    item.last = 1;
    item.expectation = 2'(expectation);
    item.urgent = 0;
    item.engine = engine;
    item.data = data;
    feed_items.push_back(item);
  endfunction

  task automatic check_feed_output();
    feed_slot_t slot;
    bit         taken;
    int         index;
    index = (cycle - 2) & 3;
    if (feed_history_cycle[index] != cycle - 2) return;
    slot = feed_history[index];
    if (feed_out_engine !== slot.engine || feed_out_data !== slot.data)
      fail($sformatf("feed slot of cycle %0d changed: in engine %0d data %h, out engine %0d data %h",
                     cycle - 2, slot.engine, slot.data, feed_out_engine, feed_out_data));
    feed_slots_checked++;
    if (!slot.valid) begin
      if (feed_out_valid !== 1'b0) fail($sformatf("empty feed slot of cycle %0d left full", cycle - 2));
      return;
    end
    taken = feed_out_valid !== 1'b1;
    case (int'(slot.expectation))
      PASS: begin
        if (taken && slot.id == -2)
          fail($sformatf("descriptor for engine %0d taken at cycle %0d while disarmed: rst_n asserted at cycle %0d, and no CONTROL write with ARM requested after its release has been acknowledged",
                         slot.engine, cycle - 1, reset_assert_cycle));
        if (taken) fail($sformatf("feed word for engine %0d (%h) taken at cycle %0d, expected to pass", slot.engine, slot.data,
                                  cycle - 1));
      end
      TAKE: if (!taken) fail($sformatf("feed word for engine %0d (%h) passed at cycle %0d, expected to be taken",
                                       slot.engine, slot.data, cycle - 1));
      DECIDE: begin
        decided_taken = taken;
        decided = 1;
        $display("note: descriptor at cycle %0d was %s", cycle - 1, taken ? "taken" : "passed");
        if (taken) expect_results(slot.id);
      end
      default: if (taken != decided_taken) fail($sformatf("base word at cycle %0d %s, unlike its descriptor",
                                                         cycle - 1, taken ? "taken" : "passed"));
    endcase
    if (taken) begin
      feed_words_taken++;
      if (slot.last && slot.id >= 0) instance_take_cycle[slot.id] = cycle - 1;
    end
  endtask

  // ALIGNMENT COLLECTOR
  // The words of each job are read back as a collector reads them, once from the case file when it is loaded and
  // once from the RTL's words. Each chunk's main runs must lead from its anchor to its status cell, and score its
  // status score when re-scored from the bases. After a Z-drop the alignment is built by the collector's rule
  // (specification, Chunk end) and must end at the maximum word's cell with its score. Every cell of a main path
  // scores no more than the running maximum, and a branch must reach a cell that raises it (Traceback walk).
  logic [63:0] job_words[$];
  string       base_error = "";

  function automatic int base_code(input int job, input bit reference, input int position);
    logic [127:0] descriptor;
    logic [127:0] word;
    int           limit;
    int           slot;
    descriptor = feed_words[jobs[job].feed_first];
    limit = reference ? int'(descriptor[104:92]) : int'(descriptor[117:105]);
    if (position < 1 || position > limit) begin
      if (base_error == "")
        base_error = $sformatf("a path pairs %s base %0d, outside 1 to %0d", reference ? "reference" : "query", position, limit);
      return 7;
    end
    word = feed_words[jobs[job].feed_first + 1 + (position - 1) / 21];
    slot = (position - 1) % 21;
    return reference ? int'(word[63 + 3 * slot +: 3]) : int'(word[3 * slot +: 3]);
  endfunction

  function automatic int pair_score(input config_t setting, input int query_code, input int reference_code);
    if (query_code >= 4 || reference_code >= 4) return -int'(setting.ambiguous[4:0]);
    if (query_code == reference_code) return int'(setting.score[4:0]);
    return -int'(setting.score[12:8]);
  endfunction

  // Cells of a path from (row, column) in forward order, with the score on reaching each; a run of I or D is one gap
  function automatic void trace_path(input int job, input int row, input int column, input int start, input int operations[$],
                                     input int lengths[$], inout int rows[$], inout int columns[$], inout int scores[$]);
    config_t setting;
    int      score;
    setting = configs[jobs[job].config_index];
    score = start;
    rows.delete();
    columns.delete();
    scores.delete();
    rows.push_back(row);
    columns.push_back(column);
    scores.push_back(score);
    foreach (operations[run]) begin
      for (int step = 0; step < lengths[run]; step++) begin
        if (operations[run] != 2) row++;
        if (operations[run] != 1) column++;
        if (operations[run] == 0) score += pair_score(setting, base_code(job, 0, row), base_code(job, 1, column));
        else score -= (step == 0 ? int'(setting.score[20:16]) : 0) + int'(setting.score[28:24]);
        rows.push_back(row);
        columns.push_back(column);
        scores.push_back(score);
      end
    end
  endfunction

  function automatic void append_run(inout int operations[$], inout int lengths[$], input int operation, input int length);
    if (length == 0) return;
    if (operations.size() != 0 && operations[$] == operation) lengths[$] += length;
    else begin
      operations.push_back(operation);
      lengths.push_back(length);
    end
  endfunction

  // Score at the end of a branch read forward from a cell of the main path, and the highest score on the way. A
  // first gap of the kind that entered the cell continues that gap, as when the runs are joined.
  function automatic int follow_branch(input int job, input int row, input int column, input int start, input int entry,
                                       input int operations[$], input int lengths[$], output int highest);
    config_t setting;
    int      score;
    setting = configs[jobs[job].config_index];
    score = start;
    highest = start;
    foreach (operations[run]) begin
      for (int step = 0; step < lengths[run]; step++) begin
        if (operations[run] != 2) row++;
        if (operations[run] != 1) column++;
        if (operations[run] == 0) score += pair_score(setting, base_code(job, 0, row), base_code(job, 1, column));
        else score -= (step == 0 && !(run == 0 && operations[run] == entry) ? int'(setting.score[20:16]) : 0) +
                      int'(setting.score[28:24]);
        if (score > highest) highest = score;
      end
    end
    return score;
  endfunction

  function automatic int peak(input int scores[$]);
    int highest;
    highest = scores[0];
    foreach (scores[index]) if (scores[index] > highest) highest = scores[index];
    return highest;
  endfunction

  // Returns a failure text, or an empty string, and the job's class after a Z-drop
  function automatic string check_alignment(input int job, input string name, input logic [63:0] words[$], output int kind);
    logic [127:0] descriptor;
    int     query_length;
    int     reference_length;
    int     start_score;
    int     chunk;
    int     chunks;
    bit     ended;
    int     reason;
    int     chunk_row[$];
    int     chunk_column[$];
    int     chunk_start[$];
    int     chunk_peak[$];
    int     end_row[$];
    int     end_column[$];
    int     end_score[$];
    int     end_reason[$];
    int     run_chunk[$];
    int     run_operation[$];
    int     run_length[$];
    bit     run_branch[$];
    int     chunk_branch_runs[$];
    int     maximum_row;
    int     maximum_column;
    int     maximum_score;
    bit     maximum_seen;
    int     operations[$];
    int     lengths[$];
    int     branch_operations[$];
    int     branch_lengths[$];
    int     rows[$];
    int     columns[$];
    int     scores[$];
    int     entry[$];
    int     highest;
    int     branch_peak;
    int     row;
    int     column;
    int     score;
    int     found;
    int     stop_row;
    int     stop_column;
    int     branch_runs;
    int     diagonal;
    int     origin;
    int     step;
    int     bound;
    bit     reached;
    string  error;
    logic [63:0] word;
    logic [63:0] previous;

    kind = CLASS_NONE;
    base_error = "";
    descriptor = feed_words[jobs[job].feed_first];
    query_length = int'(descriptor[117:105]);
    reference_length = int'(descriptor[104:92]);
    start_score = int'($signed(descriptor[91:68]));

    // CHUNKS FROM THE WORDS
    chunk_row.push_back(0);
    chunk_column.push_back(0);
    chunk_start.push_back(start_score);
    chunk = 0;
    ended = 0;
    maximum_seen = 0;
    previous = '0;
    foreach (words[index]) begin
      word = words[index];
      if (index != 0) previous = words[index - 1];
      if (maximum_seen) return $sformatf("%s: word %h (%s) after the maximum word", name, word, describe(word));
      case (word[63:62])
        2'b01: begin
          if (ended) return $sformatf("%s: CIGAR word after the job's last status word", name);
          error = cigar_error(word, previous);
          if (error != "") return $sformatf("%s: CIGAR word %h (%s) of chunk %0d: %s", name, word, describe(word), chunk + 1, error);
          run_chunk.push_back(chunk);
          run_operation.push_back(int'(word[53:52]));
          run_length.push_back(int'(word[51:42]));
          run_branch.push_back(word[41]);
          if (word[38:29] != 10'd0) begin
            run_chunk.push_back(chunk);
            run_operation.push_back(int'(word[40:39]));
            run_length.push_back(int'(word[38:29]));
            run_branch.push_back(word[28]);
          end
        end
        2'b10: begin
          reason = int'(word[53:51]);
          if (ended) return $sformatf("%s: status word %h after the job's last status word", name, word);
          if (reason > 2)
            return $sformatf("%s: status word %h of chunk %0d gives reason %0d, which no chunk of a job ends with", name, word,
                             chunk + 1, reason);
          if (word[24] != (reason != 0))
            return $sformatf("%s: status word %h of chunk %0d gives reason %0d with last %0d", name, word, chunk + 1, reason,
                             word[24]);
          row = int'(word[50:38]);
          column = int'(word[37:25]);
          if (row > query_length || column > reference_length)
            return $sformatf("%s: status word of chunk %0d ends at (%0d, %0d), outside the job's (%0d, %0d)", name, chunk + 1, row,
                             column, query_length, reference_length);
          if (reason == 1 && (row != query_length || column != reference_length))
            return $sformatf("%s: target status word ends at (%0d, %0d), the target is (%0d, %0d)", name, row, column, query_length,
                             reference_length);
          if (reason == 0 && row + column != chunk_row[chunk] + chunk_column[chunk] + 512)
            return $sformatf("%s: chunk %0d is cut at (%0d, %0d) on anti-diagonal %0d, 512 after its anchor's %0d expected", name,
                             chunk + 1, row, column, row + column, chunk_row[chunk] + chunk_column[chunk]);
          end_row.push_back(row);
          end_column.push_back(column);
          end_score.push_back(int'($signed(word[23:0])));
          end_reason.push_back(reason);
          chunk++;
          if (reason == 0) begin
            chunk_row.push_back(row);
            chunk_column.push_back(column);
            chunk_start.push_back(int'($signed(word[23:0])));
          end
          else ended = 1;
        end
        2'b11: begin
          if (!ended || end_reason[end_reason.size() - 1] != 2)
            return $sformatf("%s: maximum word %h not after a Z-drop status word", name, word);
          maximum_row = int'(word[50:38]);
          maximum_column = int'(word[37:25]);
          maximum_score = int'($signed(word[23:0]));
          maximum_seen = 1;
        end
        default: return $sformatf("%s: result word %h of kind 0", name, word);
      endcase
    end
    chunks = end_row.size();
    if (!ended) return $sformatf("%s: its words hold %0d status words and no last one", name, chunks);
    if (end_reason[chunks - 1] == 2 && !maximum_seen) return $sformatf("%s: no maximum word after the Z-drop", name);

    // MAIN PATH OF EVERY CHUNK
    for (int index = 0; index < chunks; index++) begin
      operations.delete();
      lengths.delete();
      branch_runs = 0;
      for (int run = run_chunk.size() - 1; run >= 0; run--)
        if (run_chunk[run] == index) begin
          if (run_branch[run]) branch_runs++;
          else append_run(operations, lengths, run_operation[run], run_length[run]);
        end
      chunk_branch_runs.push_back(branch_runs);
      if (branch_runs != 0 && end_reason[index] != 0)
        return $sformatf("%s: chunk %0d of %0d ends with reason %0d and sent %0d branch runs", name, index + 1, chunks,
                         end_reason[index], branch_runs);
      trace_path(job, chunk_row[index], chunk_column[index], chunk_start[index], operations, lengths, rows, columns, scores);
      if (base_error != "") return $sformatf("%s: main runs of chunk %0d: %s", name, index + 1, base_error);
      if (rows[rows.size() - 1] != end_row[index] || columns[columns.size() - 1] != end_column[index])
        return $sformatf("%s: the main runs of chunk %0d lead from (%0d, %0d) to (%0d, %0d), its status word gives (%0d, %0d)",
                         name, index + 1, chunk_row[index], chunk_column[index], rows[rows.size() - 1],
                         columns[columns.size() - 1], end_row[index], end_column[index]);
      if (scores[scores.size() - 1] != end_score[index])
        return $sformatf("%s: the main runs of chunk %0d score %0d from (%0d, %0d), its status word gives %0d", name, index + 1,
                         scores[scores.size() - 1], chunk_row[index], chunk_column[index], end_score[index]);
      chunk_peak.push_back(peak(scores));
    end

    // BRANCHES OF CUT CHUNKS
    // A branch leads from a cell of its chunk's main path to the chunk best, which raised the running maximum above
    // every score met before the chunk and is at least every score of the chunk's main path. No word gives the
    // cell where the branch stopped, so every main path cell from which the branch ends inside the chunk is tried.
    found = -2;    // no Z-drop; -1 when the maximum is the anchor
    if (end_reason[chunks - 1] == 2) begin
      diagonal = maximum_row + maximum_column;
      found = -1;
      for (int index = 0; index < chunks; index++)
        if (diagonal > chunk_row[index] + chunk_column[index] && diagonal <= chunk_row[index] + chunk_column[index] + 512)
          found = index;
    end
    bound = start_score;
    for (int index = 0; index < chunks; index++) begin
      if (chunk_branch_runs[index] != 0 && found != -2 && index > found)
        return $sformatf("%s: chunk %0d of %0d sent %0d branch runs, though the maximum (%0d, %0d) lies %s", name, index + 1,
                         chunks, chunk_branch_runs[index], maximum_row, maximum_column,
                         found < 0 ? "at the anchor" : $sformatf("in the earlier chunk %0d", found + 1));
      if (chunk_branch_runs[index] != 0 && index != found) begin
        operations.delete();
        lengths.delete();
        branch_operations.delete();
        branch_lengths.delete();
        for (int run = run_chunk.size() - 1; run >= 0; run--)
          if (run_chunk[run] == index) begin
            if (run_branch[run]) append_run(branch_operations, branch_lengths, run_operation[run], run_length[run]);
            else append_run(operations, lengths, run_operation[run], run_length[run]);
          end
        trace_path(job, chunk_row[index], chunk_column[index], chunk_start[index], operations, lengths, rows, columns, scores);
        origin = chunk_row[index] + chunk_column[index];
        entry.delete();
        entry.push_back(-1);
        foreach (operations[run]) for (int count = 0; count < lengths[run]; count++) entry.push_back(operations[run]);
        highest = scores[0];
        reached = 0;
        for (int position = 0; position < rows.size() && !reached; position++) begin
          if (scores[position] > highest) highest = scores[position];
          row = rows[position];
          column = columns[position];
          foreach (branch_operations[run]) begin
            if (branch_operations[run] != 2) row += branch_lengths[run];
            if (branch_operations[run] != 1) column += branch_lengths[run];
          end
          if (row > query_length || column > reference_length || row + column > origin + 512) continue;
          score = follow_branch(job, rows[position], columns[position], scores[position], entry[position], branch_operations,
                                branch_lengths, branch_peak);
          reached = score > bound && score >= chunk_peak[index] && score >= highest && score >= branch_peak;
        end
        if (base_error != "") return $sformatf("%s: branch of chunk %0d: %s", name, index + 1, base_error);
        if (!reached)
          return $sformatf("%s: the %0d branch runs of chunk %0d of %0d lead from no cell of its main path to a cell of the chunk that scores above %0d, the running maximum before it, and at least %0d, the peak of its main path",
                           name, chunk_branch_runs[index], index + 1, chunks, bound, chunk_peak[index]);
      end
      if (chunk_peak[index] > bound) bound = chunk_peak[index];
    end
    if (found == -2) return "";

    // ALIGNMENT AFTER THE Z-DROP
    // The chunk whose anti-diagonals hold the maximum's cell, from its anchor's exclusive to 512 more inclusive
    if (maximum_row > query_length || maximum_column > reference_length)
      return $sformatf("%s: the maximum word's cell (%0d, %0d) lies outside the job's (%0d, %0d)", name, maximum_row,
                       maximum_column, query_length, reference_length);
    if (diagonal != 0 && found < 0)
      return $sformatf("%s: the maximum word's cell (%0d, %0d) lies in no chunk of the job", name, maximum_row, maximum_column);
    if (maximum_score < bound)
      return $sformatf("%s: the maximum word's score %0d is below %0d, met on a chunk's main path", name, maximum_score, bound);
    score = start_score;
    row = 0;
    column = 0;
    for (int index = 0; index < found; index++) begin
      operations.delete();
      lengths.delete();
      for (int run = run_chunk.size() - 1; run >= 0; run--)
        if (run_chunk[run] == index && !run_branch[run]) append_run(operations, lengths, run_operation[run], run_length[run]);
      trace_path(job, row, column, score, operations, lengths, rows, columns, scores);
      score = scores[scores.size() - 1];
      row = end_row[index];
      column = end_column[index];
    end
    branch_runs = 0;
    if (found < 0) kind = CLASS_ANCHOR;
    else begin
      // Stop cell: the maximum's cell less the branch's displacement
      stop_row = maximum_row;
      stop_column = maximum_column;
      foreach (run_chunk[run])
        if (run_chunk[run] == found && run_branch[run]) begin
          branch_runs++;
          if (run_operation[run] != 2) stop_row -= run_length[run];
          if (run_operation[run] != 1) stop_column -= run_length[run];
        end
      if (found == chunks - 1) begin
        stop_row = end_row[found];
        stop_column = end_column[found];
      end
      kind = found == chunks - 1 ? CLASS_DROP : branch_runs != 0 ? CLASS_BRANCH : CLASS_PASSED;

      // Main path from the anchor, cut at the stop cell
      operations.delete();
      lengths.delete();
      reached = row == stop_row && column == stop_column;
      for (int run = run_chunk.size() - 1; run >= 0 && !reached; run--)
        if (run_chunk[run] == found && !run_branch[run]) begin
          step = run_length[run];
          case (run_operation[run])
            0: reached = stop_row - row == stop_column - column && stop_row - row >= 1 && stop_row - row <= step;
            1: reached = stop_column == column && stop_row - row >= 1 && stop_row - row <= step;
            default: reached = stop_row == row && stop_column - column >= 1 && stop_column - column <= step;
          endcase
          if (reached) step = run_operation[run] == 2 ? stop_column - column : stop_row - row;
          append_run(operations, lengths, run_operation[run], step);
          if (run_operation[run] != 2) row += step;
          if (run_operation[run] != 1) column += step;
        end
      if (row != stop_row || column != stop_column)
        return $sformatf("%s: the maximum (%0d, %0d) score %0d lies in chunk %0d of %0d, which sent %0d branch runs, and that chunk's main path does not pass their stop cell (%0d, %0d), so no alignment reaches the maximum",
                         name, maximum_row, maximum_column, maximum_score, found + 1, chunks, branch_runs, stop_row, stop_column);

      // Then the branch, read forward
      for (int run = run_chunk.size() - 1; run >= 0; run--)
        if (run_chunk[run] == found && run_branch[run]) begin
          append_run(operations, lengths, run_operation[run], run_length[run]);
          if (run_operation[run] != 2) row += run_length[run];
          if (run_operation[run] != 1) column += run_length[run];
        end
      trace_path(job, chunk_row[found], chunk_column[found], score, operations, lengths, rows, columns, scores);
      score = scores[scores.size() - 1];
    end
    if (base_error != "") return $sformatf("%s: alignment after the Z-drop: %s", name, base_error);
    if (row != maximum_row || column != maximum_column)
      return $sformatf("%s: the alignment after the Z-drop ends at (%0d, %0d), the maximum word gives (%0d, %0d)", name, row,
                       column, maximum_row, maximum_column);
    if (score != maximum_score)
      return $sformatf("%s: the alignment after the Z-drop scores %0d, the maximum word gives %0d", name, score, maximum_score);
    return "";
  endfunction

  // RESULT RING DRIVER AND CHECKER
  typedef struct packed {
    logic        valid;
    logic [4:0]  engine;
    logic [63:0] data;
  } result_slot_t;

  result_slot_t result_history[4];
  int           result_history_cycle[4] = '{-9, -9, -9, -9};
  int           result_traffic_percent = 0;
  bit           result_stall = 0;
  bit           burst_stop = 0;
  int           result_slots_checked = 0;

  bit           reset_word_due = 1;
  bit           reset_word_owed = 0;
  bit           reset_notes = 1;
  int           reset_assert_cycle = 0;
  logic [4:0]   engine_id_value = 5'd0;
  int           reset_words_seen = 0;
  int           owed_reset_words = 0;       // reset words of a reset that arrived in the next one
  realtime      assert_time = 0;            // of the last rst_n assertion, power-up at 0
  realtime      owed_assert_time = 0;       // of the reset before it while its word is owed
  realtime      answered_assert_time = 0;   // of the reset whose reset word was seen last

  function automatic result_slot_t next_result_slot();
    result_slot_t slot;
    bit           traffic;
    traffic = result_stall || $urandom_range(99) < result_traffic_percent;
    slot.valid = traffic;
    slot.engine = traffic || empty_slot_junk ? other_engine() : 5'd0;
    slot.data = traffic || empty_slot_junk ? {$urandom, $urandom} : 64'd0;
    return slot;
  endfunction

  task automatic accept_reset_word(input logic [4:0] engine, input logic [63:0] word);
    bit previous;
    // Words of the aborted jobs may still leave in the first cycles of the reset
    if (cycle <= reset_assert_cycle + 3 && aborted_ids.size() != 0 && engine == instance_engine[aborted_ids[0]] &&
        word == expected_word(aborted_ids[0], aborted_index)) begin
      aborted_index++;
      if (aborted_index == jobs[instance_job[aborted_ids[0]]].result_count) begin
        void'(aborted_ids.pop_front());
        aborted_index = 0;
      end
      return;
    end
    // So may the reset word of a reset before this one, which software also sees
    previous = reset_word_owed && cycle <= reset_assert_cycle + 3 && word == RESET_WORD;
    if ((!rst_n && !previous) || word != RESET_WORD || engine != engine_id_value)
      fail($sformatf("result word %h (%s) engine %0d at cycle %0d, expected the reset word %h with engine %0d after rst_n",
                     word, describe(word), engine, cycle, RESET_WORD, engine_id_value));
    if (previous) begin
      reset_word_owed = 0;
      owed_reset_words++;
      answered_assert_time = owed_assert_time;
    end
    else begin
      reset_word_due = 0;
      answered_assert_time = assert_time;
    end
    reset_words_seen++;
    credits = 2;
    aborted_ids.delete();
    aborted_index = 0;
    last_result_cycle = cycle;
    if (reset_notes && previous) $display("note: reset word at cycle %0d with engine field %0d, in the next reset", cycle, engine);
    else if (reset_notes) $display("note: reset word at cycle %0d with engine field %0d", cycle, engine);
  endtask

  task automatic accept_result(input logic [4:0] engine, input logic [63:0] word);
    int          id;
    int          start;
    int          chunk_cycles;
    int          chunk_index;
    logic [63:0] wanted;
    bit          chunk_end;
    string       failure;
    int          kind;

    if (expected_words == 0)
      fail($sformatf("unexpected result word %h (%s) engine %0d at cycle %0d", word, describe(word), engine, cycle));
    id = expected_ids[0];
    wanted = expected_word(id, expected_index);

    // Word structure before the comparison, so that a malformed word is named as such
    if (word[63:62] == 2'b01) begin
      failure = cigar_error(word, job_words.size() != 0 ? job_words[job_words.size() - 1] : 64'd0);
      if (failure != "")
        fail($sformatf("job tag %02h (instance %0d) result word %0d at cycle %0d: CIGAR word %h (%s): %s", jobs[instance_job[id]].tag,
                       id, expected_index, cycle, word, describe(word), failure));
      if (word[41]) chunk_branch_runs++;
      else chunk_main_runs++;
      if (word[38:29] != 10'd0) begin
        if (word[28]) chunk_branch_runs++;
        else chunk_main_runs++;
      end
    end

    if (word !== wanted || engine !== instance_engine[id])
      fail($sformatf("job tag %02h (instance %0d) result word %0d at cycle %0d: expected %h (%s) engine %0d, got %h (%s) engine %0d",
                     jobs[instance_job[id]].tag, id, expected_index, cycle, wanted, describe(wanted), instance_engine[id],
                     word, describe(word), engine));
    words_checked++;
    job_words.push_back(word);
    expected_words--;
    expected_index++;
    last_result_cycle = cycle;
    instance_words[id]++;

    // A chunk starts in the cycle after its start event, so its cycle count is the rising edge that puts its last
    // result word on result_out_ less the edge of that event. The first chunk of a job starts once the job's last
    // feed word has been taken off the ring and the previous job's last result word has left. A later chunk starts
    // after the previous chunk's status word has left. The maximum word after a Z-drop ends its chunk.
    chunk_end = (word[63:62] == 2'b10 && word[53:51] != 3'd2) || word[63:62] == 2'b11;
    if (chunk_end) begin
      if (instance_chunks[id] == 0 || (word[63:62] == 2'b11 && instance_chunks[id] == 1)) begin
        start = instance_take_cycle[id];
        if (previous_job_end_cycle > start) start = previous_job_end_cycle;
      end
      else begin
        start = last_chunk_end_cycle;
      end
      chunk_cycles = cycle - start;
      chunk_index = word[63:62] == 2'b11 ? instance_chunks[id] - 1 : instance_chunks[id];
      if (chunk_cycles > worst_chunk_cycles) worst_chunk_cycles = chunk_cycles;
      if (chunk_notes)
        $display("note: job tag %02h chunk %0d took %0d cycles, %0d runs (%0d main, %0d branch)", jobs[instance_job[id]].tag,
                 chunk_index, chunk_cycles, chunk_main_runs + chunk_branch_runs, chunk_main_runs, chunk_branch_runs);
      if (chunk_table_check && chunk_cycles > CHUNK_TABLE_CYCLES) begin
        if (slow_chunks == 0)
          slow_chunk = $sformatf("job tag %02h chunk %0d took %0d cycles, over the %0d of a chunk with no ring contention",
                                 jobs[instance_job[id]].tag, chunk_index, chunk_cycles, CHUNK_TABLE_CYCLES);
        slow_chunks++;
      end
      last_chunk_end_cycle = cycle;
      chunk_main_runs = 0;
      chunk_branch_runs = 0;
    end
    if (word[63:62] == 2'b10) instance_chunks[id]++;
    if (word[63:62] == 2'b10 && word[24]) credits++;
    if (expected_index == jobs[instance_job[id]].result_count) begin
      failure = check_alignment(instance_job[id], $sformatf("job tag %02h (instance %0d)", jobs[instance_job[id]].tag, id),
                                job_words, kind);
      if (failure != "") fail(failure);
      if (kind != CLASS_NONE) classes_checked[kind]++;
      job_words.delete();
      jobs_completed++;
      jobs_since_base++;
      instance_done[id] = 1;
      previous_job_end_cycle = cycle;
      if (instance_chunks[id] > instance_bound[id])
        fail($sformatf("job tag %02h took %0d chunks, more than %0d", jobs[instance_job[id]].tag, instance_chunks[id],
                       instance_bound[id]));
      void'(expected_ids.pop_front());
      expected_index = 0;
    end
  endtask

  task automatic check_result_output();
    result_slot_t slot;
    int           index;
    index = (cycle - 2) & 3;
    if (result_history_cycle[index] != cycle - 2) return;
    slot = result_history[index];
    result_slots_checked++;
    if (slot.valid) begin
      if (result_out_valid !== 1'b1 || result_out_engine !== slot.engine || result_out_data !== slot.data)
        fail($sformatf("result slot of cycle %0d changed: in engine %0d data %h, out valid %b engine %0d data %h",
                       cycle - 2, slot.engine, slot.data, result_out_valid, result_out_engine, result_out_data));
      return;
    end
    if (result_out_valid !== 1'b1) begin
      if (result_out_engine !== slot.engine || result_out_data !== slot.data)
        fail($sformatf("empty result slot of cycle %0d changed: in engine %0d data %h, out engine %0d data %h",
                       cycle - 2, slot.engine, slot.data, result_out_engine, result_out_data));
      return;
    end
    if (reset_word_due) accept_reset_word(result_out_engine, result_out_data);
    else accept_result(result_out_engine, result_out_data);
  endtask

  // TRACEBACK WRITES
  // The traceback SRAM models report their writes, which are compared word for word with the model's. Every tile
  // writes its chunks in the order of the sweeps due, each from d = 1 up, one anti-diagonal a cycle. A sweep cut
  // short by rst_n may still write in the first cycles of the reset, and each tile then starts on the first chunk
  // expected after the reset.
  int  tile_sweep[TILES];           // position in sweep_chunks
  int  tile_diagonal[TILES];        // last anti-diagonal written, -1 between chunks
  bit  tile_reset[TILES];
  int  sweep_resume = 0;
  int  source_tile[int];
  bit  source_odd[int];
  int  traceback_writes = 0;
  int  overrun_writes = 0;

  initial begin
    foreach (tile_sweep[tile]) begin
      tile_sweep[tile] = -1;
      tile_diagonal[tile] = -1;
      tile_reset[tile] = 0;
    end
  end

  // The bank is named by the instance path, which holds traceback[TILE] and the bank in RTL and netlists alike
  task automatic name_source(input int source);
    string name;
    int    start;
    int    tile;
    name = fakeram_monitor::names[source];
    start = -1;
    for (int position = 0; position + 10 <= name.len(); position++)
      if (name.substr(position, position + 9) == "traceback[") start = position + 10;
    tile = 0;
    while (start >= 0 && start < name.len() && name.getc(start) >= "0" && name.getc(start) <= "9") begin
      tile = 10 * tile + int'(name.getc(start)) - int'("0");
      start++;
    end
    if (start < 0 || start >= name.len() || name.getc(start) != "]" || tile >= TILES)
      fail($sformatf("write to %s, which is no traceback bank", name));
    source_tile[source] = tile;
    source_odd[source] = 0;
    for (int position = start; position + 8 <= name.len(); position++)
      if (name.substr(position, position + 7) == "odd_bank") source_odd[source] = 1;
  endtask

  task automatic check_traceback_write(input int source, input logic [7:0] address, input logic [127:0] data);
    int           tile;
    int           diagonal;
    int           chunk;
    logic [127:0] wanted;

    if (!source_tile.exists(source)) name_source(source);
    tile = source_tile[source];
    diagonal = {address, source_odd[source]} == 9'd0 ? 512 : int'({address, source_odd[source]});
    if (tile_reset[tile] && cycle > reset_assert_cycle + 3) begin
      tile_reset[tile] = 0;
      tile_sweep[tile] = sweep_resume - 1;
      tile_diagonal[tile] = -1;
    end

    if (diagonal == 1) begin
      if (tile_diagonal[tile] >= 0 && tile_diagonal[tile] < chunk_diagonals[sweep_chunks[tile_sweep[tile]]])
        fail($sformatf("tile %0d began a sweep at cycle %0d after d = %0d of sweep %0d, which ends at d = %0d", tile, cycle,
                       tile_diagonal[tile], tile_sweep[tile], chunk_diagonals[sweep_chunks[tile_sweep[tile]]]));
      tile_sweep[tile]++;
      if (tile_sweep[tile] >= sweep_chunks.size())
        fail($sformatf("tile %0d began a sweep at cycle %0d with none due", tile, cycle));
    end
    else if (tile_diagonal[tile] < 0 || diagonal != tile_diagonal[tile] + 1)
      fail($sformatf("tile %0d wrote d = %0d at cycle %0d after d = %0d", tile, diagonal, cycle, tile_diagonal[tile]));

    chunk = sweep_chunks[tile_sweep[tile]];
    if (diagonal > chunk_word_count[chunk])
      fail($sformatf("tile %0d wrote d = %0d of sweep %0d at cycle %0d, past its last d = %0d", tile, diagonal,
                     tile_sweep[tile], cycle, chunk_diagonals[chunk]));
    wanted = {32'd0, traceback_words[chunk_first_word[chunk] + TILES * (diagonal - 1) + tile]};
    if (data !== wanted)
      fail($sformatf("tile %0d traceback word of d = %0d in sweep %0d at cycle %0d: expected %h, got %h", tile, diagonal,
                     tile_sweep[tile], cycle, wanted, data));
    tile_diagonal[tile] = diagonal;
    traceback_writes++;
    if (diagonal > chunk_diagonals[chunk]) overrun_writes++;
  endtask

  task automatic check_traceback_writes();
    while (fakeram_monitor::writer.size() != 0) begin
      check_traceback_write(fakeram_monitor::writer.pop_front(), fakeram_monitor::address.pop_front(),
                            fakeram_monitor::data.pop_front());
    end
  endtask

  // After a reset the sweeps of the aborted jobs are no longer due
  function automatic void abort_sweeps();
    sweep_resume = sweep_chunks.size();
    foreach (tile_reset[tile]) tile_reset[tile] = 1;
  endfunction

  // Every sweep due has been written whole by every tile
  task automatic check_sweeps_done();
    int last;
    foreach (tile_sweep[tile]) begin
      last = tile_reset[tile] ? sweep_resume - 1 : tile_sweep[tile];
      if (last != sweep_chunks.size() - 1 || (!tile_reset[tile] && last >= 0 &&
                                              tile_diagonal[tile] < chunk_diagonals[sweep_chunks[last]]))
        fail($sformatf("tile %0d wrote %0d of %0d sweeps, the last to d = %0d", tile, last + 1, sweep_chunks.size(),
                       tile_diagonal[tile]));
    end
  endtask

  // CLOCKS
  // Half periods are whole picoseconds so that the clk period is exact at 1 ps resolution
  task automatic run_clk();
    int period_ps;
    int high_ps;
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  // cfg_clk starts at a random phase and drifts 1 ps a period against a 1.111 ns clk
  task automatic run_cfg_clk();
    #(cfg_phase_ns);
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0);
      cfg_clk = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) fail($sformatf("watchdog at cycle %0d", cycle));
  end

  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // Ring slots are driven and checked on the falling edge, away from the design's rising edge
  always @(negedge clk) begin
    feed_slot_t   feed_slot;
    result_slot_t result_slot;

    check_traceback_writes();
    check_feed_output();
    check_result_output();
    if ((expected_words != 0 || reset_word_due) && cycle - last_result_cycle > progress_cycles)
      fail($sformatf("no result word for %0d cycles at cycle %0d, %0d words outstanding%s", progress_cycles, cycle,
                     expected_words, reset_word_due ? ", reset word due" : ""));

    feed_slot = next_feed_slot();
    feed_in_valid = feed_slot.valid;
    feed_in_engine = feed_slot.engine;
    feed_in_data = feed_slot.data;
    feed_history[cycle & 3] = feed_slot;
    feed_history_cycle[cycle & 3] = cycle;

    result_slot = next_result_slot();
    result_in_valid = result_slot.valid;
    result_in_engine = result_slot.engine;
    result_in_data = result_slot.data;
    result_history[cycle & 3] = result_slot;
    result_history_cycle[cycle & 3] = cycle;
  end

  // REGISTER PORT
  bit   register_busy = 0;
  bit   reset_sampled = 1;
  bit   request_held = 0;
  int   ack_limit = 3;
  int   register_accesses = 0;
  logic register_req_sampled = 1'b0;

  // reg_ack must stay low from the first cfg_clk edge of a reset to its end, and after it while a request that
  // was already high at that first edge has not yet been seen low. A request raised during the reset is served
  // once the reset ends. reg_rdata is 0 whenever reg_ack is low, from the first cfg_clk edge of a reset on.
  always @(posedge cfg_clk) begin
    reset_sampled <= !cfg_rst_n;
    if (!cfg_rst_n && !reset_sampled && reg_req) request_held <= 1;
    else if (!reg_req) request_held <= 0;
    register_req_sampled <= reg_req;
  end

  always @(negedge cfg_clk) begin
    if (reset_sampled && reg_ack === 1'b1) fail($sformatf("reg_ack high at cfg_clk cycle %0d during cfg_rst_n", cfg_cycle));
    if (request_held && reg_ack === 1'b1)
      fail($sformatf("reg_ack high at cfg_clk cycle %0d for a request held across cfg_rst_n", cfg_cycle));
    if (reg_ack === 1'b1 && !reg_req && !register_req_sampled && !reset_sampled && !register_busy)
      fail($sformatf("reg_ack high at cfg_clk cycle %0d with no request", cfg_cycle));
    if (reg_ack === 1'b0 && reg_rdata !== 32'd0 && cfg_rst_n && !reset_sampled)
      fail($sformatf("reg_rdata %h with reg_ack low at cfg_clk cycle %0d", reg_rdata, cfg_cycle));
  end

  // Requests are served in order by one agent process, which keeps every caller small. A request is a plain
  // access, a read checked under a mask, or a poll of STATUS until the masked value is seen. A settling poll
  // then waits 40 cfg_clk cycles, because counters and sticky flags follow the clk domain within about 30.
  localparam int ACCESS = 0;
  localparam int CHECK  = 1;
  localparam int POLL   = 2;
  localparam int SETTLE = 3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
  } register_request_t;

  register_request_t register_requests[$];
  string             register_labels[$];
  logic [31:0]       register_results[64];
  int                register_requested = 0;
  int                register_served = 0;

  task automatic register_request(input logic [1:0] kind, input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [31:0] mask, input string label, output logic [31:0] read_data);
    int ticket;
    register_requests.push_back({kind, write, address, data, mask});
    register_labels.push_back(label);
    register_requested++;
    ticket = register_requested;
    while (register_served < ticket) @(negedge cfg_clk);
    read_data = register_results[ticket & 63];
  endtask

  // Four-phase access from a falling edge of cfg_clk; an access cut by cfg_rst_n holds its request until after
  // the reset and is reported as cut
  int      last_ack_cycles = 0;
  realtime control_ack_time = 0;      // of the last CONTROL write with ARM
  realtime status_clear_time = -1.0;  // of the last STATUS write that clears COMPUTE_RESET

  task automatic register_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit cut);
    int wait_cycles;
    bit arm_write;
    int pulses;
    arm_write = write && address == CONTROL && data[1];
    pulses = rst_n === 1'b1 ? reset_pulses : -1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'($urandom);
    wait_cycles = 0;
    cut = !cfg_rst_n;
    read_data = '0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (!cfg_rst_n) cut = 1;
    end while (reg_ack !== 1'b1 && !cut && wait_cycles < 40);
    if (cut) begin
      while (!cfg_rst_n) @(negedge cfg_clk);
      repeat (6) @(negedge cfg_clk);
      reg_req = 1'b0;
      @(negedge cfg_clk);
      return;
    end
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
    last_ack_cycles = wait_cycles;
    if (wait_cycles > ack_limit)
      fail($sformatf("reg_ack rose %0d cfg_clk cycles after reg_req for %s of %03h", wait_cycles, write ? "write" : "read", address));
    if (write && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h on a write of %03h", reg_rdata, address));
    if (arm_write) control_ack_time = $realtime;
    if (arm_write && pulses == reset_pulses && !early_arm) disarm_window = 0;
    if (write && address == STATUS && data[6]) status_clear_time = $realtime;
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack === 1'b1 && wait_cycles < 40);
    if (wait_cycles > 3) fail($sformatf("reg_ack fell %0d cfg_clk cycles after reg_req", wait_cycles));
    register_accesses++;
  endtask

  task automatic register_agent();
    register_request_t request;
    string             label;
    logic [31:0]       data;
    bit                cut;
    int                reads;
    forever begin
      @(negedge cfg_clk);
      if (register_requests.size() == 0) continue;
      request = register_requests.pop_front();
      label = register_labels.pop_front();
      register_busy = 1;
      cut = 0;
      case (int'(request.kind))
        ACCESS: begin
          register_cycle(request.write, request.address, request.data, data, cut);
          if (cut && label != "may be cut") fail($sformatf("access of %03h cut by cfg_rst_n", request.address));
        end
        CHECK: begin
          register_cycle(0, request.address, 32'd0, data, cut);
          if ((data & request.mask) !== (request.data & request.mask))
            fail($sformatf("%s: register %03h reads %h, expected %h under mask %h", label, request.address, data,
                           request.data, request.mask));
        end
        default: begin
          reads = 0;
          do begin
            register_cycle(0, request.address, 32'd0, data, cut);
            reads++;
            if (reads > 200) fail($sformatf("%s: register %03h reads %h, waited for %h under mask %h", label,
                                            request.address, data, request.data, request.mask));
          end while ((data & request.mask) !== (request.data & request.mask));
          if (int'(request.kind) == SETTLE) repeat (40) @(negedge cfg_clk);
        end
      endcase
      register_results[(register_served + 1) & 63] = data;
      register_busy = 0;
      register_served++;
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_request(2'(ACCESS), 1, address, data, 32'd0, "", ignored);
    if (address == ENGINE_ID) engine_id_value = data[4:0];
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_request(2'(ACCESS), 0, address, 32'd0, 32'd0, "", data);
  endtask

  task automatic register_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] ignored;
    register_request(2'(CHECK), 0, address, value, mask, what, ignored);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] ignored;
    register_request(2'(POLL), 0, STATUS, value, mask, what, ignored);
  endtask

  task automatic settle_status();
    logic [31:0] ignored;
    register_request(2'(SETTLE), 0, STATUS, 32'd0, PENDING, "PENDING", ignored);
  endtask

  // The clear is seen by the next settled STATUS check, at the latest the one at the end of the run
  task automatic clear_sticky_flags(input logic [31:0] flags);
    register_write(STATUS, flags);
  endtask

  // SEQUENCING
  config_t current_setting;
  bit      setting_known = 0;
  int      jobs_done_base = 0;
  int      words_dropped_base = 0;
  int      expected_drops = 0;
  int      last_instance = -1;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_feed_drained();
    while (feed_items.size() != 0) @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_all_done();
    while (feed_items.size() != 0 || expected_words != 0 || reset_word_due) @(negedge clk);
  endtask

  task automatic wait_credit();
    while (credits == 0) @(negedge clk);
    credits--;
  endtask

  task automatic apply_config(input config_t setting);
    register_write(SCORE, setting.score);
    register_write(AMBIGUOUS, setting.ambiguous);
    register_write(ZDROP, setting.zdrop);
    register_expect(SCORE, 32'h1F1F_1F1F, setting.score, "SCORE read-back");
    register_expect(AMBIGUOUS, 32'h0000_001F, setting.ambiguous, "AMBIGUOUS read-back");
    register_expect(ZDROP, 32'h0000_FFFF, setting.zdrop, "ZDROP read-back");
    wait_status(PENDING, 32'd0, "PENDING");
    current_setting = setting;
    setting_known = 1;
  endtask

  // Sends a whole job under the credit rule and expects its results
  task automatic send_job(input int job, input logic [4:0] engine);
    wait_credit();
    last_instance = create_instance(job, engine);
    expect_results(last_instance);
    push_feed(last_instance, 0, jobs[job].feed_count, TAKE, 0);
  endtask

  // Sends the jobs of a case in order, draining the engine before each change of configuration
  task automatic run_jobs(input string name, input int first, input int count);
    for (int job = case_first[name] + first; job < case_first[name] + first + count; job++) begin
      if (!setting_known || configs[jobs[job].config_index] != current_setting) begin
        wait_all_done();
        apply_config(configs[jobs[job].config_index]);
      end
      send_job(job, engine_id_value);
    end
    wait_all_done();
  endtask

  task automatic run_case(input string name);
    for (int index = 0; index < CLASSES; index++) classes_required[index] += case_classes[$sformatf("%s %0d", name, index)];
    run_jobs(name, 0, case_count[name]);
  endtask

  // Both counters restart from 0 at a clk reset
  task automatic expect_counters_cleared();
    settle_status();
    register_expect(JOBS_DONE, 32'hFFFF_FFFF, 32'd0, "JOBS_DONE after rst_n");
    register_expect(WORDS_DROPPED, 32'hFFFF_FFFF, 32'd0, "WORDS_DROPPED after rst_n");
    set_counter_base();
  endtask

  task automatic set_counter_base();
    logic [31:0] data;
    settle_status();
    register_read(JOBS_DONE, data);
    jobs_done_base = int'(data);
    register_read(WORDS_DROPPED, data);
    words_dropped_base = int'(data);
    jobs_since_base = 0;
    expected_drops = 0;
  endtask

  // Follows a settled STATUS read. JOBS_DONE is compared only when no job is running, so that no job ends
  // between the two views.
  task automatic check_counters(input string what, input bit idle);
    logic [31:0] data;
    register_read(JOBS_DONE, data);
    if (idle && int'(data) - jobs_done_base != jobs_since_base)
      fail($sformatf("%s: JOBS_DONE moved by %0d, %0d jobs ended", what, int'(data) - jobs_done_base, jobs_since_base));
    register_read(WORDS_DROPPED, data);
    if (int'(data) - words_dropped_base != expected_drops)
      fail($sformatf("%s: WORDS_DROPPED moved by %0d, expected %0d", what, int'(data) - words_dropped_base, expected_drops));
  endtask

  // Checks the sticky flags and the counters after a drop, then clears the flags
  task automatic check_drop(input logic [31:0] flags, input string what, input bit idle);
    settle_status();
    register_expect(STATUS, STICKY_FLAGS, flags, what);
    check_counters(what, idle);
    clear_sticky_flags(flags);
  endtask

  // SOFTWARE BRING-UP
  // After every reset word software writes CONTROL with ENABLE and ARM, waits until STATUS reads PENDING 0 and ARMED
  // 1, then clears the sticky flags, and starts again at step 1 when another reset word arrives in any step. It never
  // waits for COMPUTE_RESET, but the step 2 reads must show it unless a clear followed the reset's assertion. Before
  // step 1 ARMED must read 0 while the engine is still disarmed and its reset word has arrived.
  // Bench bound, not an interface figure: two status crossings of 30 cfg_clk cycles after the CONTROL write.
  localparam int ARM_BOUND_CYCLES = 60;

  int      bring_up_answered = 0;   // reset words seen when the last bring-up began
  int      bring_up_step = 0;       // 0 when none is in progress
  int      bring_up_restarts = 0;
  realtime bring_up_done_time = 0;
  real     arm_worst_cycles = 0.0;
  int      armed_zero_reads = 0;
  int      compute_reset_shown = 0;
  int      compute_reset_excused = 0;
  string   bring_up_context = "";

  task automatic bring_up();
    logic [31:0] data;
    int          seen;
    int          pulses;
    bit          bounded;
    bit          required;
    real         elapsed;
    do begin
      seen = reset_words_seen;
      bring_up_answered = seen;
      required = answered_assert_time > status_clear_time;
      if (!required) compute_reset_excused++;
      bring_up_step = 1;
      if (disarm_window && !reset_word_due && !early_arm) begin
        register_read(STATUS, data);
        if (data & ARMED)
          fail($sformatf("STATUS reads %h before the arm, with ARMED set though no CONTROL write with ARM followed the release of rst_n%s",
                         data, bring_up_context));
        armed_zero_reads++;
      end
      pulses = reset_pulses;
      bounded = !reset_word_due;
      register_write(CONTROL, 32'h0000_0003);
      bring_up_step = 2;
      data = '0;
      while (reset_words_seen == seen && (data & (PENDING | ARMED)) != ARMED) begin
        elapsed = ($realtime - control_ack_time) / cfg_period_ns;
        if (bounded && pulses == reset_pulses && elapsed > ARM_BOUND_CYCLES)
          fail($sformatf("bring-up timed out: STATUS reads %h %0.1f cfg_clk cycles after the CONTROL write was acknowledged, and PENDING 0 with ARMED 1 is due within %0d%s",
                         data, elapsed, ARM_BOUND_CYCLES, bring_up_context));
        register_read(STATUS, data);
        if (required && reset_words_seen == seen && (data & COMPUTE_RESET)) compute_reset_shown++;
        if (required && reset_words_seen == seen && !(data & COMPUTE_RESET))
          fail($sformatf("STATUS reads %h in step 2 of the bring-up, without COMPUTE_RESET, and no clear followed the assertion of rst_n%s",
                         data, bring_up_context));
      end
      if (reset_words_seen == seen) begin
        elapsed = ($realtime - control_ack_time) / cfg_period_ns;
        if (bounded && pulses == reset_pulses && elapsed > arm_worst_cycles) arm_worst_cycles = elapsed;
        bring_up_step = 3;
        register_write(STATUS, STICKY_FLAGS);
      end
      if (reset_words_seen != seen) bring_up_restarts++;
    end while (reset_words_seen != seen);
    bring_up_step = 0;
    bring_up_done_time = $realtime;
  endtask

  // Powers up with both resets, waits for the reset word, then configures, enables and arms the engine
  task automatic power_up(input logic [4:0] engine);
    probe_engine = engine;
    reset_word_due = 1;
    reset_assert_cycle = 0;
    wait_cycles(10);

    // Hold cfg_rst_n across two cfg_clk edges, so that the cfg_clk domain is reset before rst_n is released. A reset
    // that is low from time 0 gives the synchronizer no edge, so from a random start only the first edge clears it.
    repeat (2) @(posedge cfg_clk);
    #(real'($urandom_range(900)) / 1000.0);
    cfg_rst_n = 1'b1;
    wait_cycles(3);
    #(real'($urandom_range(900)) / 1000.0);
    rst_n = 1'b1;
    fakeram_monitor::enabled = traceback_check;
    while (reset_word_due) @(negedge clk);
    register_expect(STATUS, COMPUTE_RESET | ARMED, COMPUTE_RESET, "STATUS after the power-up reset word");
    avoided_engines[engine] = 1'b1;
    register_write(ENGINE_ID, {27'd0, engine});
    register_expect(ENGINE_ID, 32'h0000_001F, {27'd0, engine}, "ENGINE_ID read-back");
    bring_up();
    register_expect(CONTROL, 32'h0000_0003, 32'h0000_0001, "CONTROL read-back");
    set_counter_base();
    register_expect(STATUS, STICKY_FLAGS | PENDING | ARMED, ARMED, "STATUS after power-up");
  endtask

  task automatic print_summary();
    $display("%0d jobs, %0d result words checked, %0d feed and %0d result slots checked, %0d feed words taken, %0d register accesses",
             jobs_completed, words_checked, feed_slots_checked, result_slots_checked, feed_words_taken, register_accesses);
    if (traceback_check)
      $display("%0d traceback words checked in %0d sweeps, %0d of them after a Z-drop", traceback_writes, sweep_chunks.size(),
               overrun_writes);
    else
      $display("traceback words not checked");
    $display("Z-drop jobs checked with the maximum %s %0d, %s %0d, %s %0d, %s %0d", class_names[0], classes_checked[0],
             class_names[1], classes_checked[1], class_names[2], classes_checked[2], class_names[3], classes_checked[3]);
  endtask

  // Every Z-drop job of the case files run whole must have been checked on the RTL's words
  task automatic check_classes();
    foreach (classes_required[index])
      if (classes_checked[index] < classes_required[index])
        fail($sformatf("%0d Z-drop jobs with the maximum %s checked on the RTL's words, the case files run hold %0d",
                       classes_checked[index], class_names[index], classes_required[index]));
  endtask

  // Checks the flags and counters at the end of a run, once no word has arrived for 200 cycles
  task automatic finish_run();
    wait_all_done();
    wait_cycles(200);
    settle_status();
    register_expect(STATUS, STICKY_FLAGS | PENDING | ARMED | BUSY | JOBS_HELD, ARMED, "STATUS at the end");
    check_counters("end of run", 1);
  endtask

  function automatic logic [127:0] descriptor(input logic [7:0] tag, input int query_length, input int reference_length,
                                              input int words);
    logic [127:0] word;
    word = '0;
    word[127:126] = 2'b01;
    word[125:118] = tag;
    word[117:105] = 13'(query_length);
    word[104:92] = 13'(reference_length);
    word[67:59] = 9'(words);
    return word;
  endfunction

  function automatic logic [127:0] word_of_kind(input logic [1:0] kind);
    logic [127:0] word;
    word = random_feed_data();
    word[127:126] = kind;
    return word;
  endfunction

  // TESTS
  // Processes started by fork-join_none see a copy of the caller's automatic variables, so their stop flag is here
  bit background_stop = 0;

  task automatic test_workload();
    chunk_notes = 1;
    chunk_table_check = 1;

    // Status while the first job runs and the second waits
    fork
      begin
        while (instance_chunks.size() == 0 || instance_chunks[0] == 0) @(negedge clk);
        if (!instance_done[0]) register_expect(STATUS, BUSY | JOBS_HELD, BUSY | 32'h0000_0200, "STATUS with two jobs held");
      end
    join_none
    run_case("workload");
    $display("FIGURE chunk_cycles %0d", worst_chunk_cycles);
    if (worst_chunk_cycles > CHUNK_LIMIT_CYCLES)
      fail($sformatf("a chunk took %0d cycles, over the limit of %0d", worst_chunk_cycles, CHUNK_LIMIT_CYCLES));
    if (slow_chunks != 0) fail($sformatf("%s (%0d chunks over)", slow_chunk, slow_chunks));
  endtask

  // A SCORE write one over the limit, and one far over it, is refused and leaves SCORE as it was
  task automatic test_extreme();
    config_t     setting;
    logic [31:0] refused;
    setting = configs[jobs[case_first["extreme"]].config_index];
    apply_config(setting);
    refused = setting.score;
    refused[4:0] = 5'(32 - int'(refused[20:16]) - int'(refused[28:24]));
    if (int'(refused[4:0]) + int'(refused[20:16]) + int'(refused[28:24]) != 32) refused = 32'h0A14_040A;
    for (int attempt = 0; attempt < 2; attempt++) begin
      register_write(SCORE, attempt == 0 ? refused : 32'h1F04_1F1F);
      register_expect(SCORE, 32'h1F1F_1F1F, setting.score, "SCORE after a refused write");
      settle_status();
      register_expect(STATUS, STICKY_FLAGS, REFUSED, "REFUSED after a refused SCORE write");
      clear_sticky_flags(REFUSED);
    end
    settle_status();
    register_expect(STATUS, STICKY_FLAGS, 32'd0, "REFUSED cleared");
    run_case("extreme");
  endtask

  task automatic test_review_r1();
    int first;
    first = instance_job.size();
    run_case("review_r1");
    for (int id = first; id < instance_job.size(); id++)
      $display("review R1: job tag %02h ended after %0d chunks, at most %0d allowed", jobs[instance_job[id]].tag,
               instance_chunks[id], instance_bound[id]);

    // Targets on anti-diagonals 512 and 1024
    run_case("target512");
  endtask

  // Long stretches of a full result ring, with short gaps of light traffic; chunks of the ties case carry far
  // more CIGAR runs than the result FIFO holds. Then short bursts of a full ring, a few cycles each, so that the
  // walker stops and restarts many times in the middle of a walk, with words in each of its read stages.
  task automatic test_stall();
    background_stop = 0;
    fork
      while (!background_stop) begin
        result_stall = 1;
        wait_cycles($urandom_range(3000, 1000));
        result_stall = 0;
        wait_cycles($urandom_range(800, 150));
      end
    join_none
    run_case("misc");
    run_case("ties");
    background_stop = 1;
    result_stall = 0;
    burst_stop = 0;
    fork
      while (!burst_stop) begin
        result_stall = 1;
        wait_cycles($urandom_range(12, 1));
        result_stall = 0;
        wait_cycles($urandom_range(6, 1));
      end
    join_none
    run_case("ties");

    // The workload's last job closes runs on both walks in most cycles of its cut chunk, so under the bursts the run
    // queue fills to its deepest entries. Its case has no traceback words, so the write monitor is off while it runs.
    fakeram_monitor::enabled = 0;
    run_jobs("workload", case_count["workload"] - 1, 1);
    fakeram_monitor::enabled = 1;
    burst_stop = 1;
    result_stall = 0;
  endtask

  task automatic test_traffic();
    int          first;
    int          last;
    int          id;
    logic [4:0]  old_engine;
    logic [4:0]  new_engine;
    first = case_first["misc"];
    last = first + case_count["misc"] - 1;
    old_engine = engine_id_value;
    new_engine = old_engine == 5'd19 ? 5'd13 : 5'(old_engine + 13);
    avoided_engines[new_engine] = 1'b1;
    apply_config(configs[jobs[first].config_index]);

    // A job for this engine passes by while it is disabled
    register_write(CONTROL, 32'h0000_0000);
    wait_status(PENDING, 32'd0, "PENDING");
    id = create_instance(first, old_engine);
    push_feed(id, 0, jobs[first].feed_count, PASS, 0);
    wait_feed_drained();
    register_write(CONTROL, 32'h0000_0001);
    wait_status(PENDING, 32'd0, "PENDING");
    run_case("misc");

    // ENGINE_ID written during a load: the load goes on under the old ID
    wait_credit();
    id = create_instance(first, old_engine);
    expect_results(id);
    push_feed(id, 0, 1, TAKE, 0);
    wait_feed_drained();
    register_write(ENGINE_ID, {27'd0, new_engine});
    wait_status(PENDING, 32'd0, "PENDING");
    push_feed(id, 1, jobs[first].feed_count, TAKE, 0);
    push_feed(create_instance(last, old_engine), 0, jobs[last].feed_count, PASS, 0);
    send_job(last, new_engine);
    wait_all_done();

    // ENABLE cleared during a load: the job still loads, runs and ends, and the next one passes by
    wait_credit();
    id = create_instance(first, new_engine);
    expect_results(id);
    push_feed(id, 0, 1, TAKE, 0);
    wait_feed_drained();
    register_write(CONTROL, 32'h0000_0000);
    wait_status(PENDING, 32'd0, "PENDING");
    push_feed(id, 1, jobs[first].feed_count, TAKE, 0);
    wait_feed_drained();
    push_feed(create_instance(first, new_engine), 0, jobs[first].feed_count, PASS, 0);
    wait_all_done();

    // Enabled again without ARM: the engine stays armed
    register_write(CONTROL, 32'h0000_0001);
    wait_status(PENDING, 32'd0, "PENDING");
    register_expect(STATUS, ARMED, ARMED, "ARMED after ENABLE alone");
    send_job(first, new_engine);
    wait_all_done();

    // Register map
    register_write(12'h020, 32'hFFFF_FFFF);
    register_write(12'hFFC, 32'hFFFF_FFFF);
    register_write(JOBS_DONE, 32'h1234_5678);
    register_write(WORDS_DROPPED, 32'h1234_5678);
    register_expect(12'h020, 32'hFFFF_FFFF, 32'd0, "unused address");
    register_expect(12'h800, 32'hFFFF_FFFF, 32'd0, "unused address");
    register_expect(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unused address");
    register_expect(CONTROL, 32'h0000_0003, 32'h0000_0001, "CONTROL");
    register_expect(ENGINE_ID, 32'h0000_001F, {27'd0, new_engine}, "ENGINE_ID");
    register_write(ZDROP, 32'h0000_A5C3);
    register_expect(ZDROP, 32'h0000_FFFF, 32'h0000_A5C3, "ZDROP");
    register_write(AMBIGUOUS, 32'h0000_0015);
    register_expect(AMBIGUOUS, 32'h0000_001F, 32'h0000_0015, "AMBIGUOUS");
    register_write(SCORE, 32'h090A_050C);
    register_expect(SCORE, 32'h1F1F_1F1F, 32'h090A_050C, "SCORE");
    setting_known = 0;
    run_jobs("misc", 0, 1);
  endtask

  task automatic test_overflow();
    int          job_a;
    int          job_b;
    int          id;
    logic [4:0]  engine;
    engine = engine_id_value;
    job_a = case_first["misc"];
    job_b = job_a + (case_count["misc"] > 1 ? 1 : 0);
    apply_config(configs[jobs[job_a].config_index]);

    // A third job sent early is dropped whole
    send_job(job_a, engine);
    send_job(job_b, engine);
    push_feed(create_instance(job_a, engine), 0, jobs[job_a].feed_count, TAKE, 0);
    expected_drops += jobs[job_a].feed_count;
    wait_feed_drained();
    check_drop(OVERFLOW, "third job sent early", 0);
    register_expect(STATUS, BUSY, BUSY, "BUSY with a third job sent early");
    wait_all_done();

    // A descriptor during a load is dropped and the load goes on
    wait_credit();
    id = create_instance(job_b, engine);
    expect_results(id);
    push_feed(id, 0, 1, TAKE, 0);
    push_feed(create_instance(job_a, engine), 0, 1, TAKE, 0);
    expected_drops++;
    push_feed(id, 1, jobs[job_b].feed_count, TAKE, 0);
    wait_all_done();
    check_drop(OVERFLOW, "descriptor during a load", 1);

    // A job one base word too long loses the extra word
    send_job(job_a, engine);
    push_word(engine, word_of_kind(2'b10), TAKE);
    expected_drops++;
    wait_all_done();
    check_drop(OVERFLOW, "job one word too long", 1);

    // Base and reserved words with no job loading
    push_word(engine, word_of_kind(2'b10), TAKE);
    push_word(engine, word_of_kind(2'b00), TAKE);
    push_word(engine, word_of_kind(2'b11), TAKE);
    expected_drops += 3;
    wait_feed_drained();
    check_drop(OVERFLOW, "words with no job loading", 1);

    // Illegal descriptors: no base word, too many, an empty sequence, a sequence longer than its words
    push_word(engine, descriptor(8'hE0, 10, 10, 0), TAKE);
    push_word(engine, descriptor(8'hE1, 10, 10, 257), TAKE);
    push_word(engine, descriptor(8'hE2, 0, 10, 1), TAKE);
    push_word(engine, descriptor(8'hE3, 10, 0, 1), TAKE);
    push_word(engine, descriptor(8'hE4, 43, 20, 2), TAKE);
    push_word(engine, descriptor(8'hE5, 20, 43, 2), TAKE);
    expected_drops += 6;
    wait_feed_drained();
    check_drop(DESC_ERROR, "illegal descriptors", 1);

    // The held jobs were untouched and the engine still runs jobs
    send_job(job_b, engine);
    send_job(job_a, engine);
  endtask

  // Asserts rst_n at a random point, and releases it in the first half of a clk cycle after length cycles
  task automatic pulse_compute_reset(input int length);
    #(real'($urandom_range(1000)) / 1000.0);
    rst_n = 1'b0;
    reset_assert_cycle = cycle;
    reset_pulses++;
    disarm_window = 1;
    if (reset_word_due) owed_assert_time = assert_time;
    assert_time = $realtime;
    reset_word_owed = reset_word_due;
    reset_word_due = 1;
    aborted_ids = expected_ids;
    aborted_index = expected_index;
    abort_sweeps();
    job_words.delete();
    chunk_main_runs = 0;
    chunk_branch_runs = 0;
    expected_ids.delete();
    expected_index = 0;
    expected_words = 0;
    credits = 0;
    last_result_cycle = cycle;
    wait_cycles(length);
    @(posedge clk);
    #(real'($urandom_range(300, 50)) / 1000.0);
    rst_n = 1'b1;
  endtask

  // Words for this engine pass until it is armed again after the reset word. No flag but COMPUTE_RESET is set,
  // since nothing was dropped before the reset and a clear made in it holds. The counters start again from 0, and
  // no word passed while disarmed counts as dropped.
  task automatic rearm(input int job, input logic [4:0] engine);
    while (reset_word_due) @(negedge clk);
    settle_status();
    register_expect(STATUS, ARMED | BUSY | STICKY_FLAGS | JOBS_HELD, COMPUTE_RESET, "STATUS after rst_n");
    push_feed(create_instance(job, engine), 0, jobs[job].feed_count, PASS, 0);
    wait_feed_drained();
    settle_status();
    register_expect(STATUS, STICKY_FLAGS, COMPUTE_RESET, "sticky flags while disarmed");
    jobs_done_base = 0;
    words_dropped_base = 0;
    jobs_since_base = 0;
    expected_drops = 0;
    check_counters("while disarmed after rst_n", 1);
    bring_up();
    set_counter_base();
    register_expect(STATUS, STICKY_FLAGS | PENDING | ARMED, ARMED, "STATUS after the bring-up");
  endtask

  task automatic test_resets();
    int          job_a;
    int          job_b;
    int          id;
    logic [4:0]  engine;
    logic [31:0] data;
    engine = engine_id_value;
    job_a = case_first["misc"];
    job_b = job_a + (case_count["misc"] > 1 ? 1 : 0);
    apply_config(configs[jobs[job_a].config_index]);

    // RST_N IN MID-JOB
    // The reset meets a running and a waiting job with traffic on both rings; words for this engine sent during
    // the reset and in the first cycle after it pass, and a register access in that cycle is served
    send_job(job_a, engine);
    id = last_instance;
    send_job(job_b, engine);
    while (instance_words[id] == 0) @(negedge clk);
    wait_cycles($urandom_range(100));
    pulse_compute_reset(8);
    push_feed(create_instance(job_b, engine), 0, jobs[job_b].feed_count, PASS, 1);
    fork
      register_expect(ENGINE_ID, 32'h0000_001F, {27'd0, engine}, "access in the first cycle after rst_n");
    join_none
    push_word(engine, descriptor(8'hD0, 10, 10, 1), PASS);
    push_word(engine, word_of_kind(2'b10), PASS);
    rearm(job_a, engine);

    // Base words are dropped until a descriptor arrives
    push_word(engine, word_of_kind(2'b10), TAKE);
    expected_drops++;
    wait_feed_drained();
    check_drop(OVERFLOW, "base word after rst_n", 1);
    send_job(job_a, engine);
    send_job(job_b, engine);
    wait_all_done();

    // RST_N IN MID-LOAD, UNDER ONE CYCLE
    wait_credit();
    id = create_instance(job_b, engine);
    push_feed(id, 0, 1, TAKE, 0);
    wait_feed_drained();
    pulse_compute_reset(0);
    push_feed(id, 1, jobs[job_b].feed_count, PASS, 0);
    rearm(job_b, engine);
    send_job(job_b, engine);
    wait_all_done();
    settle_status();
    check_counters("after rst_n", 1);

    // RST_N AFTER A RUN OF ILLEGAL DESCRIPTORS
    // The run outlasts several status transfers, so the last status word that crosses before the reset reports
    // an error. The reset stops the crossing, and a clear of DESC_ERROR made in it must hold.
    for (int word = 0; word < 150; word++) push_word(engine, descriptor(8'hE6, 10, 10, 0), TAKE);
    expected_drops += 150;
    wait_feed_drained();
    fork
      pulse_compute_reset(600);
    join_none
    repeat (10) @(negedge cfg_clk);
    register_expect(STATUS, DESC_ERROR, DESC_ERROR, "DESC_ERROR after illegal descriptors");
    register_write(STATUS, DESC_ERROR);
    register_expect(STATUS, DESC_ERROR, 32'd0, "DESC_ERROR cleared in rst_n");
    if (rst_n) fail("rst_n ended before DESC_ERROR was checked");
    while (!rst_n) @(negedge clk);
    rearm(job_a, engine);

    // CFG_RST_N IN MID-TRAFFIC
    // Two jobs run while STATUS is read without a pause, and the reset cuts an access with its request held across it
    send_job(job_a, engine);
    send_job(job_b, engine);
    while (instance_take_cycle[last_instance] < 0) @(negedge clk);
    register_write(SCORE, 32'h0101_0101);
    register_write(AMBIGUOUS, 32'h0000_0007);
    register_write(ZDROP, 32'h0000_0033);
    background_stop = 0;
    fork
      while (!background_stop) register_request(2'(ACCESS), 0, STATUS, 32'd0, 32'd0, "may be cut", data);
    join_none
    wait_cycles($urandom_range(400, 100));
    @(negedge cfg_clk);
    while (!reg_req) @(negedge cfg_clk);
    #(real'($urandom_range(8000, 500)) / 1000.0);
    cfg_rst_n = 1'b0;
    background_stop = 1;
    repeat (5) @(posedge cfg_clk);
    #(real'($urandom_range(3000, 500)) / 1000.0);
    cfg_rst_n = 1'b1;
    register_expect(CONTROL, 32'h0000_0003, 32'd0, "CONTROL after cfg_rst_n");
    register_expect(ENGINE_ID, 32'h0000_001F, 32'd0, "ENGINE_ID after cfg_rst_n");
    register_expect(SCORE, 32'h1F1F_1F1F, SCORE_DEFAULT, "SCORE after cfg_rst_n");
    register_expect(AMBIGUOUS, 32'h0000_001F, 32'd1, "AMBIGUOUS after cfg_rst_n");
    register_expect(ZDROP, 32'h0000_FFFF, 32'd400, "ZDROP after cfg_rst_n");
    engine_id_value = 5'd0;
    setting_known = 0;

    // Once the defaults have crossed the engine is disabled, and the held jobs still finish
    repeat (100) @(negedge cfg_clk);
    push_feed(create_instance(job_a, engine), 0, jobs[job_a].feed_count, PASS, 0);
    push_feed(create_instance(job_a, 5'd0), 0, jobs[job_a].feed_count, PASS, 0);
    wait_all_done();

    // The engine stays armed, so ENABLE alone brings it back
    register_write(ENGINE_ID, {27'd0, engine});
    register_write(CONTROL, 32'h0000_0001);
    register_expect(STATUS, ARMED, ARMED, "ARMED after cfg_rst_n");
    run_jobs("misc", 0, 1);

    // CFG_RST_N WITH THE PORT IDLE, THEN A JOB AND AN ACCESS IN THE FIRST CYCLE AFTER IT
    // The descriptor may meet the old configuration or the defaults, so its outcome is recorded and its base
    // words must follow it. The access may take two more cycles while the reset synchronizer lets go.
    wait_feed_drained();
    wait_credit();
    @(negedge cfg_clk);
    #(real'($urandom_range(4000)) / 1000.0);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(posedge clk);
    #(real'($urandom_range(300, 50)) / 1000.0);
    cfg_rst_n = 1'b1;
    id = create_instance(job_b, engine);
    decided = 0;
    push_feed(id, 0, 1, DECIDE, 1);
    push_feed(id, 1, jobs[job_b].feed_count, SAME, 1);
    ack_limit = 5;
    register_write(ENGINE_ID, {27'd0, engine});
    ack_limit = 3;
    $display("note: reg_ack %0d cycles after a request in the first cfg_clk cycle after cfg_rst_n", last_ack_cycles);
    register_expect(ENGINE_ID, 32'h0000_001F, {27'd0, engine}, "write in the first cycle after cfg_rst_n");
    while (!decided) @(negedge clk);
    if (!decided_taken) credits++;
    register_write(CONTROL, 32'h0000_0001);
    wait_status(PENDING, 32'd0, "PENDING");
    send_job(job_a, engine);
    wait_all_done();
    settle_status();

    // CFG_RST_N WITH A WRITE REQUEST RAISED IN IT AND HELD ACROSS ITS END
    // The request rises after the first cfg_clk edge of the reset, so the write is performed once the reset ends
    @(negedge cfg_clk);
    #(real'($urandom_range(4000)) / 1000.0);
    cfg_rst_n = 1'b0;
    fork
      register_request(2'(ACCESS), 1, ZDROP, 32'h0000_1234, 32'd0, "may be cut", data);
    join_none
    repeat (4) @(posedge cfg_clk);
    #(real'($urandom_range(3000, 500)) / 1000.0);
    cfg_rst_n = 1'b1;
    register_expect(ZDROP, 32'h0000_FFFF, 32'h0000_1234, "ZDROP after a write raised in cfg_rst_n");
    settle_status();
    register_expect(STATUS, STICKY_FLAGS | ARMED | BUSY | JOBS_HELD, ARMED, "STATUS at the end of the resets");
    $display("%0d reset words seen, %0d of them owed from the reset before", reset_words_seen, owed_reset_words);
    report_arming();
  endtask

  // CLK RESETS AGAINST THE BRING-UP
  // A first rst_n pulse, then a second one asserted at a swept time after the first release, so that it meets the
  // wait for the first reset word and each step of the bring-up; every third point adds a third pulse. Software is
  // driven by the reset words alone. After the last one the bring-up must end in time, STATUS must read ARMED with
  // no flag, and a job must return the model's words.
  localparam int REARM_POINTS = 80;
  localparam int REARM_LONGEST_PULSE = 24;

  bit software_stop = 0;

  task automatic software();
    while (!software_stop) begin
      if (reset_words_seen != bring_up_answered) bring_up();
      else @(negedge cfg_clk);
    end
  endtask

  task automatic wait_brought_up();
    while (reset_word_due || bring_up_step != 0 || bring_up_answered != reset_words_seen) @(negedge clk);
  endtask

  // WORDS_DROPPED restarts from 0 at each reset, and the descriptors sent while disarmed are not dropped
  task automatic check_rearmed(input int job, input logic [4:0] engine);
    send_job(job, engine);
    settle_status();
    register_expect(STATUS, STICKY_FLAGS | PENDING | ARMED, ARMED, "STATUS after the bring-up");
    words_dropped_base = 0;
    expected_drops = 0;
    check_counters("after the bring-up", 0);
    wait_all_done();
  endtask

  // ARM BEFORE THE REGISTER FILE SEES THE RESET
  // A CONTROL write with ARM soon after the release of rst_n, then a STATUS read. When the read still shows
  // COMPUTE_RESET clear, the write came before the register file saw the reset, so it never counts (Interface,
  // Arming) and the engine stays disarmed until the bring-up's own CONTROL write. Otherwise the outcome is free.
  localparam int EARLY_ARM_POINTS = 10;
  localparam int EARLY_ARM_STEP_NS = 9;

  task automatic early_arm_trial(input real delay_ns, output bit cancelled);
    logic [31:0] data;
    pulse_compute_reset($urandom_range(REARM_LONGEST_PULSE));
    #(delay_ns);
    probe_hold = 1;
    early_arm = 1;
    register_write(CONTROL, 32'h0000_0003);
    register_read(STATUS, data);
    cancelled = !(data & COMPUTE_RESET);
    if (!cancelled) disarm_window = 0;
    early_arm = 0;
    probe_hold = 0;
  endtask

  function automatic int bring_up_place();
    return reset_word_due ? 0 : bring_up_answered != reset_words_seen ? 1 : bring_up_step == 0 ? 4 : bring_up_step;
  endfunction

  function automatic int job_size(input int job);
    logic [127:0] word;
    word = feed_words[jobs[job].feed_first];
    return int'(word[117:105]) + int'(word[104:92]);
  endfunction

  task automatic test_rearm();
    int          job;
    int          met[5];
    int          third[5];
    int          early_cancelled;
    string       early_places;
    bit          cancelled;
    int          step;
    int          length;
    realtime     release_time;
    real         span_ns;
    logic [4:0]  engine;
    string       steps[5];
    steps = '{"before the reset word", "in step 1", "in step 2", "in step 3", "after the bring-up"};
    engine = engine_id_value;
    job = case_first["random"];
    for (int other = job + 1; other < case_first["random"] + case_count["random"]; other++)
      if (job_size(other) < job_size(job)) job = other;
    apply_config(configs[jobs[job].config_index]);
    foreach (met[index]) met[index] = 0;
    foreach (third[index]) third[index] = 0;
    early_cancelled = 0;
    early_places = "";
    reset_notes = 0;
    software_stop = 0;
    fork
      software();
    join_none

    // One pulse alone sets the span of the sweep
    length = $urandom_range(REARM_LONGEST_PULSE);
    bring_up_context = $sformatf(", after one rst_n pulse of %0d cycles", length);
    pulse_compute_reset(length);
    release_time = $realtime;
    wait_brought_up();
    span_ns = bring_up_done_time - release_time + 100.0;
    $display("note: bring-up done %0.0f ns after the release of rst_n; second resets %0.1f ns apart over %0.0f ns",
             bring_up_done_time - release_time, span_ns / REARM_POINTS, span_ns);
    check_rearmed(job, engine);

    for (int point = 0; point < REARM_POINTS; point++) begin
      length = $urandom_range(REARM_LONGEST_PULSE);
      bring_up_context = $sformatf(", sweep point %0d, first rst_n pulse %0d cycles", point, length);
      pulse_compute_reset(length);
      release_time = $realtime;
      #(span_ns * point / REARM_POINTS);
      step = bring_up_place();
      met[step]++;
      length = $urandom_range(REARM_LONGEST_PULSE);
      bring_up_context = $sformatf("%s, second %0d cycles asserted %0.1f ns after the first release %s", bring_up_context, length,
                                   $realtime - release_time, steps[step]);
      pulse_compute_reset(length);
      if (point % 3 == 2) begin
        #(real'($urandom_range(int'(span_ns))));
        step = bring_up_place();
        third[step]++;
        length = $urandom_range(REARM_LONGEST_PULSE);
        bring_up_context = $sformatf("%s, third %0d cycles %s", bring_up_context, length, steps[step]);
        pulse_compute_reset(length);
      end
      wait_brought_up();
      if (point == REARM_POINTS - 1) begin
        expect_counters_cleared();
      end
      check_rearmed(job, engine);
    end

    // DIRECTED POINTS
    // The even sweep's share of each step follows the software's random waits, which a reseed
    // changes. A step met fewer than three times gets points of its own, each placed when the
    // software is seen in that step.
    foreach (met[index]) begin
      for (int extra = 0; met[index] < 3 && extra < 20; extra++) begin
        length = $urandom_range(REARM_LONGEST_PULSE);
        bring_up_context = $sformatf(", directed point %0d for %s, first rst_n pulse %0d cycles", extra, steps[index], length);
        pulse_compute_reset(length);
        release_time = $realtime;
        while (bring_up_place() != index && $realtime - release_time < span_ns) #0.5;
        step = bring_up_place();
        if (step == index) met[step]++;
        length = $urandom_range(REARM_LONGEST_PULSE);
        bring_up_context = $sformatf("%s, second %0d cycles asserted %0.1f ns after the first release %s", bring_up_context, length,
                                     $realtime - release_time, steps[step]);
        pulse_compute_reset(length);
        wait_brought_up();
        expect_counters_cleared();
        check_rearmed(job, engine);
      end
    end
    for (int point = 0; point < EARLY_ARM_POINTS; point++) begin
      bring_up_context = $sformatf(", early ARM %0d ns after the release of rst_n", point * EARLY_ARM_STEP_NS);
      early_arm_trial(real'(point * EARLY_ARM_STEP_NS), cancelled);
      if (cancelled) early_cancelled++;
      early_places = {early_places, $sformatf(" %0d", point * EARLY_ARM_STEP_NS), cancelled ? "" : " (free)"};
      wait_brought_up();
      settle_status();
      register_expect(STATUS, STICKY_FLAGS | PENDING | ARMED, ARMED, "STATUS after the bring-up");
      jobs_done_base = 0;
      words_dropped_base = 0;
      jobs_since_base = 0;
      expected_drops = 0;
      check_counters("after an early ARM", 1);
    end
    check_rearmed(job, engine);
    software_stop = 1;
    reset_notes = 1;
    bring_up_context = "";
    $display("note: second resets %s %0d, %s %0d, %s %0d, %s %0d, %s %0d", steps[0], met[0], steps[1], met[1], steps[2],
             met[2], steps[3], met[3], steps[4], met[4]);
    $display("note: third resets %s %0d, %s %0d, %s %0d, %s %0d, %s %0d", steps[0], third[0], steps[1], third[1], steps[2],
             third[2], steps[3], third[3], steps[4], third[4]);
    $display("note: %0d reset words, %0d of them owed from the reset before, %0d bring-ups started again",
             reset_words_seen, owed_reset_words, bring_up_restarts);
    report_arming();
    $display("note: %0d of %0d early ARM writes came before the register file saw the reset, at ns after the release:%s",
             early_cancelled, EARLY_ARM_POINTS, early_places);
    foreach (met[index])
      if (met[index] < 3) fail($sformatf("the sweep met the bring-up %s only %0d times", steps[index], met[index]));
    if (early_cancelled < 3) fail($sformatf("only %0d early ARM writes came before the register file saw the reset", early_cancelled));
  endtask

  task automatic report_arming();
    $display("note: ARMED read 0 before %0d arms; PENDING 0 with ARMED 1 at most %0.1f cfg_clk cycles after the CONTROL write (%0d allowed)",
             armed_zero_reads, arm_worst_cycles, ARM_BOUND_CYCLES);
    $display("note: COMPUTE_RESET shown in %0d step 2 reads, not required in %0d bring-ups after a clear; %0d descriptors passed while disarmed",
             compute_reset_shown, compute_reset_excused, probe_descriptors);
  endtask

  // MAIN SEQUENCE
  initial begin
    string      text;
    string      names[$];
    string      untraced[$];    // cases without traceback words
    logic [4:0] engine;
    int         seed;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("cases=%s", text)) case_folder = text;
    if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      $display("note: seed %0d", seed);
    end

    // Ring traffic for other engines, and the cases each run reads
    feed_traffic_percent = 10;
    result_traffic_percent = 10;
    empty_slot_junk = 1;
    case (test_name)
      "workload": begin
        traceback_check = 0;
        probe_percent = 0;
        feed_traffic_percent = 0;
        result_traffic_percent = 0;
        empty_slot_junk = 0;
        watchdog_cycles = 100000;
        names = '{"workload"};
      end
      "random": begin
        feed_traffic_percent = 15;
        result_traffic_percent = 15;
        names = '{"random"};
      end
      "stall": begin
        feed_traffic_percent = 20;
        result_traffic_percent = 30;
        watchdog_cycles = 80000;
        names = '{"misc", "ties"};
        untraced = '{"workload"};
      end
      "traffic": begin
        feed_traffic_percent = 50;
        result_traffic_percent = 30;
        names = '{"misc"};
      end
      "overflow": names = '{"misc"};
      "resets": begin
        feed_traffic_percent = 30;
        result_traffic_percent = 30;
        names = '{"misc"};
      end
      "rearm": begin
        feed_traffic_percent = 30;
        result_traffic_percent = 30;
        watchdog_cycles = 200000;
        names = '{"random"};
      end
      "zdrop": begin
        watchdog_cycles = 120000;
        names = '{"zdrop"};
      end
      "review_r1": names = '{"review_r1", "target512"};
      "moves", "ties", "extreme", "target512": names = '{test_name};
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    foreach (names[i]) load_case(names[i]);
    foreach (untraced[i]) load_case(untraced[i], 0);

    // Each run draws its own engine ID, cfg_clk phase and traffic from its name
    foreach (test_name[i]) repeat (int'(test_name[i]) % 13) void'($urandom);
    engine = test_name == "workload" ? 5'd17 : 5'(1 + $urandom_range(29));
    cfg_phase_ns = real'($urandom_range(9999)) / 1000.0;
    fork
      run_clk();
      run_cfg_clk();
      register_agent();
    join_none
    power_up(engine);
    case (test_name)
      "workload": test_workload();
      "extreme": test_extreme();
      "review_r1": test_review_r1();
      "stall": test_stall();
      "traffic": test_traffic();
      "overflow": test_overflow();
      "resets": test_resets();
      "rearm": test_rearm();
      default: run_case(test_name);
    endcase
    if (test_name != "resets") finish_run();
    if (traceback_check) check_sweeps_done();
    check_classes();
    print_summary();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
