// Tile fetch and bank rotation

module tile_fetch (
  input  logic             clk,
  input  logic             reset,

  input  logic             issue,
  input  logic [1:0]       layer,
  input  logic             tap_first,
  input  logic             tap_last,
  input  logic [6:0]       tap,
  input  logic [2:0]       band,
  input  logic [4:0]       column,
  input  logic [2:0]       channel,
  input  logic [1:0]       dy,
  input  logic [1:0]       dx,

  output logic [3:0][7:0]  read_address,
  output logic [3:0]       image_read,
  output logic [3:0]       feature_read,
  input  logic [3:0][63:0] image_data,
  input  logic [3:0][63:0] feature_data,
  input  logic [15:0][7:0] average,

  output logic [3:0][7:0]  pixel,
  output logic             pixel_valid,
  output logic             pixel_first,
  output logic             pixel_last
);

  localparam logic [1:0] LAYER1 = 2'd0;
  localparam logic [1:0] LAYER2 = 2'd1;
  localparam logic [1:0] LAYER3 = 2'd2;

  logic signed [6:0] input_column;
  logic              column_pad;
  logic [3:0]        bank_pad;
  logic [7:0]        row_stride;
  logic [7:0]        word_offset;
  logic [7:0]        band_offset;
  logic [7:0]        base_address;
  logic [2:0]        band_last;
  logic [1:0]        rotation;
  logic [3:0]        pixel_pad;
  logic [2:0]        byte_select;

  // Stage 1 registers, at the bank pins
  logic              address_valid;
  logic [1:0]        address_layer;
  logic [1:0]        address_rotation;
  logic [2:0]        address_byte;
  logic [3:0]        address_pad;
  logic [3:0]        address_tap;
  logic              address_first;
  logic              address_last;

  // Stage 2 registers, beside the bank outputs
  logic              data_valid;
  logic [1:0]        data_layer;
  logic [1:0]        data_rotation;
  logic [2:0]        data_byte;
  logic [3:0]        data_pad;
  logic [3:0]        data_tap;
  logic              data_first;
  logic              data_last;
  logic [3:0][7:0]   bank_byte;
  logic [3:0][7:0]   pixel_next;

  // Locate the tap's input column
  assign input_column = 7'(signed'({2'b00, column})) + 7'(signed'({5'b00000, dx})) - 7'sd1;

  always_comb begin
    if (layer == LAYER1) begin
      column_pad  = input_column < 7'sd0 || input_column > 7'sd31;
      row_stride  = 8'd12;
      band_offset = {2'd0, band, 3'd0} + {3'd0, band, 2'd0};
      word_offset = {4'd0, channel[1:0], input_column[4:3]};
      band_last   = 3'd7;
      byte_select = input_column[2:0];
    end else begin
      column_pad  = input_column < 7'sd0 || input_column > 7'sd15;
      row_stride  = 8'd16;
      band_offset = {1'd0, band, 4'd0};
      word_offset = {4'd0, input_column[3:0]};
      band_last   = 3'd3;
      byte_select = channel;
    end
  end

  // Address each bank's row, one band above or below at the edges
  assign base_address = band_offset + word_offset;
  assign bank_pad[0]  = dy == 2'd2 && band == band_last;
  assign bank_pad[1]  = 1'b0;
  assign bank_pad[2]  = 1'b0;
  assign bank_pad[3]  = dy == 2'd0 && band == 3'd0;
  assign rotation     = dy + 2'd3;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel_pad[p] = column_pad || bank_pad[2'(rotation + 2'(p))];
    end
  end

  always_ff @(posedge clk) begin
    read_address[0] <= dy == 2'd2 ? base_address + row_stride : base_address;
    read_address[1] <= base_address;
    read_address[2] <= base_address;
    read_address[3] <= dy == 2'd0 ? base_address - row_stride : base_address;
    address_layer    <= layer;
    address_rotation <= rotation;
    address_byte     <= byte_select;
    address_pad      <= pixel_pad;
    address_tap      <= tap[3:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      image_read    <= '0;
      feature_read  <= '0;
      address_valid <= 1'b0;
      address_first <= 1'b0;
      address_last  <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        image_read[b]   <= issue && layer == LAYER1 && !column_pad && !bank_pad[b];
        feature_read[b] <= issue && layer == LAYER2 && !column_pad && !bank_pad[b];
      end
      address_valid <= issue;
      address_first <= issue && tap_first;
      address_last  <= issue && tap_last;
    end
  end

  // Follow the read into the bank output cycle
  always_ff @(posedge clk) begin
    data_layer    <= address_layer;
    data_rotation <= address_rotation;
    data_byte     <= address_byte;
    data_pad      <= address_pad;
    data_tap      <= address_tap;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last  <= 1'b0;
    end else begin
      data_valid <= address_valid;
      data_first <= address_first;
      data_last  <= address_last;
    end
  end

  // Pick the tap's byte from every bank, then rotate the banks onto pixels
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] bank_word;
    assign bank_word    = data_layer == LAYER2 ? feature_data[b] : image_data[b];
    assign bank_byte[b] = bank_word[8*data_byte +: 8];
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (data_layer == LAYER3) begin
        pixel_next[p] = p == 0 ? average[data_tap] : 8'd0;
      end else if (data_pad[p] || !data_valid) begin
        pixel_next[p] = 8'd0;
      end else begin
        pixel_next[p] = bank_byte[2'(data_rotation + 2'(p))];
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel <= pixel_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
      pixel_last  <= 1'b0;
    end else begin
      pixel_valid <= data_valid;
      pixel_first <= data_first;
      pixel_last  <= data_last;
    end
  end

endmodule
