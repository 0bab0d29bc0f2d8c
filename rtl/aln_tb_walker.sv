// Traceback walker: reads the traceback banks one anti-diagonal a cycle and emits the CIGAR runs of the main walk and the branch.
module aln_tb_walker #(
  parameter int TILES = 12,
  parameter int PES_PER_TILE = 24
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   history_write,
  input  logic [9:0]             history_diagonal,
  input  logic                   history_down,

  input  logic                   start,
  input  logic [9:0]             start_diagonal,
  input  logic [8:0]             start_index,
  input  logic                   branch_enable,
  input  logic [9:0]             branch_diagonal,
  input  logic [8:0]             branch_index,

  output logic                   read_enable,
  output logic                   read_bank,
  output logic [7:0]             read_address,
  input  logic [TILES*128-1:0]   read_data_even,
  input  logic [TILES*128-1:0]   read_data_odd,

  output logic                   run_valid,
  output logic [1:0]             run_operation,
  output logic [9:0]             run_length,
  output logic                   run_branch,
  output logic [1:0]             second_operation,
  output logic [9:0]             second_length,        // 0 when the word holds one run
  output logic                   second_branch,
  input  logic                   run_ready,

  output logic                   done
);

  localparam int CELLS = TILES * PES_PER_TILE;
  localparam int GROUPS = (CELLS + 7) / 8;
  localparam int COLUMNS = TILES / 2;
  localparam int WINDOW = 7;
  localparam int HEADS = 2;                    // 0 walks from the end cell, 1 is the branch from the maximum
  localparam int QUEUE_DEPTH = 7;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PREPARE = 3'd1;
  localparam logic [2:0] WALK = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] DRAIN = 3'd4;

  localparam logic [1:0] OPERATION_M = 2'd0;
  localparam logic [1:0] OPERATION_I = 2'd1;
  localparam logic [1:0] OPERATION_D = 2'd2;

  logic [2:0]   walk_state;
  logic [9:0]   read_diagonal;
  logic         stall;
  logic         stall_next;

  logic         sram_valid;
  logic         sram_last;

  logic         part_valid;
  logic         part_last;
  logic         part_down;

  logic [511:0] history_bits;
  logic [8:0]   history_index;
  logic [4:0]   history_even_group;
  logic [4:0]   history_odd_group;
  logic [15:0]  history_pair;
  logic         history_index_valid;
  logic         history_read;

  logic [GROUPS*32-1:0] bank0_cells;
  logic [GROUPS*32-1:0] bank1_cells;

  logic         window_valid;
  logic         window_last;
  logic         window_down_high;              // dn of the window's anti-diagonal
  logic         window_down_low;               // dn of the one below it

  logic         decide;
  logic [9:0]   decide_diagonal;               // anti-diagonal of the window being decided
  logic         branch_waiting;
  logic         branch_reached;                // the next decision is on the branch's first anti-diagonal
  logic         branch_live;
  logic [HEADS-1:0] active;
  logic         merge;

  logic [8:0]   position [HEADS];
  logic [1:0]   mode [HEADS];                  // H, E or F, coded as the operation that entered it
  logic         skip [HEADS];
  logic [2:0]   part_centre [HEADS];
  logic [WINDOW*4-1:0] window [HEADS];
  logic [2:0]   window_pick [HEADS];           // walk cell in the window, 3 is the centre

  logic [HEADS-1:0] take_cell;
  logic [3:0]   walk_cell [HEADS];
  logic [1:0]   operation [HEADS];
  logic [1:0]   step [HEADS];
  logic [HEADS-1:0] go_up;
  logic [HEADS-1:0] go_left;

  logic [HEADS-1:0] run_open;
  logic [1:0]   run_op [HEADS];
  logic [9:0]   run_count [HEADS];
  logic [HEADS-1:0] push;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [12:0]  queue_entry [QUEUE_DEPTH];     // branch, operation, length
  logic         pop;
  logic         pop_pair;
  logic [QUEUE_DEPTH-1:0] queue_kept;
  logic [12:0]  queue_moved [QUEUE_DEPTH];
  logic [1:0]   push_count;
  logic [12:0]  push_first;
  logic [12:0]  push_second;
  logic [QUEUE_DEPTH-1:0] load_first;
  logic [QUEUE_DEPTH-1:0] load_second;

  // READ ADDRESS
  // The SRAM samples the address a cycle before its word is used, so a stall
  // is known one cycle ahead and the address is held to read the same word
  // again. The kit model drives X after a cycle with chip enable low, so the
  // read is repeated instead of relying on the output to hold.
  assign read_bank = read_diagonal[0];
  assign read_address = read_diagonal[8:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_diagonal <= '0;
      read_enable <= 1'b0;
    end else if (walk_state == IDLE) begin
      if (start) begin
        read_diagonal <= start_diagonal;
      end
    end else if (walk_state == PREPARE) begin
      read_enable <= 1'b1;
    end else if (read_enable && !stall_next) begin
      read_diagonal <= read_diagonal - 10'd1;
      read_enable <= read_diagonal > 10'd1;
    end
  end

  // STALL
  // The stall is registered from the queue so that the read address can be
  // held a cycle ahead. A deciding cycle may push two runs and the next one
  // two more, so a walk that decides stops once four runs wait, and a stalled
  // walk goes on once at most five wait. Two runs leave in each word, so
  // while the result FIFO takes a word every cycle at most three wait and the
  // walk never stalls.
  assign stall_next = stall ? queue_valid[QUEUE_DEPTH-2] : queue_valid[QUEUE_DEPTH-4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // SRAM STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    sram_last <= read_diagonal == 10'd1;
  end

  // MOVE HISTORY
  // Bit d mod 512 holds dn(d).
  always_ff @(posedge clk) begin
    if (history_write && history_diagonal >= 10'd1 && history_diagonal <= 10'd512) begin
      history_bits[history_diagonal[8:0]] <= history_down;
    end
  end

  // The history is read one anti-diagonal below the word in the SRAM stage and
  // follows the word through the column stage, so each window takes dn of its
  // own anti-diagonal from the previous read.
  // The first read waits one cycle in PREPARE, so that dn of the start
  // anti-diagonal is fetched from registers rather than from the start port.
  always_ff @(posedge clk) begin
    if (walk_state == IDLE) begin
      history_index <= start_diagonal[8:0];
      history_index_valid <= 1'b1;
    end else if (walk_state == WALK) begin
      history_index <= read_diagonal[8:0] - 9'd1;
      history_index_valid <= read_diagonal > 10'd1;
    end
  end

  // The read takes two cycles. The index falls by at most one a cycle, so the
  // first cycle fetches the groups of eight bits that hold the index and the
  // index below it, one even and one odd group, and bit t lands at t mod 16.
  assign history_even_group = history_index[8:4];
  assign history_odd_group = history_index[3] ? history_index[8:4] : history_index[8:4] - 5'd1;

  always_ff @(posedge clk) begin
    history_pair[7:0] <= history_bits[16*history_even_group +: 8];
    history_pair[15:8] <= history_bits[16*history_odd_group + 8 +: 8];
  end

  assign history_read = history_index_valid && history_pair[history_index[3:0]];

  // BANK CELLS
  for (genvar k = 0; k < GROUPS * 8; k++) begin : gen_cells
    if (k < CELLS) begin : gen_used
      assign bank0_cells[4*k +: 4] = read_data_even[128*(k/PES_PER_TILE) + 4*(k%PES_PER_TILE) +: 4];
      assign bank1_cells[4*k +: 4] = read_data_odd[128*(k/PES_PER_TILE) + 4*(k%PES_PER_TILE) +: 4];
    end else begin : gen_pad
      assign bank0_cells[4*k +: 4] = 4'd0;
      assign bank1_cells[4*k +: 4] = 4'd0;
    end
  end

  // A tile of fewer than 32 PEs leaves the top of its word unused.
  if (PES_PER_TILE < 32) begin : gen_spare
    logic unused_spare_bits;
    always_comb begin
      unused_spare_bits = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        unused_spare_bits = unused_spare_bits ^ (^read_data_even[128*t + 4*PES_PER_TILE +: 128 - 4*PES_PER_TILE]);
        unused_spare_bits = unused_spare_bits ^ (^read_data_odd[128*t + 4*PES_PER_TILE +: 128 - 4*PES_PER_TILE]);
      end
    end
  end

  // SHARED PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
      window_valid <= 1'b0;
    end else if (!stall) begin
      part_valid <= sram_valid;
      window_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      part_last <= sram_last;
      part_down <= history_read;
      window_last <= part_last;
      window_down_high <= window_down_low;
      window_down_low <= part_down;
    end
  end

  assign decide = walk_state == WALK && window_valid && !stall;

  // BRANCH START AND MERGE
  // Both heads decide on the same window anti-diagonal. The branch joins on
  // the maximum's anti-diagonal and stops once it stands in the main walk's
  // cell and state, from where the two walks would be the same.
  always_ff @(posedge clk) begin
    if (walk_state == IDLE) begin
      decide_diagonal <= start_diagonal;
      branch_reached <= start_diagonal == branch_diagonal;
    end else if (decide) begin
      decide_diagonal <= decide_diagonal - 10'd1;
      branch_reached <= decide_diagonal - 10'd1 == branch_diagonal;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      branch_waiting <= 1'b0;
      branch_live <= 1'b0;
    end else if (walk_state == IDLE) begin
      branch_waiting <= start && branch_enable;
      branch_live <= 1'b0;
    end else if (decide) begin
      if (branch_waiting && branch_reached) begin
        branch_waiting <= 1'b0;
        branch_live <= !merge;
      end else if (merge) begin
        branch_live <= 1'b0;
      end
    end
  end

  assign active[0] = 1'b1;
  assign active[1] = branch_live || (branch_waiting && branch_reached);
  assign merge = active[1] && position[1] == position[0] && mode[1] == mode[0] && skip[1] == skip[0];

  // WALK HEADS
  for (genvar h = 0; h < HEADS; h++) begin : gen_heads
    logic [GROUPS-1:0]     group_hit;
    logic [8:0]            window_base;
    logic [5:0]            base_group;
    logic [GROUPS-1:0]     select_bank0;
    logic [GROUPS-1:0]     select_bank1;
    logic [3:0]            select_shift;
    logic [2:0]            select_centre;
    logic [COLUMNS*64-1:0] column_slots;
    logic [WINDOW*4-1:0]   part_window [COLUMNS];
    logic [WINDOW*4-1:0]   window_select;
    logic                  follow;
    logic                  continue_up;
    logic                  continue_left;
    logic                  extend_run;
    logic                  flush_run;

    // WINDOW SELECT LINES
    // The select lines are registered from the index of the cycle before the
    // word arrives, so that they leave registers. The word then passes the
    // column stage and the window register before the walk decides on it.
    // Between that centre and the decision the index moves in three decisions
    // at most: the one made while the lines are loaded, the one made while the
    // word enters the column stage and the one made while it enters the window
    // register. Each moves it by at most one (up dn(d)-1, left dn(d), diagonal
    // dn(d)+dn(d-1)-1), and a stalled, skipped or waiting cycle moves it by
    // none, so the walk cell lies within three of the centre and seven cells
    // hold it.
    assign window_base = position[h] - 9'd3;
    assign base_group = window_base[8:3];

    // The index wraps modulo 512 like its register, so that a walk on
    // inconsistent fields still follows the state machine exactly.
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        group_hit[g] = (base_group == 6'(g)) || (base_group == 6'(g - 1));
      end
    end

    always_ff @(posedge clk) begin
      select_bank0 <= group_hit & {GROUPS{read_enable && !read_bank}};
      select_bank1 <= group_hit & {GROUPS{read_enable && read_bank}};
      select_shift <= window_base[3:0];
      select_centre <= position[h][2:0];
    end

    // COLUMN STAGE
    // The banks of tile c and tile TILES-1-c stand side by side under one
    // column of the band (specification, Floorplan). Each column masks its own
    // four banks into a pair of slots, shifts the pair to the seven window
    // cells and registers them beside its banks, so that 28 bits a column
    // travel to the window instead of the 768 data bits of its banks. The
    // window spans two neighbouring groups of eight cells, one even and one
    // odd, so cell p lands at p mod 16 of the pair. The stage holds in a
    // stalled cycle like the window register, and the word of that cycle is
    // read again.
    always_comb begin
      column_slots = '0;
      for (int k = 0; k < CELLS; k++) begin
        column_slots[64*((k/PES_PER_TILE) < COLUMNS ? k/PES_PER_TILE : TILES-1-k/PES_PER_TILE) + 4*(k%16) +: 4] |=
            (bank0_cells[4*k +: 4] & {4{select_bank0[k/8]}}) | (bank1_cells[4*k +: 4] & {4{select_bank1[k/8]}});
      end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : gen_columns
      logic [63:0]          slots;
      logic [WINDOW*4-1:0]  cells;

      assign slots = column_slots[64*c +: 64];

      always_comb begin
        for (int j = 0; j < WINDOW; j++) begin
          cells[4*j +: 4] = slots[4*(4'(select_shift + 4'(j))) +: 4];
        end
      end

      always_ff @(posedge clk) begin
        if (!stall) begin
          part_window[c] <= cells;
        end
      end
    end

    always_comb begin
      window_select = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        window_select = window_select | part_window[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        part_centre[h] <= select_centre;
      end
    end

    // WINDOW REGISTER
    // The pick is the walk cell's offset from the window base, three below the
    // centre: the index after this cycle's step, less the centre, plus three.
    // The offset lies in 0 to 6, so three bits of each carry it.
    always_ff @(posedge clk) begin
      if (!stall) begin
        window[h] <= window_select;
        window_pick[h] <= position[h][2:0] - part_centre[h] + {1'b0, step[h]} + 3'd2;
      end
    end

    // DECISION
    assign follow = decide && active[h] && (h == 0 || !merge);
    assign take_cell[h] = follow && !skip[h];

    always_comb begin
      case (window_pick[h])
        3'd0: walk_cell[h] = window[h][3:0];
        3'd1: walk_cell[h] = window[h][7:4];
        3'd2: walk_cell[h] = window[h][11:8];
        3'd3: walk_cell[h] = window[h][15:12];
        3'd4: walk_cell[h] = window[h][19:16];
        3'd5: walk_cell[h] = window[h][23:20];
        default: walk_cell[h] = window[h][27:24];
      endcase
    end

    // Src 3 never occurs and is taken as a horizontal gap.
    assign continue_up = mode[h] == OPERATION_I && walk_cell[h][2];
    assign continue_left = mode[h] == OPERATION_D && walk_cell[h][3];
    assign go_up[h] = continue_up || (!continue_left && walk_cell[h][1:0] == 2'd1);
    assign go_left[h] = continue_left || (!continue_up && walk_cell[h][1]);
    assign operation[h] = {go_left[h], go_up[h]};

    always_comb begin
      if (!take_cell[h]) begin
        step[h] = 2'd1;
      end else if (go_up[h]) begin
        step[h] = {1'b0, window_down_high};
      end else if (go_left[h]) begin
        step[h] = window_down_high ? 2'd2 : 2'd1;
      end else begin
        step[h] = 2'({1'b0, window_down_high} + {1'b0, window_down_low});
      end
    end

    // The reset gives the position a known value before the first start: the
    // netlist's next-state logic feeds its own output back, and a four-state
    // simulation keeps an unknown position through the load otherwise. The
    // next position is a kept net, so that synthesis gates it with the reset
    // alone: folded into the next-state logic, the reset reached the flop
    // through terms of the form (q | a) & (!q | b), which stay unknown in a
    // four-state simulation while the reset holds a, b at 0. The step is
    // added rather than selected, so that synthesis finds no hold path to
    // turn into a flop enable around the kept net.
    logic [8:0] position_move;
    (* keep *) logic [8:0] position_next;

    always_comb begin
      case (step[h])
        2'd0: position_move = 9'h1FF;
        2'd2: position_move = 9'd1;
        default: position_move = 9'd0;
      endcase
      if (walk_state == IDLE && start) begin
        position_next = h == 0 ? start_index : branch_index;
      end else begin
        position_next = position[h] + position_move;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        position[h] <= '0;
      end else begin
        position[h] <= position_next;
      end
    end

    always_ff @(posedge clk) begin
      if (walk_state == IDLE) begin
        mode[h] <= OPERATION_M;
        skip[h] <= 1'b0;
      end else if (follow) begin
        if (skip[h]) begin
          skip[h] <= 1'b0;
        end else begin
          mode[h] <= operation[h];
          skip[h] <= !go_up[h] && !go_left[h];
        end
      end
    end

    // RUN ACCUMULATOR
    // A merging branch closes its run at the meeting cell, and the anchor
    // closes both runs in FLUSH.
    assign extend_run = run_open[h] && run_op[h] == operation[h];
    assign flush_run = run_open[h] && ((walk_state == FLUSH && !stall) || (h == 1 && decide && merge));
    assign push[h] = (take_cell[h] && run_open[h] && !extend_run) || flush_run;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        run_open[h] <= 1'b0;
      end else if (walk_state == IDLE) begin
        run_open[h] <= 1'b0;
      end else if (take_cell[h]) begin
        run_open[h] <= 1'b1;
      end else if (flush_run) begin
        run_open[h] <= 1'b0;
      end
    end

    // Reset so that gate-level simulation from unknown flops resolves the
    // first run's length, which only run_open decides. As for the position,
    // the next values are kept nets gated by the reset alone, and neither is
    // written as a selection that holds the register (the operation is held
    // through an and-or, the count by adding the taken cell), so that
    // synthesis forms no enable around them and does not fold the reset into
    // logic that feeds the register's own output back.
    logic start_run;
    (* keep *) logic [1:0] run_op_next;
    (* keep *) logic [9:0] run_count_next;

    assign start_run = take_cell[h] && !extend_run;
    assign run_op_next = ({2{start_run}} & operation[h]) | ({2{!start_run}} & run_op[h]);
    assign run_count_next = start_run ? 10'd1 : run_count[h] + 10'(take_cell[h]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        run_op[h] <= '0;
        run_count[h] <= '0;
      end else begin
        run_op[h] <= run_op_next;
        run_count[h] <= run_count_next;
      end
    end
  end

  // RUN QUEUE
  // Entry 0 is the head, so the run outputs come straight from registers. A
  // cycle pushes the main run before the branch run. Without a pop, a deciding
  // cycle that finds three runs and the next one add four, and a stalled cycle
  // that finds five lets the next one add two, so seven entries never
  // overflow. Runs leave in pairs in queue order, and only the chunk's last
  // run, once the walk has ended, leaves alone, so the words do not depend on
  // the ring's traffic.
  assign run_valid = queue_valid[1] || (queue_valid[0] && walk_state == DRAIN);
  assign pop = run_valid && run_ready;
  assign pop_pair = pop && queue_valid[1];
  assign {run_branch, run_operation, run_length} = queue_entry[0];
  assign {second_branch, second_operation, second_length} = queue_valid[1] ? queue_entry[1] : 13'd0;

  assign push_count = 2'(push[0]) + 2'(push[1]);
  assign push_first = push[0] ? {1'b0, run_op[0], run_count[0]} : {1'b1, run_op[1], run_count[1]};
  assign push_second = {1'b1, run_op[1], run_count[1]};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop_pair) begin
        queue_kept[i] = i + 2 < QUEUE_DEPTH && queue_valid[(i+2)%QUEUE_DEPTH];
        queue_moved[i] = queue_entry[(i+2)%QUEUE_DEPTH];
      end else if (pop) begin
        queue_kept[i] = i + 1 < QUEUE_DEPTH && queue_valid[(i+1)%QUEUE_DEPTH];
        queue_moved[i] = queue_entry[(i+1)%QUEUE_DEPTH];
      end else begin
        queue_kept[i] = queue_valid[i];
        queue_moved[i] = queue_entry[i];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      load_first[i] = push_count != 2'd0 && !queue_kept[i] && (i == 0 || queue_kept[(i+QUEUE_DEPTH-1)%QUEUE_DEPTH]);
      load_second[i] = push_count == 2'd2 && i > 0 && !queue_kept[i] && !queue_kept[(i+QUEUE_DEPTH-1)%QUEUE_DEPTH]
          && (i == 1 || queue_kept[(i+QUEUE_DEPTH-2)%QUEUE_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_kept | load_first | load_second;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (load_first[i]) begin
        queue_entry[i] <= push_first;
      end else if (load_second[i]) begin
        queue_entry[i] <= push_second;
      end else begin
        queue_entry[i] <= queue_moved[i];
      end
    end
  end

  // WALK STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (walk_state)
        IDLE: begin
          if (start && start_diagonal == '0) begin
            done <= 1'b1;
          end else if (start) begin
            walk_state <= PREPARE;
          end
        end
        PREPARE: begin
          walk_state <= WALK;
        end
        WALK: begin
          if (decide && window_last) begin
            walk_state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!stall) begin
            walk_state <= DRAIN;
          end
        end
        default: begin
          if (!queue_kept[0]) begin
            done <= 1'b1;
            walk_state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
