// Classifier lane

module isc_lane #(
  parameter int OC_WIDTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         crop_valid,
  input  logic [63:0]  crop_word,
  input  logic         crop_take,
  input  logic         crop_start,
  input  logic [15:0]  crop_event,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_score,
  output logic [15:0]  res_event,

  input  logic         cfg_valid,
  input  logic [9:0]   cfg_addr,
  input  logic [63:0]  cfg_data,

  output logic         lane_idle,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                            reset_capture;
  logic                            reset;

  logic                            receiving;
  logic                            cell_start;
  logic [15:0]                     cell_event;
  logic                            crop_done;
  logic                            lane_busy;
  logic [3:0]                      image_write;
  logic [7:0]                      image_write_address;
  logic [63:0]                     image_write_data;

  logic                            weight_write;
  logic                            weight_bank;
  logic [7:0]                      weight_word;
  logic [63:0]                     weight_data;
  logic [4:0]                      shift1;
  logic [4:0]                      shift2;
  logic [4:0]                      shift3;

  logic                            busy;
  logic                            done;
  logic [1:0]                      layer;
  logic [1:0]                      group;
  logic                            issue;
  logic                            tap_first;
  logic                            tap_last;
  logic [6:0]                      tap;
  logic [2:0]                      band;
  logic [4:0]                      column;
  logic [2:0]                      channel;
  logic [1:0]                      dy;
  logic [1:0]                      dx;
  logic                            bias_read;
  logic                            bias_half;
  logic                            bias_capture;
  logic                            bias_capture_half;
  logic                            pass_start;
  logic                            pass_commit;

  logic [3:0][7:0]                 read_address;
  logic [3:0]                      image_read;
  logic [3:0]                      feature_read;
  logic [3:0][7:0]                 pixel;
  logic                            pixel_valid;
  logic                            pixel_first;
  logic                            pixel_last;
  logic [OC_WIDTH-1:0][7:0]        weight;
  logic [3:0][OC_WIDTH-1:0][23:0]  drain;
  logic                            tile_done;
  logic [15:0][7:0]                average;
  logic [7:0]                      score_load;
  logic [7:0][15:0]                score_value;
  logic                            taken;

  logic [3:0]                      image_enable;
  logic [3:0][7:0]                 image_address;
  logic [3:0][63:0]                image_data;
  logic [3:0]                      feature_enable;
  logic [3:0]                      feature_write;
  logic [7:0]                      feature_write_address;
  logic [63:0]                     feature_write_data;
  logic [3:0]                      feature_bank_enable;
  logic [3:0][7:0]                 feature_address;
  logic [3:0][63:0]                feature_data;
  logic [1:0]                      weight_enable;
  logic [1:0]                      weight_bank_write;
  logic [7:0]                      weight_address;
  logic [63:0]                     weight_write_data;
  logic [1:0][63:0]                weight_bank_data;

  logic                            clk_mac;
  logic                            clk_image;
  logic                            clk_feature;
  logic                            clk_weight;

  // Capture the reset branch at its pin
  always_ff @(posedge clk) begin
    reset_capture <= rst_n;
  end

  assign reset = !reset_capture;

  // Tie off scan outputs until chains are stitched on the netlist
  assign scan_out = 2'b00;

  // Write crops into the image banks
  assign lane_busy = crop_done || busy || res_valid;

  row_writer u_row_writer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .crop_valid    (crop_valid),
    .crop_word     (crop_word),
    .crop_take     (crop_take),
    .crop_start    (crop_start),
    .crop_event    (crop_event),
    .lane_busy     (lane_busy),
    .receiving     (receiving),
    .cell_start    (cell_start),
    .cell_event    (cell_event),
    .crop_done     (crop_done),
    .image_write   (image_write),
    .image_address (image_write_address),
    .image_data    (image_write_data)
  );

  // Decode the configuration bus
  lane_config u_lane_config (
    .clk          (clk),
    .reset        (reset),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .weight_write (weight_write),
    .weight_bank  (weight_bank),
    .weight_word  (weight_word),
    .weight_data  (weight_data),
    .shift1       (shift1),
    .shift2       (shift2),
    .shift3       (shift3)
  );

  // Schedule passes and taps
  layer_sequencer #(
    .OC_WIDTH (OC_WIDTH)
  ) u_layer_sequencer (
    .clk               (clk),
    .reset             (reset),
    .crop_done         (crop_done),
    .busy              (busy),
    .done              (done),
    .layer             (layer),
    .group             (group),
    .issue             (issue),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap               (tap),
    .band              (band),
    .column            (column),
    .channel           (channel),
    .dy                (dy),
    .dx                (dx),
    .bias_read         (bias_read),
    .bias_half         (bias_half),
    .bias_capture      (bias_capture),
    .bias_capture_half (bias_capture_half),
    .pass_start        (pass_start),
    .pass_commit       (pass_commit)
  );

  // Run the array and fetch pipeline only while a cell is computed
  clock_gate u_mac_gate (
    .clk       (clk),
    .enable    (busy),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_mac)
  );

  tile_fetch u_tile_fetch (
    .clk          (clk_mac),
    .reset        (reset),
    .issue        (issue),
    .layer        (layer),
    .tap_first    (tap_first),
    .tap_last     (tap_last),
    .tap          (tap),
    .band         (band),
    .column       (column),
    .channel      (channel),
    .dy           (dy),
    .dx           (dx),
    .read_address (read_address),
    .image_read   (image_read),
    .feature_read (feature_read),
    .image_data   (image_data),
    .feature_data (feature_data),
    .average      (average),
    .pixel        (pixel),
    .pixel_valid  (pixel_valid),
    .pixel_first  (pixel_first),
    .pixel_last   (pixel_last)
  );

  weight_fetch #(
    .OC_WIDTH (OC_WIDTH)
  ) u_weight_fetch (
    .clk             (clk),
    .clk_mac         (clk_mac),
    .reset           (reset),
    .scan_en         (scan_en),
    .issue           (issue),
    .layer           (layer),
    .group           (group),
    .tap             (tap),
    .bias_read       (bias_read),
    .bias_half       (bias_half),
    .weight_write    (weight_write),
    .weight_bank     (weight_bank),
    .weight_word     (weight_word),
    .weight_data     (weight_data),
    .bank_enable     (weight_enable),
    .bank_write      (weight_bank_write),
    .bank_address    (weight_address),
    .bank_write_data (weight_write_data),
    .bank_data       (weight_bank_data),
    .weight          (weight)
  );

  mac_array #(
    .OC_WIDTH (OC_WIDTH)
  ) u_mac_array (
    .clk         (clk),
    .clk_mac     (clk_mac),
    .reset       (reset),
    .scan_en     (scan_en),
    .pixel       (pixel),
    .pixel_first (pixel_first),
    .pixel_last  (pixel_last),
    .weight      (weight),
    .drain       (drain),
    .tile_done   (tile_done)
  );

  post_process #(
    .OC_WIDTH (OC_WIDTH)
  ) u_post_process (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .layer              (layer),
    .group              (group),
    .issue              (issue),
    .tap_last           (tap_last),
    .band               (band),
    .column             (column),
    .bias_capture       (bias_capture),
    .bias_capture_half  (bias_capture_half),
    .pass_start         (pass_start),
    .pass_commit        (pass_commit),
    .weight_data        (weight_bank_data),
    .shift1             (shift1),
    .shift2             (shift2),
    .shift3             (shift3),
    .drain              (drain),
    .tile_done          (tile_done),
    .feature_enable     (feature_enable),
    .feature_write      (feature_write),
    .feature_address    (feature_write_address),
    .feature_write_data (feature_write_data),
    .feature_data       (feature_data),
    .average            (average),
    .score_load         (score_load),
    .score_value        (score_value)
  );

  result_register u_result_register (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .res_ready   (res_ready),
    .res_valid   (res_valid),
    .res_score   (res_score),
    .res_event   (res_event),
    .done        (done),
    .cell_start  (cell_start),
    .cell_event  (cell_event),
    .score_load  (score_load),
    .score_value (score_value),
    .taken       (taken)
  );

  // Drive the idle pin
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_idle <= 1'b1;
    end else begin
      lane_idle <= !(cell_start || receiving || crop_done || busy || (res_valid && !taken));
    end
  end

  // Share the image banks between row writer and tile fetch
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      image_enable[b]  = image_write[b] || image_read[b];
      image_address[b] = image_write[b] ? image_write_address : read_address[b];
    end
  end

  clock_gate u_image_gate (
    .clk       (clk),
    .enable    (image_enable != 4'd0),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_image)
  );

  for (genvar b = 0; b < 4; b++) begin : g_image_bank
    sram_256x64 u_image_bank (
      .clk          (clk_image),
      .test_mode    (test_mode),
      .chip_enable  (image_enable[b]),
      .write_enable (image_write[b]),
      .address      (image_address[b]),
      .write_data   (image_write_data),
      .read_data    (image_data[b])
    );
  end

  // Share the feature banks between post-processing and tile fetch
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      feature_bank_enable[b] = feature_enable[b] || feature_read[b];
      feature_address[b]     = feature_enable[b] ? feature_write_address : read_address[b];
    end
  end

  clock_gate u_feature_gate (
    .clk       (clk),
    .enable    (feature_bank_enable != 4'd0),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_feature)
  );

  for (genvar b = 0; b < 4; b++) begin : g_feature_bank
    sram_256x64 u_feature_bank (
      .clk          (clk_feature),
      .test_mode    (test_mode),
      .chip_enable  (feature_bank_enable[b]),
      .write_enable (feature_write[b]),
      .address      (feature_address[b]),
      .write_data   (feature_write_data),
      .read_data    (feature_data[b])
    );
  end

  // Connect the weight banks
  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_enable != 2'd0),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_weight)
  );

  for (genvar b = 0; b < 2; b++) begin : g_weight_bank
    sram_256x64 u_weight_bank (
      .clk          (clk_weight),
      .test_mode    (test_mode),
      .chip_enable  (weight_enable[b]),
      .write_enable (weight_bank_write[b]),
      .address      (weight_address),
      .write_data   (weight_write_data),
      .read_data    (weight_bank_data[b])
    );
  end

endmodule
