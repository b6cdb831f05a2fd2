// Push unit: walk of the global top 32 and the hot-page port

module hpt_push (
  input  logic              clk_core,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              rst_core_n,

  // Candidate list of the finished round
  input  logic              walk_start,
  output logic              walk_done,
  output logic              writeback_valid,
  output logic [4:0]        writeback_index,
  output logic [7:0]        writeback_score,
  input  logic [31:0]       cand_valid,
  input  logic [31:0][27:0] cand_id,
  input  logic [31:0][7:0]  cand_score,

  // Hot-page port
  output logic              hot_valid,
  output logic [27:0]       hot_page,
  output logic [7:0]        hot_score,
  input  logic              hot_ready
);

  logic              walking;
  logic [5:0]        index;
  logic              index_ready;
  logic              issue;
  logic              stall;

  logic              read_valid;
  logic [4:0]        read_index;
  logic [27:0]       read_id;
  logic [7:0]        read_score;
  logic              read_clk;

  logic              match_valid;
  logic [4:0]        match_index;
  logic [27:0]       match_id;
  logic [7:0]        match_score;
  logic [31:0]       match;
  logic              match_clk;

  logic [7:0]        recorded_score;
  logic              push;

  logic              push_valid;
  logic [27:0]       push_id;
  logic [7:0]        push_score;
  logic              push_clk;

  logic [31:0]       rec_valid;
  logic [31:0][27:0] rec_id;
  logic [31:0][7:0]  rec_score;
  wire  [3:0]        record_clk;

  logic              offer;
  logic              offer_next;
  logic              load;
  logic              port_clk;
  logic [27:0]       page;

  // Walk the valid entries in list order, one per cycle
  assign index_ready = !index[5] && cand_valid[index[4:0]];
  assign stall       = push_valid && offer;
  assign issue       = walking && !stall && index_ready;
  assign walk_done   = walking && !index_ready && !read_valid && !match_valid && !push_valid && !offer;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      walking <= 1'b0;
      index   <= '0;
    end else if (walk_start) begin
      walking <= 1'b1;
      index   <= '0;
    end else begin
      if (walk_done)
        walking <= 1'b0;
      if (issue)
        index <= index + 6'd1;
    end
  end

  // Stage 1: read the entry
  always_ff @(posedge clk_core) begin
    if (core_reset)
      read_valid <= 1'b0;
    else if (!stall)
      read_valid <= issue;
  end

  hpt_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (issue || core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_reset) begin
      read_index <= '0;
      read_id    <= '0;
      read_score <= '0;
    end else begin
      read_index <= index[4:0];
      read_id    <= cand_id[index[4:0]];
      read_score <= cand_score[index[4:0]];
    end
  end

  // Stage 2: find the page among the recorded pages
  always_ff @(posedge clk_core) begin
    if (core_reset)
      match_valid <= 1'b0;
    else if (!stall)
      match_valid <= read_valid;
  end

  hpt_clock_gate u_match_gate (
    .clk         (clk_core),
    .enable      ((read_valid && !stall) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (core_reset) begin
      match_index <= '0;
      match_id    <= '0;
      match_score <= '0;
      match       <= '0;
    end else begin
      match_index <= read_index;
      match_id    <= read_id;
      match_score <= read_score;
      for (int r = 0; r < 32; r++)
        match[r] <= rec_valid[r] && rec_id[r] == read_id;
    end
  end

  // Stage 3: push when the score rose above the recorded one, and keep the
  // higher of the two for the next round
  always_comb begin
    recorded_score = '0;
    for (int r = 0; r < 32; r++)
      recorded_score = recorded_score | (match[r] ? rec_score[r] : 8'd0);
  end

  assign push            = match_score > recorded_score;
  assign writeback_valid = match_valid && !stall;
  assign writeback_index = match_index;
  assign writeback_score = push ? match_score : recorded_score;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      push_valid <= 1'b0;
    else if (!stall)
      push_valid <= match_valid && push;
  end

  hpt_clock_gate u_push_gate (
    .clk         (clk_core),
    .enable      ((match_valid && push && !stall) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk) begin
    if (core_reset) begin
      push_id    <= '0;
      push_score <= '0;
    end else begin
      push_id    <= match_id;
      push_score <= match_score;
    end
  end

  // Recorded pages, replaced by the candidate list when the walk ends
  for (genvar g = 0; g < 4; g++) begin : g_record_gate
    hpt_clock_gate u_record_gate (
      .clk         (clk_core),
      .enable      (walk_done || core_reset),
      .test_enable (scan_en),
      .gated_clk   (record_clk[g])
    );
  end

  for (genvar r = 0; r < 32; r++) begin : g_record
    logic        valid_q;
    logic [27:0] id_q;
    logic [7:0]  score_q;

    assign rec_valid[r] = valid_q;
    assign rec_id[r]    = id_q;
    assign rec_score[r] = score_q;

    always_ff @(posedge record_clk[r / 8]) begin
      if (core_reset) begin
        valid_q <= 1'b0;
        id_q    <= '0;
        score_q <= '0;
      end else begin
        valid_q <= cand_valid[r];
        id_q    <= cand_id[r];
        score_q <= cand_score[r];
      end
    end
  end

  // Hot-page port. The outputs hold while hot_valid waits for hot_ready,
  // and hot_valid drops in the first cycle of a core reset.
  assign load       = push_valid && !offer;
  assign offer_next = (offer && !(hot_valid && hot_ready)) || load;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offer     <= 1'b0;
      hot_valid <= 1'b0;
    end else begin
      offer     <= offer_next;
      hot_valid <= offer_next && rst_core_n;
    end
  end

  hpt_unhash u_unhash (.hash(push_id), .page(page));

  hpt_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      hot_page  <= '0;
      hot_score <= '0;
    end else begin
      hot_page  <= page;
      hot_score <= push_score;
    end
  end

endmodule
