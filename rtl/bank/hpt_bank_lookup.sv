// Bank page-table lookup

module hpt_bank_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  input  logic        issue_access,
  input  logic [24:0] issue_key,
  input  logic [1:0]  issue_marker,
  input  logic [9:0]  issue_slot,
  input  logic        issue_count,
  output logic [9:0]  probe_slot,
  input  logic        probe_occupied,
  output logic        result_valid,
  output logic        result_access,
  output logic [1:0]  result_marker,
  output logic        result_count,
  output logic        result_hit,
  output logic        result_wrap,
  output logic [9:0]  result_owner,
  output logic        result_old_valid,
  output logic [1:0]  result_way,
  output logic [9:0]  result_old_slot,
  output logic [9:0]  result_slot,
  output logic [24:0] result_key,
  output logic [4:0]  result_score,
  output logic        cold_clear,
  output logic        cold_inc,
  output logic        lookup_event
);

  // Way layout in a page-table row: tag, last-access slot, reuse score
  localparam int WAY = 32;

  function automatic logic [16:0] way_tag(input logic [127:0] row, input int w);
    return row[WAY*w+15 +: 17];
  endfunction

  function automatic logic [9:0] way_slot(input logic [127:0] row, input int w);
    return row[WAY*w+5 +: 10];
  endfunction

  function automatic logic [4:0] way_score(input logic [127:0] row, input int w);
    return row[WAY*w +: 5];
  endfunction

  logic [3:0]   valid [256];

  logic         table_read;
  logic [127:0] table_rdata;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;

  logic         back_valid;
  logic         back_pending;
  logic [7:0]   back_set;
  logic [127:0] back_data;

  logic [39:0]  row_entries;
  logic         map_write_pending;
  logic [7:0]   map_write_row;
  logic [39:0]  map_write_data;
  logic         map_read_pending;
  logic [7:0]   map_read_row;
  logic         map_ce;
  logic         map_we;
  logic [7:0]   map_addr;
  logic [63:0]  map_rdata;

  logic         first_valid;
  logic         first_access;
  logic [24:0]  first_key;
  logic [1:0]   first_marker;
  logic [9:0]   first_slot;
  logic         first_count;

  logic         second_valid;
  logic         second_access;
  logic [24:0]  second_key;
  logic [1:0]   second_marker;
  logic [9:0]   second_slot;
  logic         second_count;
  logic [127:0] second_row;
  logic [3:0]   second_match;
  logic [3:0]   second_oldest;
  logic [3:0]   second_live;
  logic         second_wrap;
  logic [9:0]   second_owner;

  // Page-table SRAM: a read in the cycle after an issue, a write otherwise
  always_comb begin
    table_read = issue_valid && issue_access;
    table_ce   = table_read || back_pending;
    table_we   = !table_read;
    table_addr = table_read ? issue_key[7:0] : back_set;
  end

  hpt_sram_256x128 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (back_data),
    .rdata (table_rdata)
  );

  // Slot-map SRAM: one prefetch and one row write per four accesses
  always_comb begin
    map_ce   = map_write_pending || map_read_pending;
    map_we   = map_write_pending;
    map_addr = map_write_pending ? map_write_row : map_read_row;
  end

  hpt_sram_256x64 u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata ({24'd0, map_write_data}),
    .rdata (map_rdata)
  );

  // Stage 1: row read, forwarding, tag compare and age order
  logic [127:0] row;
  logic [3:0]   match;
  logic [3:0]   later;
  logic [5:0]   older_equal;
  logic [3:0]   oldest;
  logic [3:0]   live;
  logic [9:0]   owner;
  logic         wrap;

  assign probe_slot = first_slot;

  always_comb begin
    row = (back_valid && back_set == first_key[7:0]) ? back_data : table_rdata;

    for (int w = 0; w < 4; w++) begin
      match[w] = way_tag(row, w) == first_key[24:8];
      later[w] = way_slot(row, w) > first_slot;
    end

    // Compare ages as (slot - X) without a subtraction: slots above X are
    // from the last lap and so older than slots below it.
    begin
      int n;
      n = 0;
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          older_equal[n] = (later[i] && !later[j]) ||
                           (later[i] == later[j] && way_slot(row, i) <= way_slot(row, j));
          n++;
        end
      end
    end
    oldest[0] =  older_equal[0] &&  older_equal[1] &&  older_equal[2];
    oldest[1] = !older_equal[0] &&  older_equal[3] &&  older_equal[4];
    oldest[2] = !older_equal[1] && !older_equal[3] &&  older_equal[5];
    oldest[3] = !older_equal[2] && !older_equal[4] && !older_equal[5];

    // Take the owner of slot X off the valid ways before the hit check
    case (first_slot[1:0])
      2'd0:    owner = map_rdata[9:0];
      2'd1:    owner = row_entries[19:10];
      2'd2:    owner = row_entries[29:20];
      default: owner = row_entries[39:30];
    endcase
    wrap = first_access && probe_occupied && first_marker != 2'd3;
    live = first_marker == 2'd3 ? 4'd0 : valid[first_key[7:0]];
    if (wrap && owner[9:2] == first_key[7:0])
      live[owner[1:0]] = 1'b0;
  end

  // Stage 2: hit, victim, new row and state updates
  logic [3:0]   hit_ways;
  logic         hit;
  logic [3:0]   free_ways;
  logic [3:0]   chosen;
  logic [1:0]   chosen_index;
  logic [9:0]   old_slot;
  logic [4:0]   old_score;
  logic         old_valid;
  logic [4:0]   new_score;
  logic [127:0] new_row;
  logic [9:0]   new_entry;

  always_comb begin
    hit_ways = second_match & second_live;
    hit      = second_access && (|hit_ways);

    free_ways[0] = !second_live[0];
    for (int w = 1; w < 4; w++)
      free_ways[w] = !second_live[w] && (second_live & 4'((1 << w) - 1)) == 4'((1 << w) - 1);

    if (hit)
      chosen = hit_ways;
    else if (&second_live)
      chosen = second_oldest;
    else
      chosen = free_ways;

    chosen_index = 2'd0;
    old_slot     = '0;
    old_score    = '0;
    for (int w = 0; w < 4; w++) begin
      if (chosen[w]) begin
        chosen_index = 2'(w);
        old_slot     = way_slot(second_row, w);
        old_score    = way_score(second_row, w);
      end
    end

    old_valid = second_access && (hit || (&second_live));
    new_score = !hit ? 5'd0 : (old_score == 5'd31 ? 5'd31 : old_score + 5'd1);
    new_entry = {second_key[7:0], chosen_index};

    new_row = second_row;
    for (int w = 0; w < 4; w++)
      if (chosen[w])
        new_row[WAY*w +: WAY] = {second_key[24:8], second_slot, new_score};
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid   <= 1'b0;
      first_access  <= 1'b0;
      first_key     <= '0;
      first_marker  <= '0;
      first_slot    <= '0;
      first_count   <= 1'b0;
      second_valid  <= 1'b0;
      second_access <= 1'b0;
      second_key    <= '0;
      second_marker <= '0;
      second_slot   <= '0;
      second_count  <= 1'b0;
      second_row    <= '0;
      second_match  <= '0;
      second_oldest <= '0;
      second_live   <= '0;
      second_wrap   <= 1'b0;
      second_owner  <= '0;
      lookup_event  <= 1'b0;
    end else begin
      first_valid   <= issue_valid;
      first_access  <= issue_access;
      first_key     <= issue_key;
      first_marker  <= issue_marker;
      first_slot    <= issue_slot;
      first_count   <= issue_count;
      second_valid  <= first_valid;
      second_access <= first_access;
      second_key    <= first_key;
      second_marker <= first_marker;
      second_slot   <= first_slot;
      second_count  <= first_count;
      second_row    <= row;
      second_match  <= match;
      second_oldest <= oldest;
      second_live   <= live;
      second_wrap   <= wrap;
      second_owner  <= owner;
      lookup_event  <= table_read;
    end
  end

  // Valid bits: a resample clears them, the wrap clears the owner, an
  // access sets its chosen way
  logic [3:0] valid_next [256];

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      valid_next[s] = (second_valid && second_marker == 2'd3) ? 4'd0 : valid[s];
      if (second_wrap && second_owner[9:2] == 8'(s))
        valid_next[s][second_owner[1:0]] = 1'b0;
      if (second_access && second_key[7:0] == 8'(s))
        valid_next[s] = valid_next[s] | chosen;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++)
      valid[s] <= rst ? 4'd0 : valid_next[s];
  end

  // Write-back register, also the forwarding source for the next access
  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid   <= 1'b0;
      back_pending <= 1'b0;
      back_set     <= '0;
      back_data    <= '0;
    end else if (second_access) begin
      back_valid   <= 1'b1;
      back_pending <= 1'b1;
      back_set     <= second_key[7:0];
      back_data    <= new_row;
    end else if (!table_read) begin
      back_pending <= 1'b0;
    end
  end

  // Slot map: collect four entry numbers, write the row, prefetch the next
  always_ff @(posedge clk) begin
    if (rst) begin
      row_entries       <= '0;
      map_write_pending <= 1'b0;
      map_write_row     <= '0;
      map_write_data    <= '0;
      map_read_pending  <= 1'b0;
      map_read_row      <= '0;
    end else begin
      if (second_access) begin
        case (second_slot[1:0])
          2'd0:    row_entries <= {map_rdata[39:10], new_entry};
          2'd1:    row_entries[19:10] <= new_entry;
          2'd2:    row_entries[29:20] <= new_entry;
          default: row_entries[39:30] <= new_entry;
        endcase
      end
      if (second_access && second_slot[1:0] == 2'd3) begin
        map_write_pending <= 1'b1;
        map_write_row     <= second_slot[9:2];
        map_write_data    <= {new_entry, row_entries[29:0]};
      end else if (map_write_pending) begin
        map_write_pending <= 1'b0;
      end
      if (second_access && second_slot[1:0] == 2'd0) begin
        map_read_pending <= 1'b1;
        map_read_row     <= second_slot[9:2] + 8'd1;
      end else if (map_read_pending && !map_write_pending) begin
        map_read_pending <= 1'b0;
      end
    end
  end

  // Lookup result, one cycle per entry
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid     <= 1'b0;
      result_access    <= 1'b0;
      result_marker    <= '0;
      result_count     <= 1'b0;
      result_hit       <= 1'b0;
      result_wrap      <= 1'b0;
      result_owner     <= '0;
      result_old_valid <= 1'b0;
      result_way       <= '0;
      result_old_slot  <= '0;
      result_slot      <= '0;
      result_key       <= '0;
      result_score     <= '0;
      cold_clear       <= 1'b0;
      cold_inc         <= 1'b0;
    end else begin
      result_valid     <= second_valid;
      result_access    <= second_access;
      result_marker    <= second_marker;
      result_count     <= second_count;
      result_hit       <= hit;
      result_wrap      <= second_wrap;
      result_owner     <= second_owner;
      result_old_valid <= old_valid;
      result_way       <= chosen_index;
      result_old_slot  <= old_slot;
      result_slot      <= second_slot;
      result_key       <= second_key;
      result_score     <= new_score;
      cold_clear       <= second_valid && second_marker[1];
      cold_inc         <= second_access && !hit && second_count;
    end
  end

endmodule
