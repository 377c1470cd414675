// Post-processing: bias, ReLU, shift, saturate, pool, average

module post_process #(
  parameter int OC_WIDTH = 8
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic [1:0]                      layer,
  input  logic [1:0]                      group,
  input  logic                            issue,
  input  logic                            tap_last,
  input  logic [2:0]                      band,
  input  logic [4:0]                      column,
  input  logic                            bias_capture,
  input  logic                            bias_capture_half,
  input  logic                            pass_start,
  input  logic                            pass_commit,
  input  logic [1:0][63:0]                weight_data,
  input  logic [4:0]                      shift1,
  input  logic [4:0]                      shift2,
  input  logic [4:0]                      shift3,

  input  logic [3:0][OC_WIDTH-1:0][23:0]  drain,
  input  logic                            tile_done,

  output logic [3:0]                      feature_enable,
  output logic [3:0]                      feature_write,
  output logic [7:0]                      feature_address,
  output logic [63:0]                     feature_write_data,
  input  logic [3:0][63:0]                feature_data,

  output logic [15:0][7:0]                average,
  output logic [7:0]                      score_load,
  output logic [7:0][15:0]                score_value
);

  localparam logic [1:0] LAYER1 = 2'd0;
  localparam logic [1:0] LAYER2 = 2'd1;
  localparam logic [1:0] LAYER3 = 2'd2;

  // Layer 1 writes whole feature words only when one pass covers all 8 channels
  localparam bit MERGE = OC_WIDTH < 8;

  logic                            clk_post;
  logic                            post_enable;

  logic [1:0]                      tile_layer;
  logic [1:0]                      tile_group;
  logic [2:0]                      tile_band;
  logic [4:0]                      tile_column;
  logic                            active;
  logic [2:0]                      step;
  logic [2:0]                      pixel_index;
  logic                            select_valid;
  logic                            selected_valid;
  logic [1:0]                      selected_pixel;
  logic                            biased_valid;
  logic [1:0]                      biased_pixel;
  logic                            scaled_valid;
  logic [1:0]                      scaled_pixel;
  logic [4:0]                      shift_amount;
  logic                            row_half;
  logic                            window_first;
  logic                            pooled_ready;
  logic                            accumulate;
  logic [OC_WIDTH-1:0][15:0]       scaled;
  logic [OC_WIDTH-1:0][7:0]        pooled;
  logic [1:0]                      top_bank;
  logic [1:0]                      pooled_bank;
  logic [63:0]                     old_word;
  logic [63:0]                     merged_word;

  // Run the clock only around a tile's drain, bias loads and commits
  assign post_enable = (issue && tap_last) || tile_done || active || bias_capture || pass_start || pass_commit;

  clock_gate u_post_gate (
    .clk       (clk),
    .enable    (post_enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_post)
  );

  // Hold the tile's position until its drain is processed
  always_ff @(posedge clk_post) begin
    if (reset) begin
      tile_layer  <= LAYER1;
      tile_group  <= '0;
      tile_band   <= '0;
      tile_column <= '0;
    end else if (issue && tap_last) begin
      tile_layer  <= layer;
      tile_group  <= group;
      tile_band   <= band;
      tile_column <= column;
    end
  end

  // Walk the four drained pixels
  // Stay active through step 7 to clear the last write strobe. A pass's last feature write
  // and average sum then land 12 cycles after its last tap, ahead of the commit at 14.
  always_ff @(posedge clk_post) begin
    if (reset) begin
      active <= 1'b0;
      step   <= '0;
    end else if (tile_done) begin
      active <= 1'b1;
      step   <= 3'd1;
    end else if (active) begin
      active <= step != 3'd7;
      step   <= step + 3'd1;
    end
  end

  assign pixel_index  = tile_done ? 3'd0 : step;
  assign select_valid = (tile_done || (active && step <= 3'd3)) && (tile_layer != LAYER3 || pixel_index == 3'd0);

  // Track each pixel through select, bias and scale
  always_ff @(posedge clk_post) begin
    if (reset) begin
      selected_valid <= 1'b0;
      selected_pixel <= '0;
      biased_valid   <= 1'b0;
      biased_pixel   <= '0;
      scaled_valid   <= 1'b0;
      scaled_pixel   <= '0;
    end else begin
      selected_valid <= select_valid;
      selected_pixel <= pixel_index[1:0];
      biased_valid   <= selected_valid;
      biased_pixel   <= selected_pixel;
      scaled_valid   <= biased_valid;
      scaled_pixel   <= biased_pixel;
    end
  end

  // Register the layer's shift to keep its select off the shifter paths. It is loaded at
  // tile_done, and neither tile_layer nor SHIFT changes until the tile is done.
  always_ff @(posedge clk_post) begin
    case (tile_layer)
      LAYER1:  shift_amount <= shift1;
      LAYER2:  shift_amount <= shift2;
      default: shift_amount <= shift3;
    endcase
  end

  assign row_half     = scaled_pixel[1];
  assign window_first = !tile_column[0] && !scaled_pixel[0];
  assign pooled_ready = scaled_valid && tile_layer != LAYER3 && tile_column[0] && scaled_pixel[0];

  // Flag layer 2 pixels for the sums
  always_ff @(posedge clk_post) begin
    if (reset) begin
      accumulate <= 1'b0;
    end else begin
      accumulate <= pooled_ready && tile_layer == LAYER2;
    end
  end

  for (genvar j = 0; j < OC_WIDTH; j++) begin : g_channel
    localparam int CHANNEL0 = j;
    localparam int CHANNEL1 = OC_WIDTH + j;
    localparam int CHANNEL2 = 2 * OC_WIDTH + j;

    logic [15:0]        bias;
    logic [3:0][23:0]   channel_drain;
    logic [23:0]        selected;
    logic signed [23:0] total;
    logic signed [23:0] biased;
    logic signed [23:0] shifted;
    logic [1:0][7:0]    partial;
    logic [7:0]         pool_input;
    logic [13:0]        pool_sum;

    // Load the channel's bias from the word and bank that hold it
    always_ff @(posedge clk_post) begin
      if (bias_capture) begin
        if (group == 2'd0 && (CHANNEL0 / 4) % 2 == int'(bias_capture_half)) begin
          bias <= weight_data[(CHANNEL0 / 8) % 2][16*(CHANNEL0 % 4) +: 16];
        end
        if (group == 2'd1 && (CHANNEL1 / 4) % 2 == int'(bias_capture_half)) begin
          bias <= weight_data[(CHANNEL1 / 8) % 2][16*(CHANNEL1 % 4) +: 16];
        end
        if (group == 2'd2 && (CHANNEL2 / 4) % 2 == int'(bias_capture_half)) begin
          bias <= weight_data[(CHANNEL2 / 8) % 2][16*(CHANNEL2 % 4) +: 16];
        end
      end
    end

    // Register the selected drain word to keep the select, fanned out from tile_done, and the
    // bias add in separate cycles
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign channel_drain[p] = drain[p][j];
    end

    always_ff @(posedge clk_post) begin
      selected <= channel_drain[pixel_index[1:0]];
    end

    // Add the bias, then ReLU except on layer 3
    assign total = signed'(selected) + 24'(signed'(bias));

    always_ff @(posedge clk_post) begin
      if (tile_layer != LAYER3 && total < 24'sd0) begin
        biased <= '0;
      end else begin
        biased <= total;
      end
    end

    // Shift and saturate, to 8 bits unsigned or to 16 bits signed on layer 3
    assign shifted = biased >>> shift_amount;

    always_ff @(posedge clk_post) begin
      if (tile_layer == LAYER3) begin
        if (shifted > 24'sd32767) begin
          scaled[j] <= 16'h7fff;
        end else if (shifted < -24'sd32768) begin
          scaled[j] <= 16'h8000;
        end else begin
          scaled[j] <= shifted[15:0];
        end
      end else begin
        if (shifted > 24'sd255) begin
          scaled[j] <= 16'd255;
        end else begin
          scaled[j] <= {8'd0, shifted[7:0]};
        end
      end
    end

    // Pool rows within the tile and columns across tile pairs
    assign pooled[j] = window_first || scaled[j][7:0] > partial[row_half] ? scaled[j][7:0] : partial[row_half];

    always_ff @(posedge clk_post) begin
      if (scaled_valid && tile_layer != LAYER3) begin
        partial[row_half] <= pooled[j];
      end
    end

    // Sum pooled layer 2 pixels for the global average
    // Register the pooled byte to keep the row select and the max compare a cycle ahead of
    // the add.
    always_ff @(posedge clk_post) begin
      pool_input <= pooled[j];
    end

    always_ff @(posedge clk_post) begin
      if (pass_start) begin
        pool_sum <= '0;
      end else if (accumulate) begin
        pool_sum <= pool_sum + 14'(pool_input);
      end
    end

    always_ff @(posedge clk_post) begin
      if (pass_commit && layer == LAYER2) begin
        if (group == 2'd0 && CHANNEL0 < 16) begin
          average[CHANNEL0 % 16] <= pool_sum[13:6];
        end
        if (group == 2'd1 && CHANNEL1 < 16) begin
          average[CHANNEL1 % 16] <= pool_sum[13:6];
        end
        if (group == 2'd2 && CHANNEL2 < 16) begin
          average[CHANNEL2 % 16] <= pool_sum[13:6];
        end
      end
    end
  end

  // Merge the pass's channels into the pooled pixel's feature word
  assign top_bank    = {tile_band[0], 1'b0};
  assign pooled_bank = top_bank + {1'b0, row_half};
  assign old_word    = feature_data[pooled_bank];

  for (genvar n = 0; n < 8; n++) begin : g_feature_byte
    localparam int SOURCE0 = n;
    localparam int SOURCE1 = n - OC_WIDTH;

    always_comb begin
      if (tile_group == 2'd0 && SOURCE0 < OC_WIDTH) begin
        merged_word[8*n +: 8] = pooled[SOURCE0 % OC_WIDTH];
      end else if (tile_group == 2'd1 && SOURCE1 >= 0) begin
        merged_word[8*n +: 8] = pooled[(SOURCE1 + OC_WIDTH) % OC_WIDTH];
      end else if (MERGE) begin
        merged_word[8*n +: 8] = old_word[8*n +: 8];
      end else begin
        merged_word[8*n +: 8] = 8'd0;
      end
    end
  end

  // Read the old word two cycles ahead of each layer 1 write
  always_ff @(posedge clk_post) begin
    if (reset) begin
      feature_enable <= '0;
      feature_write  <= '0;
    end else begin
      feature_enable <= '0;
      feature_write  <= '0;
      if (tile_layer == LAYER1 && tile_column[0]) begin
        if (MERGE && biased_valid && !biased_pixel[0]) begin
          feature_enable[top_bank + {1'b0, biased_pixel[1]}] <= 1'b1;
        end
        if (pooled_ready) begin
          feature_enable[pooled_bank] <= 1'b1;
          feature_write[pooled_bank]  <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_post) begin
    feature_address <= {2'd0, tile_band[2:1], tile_column[4:1]};
    if (pooled_ready) begin
      feature_write_data <= merged_word;
    end
  end

  // Hand layer 3 scores to the result register
  for (genvar n = 0; n < 8; n++) begin : g_score
    localparam int SOURCE0 = n;
    localparam int SOURCE1 = n - OC_WIDTH;

    always_comb begin
      if (tile_group == 2'd0 && SOURCE0 < OC_WIDTH) begin
        score_load[n]  = scaled_valid && tile_layer == LAYER3;
        score_value[n] = scaled[SOURCE0 % OC_WIDTH];
      end else if (tile_group == 2'd1 && SOURCE1 >= 0) begin
        score_load[n]  = scaled_valid && tile_layer == LAYER3;
        score_value[n] = scaled[(SOURCE1 + OC_WIDTH) % OC_WIDTH];
      end else begin
        score_load[n]  = 1'b0;
        score_value[n] = scaled[n % OC_WIDTH];
      end
    end
  end

endmodule
