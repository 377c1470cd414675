// Crop row writer

module row_writer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        crop_valid,
  input  logic [63:0] crop_word,
  input  logic        crop_take,
  input  logic        crop_start,
  input  logic [15:0] crop_event,

  input  logic        lane_busy,
  output logic        receiving,
  output logic        cell_start,
  output logic [15:0] cell_event,
  output logic        crop_done,

  output logic [3:0]  image_write,
  output logic [7:0]  image_address,
  output logic [63:0] image_data
);

  logic        valid_capture;
  logic        take_capture;
  logic        start_capture;
  logic [15:0] event_capture;
  logic [63:0] word_capture;
  logic        accept;
  logic [3:0]  word_count;
  logic [4:0]  line_count;
  logic [3:0]  word_index;
  logic [4:0]  line_index;
  logic        line_end;
  logic        crop_end;
  logic        clk_data;

  // Capture the crop bus at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_capture <= 1'b0;
      take_capture  <= 1'b0;
      start_capture <= 1'b0;
    end else begin
      valid_capture <= crop_valid;
      take_capture  <= crop_take;
      start_capture <= crop_start;
    end
  end

  always_ff @(posedge clk) begin
    event_capture <= crop_event;
    word_capture  <= crop_word;
  end

  // Take words only for an open cell, and a start only while the lane is free
  assign accept     = valid_capture && take_capture && !lane_busy && (start_capture || receiving);
  assign cell_start = accept && start_capture;
  assign cell_event = event_capture;

  // Count words and lines, from zero on a start
  assign word_index = start_capture ? 4'd0 : word_count;
  assign line_index = start_capture ? 5'd0 : line_count;
  assign line_end   = word_index == 4'd11;
  assign crop_end   = line_end && line_index == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving  <= 1'b0;
      crop_done  <= 1'b0;
      word_count <= '0;
      line_count <= '0;
    end else begin
      crop_done <= accept && crop_end;
      if (accept) begin
        receiving  <= !crop_end;
        word_count <= line_end ? 4'd0 : word_index + 4'd1;
        line_count <= line_end ? line_index + 5'd1 : line_index;
      end
    end
  end

  // Write crop line r to bank r mod 4 at word (r div 4) x 12 + w
  always_ff @(posedge clk) begin
    if (reset) begin
      image_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        image_write[b] <= accept && line_index[1:0] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    image_address <= 8'(line_index[4:2]) * 8'd12 + 8'(word_index);
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  always_ff @(posedge clk_data) begin
    image_data <= word_capture;
  end

endmodule
