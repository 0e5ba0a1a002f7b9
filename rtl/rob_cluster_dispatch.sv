// Dispatch lanes and tail pointer

module rob_cluster_dispatch
  import rob_cluster_pkg::*;
#(
  parameter int ENTRIES = CLUSTER_ENTRIES
) (
  input  logic                             clk,
  input  logic                             rst_n_q,
  input  logic [LANES-1:0]                 disp_valid,
  input  logic [LANES*ENTRY_WIDTH-1:0]     disp_entry,

  // flush of the previous cycle
  input  logic                             rollback,
  input  logic                             flush_found,
  input  logic [INDEX_WIDTH-1:0]           flush_first,
  input  logic                             flush_all,
  output logic [7:0]                       flush_freed,

  // bank and status writes, one a bank
  output logic [BANKS-1:0]                 write_enable,
  output logic [BANKS*ROW_WIDTH-1:0]       write_row,
  output logic [BANKS*ENTRIES/BANKS-1:0]   write_select,
  output logic [BANKS*ENTRY_WIDTH-1:0]     write_data,
  output logic [POINTER_WIDTH-1:0]         tail_pointer
);

  localparam size_t QUEUE_SIZE = size_t'(ENTRIES);
  localparam int ROWS = ENTRIES / BANKS;

  logic [LANES-1:0]                 lane_valid_q;
  logic [ENTRY_WIDTH-1:0]           lane_entry_q [LANES];
  logic [POINTER_WIDTH-1:0]         tail_q;
  logic [POINTER_WIDTH-1:0]         tail_next;
  logic [INDEX_WIDTH-1:0]           tail_advance;
  logic [BANKS-1:0]                 tail_bank_q;
  logic [BANKS*ROWS-1:0]            write_select_q;
  logic [POINTER_WIDTH-1:0]         lane_count;
  logic [POINTER_WIDTH-1:0]         freed;

  // Register the lanes
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_entry_q[lane] <= disp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH];
    end
  end

  // Steer lane k to the bank of index tail + k
  // The tail's bank is kept one-hot in flops of its own, to spare the tail pointer this fanout.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_enable[bank] = 1'b0;
      write_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (tail_bank_q[(bank + BANKS - lane) % BANKS]) begin
          write_enable[bank] = write_enable[bank] | lane_valid_q[lane];
          write_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] = write_data[bank*ENTRY_WIDTH +: ENTRY_WIDTH] | lane_entry_q[lane];
        end
      end
      write_row[bank*ROW_WIDTH +: ROW_WIDTH] = bank_row(tail_q[INDEX_WIDTH-1:0], 2'(bank), QUEUE_SIZE);
    end
  end

  // Count the lanes, which are contiguous from lane 0
  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid_q[lane]) begin
        lane_count = POINTER_WIDTH'(lane + 1);
      end
    end
  end

  // Count the entries that the flush cleared, for flush_freed in the next cycle
  always_comb begin
    freed = '0;
    if (rollback) begin
      if (flush_found) begin
        freed = {1'b0, index_distance(tail_q[INDEX_WIDTH-1:0], flush_first, QUEUE_SIZE)};
      end else if (flush_all) begin
        freed = POINTER_WIDTH'(ENTRIES);
      end
    end
  end

  // Advance the tail, or move it back to the oldest cleared entry
  assign tail_next = pointer_sub(pointer_add(tail_q, lane_count, QUEUE_SIZE), freed, QUEUE_SIZE);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tail_q <= '0;
      tail_bank_q <= 4'b0001;
    end else begin
      tail_q <= tail_next;
      tail_bank_q <= BANKS'(1) << tail_next[1:0];
    end
  end

  // Decode the rows of the next write ahead, so the status array takes its write selects from flops
  // The decode leaves the flush count out to stay short. The selects are then stale for the cycle
  // after a rollback, in which no lane can be written because dispatch waits for flush_done.
  assign tail_advance = INDEX_WIDTH'(pointer_add(tail_q, lane_count, QUEUE_SIZE));

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_select_q[bank*ROWS +: ROWS] <= ROWS'(1) << bank_row(tail_advance, 2'(bank), QUEUE_SIZE);
    end
  end

  assign write_select = write_select_q;

  always_ff @(posedge clk) begin
    flush_freed <= freed;
  end

  assign tail_pointer = tail_q;

  // Assertions start at the first reset
  // Before a reset has acted, a simulation from a random start holds any state. The flag serves
  // the assertions alone, so synthesis, which drops them, removes it too.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) checks_armed <= 1'b1;
  end

  // Keep the copies equal to the tail's bank and rows
  assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed) tail_bank_q == BANKS'(1) << tail_q[1:0]);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed)
      !write_enable[bank] || write_select_q[bank*ROWS +: ROWS] == ROWS'(1) << write_row[bank*ROW_WIDTH +: ROW_WIDTH]);
  end

endmodule
