// AXI4-Lite slave on aclk

module axi_lite_slave (
  input  logic        s_axi_aclk,
  input  logic        rst_n,
  input  logic        core_pin_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the core side
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_index,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  output logic [31:0] weight_lo,
  input  logic        ack,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] ack_rdata
);

  localparam logic [13:0] IndexWeightLo = 14'h041;
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  typedef enum logic [2:0] {
    Idle,
    AcceptWrite,
    AcceptRead,
    WaitCore,
    Respond
  } state_t;

  state_t state;

  logic        core_ready;
  logic        write_offer;
  logic        read_offer;
  logic        write_taken;
  logic        read_taken;
  logic        write_local;
  logic        read_local;
  logic [31:0] weight_lo_merged;

  // Treat the core as in reset from its pin register on. The ready outputs are registered and would
  // otherwise accept a transfer in the first cycle of the internal reset.
  assign core_ready = core_pin_rst_n && core_rst_n;
  assign write_offer = s_axi_awvalid && s_axi_wvalid;
  assign read_offer = s_axi_arvalid;
  assign write_taken = state == AcceptWrite && write_offer;
  assign read_taken = state == AcceptRead && read_offer;
  assign write_local = s_axi_awaddr[15:2] == IndexWeightLo;
  assign read_local = s_axi_araddr[15:2] == IndexWeightLo;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (s_axi_wstrb[b])
        weight_lo_merged[8 * b +: 8] = s_axi_wdata[8 * b +: 8];
      else
        weight_lo_merged[8 * b +: 8] = weight_lo[8 * b +: 8];
    end
  end

  // Run one access at a time
  // A new request waits until the core has dropped the previous acknowledge.
  always_ff @(posedge s_axi_aclk) begin
    if (!rst_n) begin
      state <= Idle;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RespOkay;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RespOkay;
      s_axi_rdata <= 32'd0;
      req <= 1'b0;
      req_write <= 1'b0;
      weight_lo <= 32'd0;
    end else begin
      case (state)
        Idle: begin
          if (core_ready && !ack && write_offer) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= AcceptWrite;
          end else if (core_ready && !ack && read_offer) begin
            s_axi_arready <= 1'b1;
            state <= AcceptRead;
          end
        end

        AcceptWrite: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          req_write <= 1'b1;
          if (!write_taken) begin
            state <= Idle;
          end else if (!core_ready) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RespSlverr;
            state <= Respond;
          end else if (write_local) begin
            weight_lo <= weight_lo_merged;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RespOkay;
            state <= Respond;
          end else begin
            req <= 1'b1;
            state <= WaitCore;
          end
        end

        AcceptRead: begin
          s_axi_arready <= 1'b0;
          req_write <= 1'b0;
          if (!read_taken) begin
            state <= Idle;
          end else if (!core_ready) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RespSlverr;
            s_axi_rdata <= 32'd0;
            state <= Respond;
          end else if (read_local) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RespOkay;
            s_axi_rdata <= weight_lo;
            state <= Respond;
          end else begin
            req <= 1'b1;
            state <= WaitCore;
          end
        end

        WaitCore: begin
          if (!core_ready || ack) begin
            req <= 1'b0;
            state <= Respond;
            if (req_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= core_ready ? ack_resp : RespSlverr;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= core_ready ? ack_resp : RespSlverr;
              s_axi_rdata <= core_ready ? ack_rdata : 32'd0;
            end
          end
        end

        Respond: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= Idle;
          end else if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= Idle;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // Hold the access fields while the request is open
  always_ff @(posedge s_axi_aclk) begin
    if (write_taken) begin
      req_index <= s_axi_awaddr[15:2];
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end else if (read_taken) begin
      req_index <= s_axi_araddr[15:2];
    end
  end

endmodule
