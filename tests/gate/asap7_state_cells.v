// The kit's flops and clock gates keep their state in UDPs, which start unknown and cannot be preset, so the
// netlist simulation takes these models of the cells that the netlists contain. +start=ones or +start=random
// (with +seed=N) sets every flop and latch at time 0, and without it they start unknown.
package state_cell_start;

  bit     read = 1'b0;
  string  mode = "unknown";

  function automatic logic value();
    int seed;
    if (!read) begin
      read = 1'b1;
      if (!$value$plusargs("start=%s", mode)) mode = "unknown";
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    if (mode == "ones") return 1'b1;
    if (mode == "random") return 1'($urandom);
    return 1'bx;
  endfunction

endpackage

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  initial state = state_cell_start::value();
  always @(posedge CLK) state <= !(SE ? SI : D);
  assign QN = state;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  initial state = state_cell_start::value();
  always @(posedge CLK) state <= !(SE ? SI : D);
  assign QN = state;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  initial state = state_cell_start::value();
  always @(posedge CLK) state <= !(SE ? SI : D);
  assign QN = state;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  reg    state;
  initial state = state_cell_start::value();
  always @(posedge CLK) state <= !(SE ? SI : D);
  assign QN = state;
endmodule

// SYNCHRONIZER FLOPS
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input  D, CLK;
  reg    state;
  initial state = state_cell_start::value();
  always @(posedge CLK) state <= !D;
  assign QN = state;
endmodule

// As the kit's cell, SETN low wins over RESETN low.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input  D, RESETN, SETN, CLK;
  reg    state;
  initial state = state_cell_start::value();
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) state <= 1'b0;
    else if (!RESETN) state <= 1'b1;
    else state <= !D;
  end
  assign QN = state;
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open;
  initial open = state_cell_start::value();
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    open;
  initial open = state_cell_start::value();
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
