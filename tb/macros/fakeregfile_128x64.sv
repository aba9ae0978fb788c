// Behavioural model of the 128x64 register file macro (one read, one write
// port, bit write mask). A read of the word written at the same edge returns
// the old contents. Stuck cells as in the 256x64 model, moved during a run
// with fakeregfile_128x64_faults::set_cell.
package fakeregfile_128x64_faults;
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

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] read_word;
  logic [6:0]  read_address;
  string       path;
  bit          stuck_here = 1'b0;
  int          stuck_address = -1;
  int          stuck_index = 0;
  bit          stuck_level = 1'b0;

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
  // The simulator may wake this block once at time 0, before the plusargs'
  // cell is set, so it acts only after a real change.
  always @(fakeregfile_128x64_faults::changes) begin
    if (fakeregfile_128x64_faults::changes > 0) begin
      stuck_here = fakeregfile_128x64_faults::macro.len() > 0 && path_has(fakeregfile_128x64_faults::macro);
      stuck_address = fakeregfile_128x64_faults::address;
      stuck_index = fakeregfile_128x64_faults::bit_index;
      stuck_level = fakeregfile_128x64_faults::value;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
      read_address <= raddr_in;
    end else begin
      read_word <= 'x;
    end
  end

  always_comb begin
    rdata_out = read_word;
    if (stuck_here && (stuck_address < 0 || stuck_address == int'(read_address))) begin
      rdata_out[stuck_index] = stuck_level;
    end
  end

endmodule
