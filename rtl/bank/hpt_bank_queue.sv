// Bank input queue and issue

module hpt_bank_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  in_valid,
  input  logic [1:0]  in_write,
  input  logic [24:0] in_key0,
  input  logic [24:0] in_key1,
  input  logic [1:0]  in_epoch,
  output logic        issue_valid,
  output logic        issue_access,
  output logic [24:0] issue_key,
  output logic        issue_write,
  output logic [1:0]  issue_marker,
  output logic [9:0]  issue_slot,
  output logic        issue_count,
  output logic [1:0]  drops
);

  localparam int DEPTH = 8;

  // Entry fields: access, marker, write, key
  typedef struct packed {
    logic        access;
    logic [1:0]  marker;
    logic        write;
    logic [24:0] key;
  } entry_t;

  entry_t      entry [DEPTH];
  logic [3:0]  count;
  logic [9:0]  slot;
  logic        frozen;

  entry_t      first;
  entry_t      second;
  logic        first_present;
  logic        second_present;
  logic        first_keep;
  logic        second_keep;
  entry_t      head;
  logic        head_present;
  logic        take;
  entry_t      entry_next [DEPTH];
  logic [3:0]  count_next;
  logic [9:0]  slot_next;
  logic [9:0]  head_slot;
  logic        frozen_next;

  // Form the arriving entries; the marker rides with the first access
  always_comb begin
    first_present  = (|in_valid) || in_epoch != 2'd0;
    second_present = &in_valid;
    first.access   = |in_valid;
    first.marker   = in_epoch;
    first.write    = in_valid[0] ? in_write[0] : in_write[1];
    first.key      = in_valid[0] ? in_key0 : in_key1;
    second.access  = 1'b1;
    second.marker  = 2'd0;
    second.write   = in_write[1];
    second.key     = in_key1;

    // Drop accesses with seven or more entries ahead, keep any marker
    first_keep  = first_present && (count < 4'd7 || first.marker != 2'd0);
    second_keep = second_present && count < 4'd6;
    drops       = 2'(first_present && first.access && count >= 4'd7)
                + 2'(second_present && !second_keep);
    if (count >= 4'd7)
      first.access = 1'b0;
  end

  // Issue the head of the list when nothing issued at the last edge
  always_comb begin
    head         = count != 4'd0 ? entry[0] : first;
    head_present = count != 4'd0 || first_keep;
    take         = !issue_valid && head_present;
  end

  // Shift the list by one on an issue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] j;
      j = 4'(i) + 4'(take);
      if (j < count)
        entry_next[i] = (take && i + 1 < DEPTH) ? entry[(i + 1) % DEPTH] : entry[i];
      else if (j == count && first_keep)
        entry_next[i] = first;
      else
        entry_next[i] = second;
    end
    count_next = count + 4'(first_keep) + 4'(second_keep) - 4'(take);
  end

  // Assign the time slot and the frozen state in issue order
  always_comb begin
    slot_next   = slot;
    head_slot   = slot;
    frozen_next = frozen;
    if (take) begin
      if (head.marker == 2'd3)
        head_slot = '0;
      if (head.access)
        slot_next = head_slot + 10'd1;
      else
        slot_next = head_slot;
      if (head.marker == 2'd1)
        frozen_next = 1'b1;
      else if (head.marker[1])
        frozen_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++)
        entry[i] <= '0;
      count        <= '0;
      slot         <= '0;
      frozen       <= 1'b0;
      issue_valid  <= 1'b0;
      issue_access <= 1'b0;
      issue_key    <= '0;
      issue_write  <= 1'b0;
      issue_marker <= '0;
      issue_slot   <= '0;
      issue_count  <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++)
        entry[i] <= entry_next[i];
      count        <= count_next;
      slot         <= slot_next;
      frozen       <= frozen_next;
      issue_valid  <= take;
      issue_access <= take && head.access;
      issue_key    <= head.key;
      issue_write  <= head.write;
      issue_marker <= take ? head.marker : 2'd0;
      issue_slot   <= head_slot;
      issue_count  <= !frozen_next;
    end
  end

endmodule
