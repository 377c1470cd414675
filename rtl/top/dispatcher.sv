// Cell dispatcher

module dispatcher (
  input  logic             clk,
  input  logic             rst_n,

  // Word tags and line start from the ingress
  input  logic             word_valid,
  input  logic [3:0]       word_beat,
  input  logic             word_high,
  input  logic             line_start,
  input  logic             line_sof,
  input  logic             line_last,
  input  logic [15:0]      line_event,
  input  logic [31:0]      line_time,
  input  logic             line_enable,
  input  logic [1:0]       line_crop_sel,
  input  logic [13:0]      line_window,
  input  logic [31:0]      line_transit,
  input  logic             frame_error,

  // Lane state
  input  logic [7:0]       lane_idle,
  input  logic [7:0]       release_entry,

  // Cell table
  output logic [7:0]       entry_valid,
  output logic [7:0][2:0]  entry_seq,
  output logic [7:0][15:0] entry_event,
  output logic [7:0][31:0] entry_fire_time,
  output logic [7:0]       entry_malformed,
  output logic [7:0]       entry_coincident,
  output logic             table_empty,

  // Crop bus control
  output logic             crop_valid,
  output logic [7:0]       crop_take,
  output logic [7:0]       crop_start,
  output logic [15:0]      crop_event,

  // Counter events
  output logic             cell_dispatched,
  output logic             cell_dropped,
  output logic             stream_error
);

  localparam int Lanes = 8;

  // Keep 31 earlier lines. The cell that started 31 lines ago closes on the line being judged.
  localparam int RecordLines = 31;

  // Register the line at the hub
  logic        in_word_valid;
  logic [3:0]  in_word_beat;
  logic        in_word_high;
  logic        in_line_start;
  logic        in_frame_error;
  logic        in_sof;
  logic        in_last;
  logic [15:0] in_event;
  logic [31:0] in_time;
  logic        in_enable;
  logic [1:0]  in_crop_sel;
  logic [13:0] in_window;
  logic [31:0] in_transit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_word_valid <= 1'b0;
      in_line_start <= 1'b0;
      in_frame_error <= 1'b0;
    end else begin
      in_word_valid <= word_valid;
      in_line_start <= line_start;
      in_frame_error <= frame_error;
    end
  end

  always_ff @(posedge clk) begin
    in_word_beat <= word_beat;
    in_word_high <= word_high;
    if (line_start) begin
      in_sof <= line_sof;
      in_last <= line_last;
      in_event <= line_event;
      in_time <= line_time;
      in_enable <= line_enable;
      in_crop_sel <= line_crop_sel;
      in_window <= line_window;
      in_transit <= line_transit;
    end
  end

  // Choose a lane and time the start
  logic [2:0]  pointer;
  logic [7:0]  lane_free;
  logic [15:0] free_twice;
  logic [7:0]  free_rotated;
  logic [2:0]  first_offset;
  logic [2:0]  chosen_lane;
  logic        any_free;
  logic [31:0] last_start_time;
  logic        have_start;
  logic [31:0] start_gap;

  assign lane_free = ~entry_valid & lane_idle;
  assign free_twice = {lane_free, lane_free};
  assign free_rotated = free_twice[{1'b0, pointer} +: 8];
  assign any_free = |lane_free;

  always_comb begin
    first_offset = 3'd0;
    for (int i = Lanes - 1; i >= 0; i--) begin
      if (free_rotated[i])
        first_offset = 3'(i);
    end
  end

  assign chosen_lane = pointer + first_offset;
  assign start_gap = in_time - last_start_time;

  logic        p1_word_valid;
  logic [3:0]  p1_word_beat;
  logic        p1_word_high;
  logic        p1_line_start;
  logic        p1_frame_error;
  logic        p1_sof;
  logic        p1_start;
  logic        p1_last;
  logic [15:0] p1_event;
  logic [31:0] p1_fire_time;
  logic [1:0]  p1_crop_sel;
  logic        p1_near;
  logic [13:0] p1_gap;
  logic [13:0] p1_window;
  logic [2:0]  p1_lane;
  logic        p1_any_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_word_valid <= 1'b0;
      p1_line_start <= 1'b0;
      p1_frame_error <= 1'b0;
      have_start <= 1'b0;
    end else begin
      p1_word_valid <= in_word_valid;
      p1_line_start <= in_line_start;
      p1_frame_error <= in_frame_error;
      if (in_line_start && in_sof && in_enable)
        have_start <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    p1_word_beat <= in_word_beat;
    p1_word_high <= in_word_high;
    if (in_line_start) begin
      p1_sof <= in_sof;
      p1_start <= in_sof && in_enable;
      p1_last <= in_last;
      p1_event <= in_event;
      p1_fire_time <= in_time + in_transit;
      p1_crop_sel <= in_crop_sel;
      p1_near <= have_start && start_gap[31:14] == 18'd0;
      p1_gap <= start_gap[13:0];
      p1_window <= in_window;
      p1_lane <= chosen_lane;
      p1_any_free <= any_free;
    end
    if (in_line_start && in_sof && in_enable)
      last_start_time <= in_time;
  end

  // Judge the line and fill the table
  logic [RecordLines-1:0]      record_start;
  logic [RecordLines-1:0]      record_dispatched;
  logic [RecordLines-1:0][2:0] record_lane;
  logic                        closing_start;
  logic                        closing_dispatched;
  logic [2:0]                  closing_lane;
  logic                        dispatch;
  logic                        drop;
  logic                        coincident;
  logic [2:0]                  next_seq;
  logic [2:0]                  previous_lane;
  logic                        previous_dispatched;
  logic [7:0]                  entry_open;
  logic [7:0][4:0]             entry_line;
  logic [7:0][1:0]             entry_crop_sel;
  logic [15:0]                 current_event;

  assign closing_start = record_start[RecordLines-1];
  assign closing_dispatched = record_dispatched[RecordLines-1];
  assign closing_lane = record_lane[RecordLines-1];
  assign dispatch = p1_line_start && p1_start && p1_any_free;
  assign drop = p1_line_start && p1_start && !p1_any_free;
  assign coincident = p1_near && p1_gap < p1_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_start <= '0;
      record_dispatched <= '0;
      pointer <= 3'd0;
      next_seq <= 3'd0;
      previous_dispatched <= 1'b0;
      cell_dispatched <= 1'b0;
      cell_dropped <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      if (p1_line_start) begin
        record_start <= {record_start[RecordLines-2:0], p1_sof};
        record_dispatched <= {record_dispatched[RecordLines-2:0], dispatch};
      end
      if (dispatch) begin
        pointer <= p1_lane + 3'd1;
        next_seq <= next_seq + 3'd1;
      end
      if (p1_line_start && p1_start)
        previous_dispatched <= dispatch;
      cell_dispatched <= dispatch;
      cell_dropped <= drop;
      stream_error <= p1_line_start && p1_last && !closing_start;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_line_start) begin
      record_lane <= {record_lane[RecordLines-2:0], p1_lane};
      current_event <= p1_event;
    end
    if (p1_line_start && p1_start)
      previous_lane <= p1_lane;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Lanes; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_open[i] <= 1'b0;
        entry_malformed[i] <= 1'b0;
        entry_coincident[i] <= 1'b0;
      end else if (dispatch && p1_lane == 3'(i)) begin
        entry_valid[i] <= 1'b1;
        entry_open[i] <= 1'b1;
        entry_malformed[i] <= 1'b0;
        entry_coincident[i] <= coincident;
      end else begin
        if (release_entry[i])
          entry_valid[i] <= 1'b0;

        // Close after the 32nd line
        if (p1_line_start && entry_line[i] == 5'd31)
          entry_open[i] <= 1'b0;

        // Mark malformed cells
        if (p1_frame_error && entry_open[i])
          entry_malformed[i] <= 1'b1;
        if (p1_line_start && closing_start && closing_dispatched && closing_lane == 3'(i) && !p1_last)
          entry_malformed[i] <= 1'b1;

        // Mark the coincident previous cell
        if (p1_line_start && p1_start && coincident && previous_dispatched && previous_lane == 3'(i) && entry_valid[i])
          entry_coincident[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Lanes; i++) begin
      if (dispatch && p1_lane == 3'(i)) begin
        entry_line[i] <= 5'd0;
        entry_seq[i] <= next_seq;
        entry_event[i] <= p1_event;
        entry_fire_time[i] <= p1_fire_time;
        entry_crop_sel[i] <= p1_crop_sel;
      end else if (p1_line_start && entry_open[i]) begin
        entry_line[i] <= entry_line[i] + 5'd1;
      end
    end
  end

  assign table_empty = entry_valid == 8'd0;

  // Take each word in the window of every open cell
  logic       p2_word_valid;
  logic [3:0] p2_word_beat;
  logic       p2_word_high;
  logic [7:0] word_take;
  logic [7:0] word_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      p2_word_valid <= 1'b0;
    else
      p2_word_valid <= p1_word_valid;
  end

  always_ff @(posedge clk) begin
    p2_word_beat <= p1_word_beat;
    p2_word_high <= p1_word_high;
  end

  always_comb begin
    for (int i = 0; i < Lanes; i++) begin
      word_take[i] = p2_word_valid && entry_open[i]
                     && (p2_word_beat[1:0] == entry_crop_sel[i] || p2_word_beat[1:0] == entry_crop_sel[i] + 2'd1);
      word_start[i] = word_take[i] && entry_line[i] == 5'd0 && p2_word_beat == {2'b00, entry_crop_sel[i]} && !p2_word_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crop_valid <= 1'b0;
      crop_take <= 8'd0;
      crop_start <= 8'd0;
    end else begin
      crop_valid <= p2_word_valid;
      crop_take <= word_take;
      crop_start <= word_start;
    end
  end

  always_ff @(posedge clk) begin
    crop_event <= current_event;
  end

endmodule
