// Bank distance scaling and bins

module hpt_bank_bins (
  input  logic        clk,
  input  logic        rst,
  input  logic        distance_valid,
  input  logic        distance_access,
  input  logic        distance_open,
  input  logic        distance_count,
  input  logic        distance_hit,
  input  logic [9:0]  distance,
  input  logic        scale_load,
  input  logic [15:0] scale_staged,
  input  logic        scale_take,
  input  logic        read_valid,
  input  logic [5:0]  read_bin,
  output logic [39:0] read_data,
  output logic        offer_valid,
  output logic [2:0]  offer_score,
  output logic        range_clear,
  output logic        range_inc
);

  // Scale: staged at a resample issue, made active as that entry enters the
  // multiplier
  logic [15:0] scale_pending;
  logic [15:0] scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_pending <= 16'h1c00;
      scale         <= 16'h1c00;
    end else begin
      if (scale_take)
        scale_pending <= scale_staged;
      if (scale_load)
        scale <= scale_pending;
    end
  end

  // Multiply in two halves of the mantissa
  logic        product_valid;
  logic        product_hit;
  logic        product_count;
  logic        product_clear;
  logic [4:0]  product_exponent;
  logic [15:0] product_low;
  logic [14:0] product_high;

  logic        scaled_valid;
  logic        scaled_hit;
  logic        scaled_count;
  logic        scaled_clear;
  logic [4:0]  scaled_exponent;
  logic [20:0] scaled;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid    <= 1'b0;
      product_hit      <= 1'b0;
      product_count    <= 1'b0;
      product_clear    <= 1'b0;
      product_exponent <= '0;
      product_low      <= '0;
      product_high     <= '0;
      scaled_valid     <= 1'b0;
      scaled_hit       <= 1'b0;
      scaled_count     <= 1'b0;
      scaled_clear     <= 1'b0;
      scaled_exponent  <= '0;
      scaled           <= '0;
    end else begin
      product_valid    <= distance_valid;
      product_hit      <= distance_access && distance_hit;
      product_count    <= distance_access && distance_count;
      product_clear    <= distance_valid && distance_open;
      product_exponent <= scale[15:11];
      product_low      <= 16'(distance) * 16'(scale[5:0]);
      product_high     <= 15'(distance) * 15'(scale[10:6]);
      scaled_valid     <= product_valid;
      scaled_hit       <= product_hit;
      scaled_count     <= product_count;
      scaled_clear     <= product_clear;
      scaled_exponent  <= product_exponent;
      scaled           <= 21'(product_low) + {product_high, 6'd0};
    end
  end

  // Bin index from the leading one of the product and the exponent
  logic [4:0]  lead;
  logic        next_bit;
  logic signed [6:0] power;
  logic [5:0]  bin;
  logic        out_of_range;

  always_comb begin
    lead     = '0;
    next_bit = 1'b0;
    for (int i = 1; i < 21; i++) begin
      if (scaled[i]) begin
        lead     = 5'(i);
        next_bit = scaled[i-1];
      end
    end
    power        = 7'(lead) + 7'(scaled_exponent) - 7'sd10;
    out_of_range = scaled != 21'd0 && power >= 7'sd32;
    if (scaled == 21'd0 || power < 7'sd0)
      bin = 6'd0;
    else if (power == 7'sd0)
      bin = 6'd1;
    else
      bin = {power[4:0], next_bit};
  end

  assign range_clear = scaled_clear;
  assign range_inc   = scaled_hit && scaled_count && out_of_range;

  // Increment request, waiting while a bin read has the read port
  logic       request_valid;
  logic       request_inc;
  logic       request_clear;
  logic [5:0] request_bin;
  logic       grant;

  assign grant = request_valid && !(request_inc && read_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid   <= 1'b0;
      offer_score   <= '0;
      request_valid <= 1'b0;
      request_inc   <= 1'b0;
      request_clear <= 1'b0;
      request_bin   <= '0;
    end else begin
      offer_valid <= scaled_valid;
      offer_score <= (scaled_hit && !out_of_range) ? 3'd7 - bin[5:3] : 3'd0;
      if (scaled_valid && (scaled_clear || (scaled_hit && scaled_count && !out_of_range))) begin
        request_valid <= 1'b1;
        request_inc   <= scaled_hit && scaled_count && !out_of_range;
        request_clear <= scaled_clear;
        request_bin   <= bin;
      end else if (grant) begin
        request_valid <= 1'b0;
      end
    end
  end

  // Register file: bin reads first, then the increment
  logic        file_read;
  logic [5:0]  file_raddr;
  logic [39:0] file_rdata;
  logic        file_write;
  logic [5:0]  file_waddr;
  logic [39:0] file_wdata;

  assign file_read  = read_valid || (request_valid && request_inc);
  assign file_raddr = read_valid ? read_bin : request_bin;

  hpt_rf_64x64 u_bins (
    .clk   (clk),
    .ren   (file_read),
    .raddr (file_raddr),
    .rdata (file_rdata),
    .wen   (file_write),
    .waddr (file_waddr),
    .wdata (file_wdata)
  );

  // Written-bin marks
  logic [63:0] marks;
  logic        read_marked;

  assign read_data = read_marked ? file_rdata : 40'd0;

  // Read-modify-write in two stages with a bypass from the two increments
  // still in flight. The bypass choice is made at the read edge, so the
  // fetch stage only selects and adds.
  logic        fetch_valid;
  logic        fetch_inc;
  logic        fetch_clear;
  logic [5:0]  fetch_bin;
  logic        use_add;
  logic        use_done;
  logic        use_file;
  logic        add_valid;
  logic        add_inc;
  logic        add_carry;
  logic [5:0]  add_bin;
  logic [19:0] add_low;
  logic [19:0] add_high;
  logic [19:0] add_high_next;
  logic [39:0] done_data;
  logic [39:0] current;
  logic        add_match;
  logic        fetch_match;

  assign add_high_next = add_high + 20'(add_carry);

  // The increment one stage ahead at the read edge will be two ahead in
  // the fetch cycle, where it is the value just written
  assign fetch_match = fetch_valid && fetch_inc && fetch_bin == request_bin;
  assign add_match   = add_valid && add_inc && add_bin == request_bin;

  always_comb begin
    current = '0;
    if (use_add)
      current = {add_high_next, add_low};
    else if (use_done)
      current = done_data;
    else if (use_file)
      current = file_rdata;
  end

  assign file_write = add_valid && add_inc;
  assign file_waddr = add_bin;
  assign file_wdata = {add_high_next, add_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_marked <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_inc   <= 1'b0;
      fetch_clear <= 1'b0;
      fetch_bin   <= '0;
      use_add     <= 1'b0;
      use_done    <= 1'b0;
      use_file    <= 1'b0;
      add_valid   <= 1'b0;
      add_inc     <= 1'b0;
      add_carry   <= 1'b0;
      add_bin     <= '0;
      add_low     <= '0;
      add_high    <= '0;
      done_data   <= '0;
      marks       <= '0;
    end else begin
      read_marked <= marks[read_bin];
      fetch_valid <= grant;
      fetch_inc   <= request_inc;
      fetch_clear <= request_clear;
      fetch_bin   <= request_bin;

      // Zero for an opening entry or after one ahead, else the newest copy
      use_add  <= !request_clear && fetch_match;
      use_done <= !request_clear && !fetch_match && !(fetch_valid && fetch_clear) && add_match;
      use_file <= !request_clear && !fetch_match && !(fetch_valid && fetch_clear) && !add_match &&
                  marks[request_bin];

      add_valid   <= fetch_valid;
      add_inc     <= fetch_valid && fetch_inc;
      add_carry   <= &current[19:0];
      add_bin     <= fetch_bin;
      add_low     <= current[19:0] + 20'd1;
      add_high    <= current[39:20];
      done_data   <= file_wdata;

      // A clear lands after the marks set by earlier increments, and wins
      // over a set at the same edge
      if (file_write)
        marks[add_bin] <= 1'b1;
      if (fetch_valid && fetch_clear)
        marks <= '0;
    end
  end

endmodule
