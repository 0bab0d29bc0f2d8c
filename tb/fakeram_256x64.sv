module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [0:255];

  // Start contents for gate-level runs, set by +start=ones or +start=random
  initial begin
    string start;
    if ($value$plusargs("start=%s", start) && (start == "ones" || start == "random")) begin
      for (int word = 0; word < 256; word++) memory[word] = start == "ones" ? '1 : {$urandom, $urandom};
      rd_out = start == "ones" ? '1 : {$urandom, $urandom};
    end
  end

  // A write replaces the word and the read port returns the old word in the same cycle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
