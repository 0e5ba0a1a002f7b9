// Head merger and retire pointer

module rob_merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  head_valid,
  input  logic [15:0]  head_done,
  input  logic [15:0]  head_exc,
  input  logic [63:0]  head_cause,
  input  logic [735:0] head_entry,
  input  logic [3:0]   retire_width,
  input  logic         flush_busy,
  input  logic         flush_stay,
  input  logic [11:0]  flush_boundary,
  output logic [15:0]  ret_heads,
  output logic [7:0]   retire,
  output logic [255:0] slot_data,
  output logic [11:0]  pointer,
  output logic         exc_detect,
  output logic [3:0]   exc_cause
);

  logic [11:0] target [8];
  logic [11:0] target_next [8];
  logic [8:0]  upper_plus_one;
  logic [8:0]  upper_plus_two;
  logic [8:0]  upper_next;
  logic [8:0]  upper_plus_one_next;
  logic [3:0]  lower_sum [9];
  logic [3:0]  lower_next;
  logic [3:0]  slot_sum [8];
  logic [7:0]  match [16];
  logic [7:0]  ready [16];
  logic [7:0]  reach [16];
  logic [7:0]  allowed;
  logic [7:0]  filled;
  logic [7:0]  open;
  logic [11:0] boundary_distance;
  logic [15:0] room_at;
  logic [7:0]  flush_room;
  logic [7:0]  flush_room_next;
  logic        covered;
  logic        leading;
  logic [8:0]  count_is;
  logic [3:0]  faulting;
  logic [31:0] payload [16];

  // Keep the target of every slot (pointer + j) in flops, so that the compare starts at a flop
  assign pointer = target[0];

  // Cap at the retire width and, during a flush, at its boundary
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      allowed[j] = retire_width > 4'(j) && flush_room[j];
    end
  end

  // Match each head against the slots it can reach (head k of a cluster never sits below slot k)
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      for (int j = 0; j < 8; j++) begin
        match[h][j] = j >= h % 4 && head_valid[h] && head_entry[46*h +: 12] == target[j];
        ready[h][j] = match[h][j] & head_done[h] & ~head_exc[h];
      end
    end
  end

  // Mark the slots that may retire on their own
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      filled[j] = 1'b0;
      for (int h = 0; h < 16; h++) begin
        filled[j] = filled[j] | ready[h][j];
      end
      open[j] = filled[j] & allowed[j];
    end
  end

  // Retire a head when every slot up to its own is open
  // This is the loop back into the partitions, so each head tests the open slots directly
  // rather than waiting for the leading count, and each cluster gets its bits unencoded.
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      for (int i = 0; i < 8; i++) begin
        reach[h][i] = 1'b0;
        for (int j = i; j < 8; j++) begin
          reach[h][i] = reach[h][i] | match[h][j];
        end
      end
      ret_heads[h] = |match[h] & &(open | ~reach[h]);
    end
  end

  // Retire the leading open slots
  always_comb begin
    leading = 1'b1;
    for (int j = 0; j < 8; j++) begin
      leading = leading & open[j];
      retire[j] = leading;
    end
  end

  // Select the retire payload of each slot
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      payload[h] = {head_entry[46*h+39 +: 7], head_entry[46*h+38], head_entry[46*h+12 +: 24]};
    end
    for (int j = 0; j < 8; j++) begin
      slot_data[32*j +: 32] = '0;
      for (int h = 0; h < 16; h++) begin
        slot_data[32*j +: 32] = slot_data[32*j +: 32] | ({32{match[h][j]}} & payload[h]);
      end
    end
  end

  // Measure the boundary from the pointer
  assign boundary_distance = flush_boundary - pointer;

  // Report the oldest entry when it is done with an exception and no flush covers it
  assign covered = flush_busy & boundary_distance[11] & (boundary_distance[10:0] != '0);
  always_comb begin
    exc_cause = '0;
    for (int c = 0; c < 4; c++) begin
      faulting[c] = match[4*c][0] & head_done[4*c] & head_exc[4*c];
      exc_cause = exc_cause | ({4{faulting[c]}} & head_cause[16*c +: 4]);
    end
  end
  assign exc_detect = |faulting & ~covered;

  // Advance the pointer by the retire count
  always_comb begin
    count_is[0] = ~retire[0];
    for (int n = 1; n < 8; n++) begin
      count_is[n] = retire[n-1] & ~retire[n];
    end
    count_is[8] = retire[7];
    lower_next = '0;
    for (int n = 0; n < 9; n++) begin
      lower_sum[n] = 4'(pointer[2:0]) + 4'(n);
      lower_next = lower_next | ({4{count_is[n]}} & lower_sum[n]);
    end
  end

  // Find for the next cycle the slots that are not younger than the boundary
  // Slot j then holds pointer + count + j. The boundary is measured from the present pointer, so
  // that the count only selects. The cap takes the flush from the boundary register, in the second
  // cycle after flush_valid. Rename presents flush_valid no later than F's writeback, which is
  // registered at the partition's port and again in its head slot, so F is done at the merger two
  // cycles after its writeback at the soonest, and nothing younger retires before F.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      room_at[i] = !(flush_stay && (boundary_distance[11] || boundary_distance[10:0] < 11'(i)));
    end
    for (int j = 0; j < 8; j++) begin
      flush_room_next[j] = 1'b0;
      for (int n = 0; n < 9; n++) begin
        flush_room_next[j] = flush_room_next[j] | (count_is[n] & room_at[j+n]);
      end
      flush_room_next[j] = flush_room_next[j] & ~exc_detect;
    end
  end

  // Carry into the upper part from an incremented copy kept beside the pointer
  assign upper_plus_two = upper_plus_one + 9'd1;
  assign upper_next = lower_next[3] ? upper_plus_one : pointer[11:3];
  assign upper_plus_one_next = lower_next[3] ? upper_plus_two : upper_plus_one;

  // Derive every slot target from the new pointer
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      slot_sum[j] = 4'(lower_next[2:0]) + 4'(j);
      target_next[j] = {slot_sum[j][3] ? upper_plus_one_next : upper_next, slot_sum[j][2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_room <= '1;
      upper_plus_one <= 9'd1;
      for (int j = 0; j < 8; j++) begin
        target[j] <= 12'(j);
      end
    end else begin
      flush_room <= flush_room_next;
      upper_plus_one <= upper_plus_one_next;
      for (int j = 0; j < 8; j++) begin
        target[j] <= target_next[j];
      end
    end
  end

endmodule
