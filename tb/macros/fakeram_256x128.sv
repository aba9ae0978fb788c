// Behavioural model of the 256x128 single-port SRAM macro (no write mask),
// with the stuck cell of the 256x64 model
package fakeram_256x128_faults;
  string macro = "";
  int address = -1;
  int bit_index = 0;
  bit value = 1'b0;
  int changes = 0;

  function automatic void set_cell(string target, int word, int index, bit level);
    macro = target;
    address = word;
    bit_index = index;
    value = level;
    changes++;
  endfunction
endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [127:0] read_word;
  logic [7:0]   read_address;
  string        path;
  bit           stuck_here = 1'b0;
  int           stuck_address = -1;
  int           stuck_index = 0;
  bit           stuck_level = 1'b0;

  function automatic bit path_has(string target);
    for (int start = 0; start + target.len() <= path.len(); start++) begin
      if (path.substr(start, start + target.len() - 1) == target) return 1'b1;
    end
    return 1'b0;
  endfunction

  // stuck cell from the plusargs
  initial begin
    string target;
    int level;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      level = 0;
      void'($value$plusargs("stuck_bit=%d", stuck_index));
      void'($value$plusargs("stuck_value=%d", level));
      void'($value$plusargs("stuck_address=%d", stuck_address));
      stuck_level = level[0];
      stuck_here = path_has(target);
    end
  end

  // stuck cell moved by a testbench
  // Like the 256x64 model, this acts only after a real change, because the
  // simulator may wake it at time 0 before the plusargs' cell is set.
  always @(fakeram_256x128_faults::changes) begin
    if (fakeram_256x128_faults::changes > 0) begin
      stuck_here = fakeram_256x128_faults::macro.len() > 0 && path_has(fakeram_256x128_faults::macro);
      stuck_address = fakeram_256x128_faults::address;
      stuck_index = fakeram_256x128_faults::bit_index;
      stuck_level = fakeram_256x128_faults::value;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      read_word <= mem[addr_in];
      read_address <= addr_in;
    end else begin
      read_word <= 'x;
    end
  end

  always_comb begin
    rd_out = read_word;
    if (stuck_here && (stuck_address < 0 || stuck_address == int'(read_address))) begin
      rd_out[stuck_index] = stuck_level;
    end
  end

endmodule
