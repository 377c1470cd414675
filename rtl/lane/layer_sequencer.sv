// Lane layer sequencer

module layer_sequencer #(
  parameter int OC_WIDTH = 8
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       crop_done,

  output logic       busy,
  output logic       done,
  output logic [1:0] layer,
  output logic [1:0] group,

  output logic       issue,
  output logic       tap_first,
  output logic       tap_last,
  output logic [6:0] tap,
  output logic [2:0] band,
  output logic [4:0] column,
  output logic [2:0] channel,
  output logic [1:0] dy,
  output logic [1:0] dx,

  output logic       bias_read,
  output logic       bias_half,
  output logic       bias_capture,
  output logic       bias_capture_half,
  output logic       pass_start,
  output logic       pass_commit
);

  localparam logic [1:0] LAYER1 = 2'd0;
  localparam logic [1:0] LAYER2 = 2'd1;
  localparam logic [1:0] LAYER3 = 2'd2;

  // Count passes per layer
  localparam int PASSES1 = (8 + OC_WIDTH - 1) / OC_WIDTH;
  localparam int PASSES2 = (16 + OC_WIDTH - 1) / OC_WIDTH;
  localparam int PASSES3 = (8 + OC_WIDTH - 1) / OC_WIDTH;

  // Two bias reads ahead of the taps and a fixed drain after them make
  // every pass exactly its taps plus 16 cycles, whatever the pipeline depth.
  localparam int BIAS_CYCLES  = 2;
  localparam int DRAIN_CYCLES = 14;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DONE
  } state_t;

  typedef enum logic [1:0] {
    PHASE_BIAS,
    PHASE_TAPS,
    PHASE_DRAIN
  } phase_t;

  state_t     state;
  phase_t     phase;
  logic [3:0] phase_count;
  logic [1:0] group_last;
  logic [2:0] channel_last;
  logic [4:0] column_last;
  logic [2:0] band_last;
  logic       dx_wrap;
  logic       dy_wrap;
  logic       channel_wrap;
  logic       column_wrap;
  logic       band_wrap;
  logic       pass_taps_last;
  logic       pass_end;
  logic       bias_stage;
  logic       bias_stage_half;

  // Decode the layer's limits
  always_comb begin
    case (layer)
      LAYER1: begin
        group_last   = 2'(PASSES1 - 1);
        channel_last = 3'd2;
        column_last  = 5'd31;
        band_last    = 3'd7;
      end
      LAYER2: begin
        group_last   = 2'(PASSES2 - 1);
        channel_last = 3'd7;
        column_last  = 5'd15;
        band_last    = 3'd3;
      end
      default: begin
        group_last   = 2'(PASSES3 - 1);
        channel_last = 3'd0;
        column_last  = 5'd0;
        band_last    = 3'd0;
      end
    endcase
  end

  assign dx_wrap      = dx == 2'd2;
  assign dy_wrap      = dy == 2'd2;
  assign channel_wrap = channel == channel_last;
  assign column_wrap  = column == column_last;
  assign band_wrap    = band == band_last;

  // Detect tile and pass ends
  assign issue          = state == STATE_RUN && phase == PHASE_TAPS;
  assign tap_first      = tap == 7'd0;
  assign tap_last       = layer == LAYER3 ? tap == 7'd15 : dx_wrap && dy_wrap && channel_wrap;
  assign pass_taps_last = tap_last && column_wrap && band_wrap;
  assign pass_end       = state == STATE_RUN && phase == PHASE_DRAIN && phase_count == 4'(DRAIN_CYCLES - 1);

  assign busy        = state != STATE_IDLE;
  assign done        = state == STATE_DONE;
  assign bias_read   = state == STATE_RUN && phase == PHASE_BIAS;
  assign bias_half   = phase_count[0];
  assign pass_start  = bias_read && phase_count == 4'd0;
  assign pass_commit = pass_end;

  // Step state, pass and phase
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= STATE_IDLE;
      phase       <= PHASE_BIAS;
      phase_count <= '0;
      layer       <= LAYER1;
      group       <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (crop_done) begin
            state       <= STATE_RUN;
            phase       <= PHASE_BIAS;
            phase_count <= '0;
            layer       <= LAYER1;
            group       <= '0;
          end
        end
        STATE_RUN: begin
          case (phase)
            PHASE_BIAS: begin
              if (phase_count == 4'(BIAS_CYCLES - 1)) begin
                phase       <= PHASE_TAPS;
                phase_count <= '0;
              end else begin
                phase_count <= phase_count + 4'd1;
              end
            end
            PHASE_TAPS: begin
              if (pass_taps_last) begin
                phase <= PHASE_DRAIN;
              end
            end
            default: begin
              if (pass_end) begin
                phase       <= PHASE_BIAS;
                phase_count <= '0;
                if (group != group_last) begin
                  group <= group + 2'd1;
                end else if (layer != LAYER3) begin
                  layer <= layer + 2'd1;
                  group <= '0;
                end else begin
                  state <= STATE_DONE;
                end
              end else begin
                phase_count <= phase_count + 4'd1;
              end
            end
          endcase
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Step tap, tile and band counters
  always_ff @(posedge clk) begin
    if (reset) begin
      tap     <= '0;
      dx      <= '0;
      dy      <= '0;
      channel <= '0;
      column  <= '0;
      band    <= '0;
    end else if (issue) begin
      if (tap_last) begin
        tap     <= '0;
        dx      <= '0;
        dy      <= '0;
        channel <= '0;
        if (column_wrap) begin
          column <= '0;
          band   <= band_wrap ? 3'd0 : band + 3'd1;
        end else begin
          column <= column + 5'd1;
        end
      end else begin
        tap <= tap + 7'd1;
        if (!dx_wrap) begin
          dx <= dx + 2'd1;
        end else begin
          dx <= '0;
          if (!dy_wrap) begin
            dy <= dy + 2'd1;
          end else begin
            dy      <= '0;
            channel <= channel + 3'd1;
          end
        end
      end
    end
  end

  // Delay bias strobes to the read data
  always_ff @(posedge clk) begin
    if (reset) begin
      bias_stage        <= 1'b0;
      bias_stage_half   <= 1'b0;
      bias_capture      <= 1'b0;
      bias_capture_half <= 1'b0;
    end else begin
      bias_stage        <= bias_read;
      bias_stage_half   <= bias_half;
      bias_capture      <= bias_stage;
      bias_capture_half <= bias_stage_half;
    end
  end

endmodule
