// Crop and configuration buses along the spine

module crop_broadcast (
  input  logic             clk,
  input  logic [3:0]       column_rst_n,

  // Crop words from the ingress
  input  logic [63:0]      word_data,

  // Crop control from the dispatcher, four cycles behind the words
  input  logic             crop_valid,
  input  logic [7:0]       crop_take,
  input  logic [7:0]       crop_start,
  input  logic [15:0]      crop_event,

  // Configuration source
  input  logic             cfg_valid,
  input  logic [9:0]       cfg_addr,
  input  logic [63:0]      cfg_data,

  // Lane inputs
  output logic [7:0]       lane_crop_valid,
  output logic [7:0][63:0] lane_crop_word,
  output logic [7:0]       lane_crop_take,
  output logic [7:0]       lane_crop_start,
  output logic [7:0][15:0] lane_crop_event,
  output logic [7:0]       lane_cfg_valid,
  output logic [7:0][9:0]  lane_cfg_addr,
  output logic [7:0][63:0] lane_cfg_data
);

  // Align the words with the dispatcher
  logic [63:0] word_delay1;
  logic [63:0] word_delay2;
  logic [63:0] word_delay3;
  logic [63:0] hub_word;

  always_ff @(posedge clk) begin
    word_delay1 <= word_data;
    word_delay2 <= word_delay1;
    word_delay3 <= word_delay2;
    hub_word <= word_delay3;
  end

  // Register the crop bus per column
  // Columns 1 and 2 are fed from the hub and feed the far columns 0 and 3. Keep the stages apart,
  // because synthesis would otherwise merge the equal registers of columns 1 and 2.
  logic [3:0]       column_valid;
  logic [3:0][63:0] column_word;
  logic [3:0][15:0] column_event;
  logic [3:0][1:0]  column_take;
  logic [3:0][1:0]  column_start;
  logic [1:0]       west_take;
  logic [1:0]       west_start;
  logic [1:0]       east_take;
  logic [1:0]       east_start;

  (* keep *)
  always_ff @(posedge clk) begin
    column_word[1] <= hub_word;
    column_word[2] <= hub_word;
    column_word[0] <= column_word[1];
    column_word[3] <= column_word[2];
    column_event[1] <= crop_event;
    column_event[2] <= crop_event;
    column_event[0] <= column_event[1];
    column_event[3] <= column_event[2];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!column_rst_n[1]) begin
      column_valid[1] <= 1'b0;
      column_take[1] <= 2'd0;
      column_start[1] <= 2'd0;
      west_take <= 2'd0;
      west_start <= 2'd0;
    end else begin
      column_valid[1] <= crop_valid;
      column_take[1] <= {crop_take[5], crop_take[1]};
      column_start[1] <= {crop_start[5], crop_start[1]};
      west_take <= {crop_take[4], crop_take[0]};
      west_start <= {crop_start[4], crop_start[0]};
    end

    if (!column_rst_n[2]) begin
      column_valid[2] <= 1'b0;
      column_take[2] <= 2'd0;
      column_start[2] <= 2'd0;
      east_take <= 2'd0;
      east_start <= 2'd0;
    end else begin
      column_valid[2] <= crop_valid;
      column_take[2] <= {crop_take[6], crop_take[2]};
      column_start[2] <= {crop_start[6], crop_start[2]};
      east_take <= {crop_take[7], crop_take[3]};
      east_start <= {crop_start[7], crop_start[3]};
    end

    if (!column_rst_n[0]) begin
      column_valid[0] <= 1'b0;
      column_take[0] <= 2'd0;
      column_start[0] <= 2'd0;
    end else begin
      column_valid[0] <= column_valid[1];
      column_take[0] <= west_take;
      column_start[0] <= west_start;
    end

    if (!column_rst_n[3]) begin
      column_valid[3] <= 1'b0;
      column_take[3] <= 2'd0;
      column_start[3] <= 2'd0;
    end else begin
      column_valid[3] <= column_valid[2];
      column_take[3] <= east_take;
      column_start[3] <= east_start;
    end
  end

  // Register the configuration bus per column
  // Columns 0 and 1 are fed from the source in the control column.
  logic [3:0]       config_valid;
  logic [3:0][9:0]  config_addr;
  logic [3:0][63:0] config_data;

  (* keep *)
  always_ff @(posedge clk) begin
    config_addr[0] <= cfg_addr;
    config_addr[1] <= cfg_addr;
    config_addr[2] <= config_addr[1];
    config_addr[3] <= config_addr[2];
    config_data[0] <= cfg_data;
    config_data[1] <= cfg_data;
    config_data[2] <= config_data[1];
    config_data[3] <= config_data[2];
  end

  // The valid stages have no reset: a word that left the source before a core reset reaches every
  // lane, whose weight memory takes it during the reset, and the reset, at least 16 cycles long,
  // ends with the bus empty.
  (* keep *)
  always_ff @(posedge clk) begin
    config_valid[0] <= cfg_valid;
    config_valid[1] <= cfg_valid;
    config_valid[2] <= config_valid[1];
    config_valid[3] <= config_valid[2];
  end

  // Connect lane i to column i mod 4
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_crop_valid[i] = column_valid[i % 4];
      lane_crop_word[i] = column_word[i % 4];
      lane_crop_event[i] = column_event[i % 4];
      lane_cfg_valid[i] = config_valid[i % 4];
      lane_cfg_addr[i] = config_addr[i % 4];
      lane_cfg_data[i] = config_data[i % 4];
    end
  end

  assign lane_crop_take = {column_take[3][1], column_take[2][1], column_take[1][1], column_take[0][1],
                           column_take[3][0], column_take[2][0], column_take[1][0], column_take[0][0]};
  assign lane_crop_start = {column_start[3][1], column_start[2][1], column_start[1][1], column_start[0][1],
                            column_start[3][0], column_start[2][0], column_start[1][0], column_start[0][0]};

endmodule
