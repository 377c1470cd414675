// Row stream ingress

module row_ingress (
  input  logic         clk,
  input  logic         rst_n,

  // Row port
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [127:0] row_data,
  input  logic         row_sof,
  input  logic         row_last,
  input  logic [15:0]  row_event,
  input  logic [31:0]  row_time,

  // Settings in force
  input  logic         enable,
  input  logic [1:0]   crop_sel,
  input  logic [13:0]  coinc_window,
  input  logic [31:0]  transit_delay,

  // Word stream
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [3:0]   word_beat,
  output logic         word_high,

  // Line start, held for the line
  output logic         line_start,
  output logic         line_sof,
  output logic         line_last,
  output logic [15:0]  line_event,
  output logic [31:0]  line_time,
  output logic         line_enable,
  output logic [1:0]   line_crop_sel,
  output logic [13:0]  line_window,
  output logic [31:0]  line_transit,

  output logic         frame_error
);

  localparam logic [3:0] LastBeat = 4'd11;
  localparam logic [3:0] LineBeats = 4'd12;

  logic         taken;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sof;
  logic         beat_last;
  logic [15:0]  beat_event;
  logic [31:0]  beat_time;
  logic         beat_enable;
  logic [1:0]   beat_crop_sel;
  logic [13:0]  beat_window;
  logic [31:0]  beat_transit;

  logic [127:0] input_data;
  logic         input_sof;
  logic         input_last;
  logic [15:0]  input_event;
  logic [31:0]  input_time;
  logic         input_enable;
  logic [1:0]   input_crop_sel;
  logic [13:0]  input_window;
  logic [31:0]  input_transit;

  logic [127:0] hold_data;
  logic         hold_sof;
  logic         hold_last;
  logic [15:0]  hold_event;
  logic [31:0]  hold_time;
  logic         hold_enable;
  logic [1:0]   hold_crop_sel;
  logic [13:0]  hold_window;
  logic [31:0]  hold_transit;

  logic         have_time;
  logic         synced;
  logic [31:0]  current_time;
  logic [3:0]   beat_count;
  logic         long_reported;
  logic         padding;
  logic         held;
  logic         second_half;
  logic         high_is_pad;

  logic         same_time;
  logic         time_change;
  logic         short_line;
  logic         long_line;
  logic         emit_line;
  logic         emit_next;
  logic         emit_pad;
  logic         emit_held;
  logic         emit_any;
  logic         last_pad;
  logic         stall_next;

  // Register the row port every cycle
  // The input registers load without an enable, because row_valid arrives late in the cycle and
  // would otherwise qualify every data register. The registered taken flag qualifies them instead.
  assign taken = row_valid && row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= taken;
  end

  always_ff @(posedge clk) begin
    input_data <= row_data;
    input_sof <= row_sof;
    input_last <= row_last;
    input_event <= row_event;
    input_time <= row_time;
    input_enable <= enable;
    input_crop_sel <= crop_sel;
    input_window <= coinc_window;
    input_transit <= transit_delay;
  end

  // Hold the last taken beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hold_data <= input_data;
      hold_sof <= input_sof;
      hold_last <= input_last;
      hold_event <= input_event;
      hold_time <= input_time;
      hold_enable <= input_enable;
      hold_crop_sel <= input_crop_sel;
      hold_window <= input_window;
      hold_transit <= input_transit;
    end
  end

  // Read the beat taken in the cycle before, else the held one
  assign beat_data = beat_valid ? input_data : hold_data;
  assign beat_sof = beat_valid ? input_sof : hold_sof;
  assign beat_last = beat_valid ? input_last : hold_last;
  assign beat_event = beat_valid ? input_event : hold_event;
  assign beat_time = beat_valid ? input_time : hold_time;
  assign beat_enable = beat_valid ? input_enable : hold_enable;
  assign beat_crop_sel = beat_valid ? input_crop_sel : hold_crop_sel;
  assign beat_window = beat_valid ? input_window : hold_window;
  assign beat_transit = beat_valid ? input_transit : hold_transit;

  // Classify the beat
  // Compare the time straight from the input register, because every use of the result is
  // qualified by beat_valid. This keeps the hold multiplexer out of the compare.
  assign same_time = input_time == current_time;
  assign time_change = beat_valid && have_time && !same_time;
  assign short_line = time_change && synced && beat_count != LineBeats;
  assign long_line = beat_valid && have_time && same_time && synced && beat_count == LineBeats;
  assign emit_line = time_change && !short_line;
  assign emit_next = beat_valid && have_time && same_time && synced && beat_count != LineBeats;

  // Pad a short line, then send the held beat
  assign emit_pad = padding && !second_half;
  assign emit_held = held && !padding && !second_half;
  assign last_pad = emit_pad && beat_count == LastBeat;
  assign emit_any = emit_line || emit_next || emit_pad || emit_held;

  // Track the line framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_time <= 1'b0;
      synced <= 1'b0;
      beat_count <= 4'd0;
      long_reported <= 1'b0;
      padding <= 1'b0;
      held <= 1'b0;
      second_half <= 1'b0;
      high_is_pad <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (beat_valid)
        have_time <= 1'b1;
      if (time_change)
        synced <= 1'b1;

      if (emit_line || emit_held)
        beat_count <= 4'd1;
      else if (emit_next || emit_pad)
        beat_count <= beat_count + 4'd1;

      if (long_line)
        long_reported <= 1'b1;
      else if (emit_line || emit_held)
        long_reported <= 1'b0;

      if (short_line)
        padding <= 1'b1;
      else if (last_pad)
        padding <= 1'b0;

      if (short_line)
        held <= 1'b1;
      else if (emit_held)
        held <= 1'b0;

      second_half <= emit_any;
      high_is_pad <= emit_pad;
      frame_error <= short_line || (long_line && !long_reported);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && (!have_time || !same_time))
      current_time <= input_time;
  end

  // Throttle the row port
  // Take no beat while a held beat waits in the capture registers.
  assign stall_next = short_line || (padding && !last_pad) || (held && !emit_held);

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_ready <= 1'b0;
    else
      row_ready <= !taken && !stall_next;
  end

  // Split each beat into two words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      line_start <= 1'b0;
    end else begin
      word_valid <= emit_any || second_half;
      line_start <= emit_line || emit_held;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_any) begin
      word_high <= 1'b0;
      if (emit_line || emit_held)
        word_beat <= 4'd0;
      else
        word_beat <= beat_count;
      if (emit_pad)
        word_data <= 64'd0;
      else
        word_data <= beat_data[63:0];
    end else if (second_half) begin
      // Take the high half from the hold register, since no beat is ever taken in the cycle
      // after a low half is sent.
      word_high <= 1'b1;
      if (high_is_pad)
        word_data <= 64'd0;
      else
        word_data <= hold_data[127:64];
    end
  end

  // Hold the line fields
  always_ff @(posedge clk) begin
    if (emit_line || emit_held) begin
      line_sof <= beat_sof;
      line_last <= beat_last;
      line_event <= beat_event;
      line_time <= beat_time;
      line_enable <= beat_enable;
      line_crop_sel <= beat_crop_sel;
      line_window <= beat_window;
      line_transit <= beat_transit;
    end
  end

endmodule
