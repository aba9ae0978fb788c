// Bank request queue that takes up to PUSHES requests from its ports in one
// cycle. Requests enter oldest first behind the stored ones and leave one a
// cycle from the head. An empty queue hands its first new request straight
// to the macro, still writing and popping it at the same edge. With
// COUNT_LEAVING the room offered counts a stored head that leaves this cycle,
// because its entry is read before the edge that overwrites it.
module mje_xbar_queue
  import mje_pkg::*;
#(
  parameter  int PORTS = 8,
  parameter  int PUSHES = 8,
  parameter  bit COUNT_LEAVING = 1'b1,
  parameter  int WIDTH = 16,
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH),
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1),
  localparam int RANK_BITS = $clog2(PORTS + 1)
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        push_enable,
  input  logic [PORTS-1:0]            request,
  input  logic [PORTS-1:0][WIDTH-1:0] request_data,
  input  logic [PORTS-1:0][PORTS-1:0] older,
  output logic [PORTS-1:0]            accept,
  output logic [COUNT_BITS-1:0]       free,

  input  logic                        grant_enable,
  output logic                        grant,
  output logic [WIDTH-1:0]            head_data
);

  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [COUNT_BITS-1:0]        occupancy;
  logic                         stored;
  logic                         head_valid;

  logic [PORTS-1:0][RANK_BITS-1:0]    rank;
  logic [PORTS-1:0][POINTER_BITS-1:0] position;
  logic [RANK_BITS-1:0]               push_count;
  logic [WIDTH-1:0]                   first_data;
  logic [WIDTH-1:0]                   stored_head;

  logic [QUEUE_DEPTH-1:0]              entry_write;
  logic [QUEUE_DEPTH-1:0][WIDTH-1:0]   entry_data;
  logic [QUEUE_DEPTH-1:0][WIDTH-1:0]   entry;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer,
                                                       logic [RANK_BITS-1:0] step);
    logic [POINTER_BITS+RANK_BITS:0] sum;
    sum = (POINTER_BITS + RANK_BITS + 1)'(pointer) + (POINTER_BITS + RANK_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + RANK_BITS + 1)'(QUEUE_DEPTH)) begin
      sum = sum - (POINTER_BITS + RANK_BITS + 1)'(QUEUE_DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  assign stored = occupancy != '0;
  assign free = COUNT_BITS'(QUEUE_DEPTH) - occupancy + COUNT_BITS'(COUNT_LEAVING & stored & grant_enable);

  // rank among this cycle's requests, oldest first
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          rank[p] = rank[p] + RANK_BITS'(request[q] & older[q][p]);
        end
      end
      accept[p] = push_enable & request[p] & (COUNT_BITS'(rank[p]) < free)
                & (rank[p] < RANK_BITS'(PUSHES));
      position[p] = advance(write_pointer, rank[p]);
    end
  end

  always_comb begin
    push_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      push_count = push_count + RANK_BITS'(accept[p]);
    end
  end

  // entry writes
  // With fewer pushes than ports, the accepted requests first go to push
  // lanes by rank, and each entry then selects among the push lanes only.
  if (PUSHES < PORTS) begin : by_lane
    logic [PUSHES-1:0][WIDTH-1:0] lane_data;

    always_comb begin
      for (int k = 0; k < PUSHES; k++) begin
        lane_data[k] = '0;
        for (int p = 0; p < PORTS; p++) begin
          if (accept[p] & (rank[p] == RANK_BITS'(k))) begin
            lane_data[k] = lane_data[k] | request_data[p];
          end
        end
      end
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        entry_write[j] = 1'b0;
        entry_data[j] = '0;
        for (int k = 0; k < PUSHES; k++) begin
          if ((RANK_BITS'(k) < push_count) & (advance(write_pointer, RANK_BITS'(k)) == POINTER_BITS'(j))) begin
            entry_write[j] = 1'b1;
            entry_data[j] = entry_data[j] | lane_data[k];
          end
        end
      end
    end

    assign first_data = lane_data[0];
  end else begin : by_port
    always_comb begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        entry_write[j] = 1'b0;
        entry_data[j] = '0;
        for (int p = 0; p < PORTS; p++) begin
          if (accept[p] & (position[p] == POINTER_BITS'(j))) begin
            entry_write[j] = 1'b1;
            entry_data[j] = entry_data[j] | request_data[p];
          end
        end
      end
    end

    always_comb begin
      first_data = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (request[p] & (rank[p] == '0)) begin
          first_data = first_data | request_data[p];
        end
      end
    end
  end

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : slot
    logic             gated_clk;
    logic [WIDTH-1:0] stored_data;

    mje_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[j]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_data <= entry_data[j];
    end

    assign entry[j] = stored_data;
  end

  // head, with the bypass for an empty queue
  assign stored_head = entry[read_pointer];
  assign head_valid = stored | (push_enable & (|request));
  assign head_data = stored ? stored_head : first_data;
  assign grant = head_valid & grant_enable;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      write_pointer <= advance(write_pointer, push_count);
      read_pointer <= advance(read_pointer, RANK_BITS'(grant));
      occupancy <= occupancy + COUNT_BITS'(push_count) - COUNT_BITS'(grant);
    end
  end

endmodule
