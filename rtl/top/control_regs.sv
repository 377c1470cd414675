// Core register file and configuration source

module control_regs (
  input  logic             clk,
  input  logic             rst_n,

  // Access request from the AXI side
  input  logic             req,
  input  logic             req_write,
  input  logic [13:0]      req_index,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  input  logic [31:0]      weight_lo,
  output logic             ack,
  output logic [1:0]       ack_resp,
  output logic [31:0]      ack_rdata,

  // Status
  input  logic [7:0]       lane_idle,
  input  logic             table_empty,

  // Counter events
  input  logic             cell_dispatched,
  input  logic             cell_dropped,
  input  logic             stream_error,
  input  logic             frame_error,

  // Settings
  output logic             enable,
  output logic [1:0]       crop_sel,
  output logic [13:0]      coinc_window,
  output logic [31:0]      transit_delay,
  output logic [7:0][15:0] thresh,
  output logic [7:0]       class_enable,

  // Configuration source
  output logic             cfg_valid,
  output logic [9:0]       cfg_addr,
  output logic [63:0]      cfg_data
);

  localparam logic [13:0] IndexCtrl = 14'h000;
  localparam logic [13:0] IndexStatus = 14'h001;
  localparam logic [13:0] IndexCropSel = 14'h002;
  localparam logic [13:0] IndexCoincWindow = 14'h003;
  localparam logic [13:0] IndexTransitDelay = 14'h004;
  localparam logic [13:0] IndexShift = 14'h005;
  localparam logic [13:0] IndexClassEnable = 14'h006;
  localparam logic [13:0] IndexDropCount = 14'h010;
  localparam logic [13:0] IndexFrameCount = 14'h011;
  localparam logic [13:0] IndexStreamCount = 14'h012;
  localparam logic [13:0] IndexCellCount = 14'h013;
  localparam logic [13:0] IndexWeightAddr = 14'h040;
  localparam logic [13:0] IndexWeightHi = 14'h042;
  localparam logic [10:0] ThreshBlock = 11'h001;

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;
  localparam logic [1:0] RespDecerr = 2'b11;

  localparam logic [9:0] ShiftAddr = 10'd512;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b])
        merged[8 * b +: 8] = new_value[8 * b +: 8];
      else
        merged[8 * b +: 8] = old_value[8 * b +: 8];
    end
    return merged;
  endfunction

  logic [4:0]  shift1;
  logic [4:0]  shift2;
  logic [4:0]  shift3;
  logic [8:0]  weight_addr;
  logic [31:0] drop_count;
  logic [31:0] frame_count;
  logic [31:0] stream_count;
  logic [31:0] cell_count;

  logic        drained;
  logic        config_open;
  logic [31:0] shift_word;

  assign drained = lane_idle == 8'hFF && table_empty;
  assign config_open = !enable && drained;
  assign shift_word = {11'd0, shift3, 3'd0, shift2, 3'd0, shift1};

  // Decode the access
  logic        perform;
  logic        thresh_hit;
  logic [2:0]  thresh_class;
  logic [1:0]  resp;
  logic [31:0] rdata;

  assign perform = req && !ack;
  assign thresh_hit = req_index[13:3] == ThreshBlock;
  assign thresh_class = req_index[2:0];

  always_comb begin
    resp = RespOkay;
    rdata = 32'd0;
    if (thresh_hit) begin
      rdata = {16'd0, thresh[thresh_class]};
    end else begin
      case (req_index)
        IndexCtrl: begin
          rdata = {31'd0, enable};
        end
        IndexStatus: begin
          rdata = {23'd0, drained, lane_idle};
          if (req_write)
            resp = RespSlverr;
        end
        IndexCropSel: begin
          rdata = {30'd0, crop_sel};
          if (req_write && req_wstrb[0] && req_wdata[1:0] == 2'd3)
            resp = RespSlverr;
        end
        IndexCoincWindow: begin
          rdata = {18'd0, coinc_window};
        end
        IndexTransitDelay: begin
          rdata = transit_delay;
        end
        IndexShift: begin
          rdata = shift_word;
          if (req_write && !config_open)
            resp = RespSlverr;
        end
        IndexClassEnable: begin
          rdata = {24'd0, class_enable};
        end
        IndexDropCount: begin
          rdata = drop_count;
          if (req_write)
            resp = RespSlverr;
        end
        IndexFrameCount: begin
          rdata = frame_count;
          if (req_write)
            resp = RespSlverr;
        end
        IndexStreamCount: begin
          rdata = stream_count;
          if (req_write)
            resp = RespSlverr;
        end
        IndexCellCount: begin
          rdata = cell_count;
          if (req_write)
            resp = RespSlverr;
        end
        IndexWeightAddr: begin
          rdata = {23'd0, weight_addr};
        end
        IndexWeightHi: begin
          if (req_write && (req_wstrb != 4'hF || !config_open))
            resp = RespSlverr;
        end
        default: begin
          resp = RespDecerr;
        end
      endcase
    end
  end

  // Answer the request once, and drop the acknowledge after the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else if (perform)
      ack <= 1'b1;
    else if (!req)
      ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_resp <= RespOkay;
      ack_rdata <= 32'd0;
    end else if (perform) begin
      ack_resp <= resp;
      if (req_write)
        ack_rdata <= 32'd0;
      else
        ack_rdata <= rdata;
    end
  end

  // Apply an accepted write
  logic        write_ok;
  logic [31:0] merged;

  assign write_ok = perform && req_write && resp == RespOkay;

  always_comb begin
    if (thresh_hit)
      merged = merge_bytes({16'd0, thresh[thresh_class]}, req_wdata, req_wstrb);
    else
      merged = merge_bytes(rdata, req_wdata, req_wstrb);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      crop_sel <= 2'd0;
      coinc_window <= 14'd0;
      transit_delay <= 32'd0;
      shift1 <= 5'd0;
      shift2 <= 5'd0;
      shift3 <= 5'd0;
      thresh <= '0;
      weight_addr <= 9'd0;
    end else if (write_ok) begin
      if (thresh_hit) begin
        thresh[thresh_class] <= merged[15:0];
      end else begin
        case (req_index)
          IndexCtrl: begin
            enable <= merged[0];
          end
          IndexCropSel: begin
            crop_sel <= merged[1:0];
          end
          IndexCoincWindow: begin
            coinc_window <= merged[13:0];
          end
          IndexTransitDelay: begin
            transit_delay <= merged;
          end
          IndexShift: begin
            shift1 <= merged[4:0];
            shift2 <= merged[12:8];
            shift3 <= merged[20:16];
          end
          IndexWeightAddr: begin
            weight_addr <= merged[8:0];
          end
          IndexWeightHi: begin
            weight_addr <= weight_addr + 9'd1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Apply a class enable write
  // The mask is set, not cleared, by a core reset, so that every class can sort after one.
  logic class_enable_write;

  assign class_enable_write = perform && req_write && req_index == IndexClassEnable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      class_enable <= 8'hFF;
    else if (class_enable_write && req_wstrb[0])
      class_enable <= req_wdata[7:0];
  end

  // Send SHIFT and weight words to the lanes
  logic send_shift;
  logic send_weight;

  assign send_shift = write_ok && !thresh_hit && req_index == IndexShift;
  assign send_weight = write_ok && !thresh_hit && req_index == IndexWeightHi;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= send_shift || send_weight;
  end

  always_ff @(posedge clk) begin
    if (send_shift) begin
      cfg_addr <= ShiftAddr;
      cfg_data <= {32'd0, 11'd0, merged[20:16], 3'd0, merged[12:8], 3'd0, merged[4:0]};
    end else if (send_weight) begin
      cfg_addr <= {1'b0, weight_addr};
      cfg_data <= {req_wdata, weight_lo};
    end
  end

  // Count events
  logic dispatched_event;
  logic dropped_event;
  logic stream_event;
  logic frame_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatched_event <= 1'b0;
      dropped_event <= 1'b0;
      stream_event <= 1'b0;
      frame_event <= 1'b0;
      cell_count <= 32'd0;
      drop_count <= 32'd0;
      stream_count <= 32'd0;
      frame_count <= 32'd0;
    end else begin
      dispatched_event <= cell_dispatched;
      dropped_event <= cell_dropped;
      stream_event <= stream_error;
      frame_event <= frame_error;
      if (dispatched_event)
        cell_count <= cell_count + 32'd1;
      if (dropped_event)
        drop_count <= drop_count + 32'd1;
      if (stream_event)
        stream_count <= stream_count + 32'd1;
      if (frame_event)
        frame_count <= frame_count + 32'd1;
    end
  end

endmodule
