// WRITE MONITOR
// Every instance queues its writes here while a testbench has the monitor enabled.
package fakeram_monitor;

  bit           enabled = 1'b0;
  string        names[$];
  int           writer[$];
  logic [7:0]   address[$];
  logic [127:0] data[$];

  function automatic int add_instance(input string name);
    names.push_back(name);
    return names.size() - 1;
  endfunction

  function automatic void record(input int source, input logic [7:0] write_address, input logic [127:0] write_data);
    writer.push_back(source);
    address.push_back(write_address);
    data.push_back(write_data);
  endfunction

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import fakeram_monitor::*;

  logic [127:0] memory [0:255];
  int           monitor_source;

  initial monitor_source = add_instance($sformatf("%m"));

  // Start contents for gate-level runs, set by +start=ones or +start=random
  initial begin
    string start;
    if ($value$plusargs("start=%s", start) && (start == "ones" || start == "random")) begin
      for (int word = 0; word < 256; word++) memory[word] = start == "ones" ? '1 : {$urandom, $urandom, $urandom, $urandom};
      rd_out = start == "ones" ? '1 : {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // A write replaces the word and the read port returns the old word in the same cycle
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        if (enabled) record(monitor_source, addr_in, wd_in);
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
